// Channel queue and launch register
module top_chanq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // up to two writes at T6, in order
  input  logic [1:0]  write_valid,
  input  logic [62:0] write_data [2],

  // request bus to the partition
  input  logic        req_credit,
  output logic        req_valid,
  output logic [62:0] req_data,

  output logic [4:0]  occupancy
);

  localparam int DEPTH = rmp_pkg::CHANNEL_DEPTH;
  localparam int CREDITS = rmp_pkg::CHAN_INPUT_DEPTH;

  logic [60:0] entry [DEPTH];
  logic [3:0]  read_q;
  logic [3:0]  write_q;
  logic [4:0]  count_q;
  logic [3:0]  credit_q;
  logic        req_valid_q;
  logic [60:0] req_data_q;
  logic [60:0] stored [2];

  logic [3:0]  second_slot;
  logic        launch;
  logic        credit_taken;

  assign second_slot = write_q + 4'd1;

  // drop the opcode bits that are always 0
  assign stored[0] = {write_data[0][62:4], write_data[0][1:0]};
  assign stored[1] = {write_data[1][62:4], write_data[1][1:0]};

  // queue storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        first_here;
    logic        second_here;
    logic        entry_clk;
    logic [60:0] entry_q;

    assign first_here = write_valid[0] && (write_q == 4'(i));
    assign second_here = write_valid[1] && (second_slot == 4'(i));

    clock_gate u_gate (
      .clk(clk),
      .enable(first_here || second_here),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= first_here ? stored[0] : stored[1];
    end

    assign entry[i] = entry_q;
  end

  // launch the head, or a new write straight through when the queue is empty
  assign launch = (credit_q != 4'd0) && ((count_q != 5'd0) || write_valid[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      req_valid_q <= 1'b0;
    end else begin
      read_q <= read_q + 4'(launch);
      write_q <= write_q + 4'(write_valid[0]) + 4'(write_valid[1]);
      count_q <= count_q + 5'(write_valid[0]) + 5'(write_valid[1]) - 5'(launch);
      req_valid_q <= launch;
    end
  end

  always_ff @(posedge clk) begin
    req_data_q <= (count_q != 5'd0) ? entry[read_q] : stored[0];
  end

  // request-bus credits, grants beyond the pool are dropped
  assign credit_taken = req_credit && !((credit_q == 4'(CREDITS)) && !launch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_q - 4'(launch) + 4'(credit_taken);
    end
  end

  assign req_valid = req_valid_q;
  assign req_data = {req_data_q[60:2], 2'd0, req_data_q[1:0]};
  assign occupancy = count_q;

  // queue checks
  // Registers hold no known value before an edge with rst_n low, which comes some cycles after the reset pin, so
  // the checks wait for that edge. Only the assertions read the flag, so synthesis leaves it out.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (count_q <= 5'(DEPTH));
      assert (!(write_valid[1] && !write_valid[0]));
    end
  end

endmodule
