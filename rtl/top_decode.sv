// Address decode, T2 and T3
module top_decode (
  input  logic        clk,
  input  logic        rst_n,

  // T1 issue
  input  logic        issue_ingress,
  input  logic        issue_replay,
  input  logic [45:0] ingress_address,
  input  logic [19:0] ingress_tag,
  input  logic [3:0]  ingress_qos,
  input  logic        ingress_write,
  input  logic        ingress_opcode_error,
  input  logic [1:0]  hold_chan,
  input  logic [33:0] hold_line,
  input  logic [19:0] hold_tag,
  input  logic [3:0]  hold_qos,
  input  logic        hold_write,

  // range registers
  input  logic [30:0] range_base [8],
  input  logic [30:0] range_limit [8],
  input  logic [13:0] range_ctrl [8],
  input  logic [18:0] range_local [8],

  // stage contents for admission
  output logic        t2_valid,
  output logic        t2_replay,
  output logic        t3_valid,
  output logic        t3_replay,

  // T3 result toward T4
  output logic        out_valid,
  output logic [1:0]  out_chan,
  output logic [33:0] out_line,
  output logic [19:0] out_tag,
  output logic [3:0]  out_qos,
  output logic        out_write,

  output logic        decode_error,
  output logic        opcode_error
);

  // T2 registers
  logic        t2_valid_q;
  logic        t2_replay_q;
  logic        t2_write_q;
  logic        t2_opcode_error_q;
  logic [19:0] t2_tag_q;
  logic [3:0]  t2_qos_q;
  logic [45:0] t2_address_q;

  // T3 registers
  logic        t3_valid_q;
  logic        t3_replay_q;
  logic        t3_write_q;
  logic        t3_opcode_error_q;
  logic        t3_hit_q;
  logic [19:0] t3_tag_q;
  logic [3:0]  t3_qos_q;
  logic [20:0] t3_upper_q;
  logic [14:0] t3_lower_q;
  logic [18:0] t3_local_q;
  logic [1:0]  t3_ways_q;
  logic [2:0]  t3_gran_q;
  logic [7:0]  t3_chan_map_q;
  logic [1:0]  t3_hash_q;

  logic [51:6] address;
  logic [30:0] upper;
  logic [7:0]  above_base;
  logic [7:0]  below_limit;
  logic [7:0]  hit;
  logic [7:0]  first;
  logic [1:0]  gran_hash [8];
  logic [20:0] range_difference [8];
  logic [1:0]  range_ways [8];
  logic [1:0]  range_hash [8];
  logic        any_hit;
  logic [20:0] sel_difference;
  logic [18:0] sel_local;
  logic [1:0]  sel_ways;
  logic [2:0]  sel_gran;
  logic [7:0]  sel_chan_map;
  logic [1:0]  sel_hash;
  logic [41:6] offset;
  logic [20:6] squeezed;
  logic [42:21] shifted;
  logic [18:0] local_sum [4];
  logic [18:0] local_upper;
  logic [39:6] local_line;
  logic [1:0]  way;
  logic [4:0]  boundary;

  // load T2; a replay carries its decoded channel and line in the address field
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid_q <= 1'b0;
    end else begin
      t2_valid_q <= issue_ingress || issue_replay;
    end
  end

  always_ff @(posedge clk) begin
    t2_replay_q <= issue_replay;
    if (issue_replay) begin
      t2_write_q <= hold_write;
      t2_opcode_error_q <= 1'b0;
      t2_tag_q <= hold_tag;
      t2_qos_q <= hold_qos;
      t2_address_q <= {10'd0, hold_chan, hold_line};
    end else begin
      t2_write_q <= ingress_write;
      t2_opcode_error_q <= ingress_opcode_error;
      t2_tag_q <= ingress_tag;
      t2_qos_q <= ingress_qos;
      t2_address_q <= ingress_address;
    end
  end

  assign address = t2_address_q;
  assign upper = address[51:21];

  // hash for each granularity
  for (genvar k = 0; k < 8; k++) begin : g_hash
    assign gran_hash[k] = address[k+9:k+8] ^ address[k+17:k+16] ^ address[k+25:k+24];
  end

  // Compare through a tree of (less, equal) pairs, five levels deep. Synthesis sizes a plain compare to its own
  // slack estimate, and the layout lost 60 ps on that estimate in the range compare.
  function automatic logic below(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    less = {1'b0, ~a & b};
    equal = {1'b1, ~(a ^ b)};
    for (int width = 32; width > 1; width /= 2) begin
      for (int i = 0; i < width / 2; i++) begin
        less[i] = less[2*i+1] | (equal[2*i+1] & less[2*i]);
        equal[i] = equal[2*i+1] & equal[2*i];
      end
    end
    return less[0];
  endfunction

  // compare the eight ranges
  for (genvar n = 0; n < 8; n++) begin : g_range
    assign above_base[n] = !below(upper, range_base[n]);
    assign below_limit[n] = below(upper, range_limit[n]);
    assign hit[n] = range_ctrl[n][0] && above_base[n] && below_limit[n];
    assign range_difference[n] = upper[20:0] - range_base[n][20:0];
    assign range_ways[n] = (range_ctrl[n][2:1] == 2'd3) ? 2'd0 : range_ctrl[n][2:1];
    assign range_hash[n] = gran_hash[range_ctrl[n][5:3]];
  end

  // mark the lowest hit; range 7 also stands when no range hits
  assign first[0] = hit[0];
  for (genvar n = 1; n < 7; n++) begin : g_first
    assign first[n] = hit[n] && !(|hit[n-1:0]);
  end
  assign first[7] = !(|hit[6:0]);

  // select the marked range's settings
  always_comb begin
    sel_difference = '0;
    sel_local = '0;
    sel_ways = '0;
    sel_gran = '0;
    sel_chan_map = '0;
    sel_hash = '0;
    for (int n = 0; n < 8; n++) begin
      sel_difference |= {21{first[n]}} & range_difference[n];
      sel_local |= {19{first[n]}} & range_local[n];
      sel_ways |= {2{first[n]}} & range_ways[n];
      sel_gran |= {3{first[n]}} & range_ctrl[n][5:3];
      sel_chan_map |= {8{first[n]}} & range_ctrl[n][13:6];
      sel_hash |= {2{first[n]}} & range_hash[n];
    end
  end

  assign any_hit = |hit;

  // load T3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_valid_q <= 1'b0;
    end else begin
      t3_valid_q <= t2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    t3_replay_q <= t2_replay_q;
    t3_write_q <= t2_write_q;
    t3_opcode_error_q <= t2_opcode_error_q;
    t3_hit_q <= any_hit;
    t3_tag_q <= t2_tag_q;
    t3_qos_q <= t2_qos_q;
    t3_upper_q <= t2_replay_q ? upper[20:0] : sel_difference;
    t3_lower_q <= address[20:6];
    t3_local_q <= sel_local;
    t3_ways_q <= sel_ways;
    t3_gran_q <= sel_gran;
    t3_chan_map_q <= sel_chan_map;
    t3_hash_q <= sel_hash;
  end

  // pick the channel, squeeze out the interleave bits, add the local base
  assign offset = {t3_upper_q, t3_lower_q};
  assign boundary = 5'd8 + 5'(t3_gran_q);
  assign way = t3_hash_q & {t3_ways_q[1], t3_ways_q != 2'd0};

  always_comb begin
    for (int i = 6; i < 21; i++) begin
      if (i < int'(boundary)) begin
        squeezed[i] = offset[i];
      end else begin
        squeezed[i] = offset[i + int'(t3_ways_q)];
      end
    end
  end

  // Above bit 20 every bit is squeezed, so the local base is added to each shift of the upper bits and the ways pick
  // a sum afterwards, out of the carry chain. t3_ways_q never holds 3, but its sum is kept, with the bit above the
  // offset read as 0, so that the stage computes what it did before in every state.
  assign shifted = {1'b0, offset[41:21]};

  for (genvar w = 0; w < 4; w++) begin : g_shift
    assign local_sum[w] = shifted[21+w +: 19] + t3_local_q;
  end

  // Pick the sum by AND-OR, because synthesis folds a choice between sums of one addend into a single sum behind
  // a multiplexer.
  always_comb begin
    local_upper = '0;
    for (int w = 0; w < 4; w++) begin
      local_upper |= {19{t3_ways_q == 2'(w)}} & local_sum[w];
    end
  end

  assign local_line = {local_upper, squeezed[20:6]};

  // drop requests with an error
  assign out_valid = t3_valid_q && (t3_replay_q || (t3_hit_q && !t3_opcode_error_q));
  assign out_chan = t3_replay_q ? offset[41:40] : t3_chan_map_q[2*way +: 2];
  assign out_line = t3_replay_q ? offset[39:6] : local_line;
  assign out_tag = t3_tag_q;
  assign out_qos = t3_qos_q;
  assign out_write = t3_write_q;

  assign decode_error = t3_valid_q && !t3_replay_q && !t3_hit_q;
  assign opcode_error = t3_valid_q && !t3_replay_q && t3_opcode_error_q;

  assign t2_valid = t2_valid_q;
  assign t2_replay = t2_replay_q;
  assign t3_valid = t3_valid_q;
  assign t3_replay = t3_replay_q;

endmodule
