// Ingress port, T1
module top_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_enable,

  // ingress port
  input  logic        ing_valid,
  input  logic [79:0] ing_req,
  output logic        ing_ready,
  output logic        ing_credit,

  // queue head toward T2
  input  logic        issue,
  output logic        head_valid,
  output logic [45:0] head_address,
  output logic [19:0] head_tag,
  output logic [3:0]  head_qos,
  output logic        head_write,
  output logic        head_opcode_error,

  output logic        overflow
);

  localparam int DEPTH = rmp_pkg::INGRESS_DEPTH;
  localparam int ENTRY_WIDTH = 72;

  logic                   t1_valid_q;
  logic [79:6]            t1_req_q;
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [2:0]             read_q;
  logic [2:0]             write_q;
  logic [3:0]             count_q;
  logic                   ready_q;
  logic                   credit_q;
  logic [3:0]             owed_q;

  logic [ENTRY_WIDTH-1:0] t1_entry;
  logic                   queue_empty;
  logic                   arrive;
  logic                   push;
  logic                   ready_next;
  logic [3:0]             count_stay;
  logic [3:0]             count_issue;
  logic [3:0]             owed_stay;
  logic [3:0]             owed_issue;

  // T1 register straight from the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid_q <= 1'b0;
    end else begin
      t1_valid_q <= ing_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    t1_req_q <= ing_req[79:6];
  end

  assign t1_entry = {|t1_req_q[75:73], t1_req_q[72], t1_req_q[79:76], t1_req_q[71:52], t1_req_q[51:6]};
  assign queue_empty = count_q == 4'd0;
  assign arrive = t1_valid_q && (count_q != 4'(DEPTH));
  assign push = arrive && !(queue_empty && issue);
  assign overflow = t1_valid_q && (count_q == 4'(DEPTH));

  // ingress queue
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_q == 3'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= t1_entry;
    end

    assign entry[i] = entry_q;
  end

  // The issue comes last from admission, so the pointers and counts are found for both outcomes and it picks one.
  assign count_stay = count_q + 4'(arrive);
  assign count_issue = queue_empty ? count_q : count_q + 4'(arrive) - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      read_q <= issue ? read_q + 3'(!queue_empty) : read_q;
      write_q <= issue ? write_q + 3'(arrive && !queue_empty) : write_q + 3'(arrive);
      count_q <= issue ? count_issue : count_stay;
    end
  end

  // head, or the T1 register when the queue is empty
  assign head_valid = !queue_empty || t1_valid_q;
  assign {head_opcode_error, head_write, head_qos, head_tag, head_address} = queue_empty ? t1_entry : entry[read_q];

  // ready and credits
  assign ready_next = port_enable && (ready_q || (queue_empty && !t1_valid_q));
  assign owed_stay = owed_q - 4'(owed_q != 4'd0);
  assign owed_issue = (owed_q == 4'd0) ? 4'd1 : owed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      credit_q <= 1'b0;
      owed_q <= '0;
    end else if (!ready_next) begin
      ready_q <= 1'b0;
      credit_q <= 1'b0;
      owed_q <= '0;
    end else if (!ready_q) begin
      ready_q <= 1'b1;
      credit_q <= 1'b0;
      owed_q <= 4'(DEPTH);
    end else begin
      credit_q <= owed_q != 4'd0;
      owed_q <= issue ? owed_issue : owed_stay;
    end
  end

  assign ing_ready = ready_q;
  assign ing_credit = credit_q;

endmodule
