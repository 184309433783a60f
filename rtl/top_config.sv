// Registers and configuration master
module top_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // one register access at a time from the crossing
  input  logic        access_valid,
  input  logic [9:0]  access_address,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // status events
  input  logic [1:0]  decode_error,
  input  logic [1:0]  opcode_error,
  input  logic [1:0]  overflow,
  input  logic        copy_fail,
  input  logic        mig_done,

  // walker status
  input  logic [2:0]  mig_state,
  input  logic [15:0] mig_region,
  input  logic [15:0] mig_pointer,
  input  logic [5:0]  mig_outstanding,

  input  logic [23:0] cpl [4],

  output logic [1:0]  port_enable,
  output logic        mig_enable,
  output logic        mig_pause,
  output logic [1:0]  mig_channel,
  output logic [2:0]  mig_rank,
  output logic [15:0] mig_last,
  output logic [30:0] range_base [8],
  output logic [30:0] range_limit [8],
  output logic [13:0] range_ctrl [8],
  output logic [18:0] range_local [8],

  // configuration bus
  output logic [3:0]  cfg_valid,
  output logic [38:0] cfg_data,

  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h524D5002;

  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CTRL = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_IRQ_EN = 10'h003;
  localparam logic [9:0] A_MIG_CTRL = 10'h008;
  localparam logic [9:0] A_MIG_LAST = 10'h009;
  localparam logic [9:0] A_MIG_STATUS = 10'h00a;
  localparam logic [9:0] A_MIG_STATE = 10'h00b;
  localparam logic [9:0] A_MIG_FAILS = 10'h00c;
  localparam logic [9:0] A_CFG_TARGET = 10'h010;
  localparam logic [9:0] A_CFG_DATA = 10'h011;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_WAIT_CLEAR,
    CFG_WAIT_ACK
  } cfg_state_t;

  logic [1:0]  ctrl_q;
  logic [6:0]  status_q;
  logic [3:0]  clear_done_q;
  logic [6:1]  irq_enable_q;
  logic [6:0]  mig_ctrl_q;
  logic [15:0] mig_last_q;
  logic [15:0] mig_fails_q;
  logic [3:0]  target_mask_q;
  logic [1:0]  target_space_q;
  logic [9:0]  target_index_q;
  logic [31:0] cfg_data_q;
  logic [30:0] range_base_q [8];
  logic [30:0] range_limit_q [8];
  logic [13:0] range_ctrl_q [8];
  logic [18:0] range_local_q [8];

  cfg_state_t  cfg_state_q;
  logic        beat_address_q;
  logic [3:0]  pending_q;
  logic [3:0]  cfg_valid_q;
  logic [38:0] cfg_beat_q;
  logic        done_q;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        irq_q;

  logic        write;
  logic        mapped;
  logic        range_hit;
  logic [31:0] read_value;
  logic        mig_quiet;
  logic [6:0]  status_clear;
  logic [6:0]  status_set;
  logic [3:0]  cfg_done;
  logic [3:0]  clear_report;
  logic        cfg_start;
  logic        cfg_finish;

  assign write = access_valid && access_write;
  assign mig_quiet = mig_pause && (mig_state == 3'd2) && (mig_outstanding == 6'd0);
  assign range_hit = access_address[9:5] == 5'b00010;

  // decode and read
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (access_address)
      A_ID: read_value = ID_VALUE;
      A_CTRL: read_value = {30'd0, ctrl_q};
      A_STATUS: read_value = {20'd0, clear_done_q, 1'b0, status_q};
      A_IRQ_EN: read_value = {25'd0, irq_enable_q, 1'b0};
      A_MIG_CTRL: read_value = {25'd0, mig_ctrl_q};
      A_MIG_LAST: read_value = {16'd0, mig_last_q};
      A_MIG_STATUS: read_value = {1'b0, mig_pointer[14:0], mig_region};
      A_MIG_STATE: read_value = {18'd0, mig_outstanding, mig_quiet, 4'd0, mig_state};
      A_MIG_FAILS: read_value = {16'd0, mig_fails_q};
      A_CFG_TARGET: read_value = {6'd0, target_index_q, 10'd0, target_space_q, target_mask_q};
      A_CFG_DATA: read_value = cfg_data_q;
      default: begin
        mapped = range_hit;
        case (access_address[1:0])
          2'd0: read_value = {1'b0, range_base_q[access_address[4:2]]};
          2'd1: read_value = {1'b0, range_limit_q[access_address[4:2]]};
          2'd2: read_value = {18'd0, range_ctrl_q[access_address[4:2]]};
          default: read_value = {13'd0, range_local_q[access_address[4:2]]};
        endcase
        if (!range_hit) begin
          read_value = '0;
        end
      end
    endcase
  end

  // plain registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= '0;
      irq_enable_q <= '0;
      mig_ctrl_q <= '0;
      mig_last_q <= '0;
      target_mask_q <= '0;
      target_space_q <= '0;
      target_index_q <= '0;
      cfg_data_q <= '0;
    end else if (write) begin
      case (access_address)
        A_CTRL: ctrl_q <= access_wdata[1:0];
        A_IRQ_EN: irq_enable_q <= access_wdata[6:1];
        A_MIG_CTRL: mig_ctrl_q <= access_wdata[6:0];
        A_MIG_LAST: mig_last_q <= access_wdata[15:0];
        A_CFG_TARGET: begin
          target_mask_q <= access_wdata[3:0];
          target_space_q <= access_wdata[5:4];
          target_index_q <= access_wdata[25:16];
        end
        A_CFG_DATA: cfg_data_q <= access_wdata;
        default: ;
      endcase
    end
  end

  // status, set wins over a clear in the same cycle
  assign status_clear = (write && (access_address == A_STATUS)) ? access_wdata[6:0] : 7'd0;
  assign status_set = {mig_done, copy_fail, overflow[1], overflow[0], |opcode_error, |decode_error, 1'b0};

  for (genvar k = 0; k < 4; k++) begin : g_cpl
    assign cfg_done[k] = cpl[k][23] && (cpl[k][22:21] == rmp_pkg::CPL_CFG_DONE);
    assign clear_report[k] = cpl[k][23] && (cpl[k][22:21] == rmp_pkg::CPL_CLEAR_DONE);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= 7'd1;
      clear_done_q <= '0;
      mig_fails_q <= '0;
      irq_q <= 1'b0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      clear_done_q <= clear_done_q | clear_report;
      if (copy_fail && (mig_fails_q != 16'hffff)) begin
        mig_fails_q <= mig_fails_q + 16'd1;
      end
      irq_q <= status_q[0] || |(status_q[6:1] & irq_enable_q);
    end
  end

  // range registers
  for (genvar n = 0; n < 8; n++) begin : g_range
    logic        base_clk;
    logic        limit_clk;
    logic        control_clk;
    logic        local_clk;
    logic [30:0] base_q;
    logic [30:0] limit_q;
    logic [13:0] control_q;
    logic [18:0] local_q;

    clock_gate u_base_gate (
      .clk(clk),
      .enable(!rst_n || (write && (access_address == 10'(64 + 4 * n)))),
      .scan_en(scan_en),
      .gated_clk(base_clk)
    );

    clock_gate u_limit_gate (
      .clk(clk),
      .enable(!rst_n || (write && (access_address == 10'(65 + 4 * n)))),
      .scan_en(scan_en),
      .gated_clk(limit_clk)
    );

    clock_gate u_control_gate (
      .clk(clk),
      .enable(!rst_n || (write && (access_address == 10'(66 + 4 * n)))),
      .scan_en(scan_en),
      .gated_clk(control_clk)
    );

    clock_gate u_local_gate (
      .clk(clk),
      .enable(!rst_n || (write && (access_address == 10'(67 + 4 * n)))),
      .scan_en(scan_en),
      .gated_clk(local_clk)
    );

    always_ff @(posedge base_clk) begin
      base_q <= rst_n ? access_wdata[30:0] : '0;
    end

    always_ff @(posedge limit_clk) begin
      limit_q <= rst_n ? access_wdata[30:0] : '0;
    end

    always_ff @(posedge control_clk) begin
      control_q <= rst_n ? access_wdata[13:0] : '0;
    end

    always_ff @(posedge local_clk) begin
      local_q <= rst_n ? access_wdata[18:0] : '0;
    end

    assign range_base_q[n] = base_q;
    assign range_limit_q[n] = limit_q;
    assign range_ctrl_q[n] = control_q;
    assign range_local_q[n] = local_q;
  end

  // configuration master
  assign cfg_start = write && ((access_address == A_CFG_TARGET) || (access_address == A_CFG_DATA));
  assign cfg_finish = ((cfg_state_q == CFG_WAIT_CLEAR) && ((clear_done_q & target_mask_q) == target_mask_q)
                       && beat_address_q)
                      || ((cfg_state_q == CFG_WAIT_ACK) && ((pending_q & ~cfg_done) == 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_state_q <= CFG_IDLE;
      beat_address_q <= 1'b0;
      pending_q <= '0;
      cfg_valid_q <= '0;
    end else begin
      cfg_valid_q <= '0;
      case (cfg_state_q)
        CFG_IDLE: begin
          if (cfg_start) begin
            cfg_state_q <= CFG_WAIT_CLEAR;
            beat_address_q <= access_address == A_CFG_TARGET;
          end
        end
        CFG_WAIT_CLEAR: begin
          if ((clear_done_q & target_mask_q) == target_mask_q) begin
            cfg_valid_q <= target_mask_q;
            pending_q <= target_mask_q;
            cfg_state_q <= beat_address_q ? CFG_IDLE : CFG_WAIT_ACK;
          end
        end
        default: begin
          pending_q <= pending_q & ~cfg_done;
          if (cfg_finish) begin
            cfg_state_q <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_state_q == CFG_WAIT_CLEAR) begin
      cfg_beat_q <= beat_address_q ? {1'b1, target_space_q, 26'd0, target_index_q} : {7'd0, cfg_data_q};
    end
  end

  // answer the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= (access_valid && !cfg_start) || cfg_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      rdata_q <= access_write ? 32'd0 : read_value;
      error_q <= !mapped;
    end
  end

  assign access_done = done_q;
  assign access_rdata = rdata_q;
  assign access_error = error_q;

  assign port_enable = ctrl_q;
  assign mig_enable = mig_ctrl_q[0];
  assign mig_channel = mig_ctrl_q[2:1];
  assign mig_rank = mig_ctrl_q[5:3];
  assign mig_pause = mig_ctrl_q[6];
  assign mig_last = mig_last_q;
  assign range_base = range_base_q;
  assign range_limit = range_limit_q;
  assign range_ctrl = range_ctrl_q;
  assign range_local = range_local_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_data = cfg_beat_q;
  assign irq = irq_q;

  // MIG_CTRL checks
  // A check that looks back compares registers with what their logic loaded at the previous edge out of reset,
  // so it also holds after a random start.
  always @(posedge clk) begin
    // a write is loaded at the edge that ends its access cycle, and MIG_CTRL changes at no other edge
    if ($past(rst_n) && $past(write && (access_address == A_MIG_CTRL))) begin
      assert (mig_ctrl_q == $past(access_wdata[6:0]));
    end
    if ($past(rst_n) && !$past(write && (access_address == A_MIG_CTRL))) begin
      assert (mig_ctrl_q == $past(mig_ctrl_q));
    end

    // a write that takes effect in DONE: clearing enable sets no MIG_DONE, setting pause changes nothing
    if ($past(rst_n) && $past(write && (access_address == A_MIG_CTRL)) && (mig_state == 3'd4) && !mig_enable) begin
      assert (!mig_done);
    end
    if ($past(rst_n) && $past(write && (access_address == A_MIG_CTRL)) && (mig_state == 3'd4) && mig_enable
        && mig_pause) begin
      assert (mig_done == (mig_region == mig_last_q));
    end
  end

endmodule
