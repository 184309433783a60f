`timescale 1ns/1ps

// DRAM scheduler model
module rmp_sch_bfm #(
  parameter int CHAN = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        sch_ready,
  input  logic        cmd_valid,
  input  logic [63:0] cmd,
  output logic        crd_valid,
  output logic        crd_copy,
  output logic        crd_fail,
  output logic [5:0]  crd_id
);

  localparam int POOL = 64;

  typedef struct {
    longint     due;
    logic [5:0] id;
    bit         fail;
    bit         write;
    bit         released;
  } report_t;

  // grant policy
  int     depth;
  int     delay_min;
  int     delay_max;
  int     copy_delay_min;
  int     copy_delay_max;
  int     every;
  longint pause_from;
  longint pause_until;
  bit     withhold;
  bit     hold_reports;
  bit     hold_writes;
  int     copy_gap;
  int     extra_grants;

  // copy policy, keyed by the command's address bits 35:2
  bit     fail_keys [longint];
  bit     hold_keys [longint];
  longint held_at [longint];
  logic [5:0] held_id [longint];

  // Contents of watched addresses, in the order of the commands: the tag of the last write, the data a copy
  // carried, or NEVER_WRITTEN plus the address. A copy-read of an address not watched carries UNKNOWN_DATA.
  localparam longint NEVER_WRITTEN = longint'(1) << 40;
  localparam longint UNKNOWN_DATA = -1;
  localparam longint NOT_READ = -2;
  bit     watch_keys [longint];
  longint contents [longint];
  longint copy_data [64];
  longint read_data [int];

  // state
  longint  plain_due [$];
  report_t reports [$];
  int      owed;
  bit      ready_q;
  int      count;
  longint  last_pulse;
  longint  last_report;
  int      errors;
  longint  received;
  longint  granted;
  longint  ignored_grants;
  longint  full_command_grants;
  longint  reports_not_ready;
  longint  grant_cycle;

  initial begin
    depth = POOL;
    delay_min = 1;
    delay_max = 1;
    copy_delay_min = 2;
    copy_delay_max = 6;
    every = 1;
    pause_from = -1;
    pause_until = -1;
    withhold = 0;
    hold_reports = 0;
    hold_writes = 0;
    copy_gap = 0;
    extra_grants = 0;
    owed = 0;
    ready_q = 0;
    count = 0;
    last_pulse = -100;
    last_report = -100;
    errors = 0;
    received = 0;
    granted = 0;
    ignored_grants = 0;
    full_command_grants = 0;
    reports_not_ready = 0;
    grant_cycle = -1;
    crd_valid = 1'b0;
    crd_copy = 1'b0;
    crd_fail = 1'b0;
    crd_id = '0;
    foreach (copy_data[e])
      copy_data[e] = UNKNOWN_DATA;
  end

  // Report one credit fault of the design
  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t cycle %0d: scheduler %0d %s", $time, cycle, CHAN, text);
  endfunction

  // Draw a delay from a range
  function automatic int draw(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Release a held copy-write report now
  function automatic void release_key(longint key);
    report_t r;
    if (!held_at.exists(key))
      return;
    r.due = cycle;
    r.id = held_id[key];
    r.fail = fail_keys.exists(key);
    r.write = 1;
    r.released = 1;
    reports.push_front(r);
    held_at.delete(key);
    held_id.delete(key);
    hold_keys.delete(key);
  endfunction

  // Release the held report of one tracker entry's copy-read or copy-write now
  function automatic void release_report(logic [5:0] id, bit write);
    foreach (reports[i])
      if (reports[i].id == id && reports[i].write == write && !reports[i].released) begin
        reports[i].released = 1;
        reports[i].due = cycle;
        return;
      end
    error($sformatf("no held report of entry %0d to release", id));
  endfunction

  // Stop following the data of every address
  function automatic void unwatch();
    watch_keys.delete();
    contents.delete();
    read_data.delete();
    foreach (copy_data[e])
      copy_data[e] = UNKNOWN_DATA;
  endfunction

  // Data at a watched address
  function automatic longint data_at(longint key);
    if (contents.exists(key))
      return contents[key];
    return NEVER_WRITTEN + key;
  endfunction

  // Data returned to the read with this tag, or NOT_READ
  function automatic longint read_value(int tag);
    if (!read_data.exists(tag))
      return NOT_READ;
    return read_data[tag];
  endfunction

  // Describe one data value
  function automatic string data_text(longint value);
    if (value == NOT_READ)
      return "no read of a watched address";
    if (value == UNKNOWN_DATA)
      return "data of an address not watched";
    if (value >= NEVER_WRITTEN)
      return $sformatf("the old data of address %09h", value - NEVER_WRITTEN);
    return $sformatf("the data of write %05h", value);
  endfunction

  // Follow the data of the watched addresses through one command
  function automatic void track_data(logic [63:0] command);
    longint key;
    bit     watched;
    key = longint'(command[35:2]);
    watched = watch_keys.exists(key);
    case (command[1:0])
      2'd0: if (watched) read_data[int'(command[55:36])] = data_at(key);
      2'd1: if (watched) contents[key] = longint'(command[55:36]);
      2'd2: copy_data[command[41:36]] = watched ? data_at(key) : UNKNOWN_DATA;
      default: if (watched) contents[key] = copy_data[command[41:36]];
    endcase
  endfunction

  // Send a copy report of any identifier now, ahead of the others
  function automatic void send_report(logic [5:0] id, bit fail, bit write);
    report_t r;
    r.due = cycle;
    r.id = id;
    r.fail = fail;
    r.write = write;
    r.released = 1;
    reports.push_front(r);
  endfunction

  always @(posedge clk) begin
    bit      pulse;
    bit      copy;
    report_t r;
    longint  key;

    if (!rst_n) begin
      plain_due.delete();
      reports.delete();
      held_at.delete();
      held_id.delete();
      owed = 0;
      count = 0;
      ready_q = 0;
      crd_valid <= 1'b0;
      crd_copy <= 1'b0;
      crd_fail <= 1'b0;
      crd_id <= '0;
    end else begin
      // Keep the partition's credit count from the sch_ready, grant and command of the cycle that ends at this
      // edge. A command may use a grant of the cycle before it, and a grant in the cycle of a command is counted
      // even at 64.
      if (cmd_valid) begin
        received++;
        if (count == 0)
          error($sformatf("command with no credit: %s", rmp_model::cmd_text(cmd)));
      end
      if (!sch_ready) begin
        count = 0;
      end else begin
        if (crd_valid && count == POOL) begin
          if (cmd_valid)
            full_command_grants++;
          else
            ignored_grants++;
        end
        count = count + int'(crd_valid) - int'(cmd_valid);
        if (count > POOL)
          count = POOL;
        if (count < 0)
          count = 0;
      end

      // schedule the credit of each command
      if (cmd_valid && watch_keys.size() > 0)
        track_data(cmd);
      if (cmd_valid) begin
        if (cmd[1]) begin
          key = longint'(cmd[35:2]);
          if (cmd[0] && hold_keys.exists(key)) begin
            held_at[key] = cycle;
            held_id[key] = cmd[41:36];
          end else begin
            r.due = cycle + longint'(draw(copy_delay_min, copy_delay_max));
            r.id = cmd[41:36];
            r.fail = fail_keys.exists(key);
            r.write = cmd[0];
            r.released = 0;
            reports.push_back(r);
          end
        end else begin
          plain_due.push_back(cycle + longint'(draw(delay_min, delay_max)));
        end
      end

      // grant the initial credits once sch_ready is seen
      if (sch_ready && !ready_q)
        owed = depth;
      if (!sch_ready) begin
        owed = 0;
        plain_due.delete();
      end
      while (plain_due.size() > 0 && plain_due[0] <= cycle) begin
        void'(plain_due.pop_front());
        owed++;
      end

      // one pulse a cycle, copy reports first
      pulse = 0;
      copy = 0;
      if (!withhold && cycle - last_pulse >= every && !(cycle >= pause_from && cycle < pause_until)) begin
        foreach (reports[i]) begin
          if (cycle - last_report < copy_gap)
            break;
          if (reports[i].due <= cycle && (reports[i].released || !(hold_reports || (hold_writes && reports[i].write))))
          begin
            r = reports[i];
            reports.delete(i);
            pulse = 1;
            copy = 1;
            break;
          end
        end
        if (!pulse && sch_ready && owed > 0) begin
          owed--;
          pulse = 1;
        end
      end
      if (!pulse && cycle == grant_cycle)
        pulse = 1;
      if (!pulse && extra_grants > 0) begin
        extra_grants--;
        pulse = 1;
      end
      if (copy)
        last_report = cycle;
      if (pulse) begin
        last_pulse = cycle;
        granted++;
        if (copy && !sch_ready)
          reports_not_ready++;
      end

      ready_q = sch_ready;
      crd_valid <= pulse;
      crd_copy <= copy;
      crd_fail <= copy && r.fail;
      crd_id <= copy ? r.id : 6'd0;
    end
  end

endmodule
