// Partition configuration
module chan_config
  import rmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_valid,
  input  logic [CFG_WIDTH-1:0] cfg_data,

  input  logic                 clear_busy,
  output logic                 table_write_valid,
  output logic                 table_write_device,
  output logic [9:0]           table_write_index,
  output logic [31:0]          table_write_data,
  input  logic                 table_write_grant,
  input  logic                 table_write_done,

  output logic                 config_done,
  output logic                 enable,
  output logic [2:0]           spare_rank,
  output logic [4:0]           spare_row_base
);

  logic [1:0]  space_q;
  logic [9:0]  index_q;
  logic        pending_q;
  logic [1:0]  pending_space_q;
  logic [9:0]  pending_index_q;
  logic [31:0] pending_data_q;
  logic        enable_q;
  logic [2:0]  spare_rank_q;
  logic [4:0]  spare_row_base_q;

  logic        address_beat;
  logic        data_beat;
  logic        pending_table;
  logic        register_write;

  assign address_beat = cfg_valid && cfg_data[38];
  assign data_beat = cfg_valid && !cfg_data[38];

  // take the address beat, step the index on every data beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_q <= SPACE_REGISTERS;
      index_q <= 10'd0;
    end else if (address_beat) begin
      space_q <= cfg_data[37:36];
      index_q <= cfg_data[9:0];
    end else if (data_beat) begin
      index_q <= index_q + 10'd1;
    end
  end

  // hold one data beat until it can be written
  assign pending_table = pending_space_q == SPACE_ROW_REMAP || pending_space_q == SPACE_DEVICE_REMAP;
  assign register_write = pending_q && !pending_table && !clear_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (data_beat) begin
      pending_q <= 1'b1;
    end else if (register_write || table_write_grant) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      pending_space_q <= space_q;
      pending_index_q <= index_q;
      pending_data_q <= cfg_data[31:0];
    end
  end

  // write the registers, space 3 and unknown indexes only answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      spare_rank_q <= 3'd0;
      spare_row_base_q <= 5'd0;
    end else if (register_write && pending_space_q == SPACE_REGISTERS) begin
      case (pending_index_q)
        10'd0: enable_q <= pending_data_q[0];
        10'd1: spare_rank_q <= pending_data_q[2:0];
        10'd2: spare_row_base_q <= pending_data_q[4:0];
        default: ;
      endcase
    end
  end

  assign enable = enable_q;
  assign spare_rank = spare_rank_q;
  assign spare_row_base = spare_row_base_q;

  // offer table writes to the slot arbiter
  assign table_write_valid = pending_q && pending_table;
  assign table_write_device = pending_space_q == SPACE_DEVICE_REMAP;
  assign table_write_index = pending_index_q;
  assign table_write_data = pending_data_q;

  // A register write has taken effect at the edge that ends this cycle, and a table write
  // at the edge that ends its T9 cycle, so both answer one cycle later.
  assign config_done = register_write || table_write_done;

  // one-beat checks
  // Registers hold no known value before an edge with rst_n low, which comes some cycles after the reset pin, so
  // the checks wait for that edge. Only the assertions read the flag, so synthesis leaves it out.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (!(data_beat && pending_q));
    end
  end

endmodule
