// Row remap table
module chan_row_remap (
  input  logic        clk,
  input  logic [3:0]  enable,
  input  logic [3:0]  write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic        t10_valid,
  input  logic [17:0] t10_key,
  output logic        t11_hit_q,
  output logic [12:0] t11_replacement_q
);

  logic [31:0] read_data [4];
  logic [3:0]  match;
  logic [12:0] replacement;

  // one SRAM for each way
  for (genvar way = 0; way < 4; way++) begin : g_way
    mem_256x32 u_mem (
      .clk(clk),
      .enable(enable[way]),
      .write(write[way]),
      .address(address),
      .write_data(write_data),
      .read_data(read_data[way])
    );

    assign match[way] = read_data[way][31] && read_data[way][30:13] == t10_key;
  end

  // select the lowest matching way
  always_comb begin
    replacement = read_data[3][12:0];
    for (int way = 2; way >= 0; way--) begin
      if (match[way]) begin
        replacement = read_data[way][12:0];
      end
    end
  end

  // register the result into T11
  always_ff @(posedge clk) begin
    t11_hit_q <= t10_valid && match != 4'b0;
    t11_replacement_q <= replacement;
  end

endmodule
