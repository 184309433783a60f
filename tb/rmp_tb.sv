`timescale 1ns/1ps

// Megapode-RMP top-level testbench
module rmp_tb;
  import rmp_model::*;
  import rmp_cases::*;

  localparam int P_BALANCED = 0;
  localparam int P_POOL = 1;
  localparam int P_MIGRATION = 2;
  localparam int P_STARVED = 3;
  localparam int P_RANDOM = 4;
  localparam int P_REGION_END = 5;
  localparam int P_RANGE = 6;
  localparam int POOL_LINES = 32;
  localparam int WAY_PAIRS [6][2] = '{'{0, 1}, '{1, 2}, '{0, 2}, '{2, 3}, '{0, 3}, '{1, 3}};

  // clocks, resets and time
  real    period_ns;
  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  longint cycle;
  string  test;
  int     seed;
  bit     started;
  int     tb_errors;

  // ingress ports
  logic        ing0_valid;
  logic [79:0] ing0_req;
  logic        ing0_ready;
  logic        ing0_credit;
  logic        ing1_valid;
  logic [79:0] ing1_req;
  logic        ing1_ready;
  logic        ing1_credit;

  // scheduler ports
  logic        sch0_ready;
  logic        sch1_ready;
  logic        sch2_ready;
  logic        sch3_ready;
  logic        sch0_cmd_valid;
  logic        sch1_cmd_valid;
  logic        sch2_cmd_valid;
  logic        sch3_cmd_valid;
  logic [63:0] sch0_cmd;
  logic [63:0] sch1_cmd;
  logic [63:0] sch2_cmd;
  logic [63:0] sch3_cmd;
  logic        sch0_crd_valid;
  logic        sch1_crd_valid;
  logic        sch2_crd_valid;
  logic        sch3_crd_valid;
  logic        sch0_crd_copy;
  logic        sch1_crd_copy;
  logic        sch2_crd_copy;
  logic        sch3_crd_copy;
  logic        sch0_crd_fail;
  logic        sch1_crd_fail;
  logic        sch2_crd_fail;
  logic        sch3_crd_fail;
  logic [5:0]  sch0_crd_id;
  logic [5:0]  sch1_crd_id;
  logic [5:0]  sch2_crd_id;
  logic [5:0]  sch3_crd_id;

  // APB and test ports
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [20:0] scan_out;

  // Test ports are constants, so the simulator can fold scan_en and test_mode out of the clock gates and
  // reset muxes it inlines.
  wire         scan_en = 1'b0;
  wire         test_mode = 1'b0;
  wire  [20:0] scan_in = '0;

  // port groups for the scoreboard
  logic [1:0]  ing_valid;
  logic [1:0]  ing_ready;
  logic [79:0] ing_req [2];
  logic [3:0]  sch_ready;
  logic [3:0]  cmd_valid;
  logic [63:0] cmd [4];
  logic [3:0]  crd_valid;
  logic [3:0]  crd_copy;
  logic [3:0]  crd_fail;
  logic [5:0]  crd_id [4];

  assign ing_valid = {ing1_valid, ing0_valid};
  assign ing_ready = {ing1_ready, ing0_ready};
  assign ing_req[0] = ing0_req;
  assign ing_req[1] = ing1_req;
  assign sch_ready = {sch3_ready, sch2_ready, sch1_ready, sch0_ready};
  assign cmd_valid = {sch3_cmd_valid, sch2_cmd_valid, sch1_cmd_valid, sch0_cmd_valid};
  assign cmd[0] = sch0_cmd;
  assign cmd[1] = sch1_cmd;
  assign cmd[2] = sch2_cmd;
  assign cmd[3] = sch3_cmd;
  assign crd_valid = {sch3_crd_valid, sch2_crd_valid, sch1_crd_valid, sch0_crd_valid};
  assign crd_copy = {sch3_crd_copy, sch2_crd_copy, sch1_crd_copy, sch0_crd_copy};
  assign crd_fail = {sch3_crd_fail, sch2_crd_fail, sch1_crd_fail, sch0_crd_fail};
  assign crd_id[0] = sch0_crd_id;
  assign crd_id[1] = sch1_crd_id;
  assign crd_id[2] = sch2_crd_id;
  assign crd_id[3] = sch3_crd_id;

  rmp_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .ing0_valid(ing0_valid),
    .ing0_req(ing0_req),
    .ing0_ready(ing0_ready),
    .ing0_credit(ing0_credit),
    .ing1_valid(ing1_valid),
    .ing1_req(ing1_req),
    .ing1_ready(ing1_ready),
    .ing1_credit(ing1_credit),
    .sch0_ready(sch0_ready),
    .sch0_cmd_valid(sch0_cmd_valid),
    .sch0_cmd(sch0_cmd),
    .sch0_crd_valid(sch0_crd_valid),
    .sch0_crd_copy(sch0_crd_copy),
    .sch0_crd_fail(sch0_crd_fail),
    .sch0_crd_id(sch0_crd_id),
    .sch1_ready(sch1_ready),
    .sch1_cmd_valid(sch1_cmd_valid),
    .sch1_cmd(sch1_cmd),
    .sch1_crd_valid(sch1_crd_valid),
    .sch1_crd_copy(sch1_crd_copy),
    .sch1_crd_fail(sch1_crd_fail),
    .sch1_crd_id(sch1_crd_id),
    .sch2_ready(sch2_ready),
    .sch2_cmd_valid(sch2_cmd_valid),
    .sch2_cmd(sch2_cmd),
    .sch2_crd_valid(sch2_crd_valid),
    .sch2_crd_copy(sch2_crd_copy),
    .sch2_crd_fail(sch2_crd_fail),
    .sch2_crd_id(sch2_crd_id),
    .sch3_ready(sch3_ready),
    .sch3_cmd_valid(sch3_cmd_valid),
    .sch3_cmd(sch3_cmd),
    .sch3_crd_valid(sch3_crd_valid),
    .sch3_crd_copy(sch3_crd_copy),
    .sch3_crd_fail(sch3_crd_fail),
    .sch3_crd_id(sch3_crd_id),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rmp_ing_bfm #(.PORT(0)) u_ing0 (
    .clk(clk), .cycle(cycle), .ready(ing0_ready), .credit(ing0_credit), .valid(ing0_valid), .req(ing0_req)
  );

  rmp_ing_bfm #(.PORT(1)) u_ing1 (
    .clk(clk), .cycle(cycle), .ready(ing1_ready), .credit(ing1_credit), .valid(ing1_valid), .req(ing1_req)
  );

  rmp_sch_bfm #(.CHAN(0)) u_sch0 (
    .clk(clk), .rst_n(rst_n), .cycle(cycle), .sch_ready(sch0_ready), .cmd_valid(sch0_cmd_valid), .cmd(sch0_cmd),
    .crd_valid(sch0_crd_valid), .crd_copy(sch0_crd_copy), .crd_fail(sch0_crd_fail), .crd_id(sch0_crd_id)
  );

  rmp_sch_bfm #(.CHAN(1)) u_sch1 (
    .clk(clk), .rst_n(rst_n), .cycle(cycle), .sch_ready(sch1_ready), .cmd_valid(sch1_cmd_valid), .cmd(sch1_cmd),
    .crd_valid(sch1_crd_valid), .crd_copy(sch1_crd_copy), .crd_fail(sch1_crd_fail), .crd_id(sch1_crd_id)
  );

  rmp_sch_bfm #(.CHAN(2)) u_sch2 (
    .clk(clk), .rst_n(rst_n), .cycle(cycle), .sch_ready(sch2_ready), .cmd_valid(sch2_cmd_valid), .cmd(sch2_cmd),
    .crd_valid(sch2_crd_valid), .crd_copy(sch2_crd_copy), .crd_fail(sch2_crd_fail), .crd_id(sch2_crd_id)
  );

  rmp_sch_bfm #(.CHAN(3)) u_sch3 (
    .clk(clk), .rst_n(rst_n), .cycle(cycle), .sch_ready(sch3_ready), .cmd_valid(sch3_cmd_valid), .cmd(sch3_cmd),
    .crd_valid(sch3_crd_valid), .crd_copy(sch3_crd_copy), .crd_fail(sch3_crd_fail), .crd_id(sch3_crd_id)
  );

  rmp_apb_bfm u_apb (
    .pclk(pclk), .presetn(presetn), .cycle(cycle), .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite),
    .paddr(apb_paddr), .pwdata(apb_pwdata), .prdata(apb_prdata), .pready(apb_pready), .pslverr(apb_pslverr)
  );

  rmp_scoreboard u_sb (
    .clk(clk), .cycle(cycle), .ing_valid(ing_valid), .ing_ready(ing_ready), .ing_req(ing_req),
    .sch_ready(sch_ready), .cmd_valid(cmd_valid), .cmd(cmd), .crd_valid(crd_valid), .crd_copy(crd_copy),
    .crd_fail(crd_fail), .crd_id(crd_id)
  );

  // software view of the registers
  range_t      ranges_cfg [8];
  logic [2:0]  spare_rank_cfg [4];
  logic [4:0]  spare_row_base_cfg [4];
  logic [31:0] ctrl_value;
  logic [31:0] irq_en_value;
  logic [31:0] mig_ctrl_value;
  logic [31:0] mig_last_value;
  int          mig_chan;
  int          mig_rank;

  // register accesses, run one at a time
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          expect_error;
    bit          side;
  } apb_op_t;

  apb_op_t     apb_ops [$];
  int          apb_issued;
  int          apb_completed;
  logic [31:0] apb_results [int];
  int          side_id;
  bit          side_dropped;
  logic [3:0]  enabling;

  // Loop bounds are variables so that the simulator's compiler does not unroll the sequences.
  int          channel_count;
  int          port_count;
  int          range_count;
  int          pool_count;
  int          latency_rounds;
  int          race_reach;
  int          probe_count;
  int          starve_writes;
  int          decode_vectors;
  int          unmapped_count;
  int          random_steps;
  int          opcode_count;
  int          single_cycles;
  int          hold_lines;
  int          burst_lines [4];
  int          slot_window;
  int          saturated_cycles;
  int          table_beats;
  int          range_span;
  int          range_rounds;
  int          abort_lines;

  int          checked_status;
  longint      pause_keys [$];
  int          pause_offset;

  // traffic
  bit          traffic_on [2];
  int          rate_pct [2];
  int          profile;
  int          next_tag;
  int          hot_chan;
  logic [33:0] pool [4][POOL_LINES];

  // single requests at a fixed spacing, each port over its own channels
  bit          single_on [2];
  int          single_spacing [2];
  int          single_first [2];
  int          single_chans [2];
  longint      single_sent [2];
  longint      single_next [2];
  bit          single_jitter [2];
  int          single_late [2];
  int          single_samples [2];

  // Report a fault found by the test sequence
  function automatic void tb_error(string text);
    tb_errors++;
    $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  // clocks
  initial begin
    period_ns = 0.83333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk runs at an odd phase against clk
  initial begin
    pclk = 1'b0;
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Keep the traffic queues topped up
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      if (traffic_on[p] && ing_backlog(p) < 3 && int'($urandom % 100) < rate_pct[p])
        ing_push(p, next_request(p), 0);
  end

  // Send single requests at a fixed spacing
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      if (single_on[p] && cycle >= single_next[p]) begin
        ing_push(p, make_request(line_address(0, (single_first[p] + int'(single_sent[p] % single_chans[p])) % 4,
                                              {3'd0, 31'($urandom % (1 << 25))}),
                                 int'($urandom % 2), int'($urandom % 16)), cycle + 2);
        single_sent[p]++;
        single_next[p] = cycle + longint'(single_spacing[p]) + (single_jitter[p] ? longint'($urandom % 2) : 0);
      end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // BFM access

  // Queue a request on a port
  function automatic void ing_push(int port, logic [79:0] request, longint not_before);
    if (port == 0)
      u_ing0.push(request, not_before);
    else
      u_ing1.push(request, not_before);
  endfunction

  // Requests queued on a port
  function automatic int ing_backlog(int port);
    return port == 0 ? u_ing0.backlog() : u_ing1.backlog();
  endfunction

  // Credits the sender of a port holds
  function automatic int ing_count(int port);
    return port == 0 ? u_ing0.count : u_ing1.count;
  endfunction

  // Drop the requests not yet sent
  function automatic void ing_flush();
    u_ing0.queue.delete();
    u_ing1.queue.delete();
  endfunction

  // Set the grant policy of one scheduler
  function automatic void sch_policy(int k, int every, int delay_min, int delay_max, bit withhold);
    case (k)
      0: begin u_sch0.every = every; u_sch0.delay_min = delay_min; u_sch0.delay_max = delay_max; u_sch0.withhold = withhold; end
      1: begin u_sch1.every = every; u_sch1.delay_min = delay_min; u_sch1.delay_max = delay_max; u_sch1.withhold = withhold; end
      2: begin u_sch2.every = every; u_sch2.delay_min = delay_min; u_sch2.delay_max = delay_max; u_sch2.withhold = withhold; end
      default: begin u_sch3.every = every; u_sch3.delay_min = delay_min; u_sch3.delay_max = delay_max; u_sch3.withhold = withhold; end
    endcase
  endfunction

  // Set the copy report delay of one scheduler
  function automatic void sch_copy_delay(int k, int low, int high);
    case (k)
      0: begin u_sch0.copy_delay_min = low; u_sch0.copy_delay_max = high; end
      1: begin u_sch1.copy_delay_min = low; u_sch1.copy_delay_max = high; end
      2: begin u_sch2.copy_delay_min = low; u_sch2.copy_delay_max = high; end
      default: begin u_sch3.copy_delay_min = low; u_sch3.copy_delay_max = high; end
    endcase
  endfunction

  // Stop one scheduler's pulses for a while
  function automatic void sch_pause(int k, longint first, longint last);
    case (k)
      0: begin u_sch0.pause_from = first; u_sch0.pause_until = last; end
      1: begin u_sch1.pause_from = first; u_sch1.pause_until = last; end
      2: begin u_sch2.pause_from = first; u_sch2.pause_until = last; end
      default: begin u_sch3.pause_from = first; u_sch3.pause_until = last; end
    endcase
  endfunction

  // Hold back copy reports: all of them, those of copy-writes, or space them out
  function automatic void sch_reports(int k, bit hold_all, bit hold_writes, int gap);
    case (k)
      0: begin u_sch0.hold_reports = hold_all; u_sch0.hold_writes = hold_writes; u_sch0.copy_gap = gap; end
      1: begin u_sch1.hold_reports = hold_all; u_sch1.hold_writes = hold_writes; u_sch1.copy_gap = gap; end
      2: begin u_sch2.hold_reports = hold_all; u_sch2.hold_writes = hold_writes; u_sch2.copy_gap = gap; end
      default: begin u_sch3.hold_reports = hold_all; u_sch3.hold_writes = hold_writes; u_sch3.copy_gap = gap; end
    endcase
  endfunction

  // Send grants whatever sch_ready does
  function automatic void sch_extra(int k, int count);
    case (k)
      0: u_sch0.extra_grants = count;
      1: u_sch1.extra_grants = count;
      2: u_sch2.extra_grants = count;
      default: u_sch3.extra_grants = count;
    endcase
  endfunction

  // Grants still to be sent whatever sch_ready does
  function automatic int sch_extra_left(int k);
    case (k)
      0: return u_sch0.extra_grants;
      1: return u_sch1.extra_grants;
      2: return u_sch2.extra_grants;
      default: return u_sch3.extra_grants;
    endcase
  endfunction

  // Report the copy command at this address as failed
  function automatic void sch_fail_key(int k, longint key);
    case (k)
      0: u_sch0.fail_keys[key] = 1;
      1: u_sch1.fail_keys[key] = 1;
      2: u_sch2.fail_keys[key] = 1;
      default: u_sch3.fail_keys[key] = 1;
    endcase
  endfunction

  // Hold back the report of the copy-write at this address
  function automatic void sch_hold_key(int k, longint key);
    case (k)
      0: u_sch0.hold_keys[key] = 1;
      1: u_sch1.hold_keys[key] = 1;
      2: u_sch2.hold_keys[key] = 1;
      default: u_sch3.hold_keys[key] = 1;
    endcase
  endfunction

  // Whether the held copy-write has arrived
  function automatic bit sch_held(int k, longint key);
    case (k)
      0: return u_sch0.held_at.exists(key);
      1: return u_sch1.held_at.exists(key);
      2: return u_sch2.held_at.exists(key);
      default: return u_sch3.held_at.exists(key);
    endcase
  endfunction

  // Send a held report now
  function automatic void sch_release(int k, longint key);
    case (k)
      0: u_sch0.release_key(key);
      1: u_sch1.release_key(key);
      2: u_sch2.release_key(key);
      default: u_sch3.release_key(key);
    endcase
  endfunction

  // Commands one scheduler has received
  function automatic longint sch_received(int k);
    case (k)
      0: return u_sch0.received;
      1: return u_sch1.received;
      2: return u_sch2.received;
      default: return u_sch3.received;
    endcase
  endfunction

  // Turn the port checks on once reset has acted
  function automatic void checks_on(bit on);
    u_sb.checking = on;
    u_ing0.checking = on;
    u_ing1.checking = on;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Register access

  // Queue a register access and wait for it
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, bit expect_error,
                            output logic [31:0] read_data);
    apb_op_t op;
    int      id;
    op.write = write;
    op.address = address;
    op.data = data;
    op.expect_error = expect_error;
    op.side = 0;
    apb_ops.push_back(op);
    apb_issued++;
    id = apb_issued;
    while (apb_completed < id)
      @(posedge pclk);
    read_data = apb_results[id];
    apb_results.delete(id);
  endtask

  // Write a register and mirror its effect
  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    apb_access(1, address, data, expect_error, unused);
  endtask

  // Read a register
  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    apb_access(0, address, 32'h0, expect_error, data);
  endtask

  // Start a write that runs beside the sequence
  function automatic void side_transfer(logic [11:0] address, logic [31:0] data);
    apb_op_t op;
    op.write = 1;
    op.address = address;
    op.data = data;
    op.expect_error = 0;
    op.side = 1;
    apb_ops.push_back(op);
    apb_issued++;
    side_id = apb_issued;
  endfunction

  // Whether the write beside the sequence has finished
  function automatic bit side_done();
    return apb_completed >= side_id;
  endfunction

  // Mirror a register write as it starts
  function automatic void mirror_before(logic [11:0] address, logic [31:0] data, longint t_start,
                                        output logic [3:0] disabling);
    disabling = '0;
    case (address)
      CTRL_ADDR: begin
        for (int p = 0; p < 2; p++)
          if (data[p])
            u_sb.ing_must_low[p] = 0;
      end
      MIG_CTRL_ADDR: begin
        if (data[0] && !mig_ctrl_value[0]) begin
          mig_chan = int'(data[2:1]);
          mig_rank = int'(data[5:3]);
          u_sb.mig_start(mig_chan, mig_rank, int'(mig_last_value[15:0]), t_start);
        end else if (!data[0] && mig_ctrl_value[0]) begin
          // the abort takes effect before the transfer completes
          u_sb.mig_stop(t_start, NEVER);
        end
        // a walk started with pause set injects nothing; clearing pause lets the walk go on from the pointer
        if (!data[6])
          u_sb.pause_release();
        else if (data[0] && !mig_ctrl_value[0])
          u_sb.pause_hold(0, 0);
      end
      CFG_TARGET_ADDR:
        cfg_target_write(data);
      CFG_DATA_ADDR: begin
        enabling = '0;
        for (int k = 0; k < 4; k++)
          if (cfg_mask[k] && cfg_space == 0 && cfg_index[k] == 0) begin
            if (data[0]) begin
              u_sb.sch_must_low[k] = 0;
              enabling[k] = 1'b1;
            end else begin
              u_sb.sch_must_high[k] = 0;
              disabling[k] = 1'b1;
            end
          end
        cfg_data_write(data, t_start);
      end
      default:
        if (address >= RANGE_ADDR && address < RANGE_ADDR + 12'h80)
          range_write_start(int'((address - RANGE_ADDR) >> 4), int'(address[3:2]), data, t_start);
    endcase
  endfunction

  // Mirror a register write once it has completed
  function automatic void mirror_after(logic [11:0] address, logic [31:0] data, longint t_start,
                                       logic [3:0] disabling);
    case (address)
      CTRL_ADDR: begin
        ctrl_value = data & 32'h3;
        for (int p = 0; p < 2; p++)
          if (!data[p])
            u_sb.ing_must_low[p] = 1;
      end
      STATUS_ADDR:
        u_sb.status_events = u_sb.status_events & ~data[6:0];
      IRQ_EN_ADDR:
        irq_en_value = data & 32'h7e;
      MIG_CTRL_ADDR: begin
        if (!data[0] && mig_ctrl_value[0])
          u_sb.mig_stop(t_start, cycle);
        mig_ctrl_value = data & MIG_CTRL_BITS;
      end
      MIG_LAST_ADDR:
        mig_last_value = data & 32'hffff;
      CFG_DATA_ADDR: begin
        cfg_data_done(cycle);
        for (int k = 0; k < 4; k++) begin
          if (disabling[k])
            u_sb.sch_must_low[k] = 1;
          if (enabling[k])
            u_sb.sch_must_high[k] = 1;
        end
      end
      default:
        if (address >= RANGE_ADDR && address < RANGE_ADDR + 12'h80)
          range_write_done(cycle);
    endcase
  endfunction

  // Run the queued register accesses one at a time
  initial begin
    apb_op_t     op;
    logic [31:0] read_data;
    bit          slverr;
    bit          dropped;
    longint      t_start;
    logic [3:0]  disabling;

    apb_issued = 0;
    apb_completed = 0;
    side_id = 0;
    forever begin
      while (apb_ops.size() == 0)
        @(posedge pclk);
      op = apb_ops.pop_front();
      t_start = cycle;
      disabling = '0;
      if (op.write && !op.expect_error && !op.side)
        mirror_before(op.address, op.data, t_start, disabling);
      u_apb.transfer(op.write, op.address, op.data, read_data, slverr, dropped);
      if (op.side) begin
        side_dropped = dropped;
      end else begin
        if (dropped)
          tb_error($sformatf("APB %s of %03h dropped", op.write ? "write" : "read", op.address));
        if (slverr != op.expect_error)
          tb_error($sformatf("APB %s of %03h pslverr %0d", op.write ? "write" : "read", op.address, slverr));
        if (op.write && !op.expect_error)
          mirror_after(op.address, op.data, t_start, disabling);
      end
      apb_results[apb_completed + 1] = read_data;
      apb_completed++;
    end
  end

  // Read a register and compare the bits under a mask
  task automatic reg_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      tb_error($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  // Send an address beat
  task automatic cfg_target(logic [3:0] mask, int space, int index);
    reg_write(CFG_TARGET_ADDR, {6'd0, 10'(index), 10'd0, 2'(space), mask});
  endtask

  // Send a data beat and check the time it took
  task automatic cfg_data(logic [31:0] data, longint bound = 0);
    longint t_start;
    t_start = cycle;
    reg_write(CFG_DATA_ADDR, data);
    if (bound > 0 && cycle - t_start > bound)
      tb_error($sformatf("table write took %0d cycles, bound %0d", cycle - t_start, bound));
  endtask

  // Program one address range, valid bit last
  task automatic program_range(int n, range_t r);
    reg_write(RANGE_ADDR + 12'(16 * n) + 12'h8, 32'(r.ctrl & 14'h3ffe));
    reg_write(RANGE_ADDR + 12'(16 * n), 32'(r.base));
    reg_write(RANGE_ADDR + 12'(16 * n) + 12'h4, 32'(r.limit));
    reg_write(RANGE_ADDR + 12'(16 * n) + 12'hc, 32'(r.local_base));
    reg_write(RANGE_ADDR + 12'(16 * n) + 12'h8, 32'(r.ctrl));
  endtask

  // Read STATUS and compare its sticky bits with the events seen
  task automatic check_status(string where);
    logic [31:0] data;
    reg_read(STATUS_ADDR, data);
    if (data[6:1] != u_sb.status_events[6:1])
      tb_error($sformatf("%s: STATUS %03h, expected bits 6:1 = %02h", where, data, u_sb.status_events[6:1]));
  endtask

  // Check MIG_STATE.QUIET against the pause bit written and the state and outstanding copies of the same read
  function automatic void check_quiet(logic [31:0] data);
    bit quiet;
    quiet = mig_quiet(mig_ctrl_value[6], int'(data[2:0]), int'(data[13:8]));
    if (data[7] != quiet)
      tb_error($sformatf("MIG_STATE %08h: QUIET %0d with pause %0d, state %0d and %0d copies outstanding, expected %0d",
                         data, data[7], mig_ctrl_value[6], data[2:0], data[13:8], quiet));
    if ((data & ~MIG_STATE_BITS) != 0)
      tb_error($sformatf("MIG_STATE %08h has reserved bits set", data));
  endfunction

  // Read MIG_STATE and check QUIET
  task automatic mig_state_read(output logic [31:0] data);
    reg_read(MIG_STATE_ADDR, data);
    check_quiet(data);
  endtask

  // Poll MIG_STATE until it reaches a state
  task automatic wait_mig_state(int state, int timeout_cycles, int poll_cycles = 500);
    logic [31:0] data;
    longint      t_start;
    t_start = cycle;
    forever begin
      mig_state_read(data);
      if (int'(data[2:0]) == state)
        break;
      if (int'(data[13:8]) > rmp_pkg::COPY_ENTRIES)
        tb_error($sformatf("MIG_STATE shows %0d copies outstanding", data[13:8]));
      if (cycle - t_start > timeout_cycles) begin
        tb_error($sformatf("walker still in state %0d after %0d cycles, waiting for %0d (%0d copies done)",
                           data[2:0], cycle - t_start, state, u_sb.copies_done));
        break;
      end
      repeat (poll_cycles) @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Requests

  // Build a request with a fresh tag
  function automatic logic [79:0] make_request(logic [51:0] address, int op, int qos);
    int tag;
    tag = next_tag;
    while (u_sb.pending.exists(tag) || u_sb.custom_tag.exists(tag))
      tag = (tag + 1) & 20'hfffff;
    next_tag = (tag + 1) & 20'hfffff;
    return {4'(qos), 4'(op), 20'(tag), address};
  endfunction

  // Ingress address of a channel-local line through a range
  function automatic logic [51:0] line_address(int range, int chan, logic [33:0] line);
    logic [51:0] address;
    bit          ok;
    address = encode(range, 2'(chan), line, 6'($urandom), int'($urandom % 4), ok);
    if (!ok)
      tb_error($sformatf("no address of range %0d reaches channel %0d line %09h", range, chan, line));
    return address;
  endfunction

  // Random address inside a range
  function automatic logic [51:0] range_address(int n);
    logic [63:0] span;
    logic [63:0] pick;
    span = (64'(ranges_cfg[n].limit) - 64'(ranges_cfg[n].base)) << 21;
    pick = {$urandom, $urandom} % span;
    return 52'((64'(ranges_cfg[n].base) << 21) + pick);
  endfunction

  // Line of a channel from hashed fields
  function automatic logic [33:0] line_of(int rank, int bank_group, int bank, int row, int column, int subch);
    logic [33:0] line;
    logic [17:0] r;
    r = 18'(row);
    line = '0;
    line[0] = 1'(subch);
    line[2:1] = 2'(column);
    line[5:3] = 3'(bank_group) ^ r[2:0];
    line[10:6] = 5'(column >> 2);
    line[12:11] = 2'(bank) ^ r[4:3];
    line[30:13] = r;
    line[33:31] = 3'(rank);
    return line;
  endfunction

  // Fill the line pool of each channel from a few rows of range 0
  function automatic void make_pool();
    for (int k = 0; k < channel_count; k++)
      for (int i = 0; i < pool_count; i++)
        pool[k][i] = line_of(0, int'($urandom % 8), int'($urandom % 4), int'(($urandom % 6) * 37 + k),
                             int'($urandom % 128), int'($urandom % 2));
  endfunction

  // Request to a random line near the walker's pointer or elsewhere on the migrating rank
  function automatic logic [79:0] migration_request();
    int          pick;
    int          region;
    int          index;
    logic [33:0] line;
    pick = int'($urandom % 100);
    if (pick < 45) begin
      region = u_sb.next_region;
      index = u_sb.next_index + int'($urandom % 160) - 96;
      if (index < 0) begin
        if (region > 0) begin
          region--;
          index += 32768;
        end else begin
          index = int'($urandom % 64);
        end
      end
      if (region > int'(mig_last_value) + 1)
        region = int'(mig_last_value) + 1;
      line = unreserved({3'(mig_rank), 16'(region), 15'(index)});
      return make_request(line_address(1, mig_chan, line), int'($urandom % 2), int'($urandom % 16));
    end
    if (pick < 58) begin
      line = unreserved({3'(mig_rank), 16'($urandom % 16), 15'($urandom)});
      return make_request(line_address(1, mig_chan, line), int'($urandom % 2), int'($urandom % 16));
    end
    if (pick < 70)
      return make_request(range_address(2), int'($urandom % 2), int'($urandom % 16));
    return make_request(range_address(0), int'($urandom % 2), int'($urandom % 16));
  endfunction

  // Request to the lines that the walker has just passed, or to the next region
  function automatic logic [79:0] region_end_request();
    int          region;
    int          index;
    region = u_sb.next_region;
    index = u_sb.next_index - 1 - int'($urandom % 256);
    if (index < 0) begin
      region--;
      index += 32768;
    end
    if ($urandom % 4 == 0) begin
      region = u_sb.next_region + 1;
      index = int'($urandom % 64);
    end
    if (region < 0)
      region = 0;
    return make_request(line_address(1, mig_chan, unreserved({3'(mig_rank), 16'(region), 15'(index)})),
                        int'($urandom % 2), int'($urandom % 16));
  endfunction

  // Compare MIG_STATUS with the copy-reads seen so far, during a walk
  task automatic check_mig_status();
    logic [31:0] state;
    logic [31:0] data;
    int          region;
    int          index;
    reg_read(MIG_STATE_ADDR, state);
    region = u_sb.next_region;
    index = u_sb.next_index;
    reg_read(MIG_STATUS_ADDR, data);
    if (state[2:0] != MIG_WALK || u_sb.next_region != region || int'(data[15:0]) != region)
      return;
    if (int'(data[30:16]) < index || int'(data[30:16]) > u_sb.next_index + rmp_pkg::COPY_ENTRIES + 64)
      tb_error($sformatf("MIG_STATUS pointer %0d in region %0d, copy-reads seen up to %0d", data[30:16], region,
                         index));
    checked_status++;
  endtask

  // Stream into the active region while the walker finishes it
  task automatic region_end(int region);
    while (u_sb.next_region == region && u_sb.next_index < 32768 - 400)
      repeat (50) @(posedge clk);
    $display("migration: end of region %0d at cycle %0d", region, cycle);
    profile = P_REGION_END;
    traffic(1, 100);
    while (u_sb.next_region == region || u_sb.outstanding > 0)
      @(posedge clk);
    repeat (600) @(posedge clk);
    profile = P_MIGRATION;
    traffic(1, 15);
  endtask

  // Next background request of a port
  function automatic logic [79:0] next_request(int port);
    int n;
    int k;
    case (profile)
      P_POOL: begin
        k = int'($urandom % 4);
        return make_request(line_address(0, k, pool[k][$urandom % POOL_LINES]), int'($urandom % 2),
                            int'($urandom % 16));
      end
      P_MIGRATION:
        return migration_request();
      P_REGION_END:
        return region_end_request();
      P_RANGE: begin
        // mostly the span of range 0, which moves, the rest in range 1 behind it
        if ($urandom % 100 < 75)
          return make_request(52'({$urandom, $urandom} % (64'(range_span) << 21)), int'($urandom % 2),
                              int'($urandom % 16));
        return make_request(52'({$urandom, $urandom} % (64'd256 << 21)), int'($urandom % 2), int'($urandom % 16));
      end
      P_STARVED: begin
        n = int'($urandom % 100);
        if (n < 25)
          return migration_request();
        k = n < 65 ? hot_chan : int'($urandom % 4);
        return make_request(line_address(0, k, pool[k][$urandom % POOL_LINES]), int'($urandom % 2),
                            int'($urandom % 16));
      end
      P_RANDOM: begin
        n = int'($urandom % 100);
        if (n < 2)
          return make_request(52'h0f0_0000_0000 | 52'($urandom), 0, 0);
        if (n < 4)
          return make_request(range_address(0), 2 + int'($urandom % 14), 0);
        do
          n = int'($urandom % 8);
        while (!ranges_cfg[n].ctrl[0]);
        return make_request(range_address(n), int'($urandom % 2), int'($urandom % 16));
      end
      default:
        return make_request(52'({$urandom, $urandom} % (64'd8 << 30)), int'($urandom % 2), int'($urandom % 16));
    endcase
  endfunction

  // Start or stop background traffic on both ports
  function automatic void traffic(bit on, int rate = 100);
    for (int p = 0; p < port_count; p++) begin
      traffic_on[p] = on;
      rate_pct[p] = rate;
    end
  endfunction

  // Wait until every request has produced its command
  task automatic drain(int timeout_cycles = 20000);
    longint t_start;
    t_start = cycle;
    traffic(0);
    while (ing_backlog(0) > 0 || ing_backlog(1) > 0 || u_sb.open_requests() > 0) begin
      @(posedge clk);
      if (cycle - t_start > timeout_cycles) begin
        tb_error($sformatf("%0d requests still without a command after %0d cycles (backlog %0d, %0d)",
                           u_sb.open_requests(), timeout_cycles, ing_backlog(0), ing_backlog(1)));
        u_sb.list_open();
        ing_flush();
        break;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // Check that each open port holds its full credit pool again
  task automatic check_credits_home(string where);
    for (int p = 0; p < port_count; p++)
      if (ctrl_value[p] && ing_count(p) != 8)
        tb_error($sformatf("%s: port %0d sender holds %0d credits, expected 8", where, p, ing_count(p)));
  endtask

  // Wait for the open ports' ready, and for their full credit pools when nothing is queued
  task automatic wait_ports_ready(int timeout_cycles = 2000);
    longint t_start;
    bit     waiting;
    t_start = cycle;
    forever begin
      waiting = 0;
      for (int p = 0; p < port_count; p++)
        if (ctrl_value[p] && ((p == 0 ? !ing0_ready : !ing1_ready) || (ing_backlog(p) == 0 && ing_count(p) != 8)))
          waiting = 1;
      if (!waiting)
        break;
      @(posedge clk);
      if (cycle - t_start > timeout_cycles) begin
        tb_error("ingress ports not ready with 8 credits");
        break;
      end
    end
  endtask

  // Start single requests on a port over chans channels from first, spacing or, with jitter, spacing + 1
  // cycles apart
  function automatic void singles(int port, int first, int chans, int spacing, bit jitter);
    single_first[port] = first;
    single_chans[port] = chans;
    single_spacing[port] = spacing;
    single_jitter[port] = jitter;
    single_sent[port] = 0;
    single_next[port] = cycle;
    single_on[port] = 1;
  endfunction

  // Count the logged commands of each port, and those that took longer than 12 cycles, and clear the log
  function automatic void count_late();
    for (int p = 0; p < port_count; p++) begin
      single_late[p] = 0;
      single_samples[p] = 0;
    end
    foreach (u_sb.latency_log[i]) begin
      single_samples[u_sb.latency_log[i].port]++;
      if (u_sb.latency_log[i].latency != 12)
        single_late[u_sb.latency_log[i].port]++;
    end
    u_sb.latency_log.delete();
  endfunction

  // Stop the single requests and count their latencies
  task automatic singles_stop();
    single_on[0] = 0;
    single_on[1] = 0;
    while (ing_backlog(0) > 0 || ing_backlog(1) > 0)
      @(posedge clk);
    repeat (30) @(posedge clk);
    count_late();
    u_sb.log_latency = 0;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Resets and bring-up

  // Power-on reset of both domains
  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    presetn <= 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    checks_on(1);
  endtask

  // Pulse rst_n alone
  task automatic clk_reset(int low_cycles = 12);
    traffic(0);
    @(posedge clk);
    for (int k = 0; k < channel_count; k++)
      u_sb.sch_must_high[k] = 0;
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);

    // the block is in reset now, so nothing in flight can still arrive
    u_sb.clk_reset();
    for (int p = 0; p < port_count; p++)
      u_sb.ing_must_low[p] = 1;
    for (int k = 0; k < channel_count; k++)
      u_sb.sch_must_low[k] = 1;
    u_sb.status_events = '0;
    ing_flush();
    reset_all();
    ctrl_value = 0;
    irq_en_value = 0;
    mig_ctrl_value = 0;
    mig_last_value = 0;
    repeat (low_cycles - 8) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Wait for the table clear and program the block
  task automatic bring_up(bit ports = 1);
    logic [31:0] data;
    longint      t_start;
    bit          same;

    // every partition reports its table clear
    t_start = cycle;
    forever begin
      reg_read(STATUS_ADDR, data);
      if (data[11:8] == 4'hf)
        break;
      if (cycle - t_start > 3000) begin
        tb_error($sformatf("CLEAR_DONE still %01h", data[11:8]));
        break;
      end
    end
    if (!data[0])
      tb_error("STATUS.RESET clear after rst_n");
    repeat (4) @(posedge pclk);
    if (apb_irq !== 1'b1)
      tb_error("apb_irq low while STATUS.RESET is set");
    reg_expect(ID_ADDR, ID_VALUE);
    reg_write(STATUS_ADDR, 32'h7f);
    reg_expect(STATUS_ADDR, 32'hf00, 32'hf7f);
    repeat (4) @(posedge pclk);
    if (apb_irq !== 1'b0)
      tb_error("apb_irq high with STATUS clear");

    // ranges, then partition registers
    for (int n = 0; n < range_count; n++)
      if (ranges_cfg[n].ctrl != 0 || ranges_cfg[n].limit != 0)
        program_range(n, ranges_cfg[n]);
    same = 1;
    for (int k = 1; k < channel_count; k++)
      if (spare_rank_cfg[k] != spare_rank_cfg[0] || spare_row_base_cfg[k] != spare_row_base_cfg[0])
        same = 0;
    for (int k = 0; k < channel_count; k++) begin
      if (same && k > 0)
        break;
      cfg_target(same ? 4'hf : 4'(1 << k), 0, 0);
      cfg_data(32'h1);
      cfg_data(32'(spare_rank_cfg[k]));
      cfg_data(32'(spare_row_base_cfg[k]));
    end

    if (ports) begin
      reg_write(CTRL_ADDR, 32'h3);
      wait_ports_ready();
    end
  endtask

  // Ranges used by most runs
  function automatic void standard_ranges(int chan, int rank);
    for (int n = 0; n < range_count; n++)
      ranges_cfg[n] = '{31'h0, 31'h0, 14'h0, 19'h0};
    ranges_cfg[0] = '{31'd0, 31'd4096, range_control(1, 2, 0, 8'he4), 19'd0};
    ranges_cfg[1] = '{31'd8192, 31'd8208, range_control(1, 0, 0, 8'(chan)), 19'(rank << 16)};
    ranges_cfg[2] = '{31'd12288, 31'd12320, range_control(1, 2, 3, 8'he4), 19'((rank << 16) + 64)};
    mig_chan = chan;
    mig_rank = rank;
  endfunction

  // Start a walk of one rank
  task automatic start_migration(int chan, int rank, int last);
    reg_write(MIG_LAST_ADDR, 32'(last));
    reg_write(MIG_CTRL_ADDR, 32'(1 | (chan << 1) | (rank << 3)));
  endtask

  // Address bits 35:2 of a command, the key of the scheduler's copy policy
  function automatic longint copy_key(int chan, int op, logic [33:0] line);
    logic [63:0] c;
    c = make_cmd(chan, 2'(op), line, op == 3, 20'd0, 2'd0, cfg_seq);
    return longint'(c[35:2]);
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Runs

  // Sustained balanced traffic and the accepted rate
  task automatic run_workload();
    longint t_start;
    longint taken_start;
    real    rate;

    standard_ranges(1, 2);
    bring_up();
    for (int k = 0; k < channel_count; k++)
      sch_policy(k, 1, 1, 2, 0);
    profile = P_BALANCED;
    traffic(1);
    repeat (500) @(posedge clk);

    t_start = cycle;
    taken_start = u_sb.taken[0] + u_sb.taken[1];
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    repeat (8000) @(posedge clk);
    rate = real'(u_sb.taken[0] + u_sb.taken[1] - taken_start) / real'(cycle - t_start);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE requests_per_cycle %0.3f", rate);
    for (int k = 0; k < channel_count; k++)
      $display("workload: channel %0d took %0d commands", k, u_sb.commands[k]);

    drain();
    check_credits_home("workload");
    check_status("workload");
  endtask

  // Contention-free latency on every channel and port
  task automatic run_latency();
    longint      low;
    longint      high;
    int          count;
    logic [33:0] line;
    logic [79:0] first;
    logic [79:0] second;
    int          tag_first;
    int          tag_second;

    standard_ranges(1, 2);
    bring_up();
    u_sb.log_latency = 1;
    for (int round = 0; round < latency_rounds; round++)
      for (int k = 0; k < channel_count; k++)
        for (int p = 0; p < port_count; p++) begin
          line = {3'd0, 31'($urandom % (1 << 25))};
          ing_push(p, make_request(line_address(0, k, line), int'($urandom % 2), int'($urandom % 16)), cycle + 2);
          repeat (24) @(posedge clk);
        end
    drain();

    low = 1000;
    high = 0;
    count = 0;
    foreach (u_sb.latency_log[i]) begin
      if (u_sb.latency_log[i].latency != 12)
        tb_error($sformatf("port %0d channel %0d tag %05h latency %0d cycles, expected 12",
                           u_sb.latency_log[i].port, u_sb.latency_log[i].chan, u_sb.latency_log[i].tag,
                           u_sb.latency_log[i].latency));
      if (u_sb.latency_log[i].latency < low)
        low = u_sb.latency_log[i].latency;
      if (u_sb.latency_log[i].latency > high)
        high = u_sb.latency_log[i].latency;
      count++;
    end
    if (count != 48)
      tb_error($sformatf("%0d latency samples, expected 48", count));
    $display("FIGURE latency_cycles %0d", high);
    $display("FIGURE latency_spread_cycles %0d", high - low);
    u_sb.latency_log.delete();

    // both ports to one channel in one cycle, to different lines and then to one line
    for (int k = 0; k < channel_count; k++)
      for (int same = 0; same < port_count; same++) begin
        line = {3'd0, 31'($urandom % (1 << 25))};
        first = make_request(line_address(0, k, line), 1, 0);
        if (!same)
          line = {3'd0, 31'($urandom % (1 << 25))};
        second = make_request(line_address(0, k, line), 0, 0);
        tag_first = int'(first[71:52]);
        tag_second = int'(second[71:52]);
        ing_push(0, first, cycle + 2);
        ing_push(1, second, cycle + 2);
        repeat (30) @(posedge clk);
        if (u_sb.latency_log.size() != 2)
          tb_error($sformatf("channel %0d pair gave %0d commands", k, u_sb.latency_log.size()));
        else if (u_sb.latency_log[0].t_taken != u_sb.latency_log[1].t_taken)
          tb_error("pair not taken in one cycle");
        else if (u_sb.latency_log[0].tag != tag_first || u_sb.latency_log[1].tag != tag_second ||
                 u_sb.latency_log[1].t_command != u_sb.latency_log[0].t_command + 1)
          tb_error($sformatf("channel %0d pair: port 0 command at %0d, port 1 command at %0d", k,
                             u_sb.latency_log[0].tag == tag_first ? u_sb.latency_log[0].t_command : u_sb.latency_log[1].t_command,
                             u_sb.latency_log[0].tag == tag_first ? u_sb.latency_log[1].t_command : u_sb.latency_log[0].t_command));
        u_sb.latency_log.delete();
      end

    // Table writes to all four partitions between single requests on every channel. A write waits for a
    // free slot, and the requests come every second cycle, so none of them waits.
    $display("latency: table writes between single requests at cycle %0d", cycle);
    singles(0, 0, 2, 1, 0);
    singles(1, 2, 2, 1, 0);
    repeat (20) @(posedge clk);
    for (int beat = 0; beat < table_beats; beat++) begin
      if (beat % 6 == 0) begin
        if (beat % 12 == 0)
          cfg_target(4'hf, 1, int'($urandom % 1000));
        else
          cfg_target(4'hf, 2, int'($urandom % 58));
      end
      cfg_data(32'($urandom) & (beat % 12 < 6 ? 32'h7fff_ffff : 32'h0fdf_bf7e));
    end
    singles_stop();
    $display("latency: %0d and %0d single requests beside table writes, %0d and %0d late", single_samples[0],
             single_samples[1], single_late[0], single_late[1]);
    for (int p = 0; p < port_count; p++)
      if (single_late[p] != 0 || single_samples[p] < 200)
        tb_error($sformatf("port %0d: %0d of %0d single requests late beside table writes", p, single_late[p],
                           single_samples[p]));
    u_sb.log_latency = 0;
    check_credits_home("latency");
    check_status("latency");
  endtask

  // Place the copy-write report of a line at an offset from a request to it
  task automatic completion_race(int offset, int port);
    int          region;
    int          index;
    logic [33:0] line;
    longint      key;
    longint      t_request;
    longint      t_wait;

    region = u_sb.next_region;
    index = u_sb.next_index + 48;
    if (region > int'(mig_last_value) || index >= 32768 - 64)
      return;
    line = {3'(mig_rank), 16'(region), 15'(index)};
    key = copy_key(mig_chan, 3, line);
    sch_hold_key(mig_chan, key);

    // wait for the copy-write, then send the request at a known edge
    t_wait = cycle;
    while (!sch_held(mig_chan, key)) begin
      @(posedge clk);
      if (cycle - t_wait > 5000) begin
        tb_error($sformatf("copy-write of line %09h never arrived", line));
        sch_release(mig_chan, key);
        return;
      end
    end
    // The walker waits at the next group boundary while this copy is held, so stop both ports before requests
    // to the line fill the hold queues. If the port still cannot drain, skip this offset.
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    t_wait = cycle;
    while (ing_backlog(port) > 0 && cycle - t_wait < 2000)
      @(posedge clk);
    if (ing_backlog(port) > 0) begin
      $display("migration: race at offset %0d skipped, port %0d blocked behind requests to line %09h", offset, port,
               line);
      sch_release(mig_chan, key);
      traffic_on[0] = 1;
      traffic_on[1] = 1;
      return;
    end
    t_request = cycle + 14;
    ing_push(port, make_request(line_address(1, mig_chan, line), int'($urandom % 2), 15), t_request);
    while (cycle < t_request + offset)
      @(posedge clk);
    sch_release(mig_chan, key);
    traffic_on[0] = 1;
    traffic_on[1] = 1;
    repeat (30) @(posedge clk);
  endtask

  // Pairs from both ports into one bitmap bank
  task automatic bank_pairs(int count, bit same_word);
    int          region;
    int          base;
    int          index;
    int          other;
    longint      t_next;

    traffic(0);
    while (ing_backlog(0) > 0 || ing_backlog(1) > 0)
      @(posedge clk);
    t_next = cycle + 2;
    for (int i = 0; i < count; i++) begin
      region = u_sb.next_region;
      if (region > int'(mig_last_value))
        region = int'(mig_last_value);
      base = u_sb.next_index + int'($urandom % 256) - 192;
      if (base < 0)
        base = int'($urandom % 128);
      if (base > 32768 - 512)
        base = 32768 - 512;
      index = base;
      other = same_word ? (index ^ int'($urandom % 64)) : (index ^ (128 * (1 + int'($urandom % 3))));
      ing_push(0, make_request(line_address(1, mig_chan, {3'(mig_rank), 16'(region), 15'(index)}), 1, 4), t_next);
      ing_push(1, make_request(line_address(1, mig_chan, {3'(mig_rank), 16'(region), 15'(other)}), 0, 8), t_next);
      t_next++;
    end
    while (ing_backlog(0) > 0 || ing_backlog(1) > 0)
      @(posedge clk);
  endtask

  // Completions to both bitmap words of the walker's window in consecutive cycles, one in each bank. Lines in
  // flight in the second word are looked up while its buffer entry waits for its write-back.
  task automatic buffer_bursts();
    int          first [4];
    int          used [4];
    int          words;
    int          last;
    longint      t_start;
    longint      t_wait;
    bit          waiting;
    logic [33:0] line;

    // The held lines of the first group keep the walker's pointer from leaving the second, so every held
    // copy-write is issued before the walker stops.
    for (int w = 0; w < 4; w++) begin
      first[w] = 16 + 64 * w;
      used[w] = 0;
    end
    for (int w = 0; w < 4; w++)
      for (int j = 0; j < burst_lines[w]; j++)
        sch_hold_key(mig_chan, copy_key(mig_chan, 3, {3'(mig_rank), 16'd0, 15'(first[w] + j)}));
    start_migration(mig_chan, mig_rank, int'(mig_last_value));

    // wait until every held copy-write has arrived, then hold all other reports
    t_wait = cycle;
    forever begin
      waiting = 0;
      for (int w = 0; w < 4; w++)
        for (int j = 0; j < burst_lines[w]; j++)
          if (!sch_held(mig_chan, copy_key(mig_chan, 3, {3'(mig_rank), 16'd0, 15'(first[w] + j)})))
            waiting = 1;
      if (!waiting)
        break;
      if (cycle - t_wait > 5000) begin
        tb_error("held copy-writes never arrived");
        break;
      end
      repeat (10) @(posedge clk);
    end
    sch_reports(mig_chan, 1, 0, 0);
    repeat (100) @(posedge clk);

    for (int trial = 0; trial < 4; trial++) begin
      words = 2;
      last = words - 1;

      // one completion for each word, in consecutive cycles
      t_start = cycle;
      for (int w = 0; w < words; w++) begin
        sch_release(mig_chan, copy_key(mig_chan, 3, {3'(mig_rank), 16'd0, 15'(first[w] + used[w])}));
        used[w]++;
        @(posedge clk);
      end

      // lines still in flight in the last word, from one port
      for (int j = 0; j < 4; j++) begin
        line = {3'(mig_rank), 16'd0, 15'(first[last] + used[last])};
        used[last]++;
        ing_push(trial % 2, make_request(line_address(1, mig_chan, line), 0, 0), t_start + longint'(words + 2 * j));
      end
      repeat (40) @(posedge clk);
    end

    // let every copy finish
    for (int w = 0; w < 4; w++)
      for (int j = burst_lines[w] - 1; j >= 0; j--)
        sch_release(mig_chan, copy_key(mig_chan, 3, {3'(mig_rank), 16'd0, 15'(first[w] + j)}));
    sch_reports(mig_chan, 0, 0, 0);
  endtask

  // Walk of two regions with traffic, races, conflicts and failed copies
  task automatic run_migration();
    longint      t_wait;
    logic [33:0] line;
    int          failures;

    standard_ranges(1, 2);
    spare_rank_cfg[1] = 3'd6;
    bring_up();
    for (int k = 0; k < channel_count; k++) begin
      sch_policy(k, 1, 1, 3, 0);
      sch_copy_delay(k, 2, 6);
    end

    // a short walk, aborted: line 0 held against the other lines of its bitmap word
    line_zero_held(1, 2);

    // failed copies: a copy-read and a copy-write in each region
    failures = 0;
    for (int region = 0; region < port_count; region++) begin
      line = {3'd2, 16'(region), 15'(1000 + 7000 * region)};
      sch_fail_key(1, copy_key(1, 2, line));
      line = {3'd2, 16'(region), 15'(3000 + 7000 * region)};
      sch_fail_key(1, copy_key(1, 3, line));
      failures += 2;
    end

    u_sb.copy_write_bound = 40;
    reg_write(MIG_LAST_ADDR, 32'd1);
    $display("migration: word buffer bursts at cycle %0d", cycle);
    buffer_bursts();
    profile = P_MIGRATION;
    traffic(1, 30);
    repeat (1500) @(posedge clk);

    // completion against T2 to T6 of a request to its line
    $display("migration: completion races at cycle %0d", cycle);
    for (int offset = -race_reach; offset <= race_reach; offset++)
      completion_race(offset, (offset + 10) % 2);

    // both ports into one bitmap bank
    $display("migration: bank conflicts at cycle %0d", cycle);
    bank_pairs(200, 0);
    bank_pairs(100, 1);
    traffic(1, 15);

    // region boundary with traffic to both regions
    // every tracker entry: hold the reports until the walker stops at its limit
    $display("migration: holding copy reports at cycle %0d", cycle);
    u_sch1.hold_reports = 1;
    t_wait = cycle;
    while (u_sb.outstanding < rmp_pkg::COPY_ENTRIES && cycle - t_wait < 5000)
      @(posedge clk);
    repeat (300) @(posedge clk);
    if (u_sb.outstanding != rmp_pkg::COPY_ENTRIES)
      tb_error($sformatf("%0d copies outstanding with every report held, expected %0d", u_sb.outstanding,
                         rmp_pkg::COPY_ENTRIES));
    u_sch1.hold_reports = 0;

    checked_status = 0;
    for (int i = 0; i < probe_count; i++) begin
      check_mig_status();
      repeat (2000) @(posedge clk);
    end
    if (checked_status == 0)
      tb_error("MIG_STATUS never read during WALK");
    range_write_held();
    pause_into_next_region(0);
    region_end(0);
    resume_walk(1);
    for (int offset = -race_reach / 2; offset <= race_reach / 2; offset++)
      completion_race(offset, (offset + 6) % 2);
    bank_pairs(100, 0);
    traffic(1, 15);
    pause_at_done(1);
    region_end(1);

    $display("migration: waiting for FINISHED at cycle %0d", cycle);
    wait_mig_state(MIG_FINISHED, 400000, 2000);
    u_sb.status_events[6] = 1'b1;
    repeat (3000) @(posedge clk);
    drain();

    reg_expect(MIG_FAILS_ADDR, 32'(failures), 32'hffff);
    if (u_sb.copy_failures != failures)
      tb_error($sformatf("%0d failed copies seen, %0d injected", u_sb.copy_failures, failures));
    if (u_sb.copies_done != 2 * 32768)
      tb_error($sformatf("%0d copies completed, expected %0d", u_sb.copies_done, 2 * 32768));
    $display("migration: %0d copies, at most %0d outstanding, copy-writes at most %0d cycles apart while owed",
             u_sb.copies_done, u_sb.max_outstanding, u_sb.copy_write_wait);
    check_status("migration");

    // clearing enable returns every line to the source rank
    reg_write(CTRL_ADDR, 32'h0);
    reg_write(MIG_CTRL_ADDR, 32'h0);
    wait_mig_state(MIG_IDLE, 2000, 20);
    reg_write(CTRL_ADDR, 32'h3);
    wait_ports_ready();
    traffic(1, 50);
    repeat (2000) @(posedge clk);
    drain();
    check_credits_home("migration");
  endtask

  // Hold every copy report of a channel until the walker stops at the tracker size
  task automatic tracker_fill(int k, string where);
    longint t_wait;
    sch_reports(k, 1, 0, 0);
    t_wait = cycle;
    while (u_sb.outstanding < rmp_pkg::COPY_ENTRIES && cycle - t_wait < 4000)
      @(posedge clk);
    repeat (64) @(posedge clk);
    if (u_sb.outstanding != rmp_pkg::COPY_ENTRIES)
      tb_error($sformatf("%s: channel %0d has %0d copies outstanding with every report held, expected %0d", where, k,
                         u_sb.outstanding, rmp_pkg::COPY_ENTRIES));
  endtask

  // Requests into the bitmap word of the lines in flight while their copies complete one at a time
  task automatic word_stream(int k, int lines, int spacing);
    int          done;
    int          pick;
    longint      t_end;

    // copy-writes of the first lines still held by address go first, in line order
    for (int j = hold_lines - 1; j >= 0; j--)
      sch_release(k, copy_key(k, 3, {3'd1, 16'd0, 15'(j)}));
    sch_reports(k, 0, 0, spacing);
    done = 0;
    t_end = cycle + longint'(lines * spacing + 40);
    while (cycle < t_end) begin
      while (done < lines && u_sb.copy_complete(done))
        done++;
      if (done > 0 && done < lines && cycle % 8 != 7) begin
        pick = $urandom % 16 == 0 ? done + int'($urandom % 3) : int'($urandom % done);
        if (pick >= lines)
          pick = lines - 1;
        ing_push(int'(cycle % 2), make_request(line_address(1, k, {3'd1, 16'd0, 15'(pick)}), int'($urandom % 2), 0),
                 cycle + 2);
      end
      @(posedge clk);
    end
    sch_reports(k, 0, 0, 0);
  endtask

  // Park a line in flight in each slot of a port's hold queue in turn. No completion arrives while it
  // waits, so it replays only on its 64-cycle time-out, at most three times in the window, and only
  // those replays can delay the port's single requests.
  task automatic hold_slots(int k, int port);
    logic [33:0] line;

    u_sb.log_latency = 1;
    singles(port, k + 1, 3, 2, 1);
    for (int slot = 0; slot < hold_lines; slot++) begin
      line = {3'd1, 16'd0, 15'(slot)};
      ing_push(port, make_request(line_address(1, k, line), 0, 0), 0);
      repeat (20) @(posedge clk);
      count_late();
      repeat (slot_window) @(posedge clk);
      count_late();
      $display("reset_clk: port %0d slot %0d, %0d of %0d single requests late behind a parked head", port, slot,
               single_late[port], single_samples[port]);
      if (single_late[port] > 3 || single_samples[port] < slot_window / 3)
        tb_error($sformatf("port %0d: %0d of %0d single requests late behind a parked head in slot %0d", port,
                           single_late[port], single_samples[port], slot));
      sch_release(k, copy_key(k, 3, line));
      repeat (30) @(posedge clk);
    end
    singles_stop();
  endtask

  // Walk a channel with its tracker full, checking the request slot, replays and the bitmap buffer on the way
  task automatic tracker_round(int k);
    longint writes_before;

    // The copy-reads of the first fill fail and those of the second do not, so every tracker entry keeps
    // the poison flag of its own copy-read in both senses.
    for (int j = 0; j < hold_lines; j++)
      sch_hold_key(k, copy_key(k, 3, {3'd1, 16'd0, 15'(j)}));
    for (int j = 0; j < rmp_pkg::COPY_ENTRIES; j++)
      sch_fail_key(k, copy_key(k, 2, {3'd1, 16'd0, 15'(j)}));
    start_migration(k, 1, 0);
    tracker_fill(k, "first fill");

    // Copy-writes take free slots between single requests, so every request still takes 12 cycles.
    writes_before = u_sb.copy_writes[k];
    sch_reports(k, 0, 1, 9);
    u_sb.log_latency = 1;
    singles(1, k, 1, 2, 1);
    repeat (single_cycles) @(posedge clk);
    singles_stop();
    $display("reset_clk: channel %0d, %0d of %0d single requests late beside copy-writes", k, single_late[1],
             single_samples[1]);
    if (single_late[1] != 0 || single_samples[1] < single_cycles / 3)
      tb_error($sformatf("channel %0d: %0d of %0d single requests beside copy-writes late", k, single_late[1],
                         single_samples[1]));
    if (u_sb.copy_writes[k] - writes_before != rmp_pkg::COPY_ENTRIES)
      tb_error($sformatf("channel %0d: %0d copy-writes for %0d copy-read reports", k,
                         u_sb.copy_writes[k] - writes_before, rmp_pkg::COPY_ENTRIES));

    // the hold queue of one port per channel, while no completion arrives
    if (k < port_count)
      hold_slots(k, k);

    // completions one at a time while both ports look up their word
    word_stream(k, rmp_pkg::COPY_ENTRIES, 12);

    // Keep the input queue full while copy-writes and table writes wait for their slots. Each takes a
    // slot after waiting 4 cycles, so the copy-write bound holds and a table write completes quickly.
    sch_policy(k, 2, 1, 3, 0);
    hot_chan = k;
    profile = P_STARVED;
    traffic(1, 100);
    repeat (100) @(posedge clk);
    for (int i = 0; i < port_count; i++) begin
      cfg_target(4'(1 << k), 1, 3 * 256 + int'($urandom % 256));
      cfg_data({1'b0, 31'($urandom)}, 400);
    end
    repeat (saturated_cycles) @(posedge clk);
    drain();
    sch_policy(k, 1, 1, 1, 0);
    $display("reset_clk: channel %0d flooded, copy-writes at most %0d cycles apart while owed so far", k,
             u_sb.copy_write_wait);

    // every entry has been used once, so a stuck one leaves the tracker short
    tracker_fill(k, "second fill");
  endtask

  // rst_n alone during traffic, and on every channel with the copy tracker full
  task automatic run_reset_clk();
    logic [31:0] data;
    logic [33:0] line;
    logic [79:0] probe;
    logic [79:0] probes [4];
    longint      t_release;
    longint      count_before [4];

    standard_ranges(0, 1);
    ranges_cfg[1] = '{31'd8192, 31'd8256, range_control(1, 2, 0, 8'he4), 19'(1 << 16)};
    for (int k = 0; k < channel_count; k++)
      spare_rank_cfg[k] = 3'd4;
    bring_up();
    profile = P_BALANCED;
    traffic(1, 80);
    repeat (1500) @(posedge clk);

    // an APB write in flight as rst_n asserts
    $display("reset_clk: rst_n in mid-traffic at cycle %0d", cycle);
    side_transfer(IRQ_EN_ADDR, 32'h7e);
    while (!(apb_psel && apb_penable))
      @(posedge clk);
    clk_reset();
    while (!side_done())
      @(posedge clk);
    if (side_dropped)
      tb_error("APB write in flight at rst_n never completed");
    rst_cut_expect("reset_clk", IRQ_EN_ADDR, 32'h7e, 32'h0, data);
    irq_en_value = data;

    // nothing may move before software opens the block
    for (int k = 0; k < channel_count; k++)
      count_before[k] = sch_received(k);
    repeat (400) @(posedge clk);
    for (int k = 0; k < channel_count; k++)
      if (sch_received(k) != count_before[k])
        tb_error($sformatf("channel %0d sent a command before it was enabled again", k));
    bring_up();
    reg_write(IRQ_EN_ADDR, 32'h0);
    traffic(1, 100);
    for (int k = 0; k < channel_count; k++)
      count_before[k] = sch_received(k);
    repeat (1500) @(posedge clk);
    for (int k = 0; k < channel_count; k++)
      if (sch_received(k) == count_before[k])
        tb_error($sformatf("channel %0d received no command after rst_n", k));
    drain();

    // on every channel: rst_n with the tracker full, then fill it again
    u_sb.copy_write_bound = 40;
    line = line_of(0, 5, 2, 77, 9, 1);
    for (int k = 0; k < channel_count; k++) begin
      $display("reset_clk: copy tracker of channel %0d at cycle %0d", k, cycle);
      tracker_round(k);
      if (u_sb.copies_done == 0)
        tb_error("no copy completed before rst_n");
      $display("reset_clk: rst_n in mid-migration at cycle %0d, %0d copies done", cycle, u_sb.copies_done);
      probe = make_request(line_address(0, 3, line), 0, 0);
      for (int c = 0; c < channel_count; c++)
        probes[c] = make_request(line_address(0, c, line), 0, 0);
      clk_reset();
      sch_reports(k, 0, 0, 0);
      t_release = cycle;

      // a request and a table write in the first cycle after release
      u_ing0.force_valid(probe);
      cfg_target(4'hf, 1, 2 * 256 + int'(8'(77) ^ {3'd0, 2'd2, 3'd5}));
      cfg_data({1'b1, 3'd0, 3'd5, 2'd2, 10'(77 >> 8), 13'h1abc});
      if (cycle - t_release < 256)
        tb_error($sformatf("table write done %0d cycles after rst_n, before the table clear", cycle - t_release));
      if (u_ing0.force_taken)
        tb_error("request taken in the first cycle after rst_n");
      reg_expect(MIG_STATE_ADDR, 32'h0, MIG_STATE_BITS);
      reg_expect(MIG_FAILS_ADDR, 32'h0);
      bring_up();

      // the table write survived the clear
      for (int c = 0; c < channel_count; c++)
        ing_push(c % 2, probes[c], 0);

      // the tracker starts empty after rst_n
      start_migration(k, 1, 0);
      tracker_fill(k, "fill after rst_n");
      sch_reports(k, 0, 0, 0);
      drain();
      reg_write(CTRL_ADDR, 32'h0);
      reg_write(MIG_CTRL_ADDR, 32'h0);
      wait_mig_state(MIG_IDLE, 4000, 20);
      reg_write(CTRL_ADDR, 32'h3);
      wait_ports_ready();
    end

    profile = P_BALANCED;
    traffic(1, 100);
    repeat (1000) @(posedge clk);
    drain();
    check_credits_home("reset_clk");
    check_status("reset_clk");
  endtask

  // presetn alone during a transfer and during traffic
  task automatic run_reset_apb();
    logic [31:0] data;
    logic [33:0] line_a;
    logic [33:0] line_b1;
    logic [33:0] line_b2;
    logic [31:0] entry_a;
    logic [31:0] entry_b;
    logic [79:0] probe [3];
    bit          remapped [3];
    longint      t_beat;
    int          set;
    int          index;
    bit          beat_sampled;

    standard_ranges(1, 1);
    ranges_cfg[3] = '{31'd20480, 31'd24576, range_control(1, 0, 0, 8'd1), 19'((1 << 16) + 4096)};
    bring_up();
    profile = P_BALANCED;
    traffic(1, 80);
    repeat (1000) @(posedge clk);

    // entries A and B, and lines whose sets sit at index, index + 1
    set = 40;
    index = 256 + set;
    line_a = line_of(1, 3, 1, (set ^ {3'd1, 2'd1, 3'd3}) | (69 << 8), 4, 0);
    entry_a = {1'b1, 3'd1, 3'd3, 2'd1, 10'd69, 13'h0a0a};
    line_b1 = line_of(1, 6, 2, (set ^ {3'd1, 2'd2, 3'd6}) | (73 << 8), 8, 1);
    line_b2 = line_of(1, 6, 2, ((set + 1) ^ {3'd1, 2'd2, 3'd6}) | (73 << 8), 8, 1);
    entry_b = {1'b1, 3'd1, 3'd6, 2'd2, 10'd73, 13'h0b0b};

    // presetn during the data beat for entry A, started with the slave idle
    $display("reset_apb: presetn during a transfer at cycle %0d", cycle);
    cfg_target(4'h2, 1, index);
    repeat (4) @(posedge pclk);
    side_transfer(CFG_DATA_ADDR, entry_a);
    repeat (3) @(posedge pclk);
    presetn <= 1'b0;
    repeat (5) @(posedge pclk);
    presetn <= 1'b1;
    while (!side_done())
      @(posedge pclk);
    if (!side_dropped)
      $display("reset_apb: the transfer finished count_before presetn");
    beat_sampled = presetn_sampled();
    @(posedge pclk);

    // the first access after presetn: the beat for entry B
    reg_write(CFG_DATA_ADDR, entry_b);

    // the beat for A is done once if the slave sampled its psel, else not at all
    repeat (200) @(posedge clk);
    probe[0] = make_request(line_address(3, 1, line_a), 0, 0);
    probe[1] = make_request(line_address(3, 1, line_b1), 0, 0);
    probe[2] = make_request(line_address(3, 1, line_b2), 0, 0);
    for (int i = 0; i < probe_count; i++) begin
      u_sb.custom_tag[int'(probe[i][71:52])] = 1;
      ing_push(i % 2, probe[i], 0);
    end
    repeat (100) @(posedge clk);
    for (int i = 0; i < probe_count; i++) begin
      logic [33:0] line;
      int          tag;
      line = i == 0 ? line_a : (i == 1 ? line_b1 : line_b2);
      tag = int'(probe[i][71:52]);
      if (!u_sb.custom_cmd.exists(tag)) begin
        tb_error($sformatf("probe %0d has no command", i));
        remapped[i] = 0;
      end else begin
        remapped[i] = u_sb.custom_cmd[tag][23:11] != line[25:13];
      end
    end
    if (beat_sampled ? !(remapped[0] && !remapped[1] && remapped[2]) : !(!remapped[0] && remapped[1] && !remapped[2]))
      tb_error($sformatf("beats across presetn, psel sampled %0d: entry A %0d, B at set %0d %0d", beat_sampled,
                         remapped[0], remapped[1], remapped[2]));
    $display("reset_apb: the interrupted beat %s", beat_sampled ? "took effect once" : "was discarded");

    // presetn while idle, then a write in its first cycle
    $display("reset_apb: presetn while idle at cycle %0d", cycle);
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (6) @(posedge pclk);
    presetn <= 1'b1;
    @(posedge pclk);
    reg_write(IRQ_EN_ADDR, 32'h40);
    reg_expect(IRQ_EN_ADDR, 32'h40);
    reg_expect(STATUS_ADDR, 32'h0, 32'h1);
    reg_write(IRQ_EN_ADDR, 32'h0);
    drain();
    check_status("reset_apb");

    // presetn during a beat to a partition whose scheduler withholds credits
    $display("reset_apb: presetn during a beat to a credit-starved partition at cycle %0d", cycle);
    sch_policy(1, 1, 1, 1, 1);
    traffic(1, 80);
    repeat (600) @(posedge clk);
    for (int delay = 1; delay <= probe_count + 3; delay++) begin
      cfg_target(4'h2, 1, 3 * 256 + 17);
      t_beat = cycle;
      side_transfer(CFG_DATA_ADDR, {1'b1, 3'd7, 28'h0});
      repeat (delay) @(posedge pclk);
      presetn <= 1'b0;
      repeat (5) @(posedge pclk);
      presetn <= 1'b1;
      while (!side_done())
        @(posedge pclk);
      $display("reset_apb: presetn %0d pclk cycles into a beat, which ended after %0d cycles (dropped %0d)", delay,
               cycle - t_beat, side_dropped);
      repeat (2) @(posedge pclk);
    end
    cfg_target(4'h2, 1, 3 * 256 + 18);
    t_beat = cycle;
    cfg_data({1'b1, 3'd7, 28'h0});
    $display("reset_apb: a beat with credits withheld took %0d cycles", cycle - t_beat);
    sch_policy(1, 1, 1, 1, 0);
    drain();

    // presetn during the first access after rst_n, held by the table clear
    $display("reset_apb: presetn during an access held by the table clear at cycle %0d", cycle);
    clk_reset();
    t_beat = cycle;
    side_transfer(CFG_TARGET_ADDR, {6'd0, 10'd5, 10'd0, 2'd0, 4'hf});
    repeat (4) @(posedge pclk);
    presetn <= 1'b0;
    repeat (5) @(posedge pclk);
    presetn <= 1'b1;
    while (!side_done())
      @(posedge pclk);
    $display("reset_apb: the access ended %0d cycles after rst_n (dropped %0d)", cycle - t_beat, side_dropped);
    @(posedge pclk);
    reg_expect(CFG_TARGET_ADDR, presetn_sampled() ? {6'd0, 10'd5, 10'd0, 2'd0, 4'hf} : 32'h0);
    bring_up();
    traffic(1, 80);
    repeat (1500) @(posedge clk);
    drain();
    check_credits_home("reset_apb");
    check_status("reset_apb");
    presetn_cut_steps();
    abort_reenable();
    rst_cut_steps();
    check_status("reset_apb");
  endtask

  // A credit-starved channel under a walk and table writes
  task automatic run_starved();
    longint      window_start;
    longint      commands_start;
    longint      copies_start;
    longint      taken_start [2];
    longint      t_end;
    logic [33:0] line;
    logic [2:0]  rank;
    logic [2:0]  bank_group;
    logic [1:0]  bank;
    logic [17:0] row;
    int          writes;

    standard_ranges(2, 3);
    spare_rank_cfg[2] = 3'd6;
    bring_up();
    make_pool();
    hot_chan = 2;
    sch_policy(2, 2, 1, 4, 0);
    for (int k = 0; k < channel_count; k++)
      if (k != 2)
        sch_policy(k, 1, 1, 3, 0);
    profile = P_STARVED;
    traffic(1, 100);
    u_sb.copy_write_bound = 40;
    start_migration(2, 3, 0);

    // starve channel 2 with a refresh-like pause every 3000 cycles
    writes = 0;
    t_end = cycle + 24000;
    while (cycle < t_end) begin
      window_start = cycle;
      commands_start = sch_received(2);
      copies_start = u_sb.copies_done;
      taken_start[0] = u_sb.taken[0];
      taken_start[1] = u_sb.taken[1];
      sch_pause(2, cycle + 1000, cycle + 1450);
      u_sb.quiet_from = cycle + 1000;
      u_sb.quiet_until = cycle + 1450;

      // table writes to the pool's rows while the channel starves
      for (int i = 0; i < starve_writes; i++) begin
        line = pool[i % 2 == 0 ? 2 : i % 4][$urandom % POOL_LINES];
        row = line[30:13];
        rank = line[33:31];
        bank_group = line[5:3] ^ row[2:0];
        bank = line[12:11] ^ row[4:3];
        if (i % 3 == 2) begin
          cfg_target(4'(1 << (i % 2 == 0 ? 2 : i % 4)), 2, int'({rank, bank_group}));
          cfg_data(32'($urandom) & 32'h0fff_ffff, 3000);
        end else begin
          cfg_target(4'(1 << (i % 2 == 0 ? 2 : i % 4)), 1,
                     int'($urandom % 4) * 256 + int'(row[7:0] ^ {rank, bank, bank_group}));
          cfg_data({1'b1, rank, bank_group, bank, row[17:8], 13'($urandom)}, 3000);
        end
        writes++;
        repeat (200) @(posedge clk);
      end
      while (cycle < window_start + 3000)
        @(posedge clk);

      // progress in every window
      if (sch_received(2) == commands_start)
        tb_error("channel 2 took no command in a window of 3000 cycles");
      if (u_sb.copies_done == copies_start)
        tb_error("no copy completed in a window of 3000 cycles");
      for (int p = 0; p < port_count; p++)
        if (u_sb.taken[p] == taken_start[p])
          tb_error($sformatf("port %0d took no request in a window of 3000 cycles", p));
      $display("starved: cycle %0d, %0d copies done, %0d table writes", cycle, u_sb.copies_done, writes);
    end

    $display("starved: copy-writes came at most %0d cycles apart while owed, outside the pauses",
             u_sb.copy_write_wait);

    // lines of region 1 written during the walk and read in FINISHED
    above_last_write(2, 3, 12, 6);

    // let the walk finish at full rate
    sch_policy(2, 1, 1, 3, 0);
    traffic(1, 15);
    wait_mig_state(MIG_FINISHED, 200000, 2000);
    u_sb.status_events[6] = 1'b1;
    above_last_read(2);
    $display("starved: copy-writes came at most %0d cycles apart while owed, outside the pauses, to the end",
             u_sb.copy_write_wait);
    drain();
    if (u_sb.copies_done != 32768)
      tb_error($sformatf("%0d copies completed, expected 32768", u_sb.copies_done));
    check_credits_home("starved");
    check_status("starved");
  endtask

  // Ranges, ways, granularities, priority and decode errors
  task automatic run_decode();
    bit          hit;
    int          range;
    logic [1:0]  chan;
    logic [33:0] line;
    logic [63:0] span;

    // known answers of the model first
    for (int n = 0; n < range_count; n++)
      ranges_cfg[n] = decode_ranges[n];
    bring_up();
    for (int i = 0; i < decode_vectors; i++) begin
      decode(decode_answers[i].address, hit, range, chan, line);
      if (hit != decode_answers[i].hit || (hit && (chan != decode_answers[i].chan || line != decode_answers[i].line)))
        tb_error($sformatf("model decodes %013h to %0d/%0d/%09h, expected %0d/%0d/%09h", decode_answers[i].address,
                           hit, chan, line, decode_answers[i].hit, decode_answers[i].chan, decode_answers[i].line));
    end

    // known answers through the block, then the range edges
    for (int i = 0; i < decode_vectors; i++) begin
      ing_push(i % 2, make_request(decode_answers[i].address, i % 2, i), 0);
      repeat (3) @(posedge clk);
    end
    for (int n = 0; n < range_count - 2; n++) begin
      span = 64'(decode_ranges[n].limit) << 21;
      ing_push(0, make_request(52'(64'(decode_ranges[n].base) << 21), 0, 0), 0);
      ing_push(1, make_request(52'(span - 64), 1, 0), 0);
      ing_push(0, make_request(52'(span), 0, 0), 0);
      ing_push(1, make_request(52'((64'(decode_ranges[n].base) << 21) - 64), 1, 0), 0);
    end
    for (int i = 0; i < 2000; i++) begin
      range = int'($urandom % 6);
      ing_push(i % 2, make_request(52'((64'(decode_ranges[range].base) << 21) +
                                       ({$urandom, $urandom} % ((64'(decode_ranges[range].limit) -
                                                                64'(decode_ranges[range].base)) << 21))),
                                   int'($urandom % 2), int'($urandom % 16)), 0);
    end
    for (int op = 2; op < opcode_count; op++)
      ing_push(op % 2, make_request(decode_answers[0].address, op, 0), 0);
    drain();
    check_status("decode known answers");
    check_credits_home("decode known answers");
    reg_write(STATUS_ADDR, 32'h7e);
    check_status("decode after clear");

    // every way count and granularity, two ranges per channel set
    for (int config_index = 0; config_index < range_count; config_index++) begin
      reg_write(CTRL_ADDR, 32'h0);
      for (int n = 0; n < range_count; n++) begin
        ranges_cfg[n].base = 31'(n * 4096 + int'($urandom % 64) * 16);
        ranges_cfg[n].limit = ranges_cfg[n].base + 31'(32 + $urandom % 512);
        ranges_cfg[n].ctrl = range_control(n != 7 || config_index % 2 == 0, (n + config_index) % 4,
                                         (n + 3 * config_index) % 8, 8'($urandom));
        ranges_cfg[n].local_base = 19'(n * 1024 + (config_index % 4) * 65536);
      end
      // overlap for priority: range 6 covers range 5's start
      ranges_cfg[6].base = ranges_cfg[5].base;
      for (int n = 0; n < range_count; n++)
        program_range(n, ranges_cfg[n]);
      reg_write(CTRL_ADDR, 32'h3);
      wait_ports_ready();
      for (int i = 0; i < 600; i++) begin
        range = int'($urandom % 8);
        span = (64'(ranges_cfg[range].limit) - 64'(ranges_cfg[range].base)) << 21;
        ing_push(i % 2, make_request(52'((64'(ranges_cfg[range].base) << 21) + ({$urandom, $urandom} % (span + 4096))),
                                     int'($urandom % 2), int'($urandom % 16)), 0);
      end
      drain();
      $display("decode: configuration %0d done at cycle %0d", config_index, cycle);
    end
    check_credits_home("decode");
    check_status("decode");
  endtask

  // Send each sweep line to every channel, a few times over
  task automatic sweep_probes(logic [33:0] lines [$]);
    for (int round = 0; round < probe_count; round++)
      foreach (lines[i])
        for (int k = 0; k < channel_count; k++)
          ing_push(k % 2, make_request(line_address(0, k, lines[i]), int'($urandom % 2), 0), 0);
    repeat (500) @(posedge clk);
  endtask

  // Row and device remap, partition registers and channel enable
  task automatic run_tables();
    int          pair;
    logic [33:0] sweep_lines [$];
    logic [33:0] line;
    logic [2:0]  rank;
    logic [2:0]  bank_group;
    logic [1:0]  bank;
    logic [17:0] row;
    logic [7:0]  set;
    int          tag_index;
    longint      count_before;

    standard_ranges(3, 1);
    for (int k = 0; k < channel_count; k++) begin
      spare_rank_cfg[k] = 3'(4 + k);
      spare_row_base_cfg[k] = 5'(3 * k + 1);
    end
    bring_up();
    make_pool();
    profile = P_POOL;
    traffic(1, 60);

    for (int round = 0; round < channel_count; round++)
      for (int k = 0; k < channel_count; k++)
        for (int i = 0; i < range_count; i++) begin
          line = pool[k][(round * 8 + i) % POOL_LINES];
          row = line[30:13];
          rank = line[33:31];
          bank_group = line[5:3] ^ row[2:0];
          bank = line[12:11] ^ row[4:3];
          set = row[7:0] ^ {rank, bank, bank_group};
          case (i % 4)
            // hit in the way of this round
            0: begin
              cfg_target(4'(1 << k), 1, round * 256 + int'(set));
              cfg_data({1'b1, rank, bank_group, bank, row[17:8], 13'($urandom)});
            end
            // matches in two ways, the lower one wins
            1: begin
              pair = (round * 4 + k) % 6;
              cfg_target(4'(1 << k), 1, WAY_PAIRS[pair][1] * 256 + int'(set));
              cfg_data({1'b1, rank, bank_group, bank, row[17:8], 13'($urandom)});
              cfg_target(4'(1 << k), 1, WAY_PAIRS[pair][0] * 256 + int'(set));
              cfg_data({1'b1, rank, bank_group, bank, row[17:8], 13'($urandom)});
            end
            // misses: another tag in the set, and a matching tag that is not valid
            2: begin
              cfg_target(4'(1 << k), 1, 2 * 256 + int'(set));
              cfg_data({1'b1, rank, bank_group, bank ^ 2'd1, row[17:8], 13'($urandom)});
              cfg_target(4'(1 << k), 1, 0 * 256 + int'(set));
              cfg_data({1'b0, rank, bank_group, bank, row[17:8], 13'($urandom)});
            end
            // device remap of this bank, both sub-channels
            default: begin
              cfg_target(4'(1 << k), 2, int'({rank, bank_group}));
              cfg_data(32'($urandom) & 32'h0fff_ffff | (32'h1 << (7 * bank)));
            end
          endcase
          repeat (10) @(posedge clk);
        end

    // Set 0 and the sets with one index bit set, in every way, on all four partitions at once. Each
    // entry has its own tag, so an SRAM address bit that folds two sets together loses one of them.
    $display("tables: set sweep at cycle %0d", cycle);
    sweep_lines.delete();
    for (int way = 0; way < channel_count; way++)
      for (int step = 0; step <= range_count; step++) begin
        set = step == 0 ? 8'd0 : 8'(1 << (step - 1));
        tag_index = way * (range_count + 1) + step;
        bank_group = 3'($urandom);
        bank = 2'(tag_index / 16);
        row = {10'(tag_index % 16), set ^ {3'd0, bank, bank_group}};
        line = line_of(0, int'(bank_group), int'(bank), int'(row), int'($urandom % 128), int'($urandom % 2));
        if (step != 1)
          cfg_target(4'hf, 1, way * 256 + int'(set));
        cfg_data({1'b1, 3'd0, bank_group, bank, row[17:8], 13'($urandom)});
        sweep_lines.push_back(line);
      end

    // device remap of rank 0, every bank group
    cfg_target(4'hf, 2, 0);
    for (int group = 0; group < range_count; group++)
      cfg_data(32'($urandom) & 32'h0fff_ffff | 32'h0020_4081);
    sweep_probes(sweep_lines);

    // spare row base, unused register indexes, a write to all four at once
    $display("tables: partition registers at cycle %0d", cycle);
    for (int k = 0; k < channel_count; k++) begin
      cfg_target(4'(1 << k), 0, 2);
      cfg_data(32'(5'(7 * k + 2)));
      cfg_data(32'hffff_ffff);
      cfg_data(32'hffff_ffff);
      cfg_data(32'hffff_ffff);
    end
    cfg_target(4'hf, 2, 6);
    cfg_data(32'h0aaa_aaaa);
    cfg_data(32'h0555_5555);
    repeat (1000) @(posedge clk);

    // channel 1 off and on during traffic
    $display("tables: channel 1 disabled at cycle %0d", cycle);
    cfg_target(4'h2, 0, 0);
    cfg_data(32'h0);
    count_before = sch_received(1);
    repeat (800) @(posedge clk);
    if (sch_received(1) - count_before > 100)
      tb_error($sformatf("channel 1 took %0d commands while disabled", sch_received(1) - count_before));
    cfg_target(4'h2, 0, 0);
    cfg_data(32'h1);
    repeat (1000) @(posedge clk);
    drain();

    // a short walk on channel 3 shows SPARE_RANK, then an abort with the ports closed
    $display("tables: walk and abort on channel 3 at cycle %0d", cycle);
    profile = P_MIGRATION;
    traffic(1, 40);
    start_migration(3, 1, 3);
    repeat (3000) @(posedge clk);

    // copy reports while sch3_ready is low, and a second enable that must not move the walk
    sch_copy_delay(3, 40, 120);
    repeat (200) @(posedge clk);
    cfg_target(4'h8, 0, 0);
    cfg_data(32'h0);
    repeat (300) @(posedge clk);
    if (u_sch3.reports_not_ready == 0)
      tb_error("no copy report reached channel 3 while sch3_ready was low");
    sch_copy_delay(3, 2, 6);
    cfg_target(4'h8, 0, 0);
    cfg_data(32'h1);
    reg_write(MIG_CTRL_ADDR, 32'(1 | (0 << 1) | (2 << 3)));
    repeat (2000) @(posedge clk);
    if (u_sb.copy_reads[0] != 0)
      tb_error("a second MIG_CTRL write moved the walk to channel 0");
    drain();
    reg_write(CTRL_ADDR, 32'h0);
    reg_write(MIG_CTRL_ADDR, 32'h0);
    wait_mig_state(MIG_IDLE, 4000, 10);

    // an abort while the walker clears the bitmap
    start_migration(3, 1, 0);
    reg_write(MIG_CTRL_ADDR, 32'h0);
    wait_mig_state(MIG_IDLE, 4000, 10);
    reg_write(CTRL_ADDR, 32'h3);
    wait_ports_ready();
    traffic(1, 60);
    repeat (1500) @(posedge clk);
    drain();

    // rst_n clears both tables, set 0 too, so every sweep line misses
    $display("tables: rst_n and the sweep lines again at cycle %0d", cycle);
    clk_reset();
    bring_up();
    sweep_probes(sweep_lines);
    drain();
    check_credits_home("tables");
    check_status("tables");
  endtask

  // Fill one port's ingress queue behind a disabled channel and break the credit rule
  task automatic overflow(int port, int chan);
    logic [79:0] extra;
    longint      t_wait;

    cfg_target(4'(1 << chan), 0, 0);
    cfg_data(32'h0);
    for (int i = 0; i < 120; i++)
      ing_push(port, make_request(line_address(0, chan, {3'd0, 31'($urandom % (1 << 25))}), 0, 0), 0);
    t_wait = cycle;
    while (!(ing_count(port) == 0 && ing_backlog(port) > 0 &&
             (port == 0 ? u_ing0.stall_cycles : u_ing1.stall_cycles) > 0)) begin
      @(posedge clk);
      if (cycle - t_wait > 20000)
        break;
    end
    repeat (200) @(posedge clk);
    if (ing_count(port) != 0)
      tb_error($sformatf("port %0d holds %0d credits behind a disabled channel", port, ing_count(port)));

    // one request with no credit
    extra = make_request(line_address(0, chan, 34'h5a5a), 1, 0);
    u_sb.expect_drop[int'(extra[71:52])] = 1;
    if (port == 0) begin
      u_ing0.push_first(extra);
      u_ing0.overdrive = 1;
    end else begin
      u_ing1.push_first(extra);
      u_ing1.overdrive = 1;
    end
    repeat (50) @(posedge clk);
    if (u_sb.expect_drop.exists(int'(extra[71:52])))
      tb_error($sformatf("port %0d never took the request beyond its credits", port));
    cfg_target(4'(1 << chan), 0, 0);
    cfg_data(32'h1);
    drain();
  endtask

  // Credit rule breaks, grants out of bounds, pslverr and interrupts
  task automatic run_errors();
    logic [31:0] data;
    longint      count_before;

    standard_ranges(1, 1);
    bring_up();
    reg_write(IRQ_EN_ADDR, 32'h0);

    // ingress overflow on each port
    $display("errors: ingress overflow at cycle %0d", cycle);
    overflow(0, 1);
    overflow(1, 2);
    check_status("overflow");
    check_credits_home("overflow");

    // grants while sch_ready is low, then none
    $display("errors: grants while sch_ready is low at cycle %0d", cycle);
    cfg_target(4'h4, 0, 0);
    cfg_data(32'h0);
    repeat (20) @(posedge clk);
    sch_policy(2, 1, 1, 1, 1);
    sch_extra(2, 12);
    repeat (40) @(posedge clk);
    cfg_target(4'h4, 0, 0);
    cfg_data(32'h1);
    count_before = sch_received(2);
    for (int i = 0; i < channel_count; i++)
      ing_push(i % 2, make_request(line_address(0, 2, {3'd0, 31'($urandom % (1 << 25))}), 0, 0), 0);
    repeat (400) @(posedge clk);
    if (sch_received(2) != count_before)
      tb_error("channel 2 sent commands on grants given while sch_ready was low");
    sch_policy(2, 1, 1, 1, 0);
    drain();

    // grants beyond 64
    $display("errors: grants beyond the pool at cycle %0d", cycle);
    cfg_target(4'h8, 0, 0);
    cfg_data(32'h0);
    repeat (20) @(posedge clk);
    sch_policy(3, 1, 1, 1, 1);
    cfg_target(4'h8, 0, 0);
    cfg_data(32'h1);
    sch_extra(3, 90);
    while (sch_extra_left(3) > 0)
      @(posedge clk);
    count_before = sch_received(3);
    for (int i = 0; i < 80; i++)
      ing_push(i % 2, make_request(line_address(0, 3, {3'd0, 31'($urandom % (1 << 25))}), 0, 0), 0);
    repeat (600) @(posedge clk);
    if (sch_received(3) - count_before != 64)
      tb_error($sformatf("channel 3 sent %0d commands on 90 grants, expected 64", sch_received(3) - count_before));
    sch_policy(3, 1, 1, 1, 0);
    drain();

    // unmapped addresses and read-only registers
    $display("errors: register map at cycle %0d", cycle);
    for (int i = 0; i < unmapped_count; i++) begin
      reg_write(UNMAPPED[i], 32'hffff_ffff, 1);
      reg_read(UNMAPPED[i], data, 1);
    end
    reg_write(ID_ADDR, 32'h0);
    reg_expect(ID_ADDR, ID_VALUE);
    reg_write(MIG_STATUS_ADDR, 32'h7fff_ffff);
    reg_write(MIG_STATE_ADDR, MIG_STATE_BITS);
    reg_write(MIG_FAILS_ADDR, 32'h0000_ffff);
    reg_expect(MIG_STATUS_ADDR, 32'h0);
    reg_expect(MIG_STATE_ADDR, 32'h0);
    reg_expect(MIG_FAILS_ADDR, 32'h0);
    reg_expect(CTRL_ADDR | 12'h3, 32'h3);
    reg_expect(MIG_CTRL_ADDR, 32'h0);
    // pause alone in IDLE reads back and starts nothing
    count_before = u_sb.copy_reads[1];
    reg_write(MIG_CTRL_ADDR, MIG_CTRL_PAUSE | 32'h2a);
    reg_expect(MIG_CTRL_ADDR, MIG_CTRL_PAUSE | 32'h2a);
    reg_expect(MIG_STATE_ADDR, 32'h0);
    reg_write(MIG_CTRL_ADDR, 32'h0);
    reg_expect(MIG_CTRL_ADDR, 32'h0);
    if (u_sb.copy_reads[1] != count_before)
      tb_error("copy-reads from a MIG_CTRL write with pause set and enable clear");
    reg_expect(MIG_LAST_ADDR, 32'h0);
    reg_write(MIG_LAST_ADDR, 32'hffff);
    reg_expect(MIG_LAST_ADDR, 32'hffff);
    reg_write(MIG_LAST_ADDR, 32'h0);
    reg_write(CFG_TARGET_ADDR, 32'h0);
    reg_expect(CFG_TARGET_ADDR, 32'h0);
    reg_write(CFG_DATA_ADDR, 32'h1234_5678);
    reg_expect(CFG_DATA_ADDR, 32'h1234_5678);
    for (int n = 0; n < range_count; n++) begin
      reg_expect(RANGE_ADDR + 12'(16 * n), 32'(ranges_cfg[n].base));
      reg_expect(RANGE_ADDR + 12'(16 * n) + 12'h4, 32'(ranges_cfg[n].limit));
      reg_expect(RANGE_ADDR + 12'(16 * n) + 12'h8, 32'(ranges_cfg[n].ctrl));
      reg_expect(RANGE_ADDR + 12'(16 * n) + 12'hc, 32'(ranges_cfg[n].local_base));
    end

    // interrupts: sticky bits, enable and clear
    $display("errors: interrupts at cycle %0d", cycle);
    reg_write(STATUS_ADDR, 32'hf7f);
    check_status("status clear");
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b0)
      tb_error("apb_irq high with STATUS clear");
    ing_push(0, make_request(52'h0f0_0000_0000, 0, 0), 0);
    ing_push(1, make_request(range_address(0), 9, 0), 0);
    drain();
    check_status("errors flagged");
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b0)
      tb_error("apb_irq high with IRQ_EN clear");
    reg_write(IRQ_EN_ADDR, 32'h2);
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b1)
      tb_error("apb_irq low with DECODE_ERR enabled");
    reg_write(STATUS_ADDR, 32'h2);
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b0)
      tb_error("apb_irq high after DECODE_ERR was cleared");
    reg_write(IRQ_EN_ADDR, 32'h4);
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b1)
      tb_error("apb_irq low with OPCODE_ERR enabled");
    reg_write(IRQ_EN_ADDR, 32'h7e);
    reg_expect(IRQ_EN_ADDR, 32'h7e);
    reg_write(STATUS_ADDR, 32'h7f);
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b0)
      tb_error("apb_irq high after STATUS was cleared");
    reg_write(IRQ_EN_ADDR, 32'h0);

    // scheduler protocol at its limits
    full_pool_grant(0);
    for (int k = 0; k < channel_count; k++)
      stray_reports(k, 1);
    // range 1 reaches rank 1 on channel 1 only
    unsent_reports(1, 1);
    check_credits_home("errors");
    check_status("errors");
  endtask

  // Random configuration, traffic, table writes and port toggles
  task automatic run_random();
    logic [33:0] line;
    logic [2:0]  rank;
    logic [2:0]  bank_group;
    logic [1:0]  bank;
    logic [17:0] row;
    int          chan;
    int          action;

    chan = int'($urandom % 4);
    standard_ranges(chan, 1 + int'($urandom % 3));
    for (int n = 3; n < range_count; n++)
      ranges_cfg[n] = '{31'(16384 + n * 1024), 31'(16384 + n * 1024 + 64 + $urandom % 256),
                        range_control(1, int'($urandom % 4), int'($urandom % 8), 8'($urandom)),
                        19'(n * 2048 + 16384)};
    for (int k = 0; k < channel_count; k++) begin
      spare_rank_cfg[k] = 3'(5 + $urandom % 3);
      spare_row_base_cfg[k] = 5'($urandom);
      sch_policy(k, 1 + int'($urandom % 2), 1, 1 + int'($urandom % 8), 0);
      sch_copy_delay(k, 1, 2 + int'($urandom % 12));
    end
    bring_up();
    make_pool();
    profile = P_RANDOM;
    traffic(1, 50 + int'($urandom % 50));

    for (int step = 0; step < random_steps; step++) begin
      action = int'($urandom % 10);
      case (action)
        0, 1, 2: begin
          line = pool[$urandom % 4][$urandom % POOL_LINES];
          row = line[30:13];
          rank = line[33:31];
          bank_group = line[5:3] ^ row[2:0];
          bank = line[12:11] ^ row[4:3];
          cfg_target(4'($urandom), 1, int'($urandom % 4) * 256 + int'(row[7:0] ^ {rank, bank, bank_group}));
          cfg_data({1'($urandom), rank, bank_group, bank, row[17:8], 13'($urandom)});
        end
        3: begin
          cfg_target(4'($urandom), 2, int'($urandom % 64));
          cfg_data(32'($urandom));
        end
        4: begin
          profile = profile == P_RANDOM ? P_POOL : P_RANDOM;
        end
        5: begin
          reg_write(CTRL_ADDR, 32'($urandom % 4));
          repeat (int'($urandom % 200)) @(posedge clk);
          reg_write(CTRL_ADDR, 32'h3);
          wait_ports_ready(4000);
        end
        6: begin
          if (!mig_ctrl_value[0]) begin
            profile = P_MIGRATION;
            start_migration(mig_chan, mig_rank, int'($urandom % 2));
          end
        end
        7: begin
          if (mig_ctrl_value[0]) begin
            drain();
            reg_write(CTRL_ADDR, 32'h0);
            reg_write(MIG_CTRL_ADDR, 32'h0);
            wait_mig_state(MIG_IDLE, 4000, 10);
            reg_write(CTRL_ADDR, 32'h3);
            wait_ports_ready();
            profile = P_RANDOM;
            traffic(1, 50 + int'($urandom % 50));
          end
        end
        8: begin
          chan = int'($urandom % 4);
          cfg_target(4'(1 << chan), 0, 0);
          cfg_data(32'h0);
          repeat (int'($urandom % 300)) @(posedge clk);
          cfg_target(4'(1 << chan), 0, 0);
          cfg_data(32'h1);
        end
        default: begin
          sch_policy(int'($urandom % 4), 1 + int'($urandom % 3), 1, 1 + int'($urandom % 20), 0);
        end
      endcase
      repeat (200 + int'($urandom % 600)) @(posedge clk);
    end
    drain();
    if (mig_ctrl_value[0]) begin
      reg_write(CTRL_ADDR, 32'h0);
      reg_write(MIG_CTRL_ADDR, 32'h0);
      wait_mig_state(MIG_IDLE, 4000, 10);
    end
    check_credits_home("random");
    check_status("random");
  endtask

  // Write one field of a range register: 0 base, 1 limit, 2 control, 3 local base
  task automatic range_field_write(int n, int field, logic [31:0] data);
    reg_write(RANGE_ADDR + 12'(16 * n) + 12'(4 * field), data);
  endtask

  // Range writes while both ports send to the range at full rate. Range 0 moves; range 1 behind it covers the
  // same addresses and more, so every request hits a range in each state it may see and none is a decode error.
  task automatic run_range_write();
    logic [13:0] maps [4];
    int          gap;

    for (int n = 0; n < range_count; n++)
      ranges_cfg[n] = '{31'h0, 31'h0, 14'h0, 19'h0};
    ranges_cfg[0] = '{31'd0, 31'(range_span), range_control(1, 2, 0, 8'he4), 19'd0};
    ranges_cfg[1] = '{31'd0, 31'd256, range_control(1, 1, 2, 8'h0e), 19'(1 << 16)};
    maps[0] = range_control(1, 2, 0, 8'h1b);
    maps[1] = range_control(1, 1, 3, 8'h0d);
    maps[2] = range_control(1, 2, 1, 8'h9c);
    maps[3] = range_control(1, 0, 0, 8'h03);
    for (int k = 0; k < channel_count; k++) begin
      sch_policy(k, 1 + k % 2, 1, 2 + 6 * (k % 2), 0);
      sch_copy_delay(k, 2, 6);
    end
    u_sb.range_moves = 1;
    bring_up();
    profile = P_RANGE;
    traffic(1, 100);
    repeat (300) @(posedge clk);

    for (int round = 0; round < range_rounds; round++) begin
      gap = 20 + int'($urandom % 200);

      // one register: another channel map, ways and granularity in one write, valid kept
      $display("range_write: round %0d, RANGE_CTRL[0] rewritten at cycle %0d", round, cycle);
      range_field_write(0, 2, 32'(maps[round % 4]));
      repeat (gap) @(posedge clk);
      range_field_write(0, 2, 32'(ranges_cfg[0].ctrl));
      repeat (gap) @(posedge clk);

      // the software rule: valid cleared, base, limit and local base changed, valid set
      $display("range_write: round %0d, range 0 moved at cycle %0d", round, cycle);
      range_field_write(0, 2, 32'(ranges_cfg[0].ctrl & 14'h3ffe));
      repeat (gap) @(posedge clk);
      range_field_write(0, 0, 32'(8 + 8 * (round % 3)));
      range_field_write(0, 1, 32'(range_span - 8 * (round % 2)));
      range_field_write(0, 3, 32'(512 + 64 * round));
      range_field_write(0, 2, 32'(maps[(round + 1) % 4]));
      repeat (gap) @(posedge clk);

      // and back
      range_field_write(0, 2, 32'(maps[(round + 1) % 4] & 14'h3ffe));
      range_field_write(0, 0, 32'(ranges_cfg[0].base));
      range_field_write(0, 1, 32'(ranges_cfg[0].limit));
      range_field_write(0, 3, 32'(ranges_cfg[0].local_base));
      repeat (gap) @(posedge clk);
      range_field_write(0, 2, 32'(ranges_cfg[0].ctrl));
      repeat (gap) @(posedge clk);
    end
    drain();
    u_sb.check_range_order();
    $display("range_write: %0d requests checked, %0d of them in flight across a range write, %0d decoded with an older state, %0d with a newer one",
             u_sb.moved_checked, u_sb.moved_ambiguous, u_sb.moved_old, u_sb.moved_new);
    if (u_sb.moved_old == 0 || u_sb.moved_new == 0)
      tb_error("no request in flight across a range write saw the older state, or none the newer");
    check_status("range_write");
    check_credits_home("range_write");
    u_sb.range_moves = 0;
    range_order_ports();
    error_pair();
  endtask

  // Abort a walk with the ports open while requests to the lines being migrated are held, then start a new walk of
  // the same rank and abort it in DRAIN
  task automatic run_abort_open();
    logic [33:0] line;
    logic [79:0] request;
    longint      keys [$];
    int          tags [$];
    int          first;
    longint      t_wait;
    longint      t_pushed;
    int          held;
    longint      reads;
    logic [31:0] data;

    standard_ranges(2, 1);
    spare_rank_cfg[2] = 3'd5;
    bring_up();
    for (int k = 0; k < channel_count; k++) begin
      sch_policy(k, 1, 1, 3, 0);
      sch_copy_delay(k, 2, 6);
    end
    start_migration(2, 1, 1);
    profile = P_MIGRATION;
    traffic(1, 40);
    t_wait = cycle;
    while (u_sb.next_index < 3000 && cycle - t_wait < 20000)
      @(posedge clk);

    // hold the copy-writes of a few lines ahead of the pointer, then park requests to them on both ports
    first = (u_sb.next_index / 64 + 2) * 64 + 5;
    for (int i = 0; i < abort_lines; i++) begin
      line = {3'd1, 16'd0, 15'(first + 9 * i)};
      keys.push_back(copy_key(2, 3, line));
      sch_hold_key(2, keys[i]);
    end
    sch_fail_key(2, keys[0]);
    t_wait = cycle;
    while (!sch_held(2, keys[abort_lines - 1]) && cycle - t_wait < 5000)
      @(posedge clk);
    if (!sch_held(2, keys[abort_lines - 1]))
      tb_error("held copy-writes never arrived");
    t_pushed = cycle;
    for (int i = 0; i < abort_lines; i++) begin
      line = {3'd1, 16'd0, 15'(first + 9 * i)};
      for (int p = 0; p < port_count; p++) begin
        request = make_request(line_address(1, 2, line), p, 3);
        tags.push_back(int'(request[71:52]));
        ing_push(p, request, 0);
      end
    end
    // Each of them waits, held or not yet taken: with the hold queues full of other traffic's requests a port
    // stops taking requests, which the netlist's trajectory of run rel2 showed.
    repeat (200) @(posedge clk);
    held = 0;
    foreach (tags[i]) begin
      if (u_sb.issued.exists(tags[i]) && u_sb.issued[tags[i]] >= t_pushed)
        tb_error($sformatf("tag %05h to a line whose copy is held was sent", tags[i]));
      else if (u_sb.pending.exists(tags[i]))
        held++;
    end
    if (held == 0)
      tb_error("no request to a line whose copy is held was taken and held");

    // the abort, with both ports streaming into the region
    $display("abort_open: abort in WALK with %0d of %0d requests held at cycle %0d", held, tags.size(), cycle);
    traffic(1, 100);
    reg_write(MIG_CTRL_ADDR, 32'h0);
    t_wait = cycle;
    while (cycle - t_wait < 8 * 64 + 100) begin
      @(posedge clk);
      if (tags.size() > 0 && !u_sb.pending.exists(tags[0]))
        void'(tags.pop_front());
    end
    foreach (tags[i])
      if (u_sb.pending.exists(tags[i]))
        tb_error($sformatf("tag %05h held at the abort has no command %0d cycles after it", tags[i], 8 * 64 + 100));
    reg_expect(MIG_STATE_ADDR, 32'(MIG_ABORT | (abort_lines << 8)), MIG_STATE_BITS);

    // the held copies finish in ABORT, one of them failed
    for (int i = 0; i < abort_lines; i++) begin
      sch_release(2, keys[i]);
      @(posedge clk);
    end
    u_sch2.fail_keys.delete(keys[0]);
    wait_mig_state(MIG_IDLE, 2000, 20);
    reg_expect(MIG_FAILS_ADDR, 32'd1, 32'hffff);
    traffic(1, 40);
    repeat (500) @(posedge clk);

    // a new walk of the same rank: lines copied in the aborted walk wait for their new copies
    $display("abort_open: second walk at cycle %0d", cycle);
    sch_copy_delay(2, 1, 2);
    start_migration(2, 1, 0);
    for (int i = 0; i < 200; i++) begin
      line = {3'd1, 16'd0, 15'($urandom % 3000)};
      ing_push(i % 2, make_request(line_address(1, 2, line), int'($urandom % 2), 0), cycle + 300 + i);
    end

    // hold the copy-writes of the region's last lines, so that the walker waits in DRAIN
    keys.delete();
    for (int i = 0; i < abort_lines; i++) begin
      keys.push_back(copy_key(2, 3, {3'd1, 16'd0, 15'(32768 - abort_lines + i)}));
      sch_hold_key(2, keys[i]);
    end
    repeat (1000) @(posedge clk);
    traffic(1, 10);
    t_wait = cycle;
    while (!sch_held(2, keys[abort_lines - 1]) && cycle - t_wait < 200000)
      @(posedge clk);
    repeat (300) @(posedge clk);
    reg_read(MIG_STATE_ADDR, data);
    if (data[2:0] != 3'(MIG_DRAIN) || int'(data[13:8]) != abort_lines)
      tb_error($sformatf("MIG_STATE %08h with the last copies of the region held, expected DRAIN with %0d outstanding",
                         data, abort_lines));
    $display("abort_open: abort in DRAIN with %0d copies outstanding at cycle %0d", data[13:8], cycle);
    profile = P_REGION_END;
    traffic(1, 100);
    reg_write(MIG_CTRL_ADDR, 32'h0);
    repeat (300) @(posedge clk);
    reg_expect(MIG_STATE_ADDR, 32'(MIG_ABORT | (abort_lines << 8)), MIG_STATE_BITS);
    for (int i = 0; i < abort_lines; i++)
      sch_release(2, keys[i]);
    wait_mig_state(MIG_IDLE, 2000, 20);

    // a walk aborted while it clears the bitmap, with the ports streaming into its first lines
    $display("abort_open: abort in CLEAR at cycle %0d", cycle);
    profile = P_MIGRATION;
    traffic(1, 100);
    reads = u_sb.copy_reads[2];
    start_migration(2, 1, 0);
    reg_write(MIG_CTRL_ADDR, 32'h0);
    wait_mig_state(MIG_IDLE, 2000, 10);
    repeat (300) @(posedge clk);
    if (u_sb.copy_reads[2] != reads)
      tb_error($sformatf("%0d copy-reads from a walk aborted in CLEAR", u_sb.copy_reads[2] - reads));
    traffic(1, 60);
    repeat (1000) @(posedge clk);
    drain();
    reg_expect(MIG_FAILS_ADDR, 32'd1, 32'hffff);
    check_status("abort_open");
    check_credits_home("abort_open");
    abort_at_done();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Migration pause (MIG_CTRL.pause, MIG_STATE.QUIET)

  // Write MIG_CTRL with enable and pause, and the walk's channel and rank unless others are given
  task automatic mig_ctrl(bit enable, bit pause, int chan = -1, int rank = -1);
    if (chan < 0)
      chan = mig_chan;
    if (rank < 0)
      rank = mig_rank;
    reg_write(MIG_CTRL_ADDR, {25'd0, pause, 3'(rank), 2'(chan), enable});
  endtask

  // Read MIG_STATUS: the active region and the issue pointer
  task automatic mig_pointer(output int region, output int index);
    logic [31:0] data;
    reg_read(MIG_STATUS_ADDR, data);
    region = int'(data[15:0]);
    index = int'(data[30:16]);
  endtask

  // A paused walk: the walker is in WALK and the pointer holds
  task automatic expect_paused(string where, int region, int index, output logic [31:0] state);
    int r;
    int i;
    mig_state_read(state);
    if (state[2:0] != 3'(MIG_WALK))
      tb_error($sformatf("%s: MIG_STATE %08h, state %0d while paused, expected WALK", where, state, state[2:0]));
    mig_pointer(r, i);
    if (r != region || i != index)
      tb_error($sformatf("%s: MIG_STATUS shows line %0d of region %0d while the walk is paused at line %0d of region %0d",
                         where, i, r, index, region));
  endtask

  // Pause a walk in WALK. The pointer read after the write is the held one: no copy-read seen may lie at or above it,
  // and none may reach it later.
  task automatic pause_in_walk(string where, output int region, output int index);
    logic [31:0] state;
    mig_ctrl(1, 1);
    mig_pointer(region, index);
    mig_state_read(state);
    if (state[2:0] != 3'(MIG_WALK))
      tb_error($sformatf("%s: MIG_STATE %08h after the pause, expected WALK", where, state));
    if (u_sb.next_region != region || u_sb.next_index > index)
      tb_error($sformatf("%s: copy-reads seen up to line %0d of region %0d, beyond the pointer at line %0d of region %0d held by the pause",
                         where, u_sb.next_index - 1, u_sb.next_region, index, region));
    u_sb.pause_hold(region, index);
    $display("%s: paused at line %0d of region %0d at cycle %0d with %0d copies outstanding", where, index, region,
             cycle, state[13:8]);
  endtask

  // Poll MIG_STATE while paused until QUIET reads 1, counting the reads that showed copies outstanding (with QUIET 0)
  task automatic wait_quiet(string where, int region, int index, int timeout_cycles, output int busy_reads);
    logic [31:0] state;
    longint      t_start;
    t_start = cycle;
    busy_reads = 0;
    forever begin
      expect_paused(where, region, index, state);
      if (state[7])
        break;
      if (state[13:8] != 0)
        busy_reads++;
      if (cycle - t_start > timeout_cycles) begin
        tb_error($sformatf("%s: QUIET still 0 after %0d cycles of pause (MIG_STATE %08h)", where, cycle - t_start, state));
        break;
      end
      repeat (20) @(posedge clk);
    end
    if (state[7] && u_sb.outstanding != 0)
      tb_error($sformatf("%s: QUIET reads 1 while %0d copies seen on the scheduler port are still unreported", where,
                         u_sb.outstanding));
  endtask

  // Keep the walk paused for a while with no copy outstanding: no copy command on the channel, QUIET stays 1 and the
  // pointer holds
  task automatic quiet_window(string where, int region, int index, int cycles);
    logic [31:0] state;
    longint      count_start;
    longint      count_end;
    longint      t_end;
    count_start = u_sb.copy_reads[mig_chan] + u_sb.copy_writes[mig_chan];
    t_end = cycle + longint'(cycles);
    while (cycle < t_end) begin
      repeat (300) @(posedge clk);
      expect_paused(where, region, index, state);
      if (!state[7])
        tb_error($sformatf("%s: QUIET 0 while paused with no copy outstanding (MIG_STATE %08h)", where, state));
    end
    count_end = u_sb.copy_reads[mig_chan] + u_sb.copy_writes[mig_chan];
    if (count_end != count_start)
      tb_error($sformatf("%s: %0d copy commands on channel %0d in %0d cycles of pause with no copy outstanding", where,
                         count_end - count_start, mig_chan, cycles));
  endtask

  // Poll MIG_STATE until the walker enters WALK, where it is paused at line 0 of the region from its first cycle
  task automatic wait_first_walk(string where, int region, int timeout_cycles);
    logic [31:0] state;
    longint      t_start;
    int          r;
    int          i;
    string       states;
    t_start = cycle;
    states = "";
    forever begin
      mig_state_read(state);
      states = {states, $sformatf(" %0d", state[2:0])};
      if (state[2:0] == 3'(MIG_WALK))
        break;
      if (cycle - t_start > timeout_cycles) begin
        tb_error($sformatf("%s: walker not in WALK after %0d cycles, states read:%s", where, cycle - t_start, states));
        return;
      end
    end
    if (state[13:8] != 0 || !state[7])
      tb_error($sformatf("%s: first WALK read %08h shows %0d copies outstanding and QUIET %0d, expected a paused walk with none",
                         where, state, state[13:8], state[7]));
    mig_pointer(r, i);
    if (r != region || i != 0)
      tb_error($sformatf("%s: MIG_STATUS shows line %0d of region %0d in the first WALK, expected line 0 of region %0d",
                         where, i, r, region));
    if (u_sb.next_region != region || u_sb.next_index != 0)
      tb_error($sformatf("%s: copy-reads up to line %0d of region %0d from a walk paused at line 0 of region %0d", where,
                         u_sb.next_index - 1, u_sb.next_region, region));
    $display("%s: states read before the paused WALK:%s (cycle %0d)", where, states, cycle);
  endtask

  // Hold the copy-write reports of lines in the group two above the pointer and wait until they are issued
  task automatic hold_ahead(string where, int k, int rank, int count, output int first);
    longint t_wait;
    first = (u_sb.next_index / 64 + 2) * 64 + 5;
    pause_keys.delete();
    for (int i = 0; i < count; i++) begin
      pause_keys.push_back(copy_key(k, 3, {3'(rank), 16'(u_sb.next_region), 15'(first + 9 * i)}));
      sch_hold_key(k, pause_keys[i]);
    end
    t_wait = cycle;
    while (!sch_held(k, pause_keys[count - 1]) && cycle - t_wait < 10000)
      @(posedge clk);
    if (!sch_held(k, pause_keys[count - 1]))
      tb_error($sformatf("%s: held copy-writes never arrived", where));
  endtask

  // A walk of one region paused under full traffic from both ports, at a group boundary with copies held and in a
  // free walk; then by a write near the last injection, in DRAIN and in FINISHED
  task automatic run_pause_walk();
    logic [31:0] state;
    int          first;
    int          boundary;
    int          region;
    int          index;
    int          busy;
    int          reads;
    longint      t_wait;
    longint      t_release;
    longint      t_psel;
    longint      t_done;
    longint      end_keys [$];
    bit          waiting;

    standard_ranges(1, 2);
    spare_rank_cfg[1] = 3'd6;
    bring_up();
    for (int k = 0; k < channel_count; k++) begin
      sch_policy(k, 1, 1, 3, 0);
      sch_copy_delay(k, 2, 6);
    end
    u_sb.copy_write_bound = 40;
    start_migration(1, 2, 0);
    profile = P_MIGRATION;
    traffic(1, 30);
    t_wait = cycle;
    while (u_sb.next_index < 2000 && cycle - t_wait < 20000)
      @(posedge clk);

    // The copy-writes of 4 lines of one group are held. The pointer leaves the group above only once they complete,
    // so it waits at the last line of that group, and the pause meets it there. One of them fails while paused.
    $display("pause_walk: pause at a group boundary under full traffic at cycle %0d", cycle);
    hold_ahead("pause_walk", 1, 2, abort_lines, first);
    sch_fail_key(1, pause_keys[0]);
    boundary = (first / 64 + 2) * 64 - 1;
    t_wait = cycle;
    while (u_sb.next_index < boundary && cycle - t_wait < 10000)
      @(posedge clk);
    traffic(1, 100);
    repeat (300) @(posedge clk);
    if (u_sb.next_index != boundary)
      tb_error($sformatf("pause_walk: copy-reads up to line %0d with line %0d held, expected the pointer to wait at line %0d",
                         u_sb.next_index - 1, first, boundary));
    pause_in_walk("pause_walk at a group boundary", region, index);
    if (index != boundary)
      tb_error($sformatf("pause_walk: pointer %0d paused at the end of a group, expected %0d", index, boundary));
    busy = 0;
    t_wait = cycle;
    forever begin
      expect_paused("pause_walk with copies held", region, index, state);
      if (state[13:8] != 0)
        busy++;
      if (int'(state[13:8]) == abort_lines || cycle - t_wait > 3000)
        break;
      repeat (50) @(posedge clk);
    end
    if (int'(state[13:8]) != abort_lines)
      tb_error($sformatf("pause_walk: MIG_STATE %08h with %0d copy-writes held while paused, expected them outstanding",
                         state, abort_lines));
    for (int i = 0; i < 4; i++) begin
      repeat (200) @(posedge clk);
      expect_paused("pause_walk with copies held", region, index, state);
      if (state[13:8] != 0)
        busy++;
    end

    // the held copies complete while paused; the failed one counts
    for (int i = 0; i < abort_lines; i++) begin
      sch_release(1, pause_keys[i]);
      repeat (80) @(posedge clk);
      expect_paused("pause_walk releasing held copies", region, index, state);
      if (state[13:8] != 0)
        busy++;
    end
    u_sch1.fail_keys.delete(pause_keys[0]);
    wait_quiet("pause_walk after the held copies", region, index, 3000, reads);
    busy += reads;
    if (busy == 0)
      tb_error("pause_walk: no MIG_STATE read showed copies outstanding while paused");
    $display("pause_walk: %0d reads with copies outstanding and QUIET 0 while paused, QUIET 1 at cycle %0d", busy,
             cycle);
    reg_expect(MIG_FAILS_ADDR, 32'd1, 32'hffff);
    quiet_window("pause_walk at a group boundary", region, index, 3000);

    // every request completes while the walk stays paused, those held on the copies too
    drain();
    expect_paused("pause_walk after the drain", region, index, state);
    if (!state[7])
      tb_error($sformatf("pause_walk: QUIET 0 after the drain (MIG_STATE %08h)", state));

    // cleared with other channel and rank bits, which the walk ignores: the walk goes on from the pointer
    traffic(1, 100);
    mig_ctrl(1, 0, 2, 5);
    t_wait = cycle;
    while (u_sb.next_index < index + 200 && cycle - t_wait < 5000)
      @(posedge clk);
    if (u_sb.next_index < index + 200)
      tb_error($sformatf("pause_walk: copy-reads only up to line %0d %0d cycles after the pause was cleared at line %0d",
                         u_sb.next_index - 1, cycle - t_wait, index));

    // a pause in a free walk under full traffic
    repeat (1500) @(posedge clk);
    $display("pause_walk: pause in a free walk under full traffic at cycle %0d", cycle);
    pause_in_walk("pause_walk in a free walk", region, index);
    wait_quiet("pause_walk in a free walk", region, index, 3000, reads);
    quiet_window("pause_walk in a free walk", region, index, 3000);
    mig_ctrl(1, 0);

    // The rest of the region at full speed with no traffic. The copy-writes of the last 48 lines but one are held,
    // so the walker stops at 48 outstanding copies with only line 32767 left.
    $display("pause_walk: walking to the end of the region at cycle %0d", cycle);
    drain();
    sch_copy_delay(1, 1, 2);
    end_keys.delete();
    for (int i = 0; i < rmp_pkg::COPY_ENTRIES; i++) begin
      end_keys.push_back(copy_key(1, 3, {3'd2, 16'd0, 15'(32767 - rmp_pkg::COPY_ENTRIES + i)}));
      sch_hold_key(1, end_keys[i]);
    end
    t_wait = cycle;
    forever begin
      waiting = 0;
      foreach (end_keys[i])
        if (!sch_held(1, end_keys[i]))
          waiting = 1;
      if (!waiting || cycle - t_wait > 200000)
        break;
      repeat (20) @(posedge clk);
    end
    repeat (300) @(posedge clk);
    sch_copy_delay(1, 2, 6);
    expect_paused("pause_walk waiting for the last line", 0, 32767, state);
    if (int'(state[13:8]) != rmp_pkg::COPY_ENTRIES || state[7])
      tb_error($sformatf("pause_walk: MIG_STATE %08h before the last line, expected %0d copies outstanding and QUIET 0",
                         state, rmp_pkg::COPY_ENTRIES));

    // The pause is written and one held report is released pause_offset cycles after its psel, so that the write
    // lands near the last injection; either outcome is checked.
    $display("pause_walk: pause near the last injection at cycle %0d", cycle);
    side_transfer(MIG_CTRL_ADDR, {25'd0, 1'b1, 3'(mig_rank), 2'(mig_chan), 1'b1});
    while (!apb_psel)
      @(posedge clk);
    t_psel = cycle;
    while (cycle < t_psel + longint'(pause_offset))
      @(posedge clk);
    t_release = cycle;
    sch_release(1, end_keys[0]);
    while (!side_done())
      @(posedge clk);
    t_done = cycle;
    if (side_dropped)
      tb_error("pause_walk: the pause write near the last injection was dropped");
    mig_ctrl_value = mig_ctrl_value | MIG_CTRL_PAUSE;
    repeat (300) @(posedge clk);
    if (u_sb.next_region > 0) begin
      // the injection took place: the walker enters DRAIN
      $display("pause_walk: offset %0d, the last line was injected: psel at cycle %0d, report released at %0d, copy-read at %0d (%0d after psel), write done at %0d",
               pause_offset, t_psel, t_release, u_sb.copy_read_time(32767), u_sb.copy_read_time(32767) - t_psel,
               t_done);
      mig_state_read(state);
      if (state[2:0] != 3'(MIG_DRAIN))
        tb_error($sformatf("pause_walk: MIG_STATE %08h after the last injection with copies held, expected DRAIN", state));
      mig_ctrl(1, 0);
    end else begin
      // the pause came first: paused at line 32767 with the held copies outstanding, until it is cleared
      $display("pause_walk: offset %0d, the pause held the last line: psel at cycle %0d, report released at %0d, write done at %0d",
               pause_offset, t_psel, t_release, t_done);
      u_sb.pause_hold(0, 32767);
      for (int i = 0; i < 3; i++) begin
        repeat (100) @(posedge clk);
        expect_paused("pause_walk before the last line", 0, 32767, state);
        if (int'(state[13:8]) != rmp_pkg::COPY_ENTRIES - 1)
          tb_error($sformatf("pause_walk: MIG_STATE %08h paused before the last line, expected %0d copies outstanding",
                             state, rmp_pkg::COPY_ENTRIES - 1));
      end
      mig_ctrl(1, 0);
      t_wait = cycle;
      while (u_sb.next_region == 0 && cycle - t_wait < 2000)
        @(posedge clk);
      if (u_sb.next_region == 0)
        tb_error("pause_walk: no copy-read of the last line after the pause was cleared");
    end

    // pause set in DRAIN: no effect, the walker finishes the region and enters FINISHED
    traffic(1, 30);
    mig_state_read(state);
    if (state[2:0] != 3'(MIG_DRAIN))
      tb_error($sformatf("pause_walk: MIG_STATE %08h after the last line with copies held, expected DRAIN", state));
    $display("pause_walk: pause in DRAIN at cycle %0d", cycle);
    mig_ctrl(1, 1);
    mig_state_read(state);
    if (state[2:0] != 3'(MIG_DRAIN) || state[13:8] == 0)
      tb_error($sformatf("pause_walk: MIG_STATE %08h after the pause in DRAIN with copies held, expected DRAIN", state));
    for (int i = 1; i < rmp_pkg::COPY_ENTRIES; i++) begin
      sch_release(1, end_keys[i]);
      @(posedge clk);
    end
    wait_mig_state(MIG_FINISHED, 4000, 20);
    u_sb.status_events[6] = 1'b1;

    // pause cleared and set again in FINISHED: no effect, region 0 goes to the spare rank and the rest to the source
    $display("pause_walk: pause in FINISHED at cycle %0d", cycle);
    mig_ctrl(1, 0);
    mig_ctrl(1, 1);
    traffic(1, 100);
    for (int i = 0; i < 4; i++) begin
      repeat (400) @(posedge clk);
      mig_state_read(state);
      if (state[2:0] != 3'(MIG_FINISHED))
        tb_error($sformatf("pause_walk: MIG_STATE %08h with pause set in FINISHED, expected FINISHED", state));
    end
    reg_expect(MIG_CTRL_ADDR, MIG_CTRL_PAUSE | 32'h1, MIG_CTRL_PAUSE | 32'h1);
    drain();
    if (u_sb.copies_done != 32768)
      tb_error($sformatf("pause_walk: %0d copies completed, expected 32768", u_sb.copies_done));
    if (u_sb.copy_failures != 1)
      tb_error($sformatf("pause_walk: %0d failed copies seen, 1 injected", u_sb.copy_failures));
    reg_expect(MIG_FAILS_ADDR, 32'd1, 32'hffff);

    // clearing enable in FINISHED returns to IDLE at once; pause keeps its value
    reg_write(CTRL_ADDR, 32'h0);
    mig_ctrl(0, 1);
    mig_state_read(state);
    if (state[2:0] != 3'(MIG_IDLE))
      tb_error($sformatf("pause_walk: MIG_STATE %08h after enable was cleared in FINISHED, expected IDLE", state));
    reg_expect(MIG_CTRL_ADDR, MIG_CTRL_PAUSE, MIG_CTRL_PAUSE | 32'h1);
    mig_ctrl(0, 0);
    reg_write(CTRL_ADDR, 32'h3);
    wait_ports_ready();
    traffic(1, 50);
    repeat (1000) @(posedge clk);
    drain();
    check_credits_home("pause_walk");
    check_status("pause_walk");
  endtask

  // The pause against enable: written before it, with it, in CLEAR, and cleared or set by the write that aborts
  task automatic run_pause_states();
    logic [31:0] state;
    logic [31:0] data;
    logic [79:0] request;
    int          tags [$];
    int          first;
    int          region;
    int          index;
    int          busy;
    longint      t_wait;
    longint      t_abort;
    longint      reads;
    longint      reads_before;

    standard_ranges(2, 1);
    spare_rank_cfg[2] = 3'd5;
    bring_up();
    for (int k = 0; k < channel_count; k++) begin
      sch_policy(k, 1, 1, 3, 0);
      sch_copy_delay(k, 2, 6);
    end
    u_sb.copy_write_bound = 40;

    // ID of release 1.2
    reg_read(ID_ADDR, data);
    if (data != 32'h524d_5002)
      tb_error($sformatf("pause_states: ID reads %08h, expected 524d5002 (release 1.2)", data));
    reg_expect(MIG_CTRL_ADDR, 32'h0);
    mig_state_read(state);
    if (state != 0)
      tb_error($sformatf("pause_states: MIG_STATE %08h before any walk, expected 0", state));

    // pause written while enable is 0 reads back and has no effect
    $display("pause_states: pause with enable clear at cycle %0d", cycle);
    reg_write(MIG_LAST_ADDR, 32'd0);
    reads_before = u_sb.copy_reads[2];
    mig_ctrl(0, 1);
    reg_expect(MIG_CTRL_ADDR, MIG_CTRL_PAUSE | 32'(mig_chan << 1) | 32'(mig_rank << 3));
    profile = P_MIGRATION;
    traffic(1, 60);
    repeat (1000) @(posedge clk);
    mig_state_read(state);
    if (state != 0)
      tb_error($sformatf("pause_states: MIG_STATE %08h with pause set and enable clear, expected IDLE", state));
    if (u_sb.copy_reads[2] != reads_before)
      tb_error("pause_states: copy-reads with pause set and enable clear");

    // enable set later with pause kept: the walk pauses in its first WALK cycle, and every request of the region
    // goes to the source rank
    $display("pause_states: enable with pause kept at cycle %0d", cycle);
    mig_ctrl(1, 1);
    wait_first_walk("pause_states, pause set before enable", 0, 2000);
    traffic(1, 100);
    quiet_window("pause_states, pause set before enable", 0, 0, 2000);
    drain();

    // cleared with enable kept: the walk starts at line 0
    traffic(1, 60);
    mig_ctrl(1, 0);
    t_wait = cycle;
    while (u_sb.next_index < 1500 && cycle - t_wait < 20000)
      @(posedge clk);
    if (u_sb.next_index < 1500)
      tb_error($sformatf("pause_states: copy-reads only up to line %0d after the pause was cleared", u_sb.next_index - 1));

    // enable cleared while paused with copies outstanding, pause kept: ABORT, and the held requests go to the
    // source rank
    $display("pause_states: abort while paused with copies held at cycle %0d", cycle);
    hold_ahead("pause_states", 2, 1, abort_lines, first);
    for (int i = 0; i < abort_lines; i++)
      for (int p = 0; p < port_count; p++) begin
        request = make_request(line_address(1, 2, {3'd1, 16'd0, 15'(first + 9 * i)}), p, 3);
        tags.push_back(int'(request[71:52]));
        ing_push(p, request, 0);
      end
    repeat (200) @(posedge clk);
    pause_in_walk("pause_states before the abort", region, index);
    busy = 0;
    t_wait = cycle;
    forever begin
      expect_paused("pause_states with copies held", region, index, state);
      if (int'(state[13:8]) == abort_lines || cycle - t_wait > 3000)
        break;
      repeat (50) @(posedge clk);
    end
    if (int'(state[13:8]) != abort_lines)
      tb_error($sformatf("pause_states: MIG_STATE %08h with %0d copy-writes held while paused, expected them outstanding",
                         state, abort_lines));
    traffic(1, 100);
    mig_ctrl(0, 1);
    t_abort = cycle;
    mig_state_read(state);
    if (state[2:0] != 3'(MIG_ABORT) || int'(state[13:8]) != abort_lines)
      tb_error($sformatf("pause_states: MIG_STATE %08h after enable was cleared while paused, expected ABORT with %0d outstanding",
                         state, abort_lines));
    reg_expect(MIG_CTRL_ADDR, MIG_CTRL_PAUSE, MIG_CTRL_PAUSE | 32'h1);
    while (cycle - t_abort < 8 * 64 + 100) begin
      @(posedge clk);
      if (tags.size() > 0 && !u_sb.pending.exists(tags[0]))
        void'(tags.pop_front());
    end
    foreach (tags[i])
      if (u_sb.pending.exists(tags[i]))
        tb_error($sformatf("pause_states: tag %05h held at the abort has no command %0d cycles after it", tags[i],
                           8 * 64 + 100));
    for (int i = 0; i < abort_lines; i++)
      sch_release(2, pause_keys[i]);
    wait_mig_state(MIG_IDLE, 2000, 20);
    traffic(1, 60);

    // enable and pause set by one write in IDLE
    $display("pause_states: enable and pause in one write at cycle %0d", cycle);
    mig_ctrl(0, 0);
    reg_expect(MIG_CTRL_ADDR, 32'h0, MIG_CTRL_PAUSE | 32'h1);
    mig_ctrl(1, 1);
    wait_first_walk("pause_states, enable and pause in one write", 0, 2000);
    quiet_window("pause_states, enable and pause in one write", 0, 0, 1500);

    // enable and pause cleared by one write while paused: ABORT, then IDLE
    mig_ctrl(0, 0);
    mig_state_read(state);
    if (state[2:0] != 3'(MIG_ABORT) && state[2:0] != 3'(MIG_IDLE))
      tb_error($sformatf("pause_states: MIG_STATE %08h after enable and pause were cleared, expected ABORT or IDLE", state));
    wait_mig_state(MIG_IDLE, 2000, 10);
    reg_expect(MIG_CTRL_ADDR, 32'h0, MIG_CTRL_PAUSE | 32'h1);

    // pause set in CLEAR: the walker still leaves CLEAR and pauses in WALK at line 0
    $display("pause_states: pause in CLEAR at cycle %0d", cycle);
    reads = u_sb.copy_reads[2];
    mig_ctrl(1, 0);
    mig_ctrl(1, 1);
    mig_state_read(state);
    if (state[2:0] != 3'(MIG_CLEAR))
      tb_error($sformatf("pause_states: MIG_STATE %08h after the pause written in CLEAR, expected CLEAR", state));
    u_sb.pause_hold(0, 0);
    if (u_sb.copy_reads[2] != reads)
      tb_error("pause_states: copy-reads before the walk left CLEAR");
    wait_first_walk("pause_states, pause set in CLEAR", 0, 2000);
    quiet_window("pause_states, pause set in CLEAR", 0, 0, 1500);

    // one write clears enable and sets pause in a walk that is not paused: ABORT, then IDLE, pause reads 1
    $display("pause_states: abort that sets pause at cycle %0d", cycle);
    mig_ctrl(1, 0);
    t_wait = cycle;
    while (u_sb.next_index < 800 && cycle - t_wait < 20000)
      @(posedge clk);
    mig_ctrl(0, 1);
    mig_state_read(state);
    if (state[2:0] != 3'(MIG_ABORT) && state[2:0] != 3'(MIG_IDLE))
      tb_error($sformatf("pause_states: MIG_STATE %08h after a write that cleared enable and set pause, expected ABORT or IDLE",
                         state));
    wait_mig_state(MIG_IDLE, 2000, 10);
    reg_expect(MIG_CTRL_ADDR, MIG_CTRL_PAUSE, MIG_CTRL_PAUSE | 32'h1);
    reads = u_sb.copy_reads[2] + u_sb.copy_writes[2];
    repeat (1000) @(posedge clk);
    if (u_sb.copy_reads[2] + u_sb.copy_writes[2] != reads)
      tb_error("pause_states: copy commands after the aborted walk returned to IDLE");
    mig_ctrl(0, 0);
    drain();

    // QUIET needs pause: channel 2 is disabled and both ports are stalled behind requests to it, so a new walk
    // finds no queue room and reads WALK with no copy outstanding, and QUIET 0 while pause is clear
    $display("pause_states: walk with no queue room at cycle %0d", cycle);
    cfg_target(4'h4, 0, 0);
    cfg_data(32'h0);
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < port_count; p++)
        ing_push(p, make_request(line_address(0, 2, {3'd0, 31'($urandom % (1 << 25))}), 0, 0), 0);
    t_wait = cycle;
    while ((ing_count(0) != 0 || ing_count(1) != 0) && cycle - t_wait < 5000)
      @(posedge clk);
    repeat (200) @(posedge clk);
    mig_ctrl(1, 0);
    busy = 0;
    for (int i = 0; i < 8; i++) begin
      repeat (100) @(posedge clk);
      mig_state_read(state);
      if (state[2:0] == 3'(MIG_WALK) && state[13:8] == 0)
        busy++;
    end
    $display("pause_states: %0d reads of WALK with no copy outstanding and pause clear", busy);
    cfg_target(4'h4, 0, 0);
    cfg_data(32'h1);
    drain();
    mig_ctrl(0, 0);
    wait_mig_state(MIG_IDLE, 2000, 10);
    check_credits_home("pause_states");
    check_status("pause_states");
  endtask

  // rst_n and presetn alone while a walk is paused, each followed by an access in the first cycle after it
  task automatic run_pause_resets();
    logic [31:0] state;
    logic [31:0] data;
    int          region;
    int          index;
    int          reads;
    longint      t_wait;

    standard_ranges(3, 2);
    spare_rank_cfg[3] = 3'd6;
    bring_up();
    for (int k = 0; k < channel_count; k++) begin
      sch_policy(k, 1, 1, 3, 0);
      sch_copy_delay(k, 2, 6);
    end
    u_sb.copy_write_bound = 40;
    start_migration(3, 2, 0);
    profile = P_MIGRATION;
    traffic(1, 60);
    t_wait = cycle;
    while (u_sb.next_index < 1500 && cycle - t_wait < 20000)
      @(posedge clk);
    pause_in_walk("pause_resets", region, index);
    wait_quiet("pause_resets", region, index, 3000, reads);
    traffic(1, 100);

    // presetn while paused; the first access reads the bit
    $display("pause_resets: presetn while paused at cycle %0d", cycle);
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (6) @(posedge pclk);
    presetn <= 1'b1;
    @(posedge pclk);
    reg_read(MIG_CTRL_ADDR, data);
    if ((data & (MIG_CTRL_PAUSE | 32'h1)) != (MIG_CTRL_PAUSE | 32'h1))
      tb_error($sformatf("pause_resets: MIG_CTRL reads %08h in the first access after presetn, expected enable and pause set",
                         data));
    quiet_window("pause_resets after presetn", region, index, 1500);

    // presetn again; the first access clears the bit and the walk goes on
    $display("pause_resets: presetn, then pause cleared at cycle %0d", cycle);
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (6) @(posedge pclk);
    presetn <= 1'b1;
    @(posedge pclk);
    mig_ctrl(1, 0);
    reg_expect(MIG_CTRL_ADDR, 32'h1, MIG_CTRL_PAUSE | 32'h1);
    t_wait = cycle;
    while (u_sb.next_index < index + 500 && cycle - t_wait < 5000)
      @(posedge clk);
    if (u_sb.next_index < index + 500)
      tb_error($sformatf("pause_resets: copy-reads only up to line %0d after the first access after presetn cleared the pause at line %0d",
                         u_sb.next_index - 1, index));

    // rst_n while paused; the first access reads the bit
    pause_in_walk("pause_resets before rst_n", region, index);
    wait_quiet("pause_resets before rst_n", region, index, 3000, reads);
    traffic(1, 100);
    repeat (200) @(posedge clk);
    $display("pause_resets: rst_n while paused at cycle %0d", cycle);
    clk_reset();
    reg_read(MIG_CTRL_ADDR, data);
    if (data != 0)
      tb_error($sformatf("pause_resets: MIG_CTRL reads %08h in the first access after rst_n, expected 0", data));
    mig_state_read(state);
    if (state != 0)
      tb_error($sformatf("pause_resets: MIG_STATE %08h after rst_n, expected IDLE with QUIET 0 and no copy outstanding",
                         state));
    reg_expect(MIG_STATUS_ADDR, 32'h0);
    reg_expect(MIG_FAILS_ADDR, 32'h0);
    bring_up();

    // a new walk is not paused: it starts at line 0 and goes on
    start_migration(3, 2, 0);
    profile = P_MIGRATION;
    traffic(1, 60);
    t_wait = cycle;
    while (u_sb.next_index < 1000 && cycle - t_wait < 10000)
      @(posedge clk);
    if (u_sb.next_index < 1000)
      tb_error($sformatf("pause_resets: the walk after rst_n copied only up to line %0d", u_sb.next_index - 1));
    drain();
    reg_write(CTRL_ADDR, 32'h0);
    mig_ctrl(0, 0);
    wait_mig_state(MIG_IDLE, 2000, 10);
    reg_write(CTRL_ADDR, 32'h3);
    wait_ports_ready();
    traffic(1, 50);
    repeat (1000) @(posedge clk);
    drain();
    check_credits_home("pause_resets");
    check_status("pause_resets");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Steps of the runs kept in files of their own

  `include "cases/apb_resets.svh"
  `include "cases/scheduler.svh"
  `include "cases/migration.svh"
  `include "cases/kills.svh"

  // ---------------------------------------------------------------------------------------------------------------
  // Run control

  // Collect errors, print the verdict and stop
  task automatic finish_run();
    int total;
    drain(4000);
    total = tb_errors + u_sb.errors + u_ing0.errors + u_ing1.errors + u_apb.errors + u_sch0.errors + u_sch1.errors +
            u_sch2.errors + u_sch3.errors;
    $display("run %s: %0d cycles, requests taken %0d and %0d, commands %0d %0d %0d %0d, copies %0d", test, cycle,
             u_sb.taken[0], u_sb.taken[1], u_sb.commands[0], u_sb.commands[1], u_sb.commands[2], u_sb.commands[3],
             u_sb.copies_done);
    if (u_sb.routed_source + u_sb.routed_spare > 0)
      $display("run %s: migrating rank, %0d requests to source, %0d to spare, %0d of them released after a hold",
               test, u_sb.routed_source, u_sb.routed_spare, u_sb.released);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    longint limit_ns;
    limit_ns = 3_000_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("ERROR watchdog expired at %0t, cycle %0d", $time, cycle);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    started = 0;
    channel_count = 4;
    port_count = 2;
    range_count = 8;
    pool_count = POOL_LINES;
    latency_rounds = 6;
    race_reach = 10;
    probe_count = 3;
    starve_writes = 6;
    decode_vectors = DECODE_VECTORS;
    unmapped_count = UNMAPPED_COUNT;
    random_steps = 40;
    single_cycles = 600;
    hold_lines = 8;
    burst_lines = '{4, 20, 0, 0};
    slot_window = 160;
    saturated_cycles = 600;
    table_beats = 12;
    range_span = 64;
    range_rounds = 6;
    abort_lines = 4;
    opcode_count = 16;
    tb_errors = 0;
    next_tag = 1;
    hot_chan = 0;
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    single_on[0] = 0;
    single_on[1] = 0;
    rate_pct[0] = 100;
    rate_pct[1] = 100;
    profile = P_BALANCED;
    ctrl_value = 0;
    irq_en_value = 0;
    mig_ctrl_value = 0;
    mig_last_value = 0;
    mig_chan = 0;
    mig_rank = 1;
    for (int n = 0; n < range_count; n++)
      ranges_cfg[n] = '{31'h0, 31'h0, 14'h0, 19'h0};
    for (int k = 0; k < channel_count; k++) begin
      spare_rank_cfg[k] = 3'd7;
      spare_row_base_cfg[k] = 5'd0;
    end
    rst_n = 1'b0;
    presetn = 1'b0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    // cycles from the pause write's psel to the release of the report that lets the last line of the region go in
    // +test=pause_walk; the default is set by a sweep (see tb/README.rst)
    pause_offset = 9;
    void'($value$plusargs("pause_offset=%d", pause_offset));
    void'($urandom(seed * 7919 + test.len()));
    reset_all();
    make_pool();
    $display("run %s seed %0d, clk period %0.5f ns", test, seed, period_ns);

    power_on();
    started = 1;
    case (test)
      "workload", "latency", "migration", "reset_clk", "reset_apb", "starved", "decode", "tables", "errors", "random",
      "range_write", "abort_open", "open_writes", "pause_walk", "pause_states", "pause_resets",
      "pause", "region_walk": ;
      default: begin
        tb_error($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  end

  // One process for each run keeps the compiled sequences small.
  initial begin wait (started); if (test == "workload") begin run_workload(); finish_run(); end end
  initial begin wait (started); if (test == "latency") begin run_latency(); finish_run(); end end
  initial begin wait (started); if (test == "migration") begin run_migration(); finish_run(); end end
  initial begin wait (started); if (test == "reset_clk") begin run_reset_clk(); finish_run(); end end
  initial begin wait (started); if (test == "reset_apb") begin run_reset_apb(); finish_run(); end end
  initial begin wait (started); if (test == "starved") begin run_starved(); finish_run(); end end
  initial begin wait (started); if (test == "decode") begin run_decode(); finish_run(); end end
  initial begin wait (started); if (test == "tables") begin run_tables(); finish_run(); end end
  initial begin wait (started); if (test == "errors") begin run_errors(); finish_run(); end end
  initial begin wait (started); if (test == "random") begin run_random(); finish_run(); end end
  initial begin wait (started); if (test == "range_write") begin run_range_write(); finish_run(); end end
  initial begin wait (started); if (test == "abort_open") begin run_abort_open(); finish_run(); end end
  initial begin wait (started); if (test == "pause_walk") begin run_pause_walk(); finish_run(); end end
  initial begin wait (started); if (test == "pause_states") begin run_pause_states(); finish_run(); end end
  initial begin wait (started); if (test == "pause_resets") begin run_pause_resets(); finish_run(); end end
  initial begin wait (started); if (test == "region_walk") begin run_region_walk(); finish_run(); end end
  initial begin
    wait (started);
    if (test == "pause") begin
      run_pause_states();
      clk_reset();
      run_pause_resets();
      clk_reset();
      run_pause_walk();
      finish_run();
    end
  end
  initial begin
    wait (started);
    if (test == "open_writes") begin
      run_range_write();
      clk_reset();
      run_abort_open();
      clk_reset();
      run_pause_states();
      clk_reset();
      run_pause_resets();
      clk_reset();
      run_pause_walk();
      finish_run();
    end
  end

endmodule
