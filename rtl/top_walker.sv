// Migration walker
module top_walker (
  input  logic        clk,
  input  logic        rst_n,

  // MIG_CTRL and MIG_LAST
  input  logic        mig_enable,
  input  logic        mig_pause,
  input  logic [1:0]  mig_channel,
  input  logic [2:0]  mig_rank,
  input  logic [15:0] mig_last,

  // partition completions
  input  logic [23:0] cpl [4],

  // injection slot
  input  logic        queue_room,
  input  logic        lane_busy,

  // word buffer of the group that leaves the window
  output logic [8:0]  trailing_group,
  input  logic        trailing_buffered,

  output logic [2:0]  state,
  output logic [15:0] region,
  output logic [15:0] pointer,
  output logic [5:0]  outstanding,
  output logic [1:0]  channel,
  output logic [2:0]  rank,
  output logic        inject,

  // copy request at T6
  output logic        t6_inject_valid,
  output logic [62:0] t6_inject_data,

  // bitmap control
  output logic        clear_active,
  output logic [7:0]  clear_index,
  output logic        merge_valid,
  output logic        copy_cpl_valid,
  output logic [14:0] copy_cpl_line,

  // status events
  output logic        copy_fail,
  output logic        mig_done
);

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_CLEAR = 3'd1;
  localparam logic [2:0] S_WALK = 3'd2;
  localparam logic [2:0] S_DRAIN = 3'd3;
  localparam logic [2:0] S_DONE = 3'd4;
  localparam logic [2:0] S_FINISHED = 3'd5;
  localparam logic [2:0] S_ABORT = 3'd6;

  logic [2:0]  state_q;
  logic [15:0] region_q;
  logic [15:0] pointer_q;
  logic [5:0]  outstanding_q;
  logic [1:0]  channel_q;
  logic [2:0]  rank_q;
  logic [7:0]  clear_index_q;
  logic        t6_inject_valid_q;
  logic [14:0] t6_inject_index_q;

  logic [23:0] cpl_selected;
  logic        copy_retire;

  // copies outstanding in the pointer's 64-line group and the one below it
  logic [6:0]  group_count_q;
  logic [6:0]  trailing_count_q;
  logic [8:0]  group;
  logic        retire_group;
  logic        retire_trailing;
  logic        group_end;
  logic        window_open;

  // completions of the migrating channel
  assign cpl_selected = cpl[channel_q];
  assign copy_cpl_valid = cpl_selected[23] && !cpl_selected[22];
  assign copy_cpl_line = cpl_selected[20:6];
  assign copy_retire = copy_cpl_valid && (outstanding_q != 6'd0);
  assign copy_fail = copy_cpl_valid && (cpl_selected[22:21] == rmp_pkg::CPL_COPY_FAILED);
  assign merge_valid = copy_cpl_valid && ((state_q == S_WALK) || (state_q == S_DRAIN));

  // Keep every outstanding copy within the pointer's 64-line group and the one below it, so that completions
  // touch at most two bitmap words. The pointer leaves a group only when the group below has no copy outstanding
  // and no word left in the buffer, which bounds the word buffer at one entry for each of those two words.
  assign group = pointer_q[14:6];
  assign trailing_group = group - 9'd1;
  assign retire_group = copy_retire && (copy_cpl_line[14:6] == group);
  assign retire_trailing = copy_retire && (copy_cpl_line[14:6] == trailing_group);
  assign group_end = pointer_q[5:0] == 6'h3f;
  assign window_open = !group_end || ((trailing_count_q == 7'd0) && !trailing_buffered);

  // decide the injection
  assign inject = (state_q == S_WALK) && mig_enable && !mig_pause
                  && (outstanding_q < 6'(rmp_pkg::COPY_ENTRIES)) && !pointer_q[15] && queue_room && !lane_busy
                  && window_open;

  assign mig_done = (state_q == S_DONE) && mig_enable && (region_q == mig_last);

  // state, region and pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      region_q <= '0;
      pointer_q <= '0;
      channel_q <= '0;
      rank_q <= '0;
      clear_index_q <= '0;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (mig_enable) begin
            state_q <= S_CLEAR;
            region_q <= '0;
            pointer_q <= '0;
            clear_index_q <= '0;
            channel_q <= mig_channel;
            rank_q <= mig_rank;
          end
        end
        S_CLEAR: begin
          clear_index_q <= clear_index_q + 8'd1;
          if (!mig_enable) begin
            state_q <= S_ABORT;
          end else if (clear_index_q == 8'hff) begin
            state_q <= S_WALK;
          end
        end
        S_WALK: begin
          if (inject) begin
            pointer_q <= pointer_q + 16'd1;
          end
          if (!mig_enable) begin
            state_q <= S_ABORT;
          end else if (inject && (pointer_q == 16'h7fff)) begin
            state_q <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (!mig_enable) begin
            state_q <= S_ABORT;
          end else if (outstanding_q == 6'd0) begin
            state_q <= S_DONE;
          end
        end
        S_DONE: begin
          if (!mig_enable) begin
            state_q <= S_ABORT;
          end else if (region_q == mig_last) begin
            state_q <= S_FINISHED;
          end else begin
            state_q <= S_CLEAR;
            region_q <= region_q + 16'd1;
            pointer_q <= '0;
            clear_index_q <= '0;
          end
        end
        S_FINISHED: begin
          if (!mig_enable) begin
            state_q <= S_IDLE;
          end
        end
        default: begin
          if (outstanding_q == 6'd0) begin
            state_q <= S_IDLE;
          end
        end
      endcase
    end
  end

  // outstanding copies and the T6 injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      t6_inject_valid_q <= 1'b0;
    end else begin
      outstanding_q <= outstanding_q + 6'(inject) - 6'(copy_retire);
      t6_inject_valid_q <= inject;
    end
  end

  always_ff @(posedge clk) begin
    t6_inject_index_q <= pointer_q[14:0];
  end

  // outstanding copies by group
  always_ff @(posedge clk) begin
    if (!rst_n || (state_q == S_CLEAR)) begin
      group_count_q <= '0;
      trailing_count_q <= '0;
    end else if (inject && group_end) begin
      group_count_q <= '0;
      trailing_count_q <= group_count_q + 7'd1 - 7'(retire_group);
    end else begin
      group_count_q <= group_count_q + 7'(inject) - 7'(retire_group);
      trailing_count_q <= trailing_count_q - 7'(retire_trailing);
    end
  end

  assign state = state_q;
  assign region = region_q;
  assign pointer = pointer_q;
  assign outstanding = outstanding_q;
  assign channel = channel_q;
  assign rank = rank_q;
  assign clear_active = state_q == S_CLEAR;
  assign clear_index = clear_index_q;
  assign t6_inject_valid = t6_inject_valid_q;
  assign t6_inject_data = {1'b0, 4'd0, 5'd0, t6_inject_index_q, rank_q, region_q, t6_inject_index_q,
                           rmp_pkg::OP_COPY};

  // walker checks
  // A check that looks back compares registers with what their logic loaded at the previous edge out of reset,
  // so it also holds after a random start. A bound on a register waits for an edge with rst_n low, because
  // registers hold no known value before it. Only the assertions read the flag, so synthesis leaves it out.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end

    // DONE with enable clear: ABORT, and no MIG_DONE
    if (rst_n && (state_q == S_DONE) && !mig_enable) begin
      assert (!mig_done);
    end
    if ($past(rst_n) && $past((state_q == S_DONE) && !mig_enable)) begin
      assert (state_q == S_ABORT);
    end

    // pause in DONE: no effect, so CLEAR of the next region or FINISHED follows as usual
    if (rst_n && (state_q == S_DONE) && mig_enable && mig_pause) begin
      assert (mig_done == (region_q == mig_last));
    end
    if ($past(rst_n) && $past((state_q == S_DONE) && mig_enable && mig_pause)) begin
      assert (($past(region_q == mig_last) && (state_q == S_FINISHED))
              || (!$past(region_q == mig_last) && (state_q == S_CLEAR) && (region_q == $past(region_q) + 16'd1)
                  && (pointer_q == 16'd0)));
    end

    // pause in WALK: no pointer step
    if (rst_n && (state_q == S_WALK) && mig_pause) begin
      assert (!inject);
    end

    // no more copies outstanding than tracker entries
    if (reset_seen && rst_n) begin
      assert (outstanding_q <= 6'(rmp_pkg::COPY_ENTRIES));
    end
  end

endmodule
