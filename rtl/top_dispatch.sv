// Channel queues and request launch
module top_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // T6 writes
  input  logic [1:0]  t6_valid,
  input  logic [1:0]  t6_chan [2],
  input  logic [62:0] t6_data [2],
  input  logic        t6_inject_valid,
  input  logic [1:0]  t6_inject_chan,
  input  logic [62:0] t6_inject_data,

  // request buses
  input  logic [3:0]  req_credit,
  output logic [3:0]  req_valid,
  output logic [62:0] req_data [4],

  output logic [4:0]  occupancy [4]
);

  // Registers hold no known value before an edge with rst_n low, which comes some cycles after the reset pin, so
  // the checks wait for that edge. Only the assertions read the flag, so synthesis leaves it out.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_chan
    logic        port0_here;
    logic        port1_here;
    logic        inject_here;
    logic [1:0]  write_valid;
    logic [62:0] write_data [2];

    assign port0_here = t6_valid[0] && (t6_chan[0] == 2'(c));
    assign port1_here = t6_valid[1] && (t6_chan[1] == 2'(c));
    assign inject_here = t6_inject_valid && (t6_inject_chan == 2'(c));

    // order the writes as port 0, port 1, copy
    assign write_valid[0] = port0_here || port1_here || inject_here;
    assign write_valid[1] = (port0_here && (port1_here || inject_here)) || (port1_here && inject_here);
    assign write_data[0] = port0_here ? t6_data[0] : (port1_here ? t6_data[1] : t6_inject_data);
    assign write_data[1] = (port0_here && port1_here) ? t6_data[1] : t6_inject_data;

    top_chanq u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write_valid(write_valid),
      .write_data(write_data),
      .req_credit(req_credit[c]),
      .req_valid(req_valid[c]),
      .req_data(req_data[c]),
      .occupancy(occupancy[c])
    );

    // at most two writes for one channel queue
    always @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (!(port0_here && port1_here && inject_here));
      end
    end
  end

endmodule
