// Command format and scheduler output
module chan_cmd_out
  import rmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     t9_valid,
  input  logic                     t10_valid,
  input  logic [1:0]               t10_op,
  input  logic                     t10_subch,
  input  logic [2:0]               t10_rank,
  input  logic [2:0]               t10_bank_group,
  input  logic [1:0]               t10_bank,
  input  logic [17:0]              t10_row,
  input  logic [6:0]               t10_column,
  input  logic [19:0]              t10_tag,
  input  logic [1:0]               t10_priority,

  input  logic                     t11_row_hit,
  input  logic [12:0]              t11_row_replacement,
  input  logic                     t11_device_remap,
  input  logic [3:0]               t11_failed_device,
  input  logic                     t11_spare_select,
  input  logic [4:0]               spare_row_base,

  output logic                     copy_allocate,
  output logic [30:0]              copy_line,
  input  logic [COPY_ID_WIDTH-1:0] copy_entry,

  output logic                     slot_room,

  input  logic                     sch_ready,
  input  logic                     sch_crd_valid,
  output logic                     sch_cmd_valid,
  output logic [CMD_WIDTH-1:0]     sch_cmd
);

  localparam int BUFFER_DEPTH = 4;
  localparam int CREDIT_LIMIT = 64;

  logic                     t11_valid_q;
  logic [1:0]               t11_op_q;
  logic                     t11_subch_q;
  logic [2:0]               t11_rank_q;
  logic [2:0]               t11_bank_group_q;
  logic [1:0]               t11_bank_q;
  logic [17:0]              t11_row_q;
  logic [6:0]               t11_column_q;
  logic [19:0]              t11_tag_q;
  logic [1:0]               t11_priority_q;

  logic                     grant_q;
  logic [6:0]               credit_count_q;
  logic [1:0]               buffer_write_q;
  logic [1:0]               buffer_read_q;
  logic [2:0]               buffer_count_q;
  logic                     t12_valid_q;
  logic [CMD_WIDTH-1:0]     t12_cmd_q;

  logic [17:0]              row_final;
  logic [19:0]              tag_final;
  logic [CMD_WIDTH-1:0]     command;
  logic [CMD_WIDTH-1:0]     buffer_entry [BUFFER_DEPTH];
  logic                     buffer_busy;
  logic                     send;
  logic                     push;
  logic                     pop;
  logic                     credit_add;
  logic [3:0]               in_flight;

  // T11 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t11_valid_q <= 1'b0;
    end else begin
      t11_valid_q <= t10_valid;
    end
  end

  always_ff @(posedge clk) begin
    t11_op_q <= t10_op;
    t11_subch_q <= t10_subch;
    t11_rank_q <= t10_rank;
    t11_bank_group_q <= t10_bank_group;
    t11_bank_q <= t10_bank;
    t11_row_q <= t10_row;
    t11_column_q <= t10_column;
    t11_tag_q <= t10_tag;
    t11_priority_q <= t10_priority;
  end

  // apply both remaps
  assign row_final = t11_row_hit ? {spare_row_base, t11_row_replacement} : t11_row_q;

  // A copy-read takes its tracker entry here, so its tag is only known at T11.
  assign copy_allocate = t11_valid_q && t11_op_q == CMD_COPY_READ;
  assign tag_final = copy_allocate ? {14'b0, copy_entry} : t11_tag_q;

  // undo the bank hash for the tracker
  assign copy_line = {
    t11_row_q,
    t11_bank_q ^ t11_row_q[4:3],
    t11_column_q[6:2],
    t11_bank_group_q ^ t11_row_q[2:0],
    t11_column_q[1:0],
    t11_subch_q
  };

  // format the command
  assign command = {
    t11_spare_select,
    t11_failed_device,
    t11_device_remap,
    t11_priority_q,
    tag_final,
    t11_column_q,
    row_final,
    t11_bank_q,
    t11_bank_group_q,
    t11_rank_q,
    t11_subch_q,
    t11_op_q
  };

  // send from the buffer first, else straight from T11
  assign buffer_busy = buffer_count_q != 3'd0;
  assign send = sch_ready && credit_count_q != 7'd0 && (buffer_busy || t11_valid_q);
  assign pop = send && buffer_busy;
  assign push = t11_valid_q && (buffer_busy || !send);

  // output buffer
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    logic                 entry_clk;
    logic [CMD_WIDTH-1:0] command_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && buffer_write_q == 2'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      command_q <= command;
    end

    assign buffer_entry[entry] = command_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_q <= 2'd0;
      buffer_read_q <= 2'd0;
      buffer_count_q <= 3'd0;
    end else begin
      buffer_write_q <= buffer_write_q + 2'(push);
      buffer_read_q <= buffer_read_q + 2'(pop);
      buffer_count_q <= buffer_count_q + 3'(push) - 3'(pop);
    end
  end

  // Grant a slot only if every command from T9 to the buffer still fits when no credit comes,
  // so no stage behind T9 ever has to stall.
  assign in_flight = 4'(buffer_count_q) + 4'(t9_valid) + 4'(t10_valid) + 4'(t11_valid_q) - 4'(send);
  assign slot_room = in_flight < 4'(BUFFER_DEPTH);

  // count scheduler credits
  assign credit_add = grant_q && (credit_count_q != 7'(CREDIT_LIMIT) || send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= sch_crd_valid && sch_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !sch_ready) begin
      credit_count_q <= 7'd0;
    end else begin
      credit_count_q <= credit_count_q + 7'(credit_add) - 7'(send);
    end
  end

  // T12 output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t12_valid_q <= 1'b0;
    end else begin
      t12_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      t12_cmd_q <= buffer_busy ? buffer_entry[buffer_read_q] : command;
    end
  end

  assign sch_cmd_valid = t12_valid_q;
  assign sch_cmd = t12_cmd_q;

  // buffer and credit checks
  // Registers hold no known value before an edge with rst_n low, which comes some cycles after the reset pin, so
  // the checks wait for that edge. Only the assertions read the flag, so synthesis leaves it out.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (buffer_count_q <= 3'(BUFFER_DEPTH));
      assert (!(push && !pop && buffer_count_q == 3'(BUFFER_DEPTH)));
      assert (credit_count_q <= 7'(CREDIT_LIMIT));
    end
  end

endmodule
