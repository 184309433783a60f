// Partition input queue
module chan_ingress
  import rmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     req_valid,
  input  logic [REQ_BUS_WIDTH-1:0] req_data,
  output logic                     req_credit,
  output logic                     head_valid,
  output logic [REQ_BUS_WIDTH-1:0] head_data,
  input  logic                     head_grant
);

  localparam int DEPTH = CHAN_INPUT_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic                     t8_valid_q;
  logic [REQ_BUS_WIDTH-1:0] t8_data_q;
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [POINTER_WIDTH:0]   count_q;
  logic [POINTER_WIDTH:0]   credits_owed_q;
  logic                     req_credit_q;

  logic [REQ_BUS_WIDTH-1:0] queue [DEPTH];
  logic                     queue_empty;
  logic                     bypass;
  logic                     pop;
  logic                     push;
  logic                     credit_send;

  // T8 input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t8_valid_q <= 1'b0;
    end else begin
      t8_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    t8_data_q <= req_data;
  end

  // offer the oldest request, bypassing an empty queue
  assign queue_empty = count_q == '0;
  assign head_valid = !queue_empty || t8_valid_q;
  assign head_data = queue_empty ? t8_data_q : queue[read_pointer_q];

  // A request that finds the queue full only arrives if the top broke the credit rule. It is dropped.
  assign pop = head_grant && !queue_empty;
  assign bypass = head_grant && queue_empty;
  assign push = t8_valid_q && !bypass && (count_q != (POINTER_WIDTH + 1)'(DEPTH) || pop);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic                     entry_clk;
    logic [REQ_BUS_WIDTH-1:0] request_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer_q == POINTER_WIDTH'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request_q <= t8_data_q;
    end

    assign queue[entry] = request_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_WIDTH'(push);
      read_pointer_q <= read_pointer_q + POINTER_WIDTH'(pop);
      count_q <= count_q + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
    end
  end

  // return request credits
  assign credit_send = credits_owed_q != '0 || head_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed_q <= (POINTER_WIDTH + 1)'(DEPTH);
      req_credit_q <= 1'b0;
    end else begin
      credits_owed_q <= credits_owed_q + (POINTER_WIDTH + 1)'(head_grant) - (POINTER_WIDTH + 1)'(credit_send);
      req_credit_q <= credit_send;
    end
  end

  assign req_credit = req_credit_q;

  // queue and credit checks
  // Registers hold no known value before an edge with rst_n low, which comes some cycles after the reset pin, so
  // the checks wait for that edge. Only the assertions read the flag, so synthesis leaves it out.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (count_q <= (POINTER_WIDTH + 1)'(DEPTH));
      assert (credits_owed_q <= (POINTER_WIDTH + 1)'(DEPTH));
      assert (!head_grant || head_valid);
    end
  end

endmodule
