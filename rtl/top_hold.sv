// Hold queue of one port
module top_hold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // park from T5
  input  logic        append_valid,
  input  logic        append_retry,
  input  logic [1:0]  append_chan,
  input  logic [33:0] append_line,
  input  logic [19:0] append_tag,
  input  logic [3:0]  append_qos,
  input  logic        append_write,

  // replay outcome at T5
  input  logic        repark_valid,
  input  logic        repark_retry,
  input  logic        remove_head,

  // replay issue at T1
  input  logic        issue_replay,

  // completion for a word of the bitmap
  input  logic        hint_valid,
  input  logic [8:0]  hint_word,

  // line search at T4
  input  logic [1:0]  cam_chan,
  input  logic [33:0] cam_line,
  output logic        cam_hit,

  output logic [3:0]  count,
  output logic        head_eligible,
  output logic [1:0]  head_chan,
  output logic [33:0] head_line,
  output logic [19:0] head_tag,
  output logic [3:0]  head_qos,
  output logic        head_write
);

  localparam int DEPTH = rmp_pkg::HOLD_DEPTH;
  localparam int ENTRY_WIDTH = 61;

  logic [2:0]             head_q;
  logic [2:0]             tail_q;
  logic [3:0]             count_q;
  logic                   replaying_q;
  logic [DEPTH-1:0]       valid_q;
  logic [DEPTH-1:0]       retry_q;
  logic [5:0]             timer_q [DEPTH];
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [ENTRY_WIDTH-1:0] append_entry;
  logic [DEPTH-1:0]       hint_match;
  logic [DEPTH-1:0]       cam_match;

  assign append_entry = {append_write, append_qos, append_tag, append_chan, append_line};

  // entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(append_valid && (tail_q == 3'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= append_entry;
    end

    assign entry[i] = entry_q;

    assign hint_match[i] = hint_valid && valid_q[i] && (entry_q[14:6] == hint_word);
    assign cam_match[i] = valid_q[i] && (entry_q[35:0] == {cam_chan, cam_line});
  end

  assign cam_hit = |cam_match;

  // pointers and replay state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      replaying_q <= 1'b0;
    end else begin
      if (append_valid) begin
        tail_q <= tail_q + 3'd1;
      end
      if (remove_head) begin
        head_q <= head_q + 3'd1;
      end
      count_q <= count_q + 4'(append_valid) - 4'(remove_head);
      if (issue_replay) begin
        replaying_q <= 1'b1;
      end else if (repark_valid || remove_head) begin
        replaying_q <= 1'b0;
      end
    end
  end

  // entry flags and retry timers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      retry_q <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        timer_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (valid_q[i] && !retry_q[i]) begin
          timer_q[i] <= timer_q[i] + 6'd1;
        end
        if (hint_match[i] || (timer_q[i] == 6'd63)) begin
          retry_q[i] <= 1'b1;
        end
      end
      if (repark_valid) begin
        retry_q[head_q] <= repark_retry;
        timer_q[head_q] <= '0;
      end
      if (remove_head) begin
        valid_q[head_q] <= 1'b0;
      end
      if (append_valid) begin
        valid_q[tail_q] <= 1'b1;
        retry_q[tail_q] <= append_retry;
        timer_q[tail_q] <= '0;
      end
    end
  end

  assign count = count_q;
  assign head_eligible = valid_q[head_q] && retry_q[head_q] && !replaying_q;
  assign {head_write, head_qos, head_tag, head_chan, head_line} = entry[head_q];

  // hold queue checks
  // Registers hold no known value before an edge with rst_n low, which comes some cycles after the reset pin, so
  // the checks wait for that edge. Only the assertions read the flag, so synthesis leaves it out.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (count_q <= 4'(DEPTH));
      assert (!(append_valid && !remove_head && count_q == 4'(DEPTH)));
    end
  end

endmodule
