// Device remap table
module chan_device_remap (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  input  logic        t10_valid,
  input  logic [1:0]  t10_bank,
  input  logic        t10_subch,
  output logic        t11_device_remap_q,
  output logic [3:0]  t11_failed_device_q,
  output logic        t11_spare_select_q
);

  logic [27:0] read_data;
  logic [6:0]  field;
  logic        applies;

  mem_64x28 u_mem (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // pick the field of the hashed bank
  assign field = read_data[7 * t10_bank +: 7];
  assign applies = t10_valid && field[0] && field[1] == t10_subch;

  // register the result into T11
  always_ff @(posedge clk) begin
    t11_device_remap_q <= applies;
    t11_failed_device_q <= applies ? field[5:2] : 4'd0;
    t11_spare_select_q <= applies && field[6];
  end

endmodule
