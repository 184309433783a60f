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
  int     extra_grants;

  // copy policy, keyed by the command's address bits 35:2
  bit     fail_keys [longint];
  bit     hold_keys [longint];
  longint held_at [longint];
  logic [5:0] held_id [longint];

  // state
  longint  plain_due [$];
  report_t reports [$];
  int      owed;
  bit      ready_q;
  bit      grant_q;
  int      mirror;
  int      mirror_low;
  longint  last_pulse;
  int      errors;
  longint  received;
  longint  granted;
  longint  ignored_grants;
  longint  reports_not_ready;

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
    extra_grants = 0;
    owed = 0;
    ready_q = 0;
    grant_q = 0;
    mirror = 0;
    mirror_low = 0;
    last_pulse = -100;
    errors = 0;
    received = 0;
    granted = 0;
    ignored_grants = 0;
    reports_not_ready = 0;
    crd_valid = 1'b0;
    crd_copy = 1'b0;
    crd_fail = 1'b0;
    crd_id = '0;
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
    reports.push_front(r);
    held_at.delete(key);
    held_id.delete(key);
    hold_keys.delete(key);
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
      mirror = 0;
      mirror_low = 0;
      ready_q = 0;
      grant_q = 0;
      crd_valid <= 1'b0;
      crd_copy <= 1'b0;
      crd_fail <= 1'b0;
      crd_id <= '0;
    end else begin
      // Mirror the partition's credit count. A grant may serve a command launched at the edge that samples it.
      // A grant at a full pool in the cycle of a command may be counted or ignored, so the count is a range.
      if (!ready_q) begin
        mirror = 0;
        mirror_low = 0;
      end else if (grant_q) begin
        if (mirror_low == POOL)
          ignored_grants++;
        mirror_low = mirror_low < POOL ? mirror_low + 1 : POOL;
      end
      if (cmd_valid) begin
        received++;
        if (mirror == 0 && !(ready_q && grant_q))
          error($sformatf("command with no credit: %s", rmp_model::cmd_text(cmd)));
        if (mirror_low > 0)
          mirror_low--;
      end
      if (ready_q) begin
        mirror = mirror + int'(grant_q) - int'(cmd_valid);
        if (mirror > POOL)
          mirror = POOL;
        if (mirror < 0)
          mirror = 0;
      end

      // schedule the credit of each command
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
          if (reports[i].due <= cycle && !hold_reports) begin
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
      if (!pulse && extra_grants > 0) begin
        extra_grants--;
        pulse = 1;
      end
      if (pulse) begin
        last_pulse = cycle;
        granted++;
        if (copy && !sch_ready)
          reports_not_ready++;
      end

      // keep what the partition samples at this edge for the next mirror step
      grant_q = crd_valid;
      ready_q = sch_ready;
      crd_valid <= pulse;
      crd_copy <= copy;
      crd_fail <= copy && r.fail;
      crd_id <= copy ? r.id : 6'd0;
    end
  end

endmodule
