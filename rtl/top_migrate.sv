// Migration check, T4 and T5
module top_migrate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // T3 results
  input  logic [1:0]  t3_valid,
  input  logic [1:0]  t3_replay,
  input  logic [1:0]  t3_chan [2],
  input  logic [33:0] t3_line [2],
  input  logic [19:0] t3_tag [2],
  input  logic [3:0]  t3_qos [2],
  input  logic [1:0]  t3_write,

  // migration registers
  input  logic        mig_enable,
  input  logic        mig_pause,
  input  logic [1:0]  mig_channel,
  input  logic [2:0]  mig_rank,
  input  logic [15:0] mig_last,

  input  logic [23:0] cpl [4],
  input  logic [3:0]  queue_room,
  input  logic [1:0]  issue_replay,

  // stage contents for admission
  output logic [1:0]  t4_valid,
  output logic [1:0]  t4_replay,
  output logic [1:0]  t4_chan [2],
  output logic [1:0]  t5_valid,
  output logic [1:0]  t5_replay,
  output logic [1:0]  t5_chan [2],

  // hold queues
  output logic [3:0]  hold_count [2],
  output logic [1:0]  hold_eligible,
  output logic [1:0]  hold_chan [2],
  output logic [33:0] hold_line [2],
  output logic [19:0] hold_tag [2],
  output logic [3:0]  hold_qos [2],
  output logic [1:0]  hold_write,

  // T6 writes
  output logic [1:0]  t6_valid,
  output logic [1:0]  t6_chan [2],
  output logic [62:0] t6_data [2],
  output logic        t6_inject_valid,
  output logic [1:0]  t6_inject_chan,
  output logic [62:0] t6_inject_data,

  // walker status
  output logic [2:0]  mig_state,
  output logic [15:0] mig_region,
  output logic [15:0] mig_pointer,
  output logic [5:0]  mig_outstanding,
  output logic        copy_fail,
  output logic        mig_done
);

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_WALK = 3'd2;
  localparam logic [2:0] S_DRAIN = 3'd3;
  localparam logic [2:0] S_DONE = 3'd4;
  localparam logic [2:0] S_FINISHED = 3'd5;
  localparam logic [2:0] S_ABORT = 3'd6;

  // T4 registers
  logic [1:0]  t4_valid_q;
  logic [1:0]  t4_replay_q;
  logic [1:0]  t4_chan_q [2];
  logic [33:0] t4_line_q [2];
  logic [19:0] t4_tag_q [2];
  logic [3:0]  t4_qos_q [2];
  logic [1:0]  t4_write_q;

  // T5 registers
  logic [1:0]  t5_valid_q;
  logic [1:0]  t5_replay_q;
  logic [1:0]  t5_chan_q [2];
  logic [33:0] t5_line_q [2];
  logic [19:0] t5_tag_q [2];
  logic [3:0]  t5_qos_q [2];
  logic [1:0]  t5_write_q;
  logic [1:0]  t5_mig_hit_q;
  logic [1:0]  t5_region_below_q;
  logic [1:0]  t5_region_equal_q;
  logic [1:0]  t5_index_below_q;
  logic [1:0]  t5_index_equal_q;
  logic [1:0]  t5_lost_q;
  logic [1:0]  t5_order_q;
  logic [1:0]  t5_follow_q;
  logic [2:0]  t5_state_q;
  logic        t5_advanced_q;

  // T6 registers
  logic [1:0]  t6_valid_q;
  logic [1:0]  t6_parked_q;
  logic [1:0]  t6_chan_q [2];
  logic [59:0] t6_fields_q [2];

  // walker
  logic [2:0]  walker_state;
  logic [15:0] walker_region;
  logic [15:0] walker_pointer;
  logic [1:0]  walker_channel;
  logic [2:0]  walker_rank;
  logic        walker_inject;
  logic        clear_active;
  logic [7:0]  clear_index;
  logic        merge_valid;
  logic        copy_cpl_valid;
  logic [14:0] copy_cpl_line;
  logic        lane_busy;

  // T4 classification
  logic        walk_active;
  logic [1:0]  mig_hit;
  logic [1:0]  region_below;
  logic [1:0]  region_equal;
  logic [1:0]  index_below;
  logic [1:0]  index_equal;
  logic [1:0]  lookup_need;
  logic [1:0]  lookup_lost;
  logic [14:0] lookup_line [2];
  logic [14:0] read_line [2];
  logic [1:0]  read_bit;
  logic [1:0]  cam_hit;
  logic [1:0]  follow;

  // T5 decision
  logic [1:0]  spare;
  logic [1:0]  migrate_hold;
  logic [1:0]  order_hold;
  logic [1:0]  hold;
  logic [1:0]  park_retry;

  assign walk_active = mig_enable && (walker_state != S_IDLE) && (walker_state != S_ABORT);

  // classify at T4
  for (genvar l = 0; l < 2; l++) begin : g_t4
    assign mig_hit[l] = walk_active && (t4_chan_q[l] == walker_channel) && (t4_line_q[l][33:31] == walker_rank);
    assign region_below[l] = t4_line_q[l][30:15] < walker_region;
    assign region_equal[l] = t4_line_q[l][30:15] == walker_region;
    assign index_below[l] = {1'b0, t4_line_q[l][14:0]} < walker_pointer;
    assign index_equal[l] = {1'b0, t4_line_q[l][14:0]} == walker_pointer;
    assign lookup_need[l] = t4_valid_q[l] && mig_hit[l] && region_equal[l]
                            && ((walker_state == S_WALK) || (walker_state == S_DRAIN))
                            && (index_below[l] || index_equal[l]);
    assign lookup_line[l] = t4_line_q[l][14:0];
    assign read_line[l] = t5_line_q[l][14:0];
    // A request one stage behind a parking request of the same line parks too, because the CAM
    // cannot see that one until it is in the hold queue.
    assign follow[l] = !t4_replay_q[l] && t5_valid_q[l] && (t5_chan_q[l] == t4_chan_q[l])
                       && (t5_line_q[l] == t4_line_q[l]);
  end

  // load T4, T5 and T6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t4_valid_q <= '0;
      t5_valid_q <= '0;
      t6_valid_q <= '0;
      t6_parked_q <= '0;
    end else begin
      t4_valid_q <= t3_valid;
      t5_valid_q <= t4_valid_q;
      t6_valid_q <= t5_valid_q & ~hold;
      t6_parked_q <= t5_valid_q & hold;
    end
  end

  always_ff @(posedge clk) begin
    t4_replay_q <= t3_replay;
    t4_write_q <= t3_write;
    t5_replay_q <= t4_replay_q;
    t5_write_q <= t4_write_q;
    t5_mig_hit_q <= mig_hit;
    t5_region_below_q <= region_below;
    t5_region_equal_q <= region_equal;
    t5_index_below_q <= index_below;
    t5_index_equal_q <= index_equal;
    t5_lost_q <= lookup_lost;
    t5_order_q <= cam_hit & ~t4_replay_q;
    t5_follow_q <= follow;
    t5_state_q <= walker_state;
    t5_advanced_q <= walker_inject;
    for (int l = 0; l < 2; l++) begin
      t4_chan_q[l] <= t3_chan[l];
      t4_line_q[l] <= t3_line[l];
      t4_tag_q[l] <= t3_tag[l];
      t4_qos_q[l] <= t3_qos[l];
      t5_chan_q[l] <= t4_chan_q[l];
      t5_line_q[l] <= t4_line_q[l];
      t5_tag_q[l] <= t4_tag_q[l];
      t5_qos_q[l] <= t4_qos_q[l];
      t6_chan_q[l] <= t5_chan_q[l];
      t6_fields_q[l] <= {spare[l], t5_qos_q[l], t5_tag_q[l], t5_line_q[l], t5_write_q[l]};
    end
  end

  // Decide source, spare or hold at T5. The pointer compare was made at T4, and the walker moves
  // the pointer by at most one in between, so a line equal to the T4 pointer is below the T5
  // pointer exactly when an injection was decided in the T4 cycle.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      spare[l] = 1'b0;
      migrate_hold[l] = 1'b0;
      if (t5_mig_hit_q[l] && (t5_region_below_q[l] || (t5_region_equal_q[l] && (t5_state_q == S_FINISHED)))) begin
        spare[l] = 1'b1;
      end else if (t5_mig_hit_q[l] && t5_region_equal_q[l] && (t5_state_q == S_DONE)) begin
        spare[l] = 1'b1;
      end else if (t5_mig_hit_q[l] && t5_region_equal_q[l] && ((t5_state_q == S_WALK) || (t5_state_q == S_DRAIN))
                   && (t5_index_below_q[l] || (t5_index_equal_q[l] && t5_advanced_q))) begin
        spare[l] = read_bit[l] && !t5_lost_q[l];
        migrate_hold[l] = t5_lost_q[l] || !read_bit[l];
      end
      order_hold[l] = t5_order_q[l] || (t5_follow_q[l] && t6_parked_q[l]);
      hold[l] = t5_valid_q[l] && (order_hold[l] || migrate_hold[l]);
      park_retry[l] = order_hold[l] || t5_lost_q[l];
    end
  end

  // inject only when at most one request for the channel reaches T6
  assign lane_busy = t5_valid_q[0] && t5_valid_q[1] && (t5_chan_q[0] == walker_channel)
                     && (t5_chan_q[1] == walker_channel);

  // walker and bitmap
  logic [8:0]  trailing_group;
  logic        trailing_buffered;

  top_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .mig_enable(mig_enable),
    .mig_pause(mig_pause),
    .mig_channel(mig_channel),
    .mig_rank(mig_rank),
    .mig_last(mig_last),
    .cpl(cpl),
    .queue_room(queue_room[walker_channel]),
    .lane_busy(lane_busy),
    .trailing_group(trailing_group),
    .trailing_buffered(trailing_buffered),
    .state(walker_state),
    .region(walker_region),
    .pointer(walker_pointer),
    .outstanding(mig_outstanding),
    .channel(walker_channel),
    .rank(walker_rank),
    .inject(walker_inject),
    .t6_inject_valid(t6_inject_valid),
    .t6_inject_data(t6_inject_data),
    .clear_active(clear_active),
    .clear_index(clear_index),
    .merge_valid(merge_valid),
    .copy_cpl_valid(copy_cpl_valid),
    .copy_cpl_line(copy_cpl_line),
    .copy_fail(copy_fail),
    .mig_done(mig_done)
  );

  top_bitmap u_bitmap (
    .clk(clk),
    .rst_n(rst_n),
    .clear_active(clear_active),
    .clear_index(clear_index),
    .merge_valid(merge_valid),
    .merge_line(copy_cpl_line),
    .lookup_need(lookup_need),
    .lookup_line(lookup_line),
    .lookup_lost(lookup_lost),
    .read_line(read_line),
    .read_bit(read_bit),
    .query_group(trailing_group),
    .query_buffered(trailing_buffered)
  );

  // hold queues
  for (genvar l = 0; l < 2; l++) begin : g_hold
    top_hold u_hold (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .append_valid(hold[l] && !t5_replay_q[l]),
      .append_retry(park_retry[l]),
      .append_chan(t5_chan_q[l]),
      .append_line(t5_line_q[l]),
      .append_tag(t5_tag_q[l]),
      .append_qos(t5_qos_q[l]),
      .append_write(t5_write_q[l]),
      .repark_valid(hold[l] && t5_replay_q[l]),
      .repark_retry(park_retry[l]),
      .remove_head(t5_valid_q[l] && t5_replay_q[l] && !hold[l]),
      .issue_replay(issue_replay[l]),
      .hint_valid(copy_cpl_valid),
      .hint_word(copy_cpl_line[14:6]),
      .cam_chan(t4_chan_q[l]),
      .cam_line(t4_line_q[l]),
      .cam_hit(cam_hit[l]),
      .count(hold_count[l]),
      .head_eligible(hold_eligible[l]),
      .head_chan(hold_chan[l]),
      .head_line(hold_line[l]),
      .head_tag(hold_tag[l]),
      .head_qos(hold_qos[l]),
      .head_write(hold_write[l])
    );
  end

  assign t4_valid = t4_valid_q;
  assign t4_replay = t4_replay_q;
  assign t4_chan = t4_chan_q;
  assign t5_valid = t5_valid_q;
  assign t5_replay = t5_replay_q;
  assign t5_chan = t5_chan_q;
  assign t6_valid = t6_valid_q;
  assign t6_chan = t6_chan_q;
  assign t6_data[0] = {t6_fields_q[0][59:1], 3'd0, t6_fields_q[0][0]};
  assign t6_data[1] = {t6_fields_q[1][59:1], 3'd0, t6_fields_q[1][0]};
  assign t6_inject_chan = walker_channel;
  assign mig_state = walker_state;
  assign mig_region = walker_region;
  assign mig_pointer = walker_pointer;

endmodule
