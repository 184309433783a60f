// Migration walk, pause and range steps

  // Cycles from the aligned pclk edge of a timed MIG_CTRL write to the release of the copy report that lets the
  // walker leave DRAIN. A sweep of +done_offset from 0 to 32 put the write after DONE up to 21, in DONE at 22 and
  // in DRAIN from 23 on.
  localparam int DONE_OFFSET = 22;

  realtime timed_clk_edge_ns;

  always @(posedge clk)
    timed_clk_edge_ns = $realtime;

  // Wait for a pclk edge 0.3 to 0.6 of a clk period after a clk edge. An APB access started there crosses into
  // the clk domain in a fixed number of cycles, so a write can be placed on one clk cycle.
  task automatic align_pclk(string where);
    real phase;
    for (int i = 0; i < 1000; i++) begin
      @(posedge pclk);
      phase = ($realtime - timed_clk_edge_ns) / period_ns;
      if (phase > 0.3 && phase < 0.6)
        return;
    end
    $display("%s: no pclk edge in the phase window, write started at phase %0.2f", where, phase);
  endtask

  // Write MIG_CTRL beside the sequence and release a held copy-write report offset cycles after the aligned pclk
  // edge. The write is queued between pclk edges, so that its psel rises at the second edge after that one.
  task automatic timed_mig_ctrl(string where, logic [31:0] data, int k, longint key, int offset,
                                output longint t_done);
    longint t_edge;
    align_pclk(where);
    t_edge = cycle;
    @(posedge clk);
    side_transfer(MIG_CTRL_ADDR, data);
    while (cycle < t_edge + longint'(offset))
      @(posedge clk);
    sch_release(k, key);
    while (!side_done())
      @(posedge clk);
    t_done = cycle;
    if (side_dropped)
      tb_error($sformatf("%s: MIG_CTRL write dropped", where));
    $display("%s: offset %0d, MIG_CTRL written from the pclk edge at cycle %0d: psel at %0d, report released at %0d, write done at %0d",
             where, offset, t_edge, u_apb.t_start, t_edge + offset, t_done);
  endtask

  // Poll MIG_STATE until the walker is in DRAIN with a given number of copies outstanding
  task automatic wait_drain(string where, int copies, output logic [31:0] state);
    longint t_start;
    t_start = cycle;
    forever begin
      mig_state_read(state);
      if (state[2:0] == 3'(MIG_DRAIN) && int'(state[13:8]) == copies)
        break;
      if (cycle - t_start > 4000) begin
        tb_error($sformatf("%s: MIG_STATE %08h, expected DRAIN with %0d copies outstanding", where, state, copies));
        break;
      end
      repeat (20) @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // +test=migration

  // Finish the copy of the line in one tracker entry while every other report stays held
  task automatic finish_entry(string where, int k, int entry);
    longint t_wait;
    sch_release_report(k, entry, 0);
    t_wait = cycle;
    while (u_sb.entry_state(entry) != u_sb.COPY_WRITE_SEEN && cycle - t_wait < 200)
      @(posedge clk);
    if (u_sb.entry_state(entry) != u_sb.COPY_WRITE_SEEN) begin
      tb_error($sformatf("%s: no copy-write of tracker entry %0d", where, entry));
      return;
    end
    repeat (2) @(posedge clk);
    sch_release_report(k, entry, 1);
    repeat (20) @(posedge clk);
  endtask

  // Hold line 0 while its own copy is outstanding and other lines of its bitmap word complete. A write to line 0
  // waits on its copy-read report and a read behind it on its copy-write report. Both must reach the spare rank
  // after that report, and the read must return the write's data.
  task automatic line_zero_held(int k, int rank);
    string       where;
    logic [33:0] line;
    logic [79:0] request;
    int          write_tag;
    int          read_tag;
    longint      t_push;
    longint      t_release;
    longint      t_wait;
    longint      value;

    where = "migration, line 0";
    $display("migration: line 0 held while lines 1 and 2 complete, at cycle %0d", cycle);
    line = {3'(rank), 16'd0, 15'd0};
    sch_watch(k, copy_key(k, 2, line));
    sch_watch(k, copy_key(k, 3, line));
    sch_reports(k, 1, 0, 0);
    start_migration(k, rank, 0);
    tracker_fill(k, where);

    // line 1 completes before the copy-read report of line 0, then a write to line 0
    finish_entry(where, k, 1);
    request = make_request(line_address(1, k, line), 1, 0);
    write_tag = int'(request[71:52]);
    t_push = cycle;
    ing_push(0, request, 0);
    repeat (150) @(posedge clk);
    if (u_sb.issued_at(write_tag) > t_push)
      tb_error($sformatf("%s: write %05h sent at cycle %0d with the copy-read of line 0 unreported: a line below the pointer whose bit is clear must be held",
                         where, write_tag, u_sb.issued_at(write_tag)));

    // line 0's copy-write is sent and its report held, line 2 completes, then a read of line 0 behind the write
    sch_release_report(k, 0, 0);
    t_wait = cycle;
    while (u_sb.entry_state(0) != u_sb.COPY_WRITE_SEEN && cycle - t_wait < 200)
      @(posedge clk);
    if (u_sb.entry_state(0) != u_sb.COPY_WRITE_SEEN)
      tb_error($sformatf("%s: no copy-write of line 0 after its copy-read report", where));
    finish_entry(where, k, 2);
    request = make_request(line_address(1, k, line), 0, 0);
    read_tag = int'(request[71:52]);
    ing_push(0, request, 0);
    repeat (150) @(posedge clk);
    if (u_sb.issued_at(read_tag) > t_push)
      tb_error($sformatf("%s: read %05h sent at cycle %0d with the copy-write of line 0 unreported: a line below the pointer whose bit is clear must be held",
                         where, read_tag, u_sb.issued_at(read_tag)));

    // the copy-write report of line 0 releases both
    t_release = cycle;
    sch_release_report(k, 0, 1);
    t_wait = cycle;
    while ((u_sb.issued_at(write_tag) <= t_push || u_sb.issued_at(read_tag) <= t_push) && cycle - t_wait < 400)
      @(posedge clk);
    if (u_sb.issued_at(write_tag) <= t_release || u_sb.issued_at(read_tag) <= t_release)
      tb_error($sformatf("%s: write %05h at cycle %0d and read %05h at cycle %0d, expected both after the copy-write report at %0d",
                         where, write_tag, u_sb.issued_at(write_tag), read_tag, u_sb.issued_at(read_tag), t_release));
    value = sch_read_data(k, read_tag);
    if (value != longint'(write_tag))
      tb_error($sformatf("%s: the read after the copy returned %s, expected %s", where, u_sch0.data_text(value),
                         u_sch0.data_text(longint'(write_tag))));
    else
      $display("migration: line 0 released %0d and %0d cycles after its copy-write report, the read with the write's data",
               u_sb.issued_at(write_tag) - t_release, u_sb.issued_at(read_tag) - t_release);

    // let the copies finish and abort the walk
    sch_reports(k, 0, 0, 0);
    repeat (200) @(posedge clk);
    reg_write(MIG_CTRL_ADDR, 32'h0);
    wait_mig_state(MIG_IDLE, 4000, 20);
    sch_unwatch(k);
    drain();
  endtask

  // Range writes while requests to the range are parked in the hold queues. A held request keeps its first decode:
  // its replays reach the old channel and line after range 1 is cleared, then moved to channel 3 and rank 4.
  task automatic range_write_held();
    logic [33:0] line;
    logic [51:0] addresses [$];
    logic [79:0] request;
    longint      keys [$];
    int          tags [$];
    int          first;
    int          parked;
    longint      t_wait;

    // park two requests on each of two lines whose copy-write reports are held
    drain();
    first = (u_sb.next_index / 64 + 2) * 64 + 5;
    for (int i = 0; i < 2; i++) begin
      line = {3'(mig_rank), 16'(u_sb.next_region), 15'(first + 9 * i)};
      keys.push_back(copy_key(mig_chan, 3, line));
      sch_hold_key(mig_chan, keys[i]);
      addresses.push_back(line_address(1, mig_chan, line));
    end
    t_wait = cycle;
    while (!sch_held(mig_chan, keys[1]) && cycle - t_wait < 10000)
      @(posedge clk);
    if (!sch_held(mig_chan, keys[1]))
      tb_error("migration: held copy-writes for the range writes never arrived");
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < port_count; p++) begin
        request = make_request(addresses[i], p, 3);
        tags.push_back(int'(request[71:52]));
        ing_push(p, request, 0);
      end
    repeat (200) @(posedge clk);
    parked = 0;
    foreach (tags[i])
      if (u_sb.pending.exists(tags[i]))
        parked++;
    if (parked != tags.size())
      tb_error($sformatf("migration: %0d of %0d requests to lines with held copies parked", parked, tags.size()));
    $display("migration: range 1 rewritten with %0d requests parked at cycle %0d", parked, cycle);

    // valid cleared: a new request to a parked line's address is a decode error
    range_field_write(1, 2, 32'(ranges_cfg[1].ctrl & 14'h3ffe));
    for (int p = 0; p < port_count; p++)
      ing_push(p, make_request(addresses[0], 0, 0), 0);
    repeat (60) @(posedge clk);
    check_status("migration, range 1 cleared");
    reg_write(STATUS_ADDR, 32'h2);

    // range 1 moved to channel 3 and rank 4: new requests follow it, the parked ones stay
    range_field_write(1, 3, 32'(4 << 16));
    range_field_write(1, 2, 32'(range_control(1, 0, 0, 8'd3)));
    for (int p = 0; p < port_count; p++)
      ing_push(p, make_request(addresses[0], 1, 0), 0);
    repeat (100) @(posedge clk);
    foreach (tags[i])
      if (!u_sb.pending.exists(tags[i]))
        tb_error($sformatf("migration: tag %05h left its hold queue before its copy completed", tags[i]));

    // the copies complete and the parked requests replay with their first decode
    for (int i = 0; i < 2; i++)
      sch_release(mig_chan, keys[i]);
    t_wait = cycle;
    while (u_sb.open_requests() > 0 && cycle - t_wait < 1000)
      @(posedge clk);
    foreach (tags[i])
      if (u_sb.pending.exists(tags[i]))
        tb_error($sformatf("migration: parked tag %05h has no command %0d cycles after its copy completed", tags[i],
                           cycle - t_wait));
    check_status("migration, parked requests replayed");

    // range 1 back
    range_field_write(1, 2, 32'(range_control(0, 0, 0, 8'd3)));
    range_field_write(1, 3, 32'(ranges_cfg[1].local_base));
    range_field_write(1, 2, 32'(ranges_cfg[1].ctrl));
    profile = P_MIGRATION;
    traffic(1, 15);
  endtask

  // Pause the walk in DRAIN of a region. The pause has no effect there; the walker finishes the region, passes
  // CLEAR of the next one and waits paused at its line 0, where this step leaves it.
  task automatic pause_into_next_region(int region);
    longint      keys [$];
    logic [31:0] state;
    logic [31:0] data;
    longint      t_wait;

    // hold the copy-writes of the region's last lines so that the walker waits in DRAIN
    for (int i = 0; i < abort_lines; i++) begin
      keys.push_back(copy_key(mig_chan, 3, {3'(mig_rank), 16'(region), 15'(32768 - abort_lines + i)}));
      sch_hold_key(mig_chan, keys[i]);
    end
    while (u_sb.next_region == region && u_sb.next_index < 32768 - 400)
      repeat (50) @(posedge clk);
    $display("migration: streaming into the end of region %0d at cycle %0d", region, cycle);
    profile = P_REGION_END;
    traffic(1, 100);
    t_wait = cycle;
    while (!sch_held(mig_chan, keys[abort_lines - 1]) && cycle - t_wait < 20000)
      @(posedge clk);
    if (!sch_held(mig_chan, keys[abort_lines - 1]))
      tb_error($sformatf("migration: copy-writes of the last lines of region %0d never arrived", region));
    traffic(1, 30);
    wait_drain("migration, end of region", abort_lines, state);

    // pause set in DRAIN: the walker stays in DRAIN with the held copies, QUIET 0
    $display("migration: pause in DRAIN of region %0d at cycle %0d", region, cycle);
    mig_ctrl(1, 1);
    u_sb.pause_hold(region + 1, 0);
    repeat (200) @(posedge clk);
    mig_state_read(state);
    if (state[2:0] != 3'(MIG_DRAIN) || int'(state[13:8]) != abort_lines)
      tb_error($sformatf("migration: MIG_STATE %08h after the pause in DRAIN, expected DRAIN with %0d copies outstanding",
                         state, abort_lines));
    reg_read(MIG_STATUS_ADDR, data);
    if (int'(data[15:0]) != region || data[30:16] != 0)
      tb_error($sformatf("migration: MIG_STATUS %08h in DRAIN, expected region %0d with pointer 0", data, region));

    // the held copies complete: the next region's WALK starts paused at line 0
    for (int i = 0; i < abort_lines; i++) begin
      sch_release(mig_chan, keys[i]);
      @(posedge clk);
    end
    wait_first_walk("migration, pause set in DRAIN", region + 1, 3000);
    reg_read(STATUS_ADDR, data);
    if (data[6])
      tb_error($sformatf("migration: STATUS %03h shows MIG_DONE after region %0d of %0d", data, region,
                         mig_last_value));
    profile = P_MIGRATION;
    traffic(1, 60);
    quiet_window("migration, paused in the next region", region + 1, 0, 1500);
  endtask

  // Clear the pause of a walk held at line 0 of a region: the walk goes on from there
  task automatic resume_walk(int region);
    longint t_wait;
    $display("migration: pause cleared at line 0 of region %0d at cycle %0d", region, cycle);
    mig_ctrl(1, 0);
    t_wait = cycle;
    while (u_sb.next_region == region && u_sb.next_index < 300 && cycle - t_wait < 5000)
      @(posedge clk);
    if (u_sb.next_region != region || u_sb.next_index < 300)
      tb_error($sformatf("migration: copy-reads up to line %0d of region %0d %0d cycles after the pause was cleared",
                         u_sb.next_index - 1, u_sb.next_region, cycle - t_wait));
  endtask

  // Set pause by a write placed in the DONE cycle of the last region. The bit has no effect there: the walker
  // enters FINISHED and sets MIG_DONE.
  task automatic pause_at_done(int region);
    longint      key;
    logic [31:0] state;
    logic [31:0] data;
    longint      t_done;
    longint      t_wait;
    int          offset;

    offset = DONE_OFFSET;
    void'($value$plusargs("done_offset=%d", offset));
    key = copy_key(mig_chan, 3, {3'(mig_rank), 16'(region), 15'd32767});
    sch_hold_key(mig_chan, key);
    while (u_sb.next_region == region && u_sb.next_index < 32768 - 400)
      repeat (50) @(posedge clk);
    $display("migration: streaming into the end of region %0d at cycle %0d", region, cycle);
    profile = P_REGION_END;
    traffic(1, 100);
    t_wait = cycle;
    while (!sch_held(mig_chan, key) && cycle - t_wait < 20000)
      @(posedge clk);
    if (!sch_held(mig_chan, key))
      tb_error($sformatf("migration: copy-write of the last line of region %0d never arrived", region));
    traffic(1, 30);
    wait_drain("migration, last line held", 1, state);

    data = {25'd0, 1'b1, 3'(mig_rank), 2'(mig_chan), 1'b1};
    timed_mig_ctrl("migration", data, mig_chan, key, offset, t_done);
    mig_ctrl_value = data & MIG_CTRL_BITS;
    wait_mig_state(MIG_FINISHED, 3000, 20);
    reg_read(STATUS_ADDR, data);
    if (!data[6])
      tb_error($sformatf("migration: STATUS %03h in FINISHED with pause set at the end of the walk, expected MIG_DONE",
                         data));
    reg_expect(MIG_CTRL_ADDR, mig_ctrl_value, MIG_CTRL_BITS);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // +test=starved

  // lines of region 1 and the tags of the writes to the first of them
  logic [33:0] above_lines [$];
  int          above_tags [$];
  int          above_written;
  bit          reserved_lines [longint];

  // Move background traffic off the lines that a step reserves. Those have an even index, so the line next to one
  // is free.
  function automatic logic [33:0] unreserved(logic [33:0] line);
    if (reserved_lines.exists(longint'(line)))
      line[0] = ~line[0];
    return line;
  endfunction

  // Wait until each request of a list has its command
  task automatic wait_commands(string where, int tags [$], longint t_push, int timeout_cycles);
    longint t_wait;
    bit     waiting;
    t_wait = cycle;
    forever begin
      waiting = 0;
      foreach (tags[i])
        if (u_sb.issued_at(tags[i]) <= t_push)
          waiting = 1;
      if (!waiting)
        break;
      if (cycle - t_wait > timeout_cycles) begin
        tb_error($sformatf("%s: requests without a command after %0d cycles", where, timeout_cycles));
        break;
      end
      @(posedge clk);
    end
  endtask

  // Write lines of the region above MIG_LAST = 0 during the walk: they go to the source rank
  task automatic above_last_write(int k, int rank, int lines, int written);
    logic [33:0] line;
    logic [79:0] request;
    longint      t_push;

    $display("starved: writes to %0d lines of region 1 during the walk at cycle %0d", written, cycle);
    above_lines.delete();
    above_tags.delete();
    above_written = written;
    for (int i = 0; i < lines; i++) begin
      line = {3'(rank), 16'd1, 15'(i * (32768 / lines) + 2 * int'($urandom % (16384 / lines)))};
      above_lines.push_back(line);
      reserved_lines[longint'(line)] = 1;
      sch_watch(k, copy_key(k, 2, line));
      sch_watch(k, copy_key(k, 3, line));
    end
    t_push = cycle;
    for (int i = 0; i < written; i++) begin
      request = make_request(line_address(1, k, above_lines[i]), 1, 0);
      above_tags.push_back(int'(request[71:52]));
      ing_push(i % 2, request, 0);
    end
    wait_commands("starved, writes to region 1", above_tags, t_push, 5000);
    foreach (above_tags[i])
      if (sch_data_at(k, copy_key(k, 2, above_lines[i])) != longint'(above_tags[i]))
        tb_error($sformatf("starved: write %05h to line %09h of region 1 did not reach the source rank during the walk",
                           above_tags[i], above_lines[i]));
  endtask

  // Read the lines of region 1 in FINISHED. They stay on the source rank, so each returns its write's data or the
  // source's old data.
  task automatic above_last_read(int k);
    logic [79:0] request;
    int          tags [$];
    longint      expected;
    longint      value;
    longint      t_push;
    int          wrong;

    $display("starved: reads of %0d lines of region 1 in FINISHED at cycle %0d", above_lines.size(), cycle);
    t_push = cycle;
    foreach (above_lines[i]) begin
      request = make_request(line_address(1, k, above_lines[i]), 0, 0);
      tags.push_back(int'(request[71:52]));
      ing_push(i % 2, request, 0);
    end
    wait_commands("starved, reads of region 1", tags, t_push, 5000);
    wrong = 0;
    foreach (above_lines[i]) begin
      expected = i < above_written ? longint'(above_tags[i]) : sch_data_at(k, copy_key(k, 2, above_lines[i]));
      value = sch_read_data(k, tags[i]);
      if (value != expected) begin
        wrong++;
        tb_error($sformatf("starved: read %05h of line %09h in FINISHED returned %s, expected %s from the source rank: regions above MIG_LAST stay on the source rank",
                           tags[i], above_lines[i], u_sch0.data_text(value), u_sch0.data_text(expected)));
      end
    end
    $display("starved: %0d of %0d reads of region 1 in FINISHED returned the source rank's data", tags.size() - wrong,
             tags.size());
    sch_unwatch(k);
    reserved_lines.delete();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // +test=abort_open

  // A walk of one region aborted by a write placed in its DONE cycle, which also sets pause. DONE then goes to
  // ABORT and IDLE without MIG_DONE. A write one cycle later lands in FINISHED and sets MIG_DONE, which the ports
  // show; one cycle earlier it aborts DRAIN, which they do not.
  task automatic abort_at_done();
    longint      key;
    logic [31:0] state;
    logic [31:0] data;
    longint      t_start;
    longint      t_done;
    longint      t_wait;
    int          offset;

    offset = DONE_OFFSET;
    void'($value$plusargs("done_offset=%d", offset));
    $display("abort_open: a walk to be aborted in DONE at cycle %0d", cycle);
    key = copy_key(2, 3, {3'd1, 16'd0, 15'd32767});
    sch_hold_key(2, key);
    sch_copy_delay(2, 1, 2);
    start_migration(2, 1, 0);
    while (u_sb.next_region == 0 && u_sb.next_index < 32768 - 400)
      repeat (100) @(posedge clk);
    profile = P_REGION_END;
    traffic(1, 30);
    t_wait = cycle;
    while (!sch_held(2, key) && cycle - t_wait < 20000)
      @(posedge clk);
    if (!sch_held(2, key))
      tb_error("abort_open: copy-write of the last line never arrived");
    wait_drain("abort_open, last line held", 1, state);

    data = {25'd0, 1'b1, 3'(mig_rank), 2'(mig_chan), 1'b0};
    t_start = cycle;
    u_sb.mig_stop(t_start, NEVER);
    timed_mig_ctrl("abort_open", data, 2, key, offset, t_done);
    u_sb.mig_stop(t_start, t_done);
    mig_ctrl_value = data & MIG_CTRL_BITS;
    wait_mig_state(MIG_IDLE, 2000, 10);
    reg_read(STATUS_ADDR, data);
    $display("abort_open: abort at the end of the region, %s",
             data[6] ? "MIG_DONE set (the write came after DONE)" : "MIG_DONE clear (the write came in DONE or before)");
    if (data[6])
      u_sb.status_events[6] = 1'b1;
    reg_expect(MIG_CTRL_ADDR, MIG_CTRL_PAUSE, MIG_CTRL_PAUSE | 32'h1);
    if (u_sb.copies_done != 32768)
      tb_error($sformatf("abort_open: %0d copies completed in the walk aborted at its end, expected 32768",
                         u_sb.copies_done));
    drain();
    mig_ctrl(0, 0);
    sch_copy_delay(2, 2, 6);
    reg_expect(MIG_FAILS_ADDR, 32'd1, 32'hffff);
    check_status("abort_open, abort at the end of the region");
    check_credits_home("abort_open, abort at the end of the region");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // +test=range_write

  // range state seen by one request, by the edge that took it
  typedef struct {
    int     tag;
    int     port;
    longint t_taken;
    int     state;
  } seen_t;

  // Both ports send one request a cycle, port 0 to channels 0 and 1 and port 1 to channels 2 and 3, while
  // RANGE_CTRL[0] is cleared and set again. Range 1 lies behind it with the same interleave and another local base,
  // so each request fits exactly one range state. A request that takes exactly 12 cycles had its T2 cycle two
  // cycles after the edge that took it, so in the order of those edges the states seen never go back, and requests
  // of both ports taken at one edge saw the same state.
  task automatic range_order_ports();
    logic [79:0] request;
    logic [31:0] data;
    int          tags [$];
    int          next [2];
    longint      taken [int];
    seen_t       seen [$];
    seen_t       entry;
    longint      write_start [$];
    longint      write_done [$];
    longint      t_first;
    longint      t_next;
    longint      t_wait;
    bit          writing;
    int          writes;
    int          clean;
    int          exercised;
    int          floor;
    longint      last_edge;
    int          edge_state;
    longint      old_edge;
    longint      new_edge;
    int          ports_at [longint];
    int          base;
    int          order_cycles;
    int          order_writes;

    order_cycles = 800;
    order_writes = 4;
    $display("range_write: both ports against range writes at cycle %0d", cycle);
    for (int k = 0; k < channel_count; k++)
      sch_policy(k, 1, 1, 2, 0);
    range_field_write(1, 2, 32'(range_control(1, 2, 0, 8'he4)));
    u_sb.range_moves = 1;
    base = range_seq;

    // one request a cycle on each port
    t_first = cycle + 10;
    for (int i = 0; i < order_cycles; i++)
      for (int p = 0; p < port_count; p++) begin
        request = make_request(line_address(0, 2 * p + i % 2, {3'd0, 31'($urandom % (1 << 19))}),
                               int'($urandom % 2), int'($urandom % 16));
        tags.push_back(int'(request[71:52]));
        ing_push(p, request, t_first + i);
      end

    // clear and set RANGE_CTRL[0] while noting the edge that takes each request
    next[0] = 0;
    next[1] = 0;
    writing = 0;
    writes = 0;
    t_next = t_first + 100;
    while (cycle < t_first + order_cycles + 40) begin
      @(posedge clk);
      if (!writing && writes < order_writes && cycle >= t_next) begin
        data = 32'(writes % 2 == 0 ? ranges_cfg[0].ctrl & 14'h3ffe : ranges_cfg[0].ctrl);
        write_start.push_back(cycle);
        range_write_start(0, 2, data, cycle);
        side_transfer(RANGE_ADDR + 12'h8, data);
        writing = 1;
      end else if (writing && side_done()) begin
        if (side_dropped)
          tb_error("range_write: RANGE_CTRL[0] write dropped");
        write_done.push_back(cycle);
        range_write_done(cycle);
        writing = 0;
        writes++;
        t_next = cycle + 100;
      end
      for (int p = 0; p < port_count; p++)
        while (next[p] < order_cycles && u_sb.pending.exists(tags[2 * next[p] + p])) begin
          taken[tags[2 * next[p] + p]] = u_sb.pending[tags[2 * next[p] + p]].t_taken;
          next[p]++;
        end
    end
    t_wait = cycle;
    while (u_sb.open_requests() > 0 && cycle - t_wait < 2000)
      @(posedge clk);
    if (writes != order_writes || next[0] != order_cycles || next[1] != order_cycles)
      tb_error($sformatf("range_write: %0d of %0d range writes done, %0d and %0d of %0d requests seen taken", writes,
                         order_writes, next[0], next[1], order_cycles));

    // the range state of each request that took exactly 12 cycles
    clean = 0;
    foreach (u_sb.seen_ranges[i]) begin
      entry.tag = u_sb.seen_ranges[i].tag;
      if (!taken.exists(entry.tag))
        continue;
      if (u_sb.seen_ranges[i].low != u_sb.seen_ranges[i].high)
        tb_error($sformatf("range_write: tag %05h fits range states %0d to %0d, expected exactly one", entry.tag,
                           u_sb.seen_ranges[i].low, u_sb.seen_ranges[i].high));
      if (!u_sb.issued.exists(entry.tag) || u_sb.issued[entry.tag] - taken[entry.tag] != 12)
        continue;
      entry.port = u_sb.seen_ranges[i].port;
      entry.t_taken = taken[entry.tag];
      entry.state = u_sb.seen_ranges[i].low;
      seen.push_back(entry);
      clean++;
    end
    u_sb.check_range_order();
    u_sb.range_moves = 0;
    if (clean < 2 * order_cycles * 9 / 10)
      tb_error($sformatf("range_write: only %0d of %0d requests took exactly 12 cycles", clean, 2 * order_cycles));

    // ordered by the edge that took them, the states never go back, and one edge sees one state
    seen.sort(x) with (x.t_taken);
    floor = -1;
    last_edge = -1;
    edge_state = -1;
    foreach (seen[i]) begin
      if (seen[i].t_taken == last_edge && seen[i].state != edge_state)
        tb_error($sformatf("range_write: requests taken at cycle %0d saw range states %0d and %0d (port %0d tag %05h)",
                           last_edge, edge_state, seen[i].state, seen[i].port, seen[i].tag));
      else if (seen[i].t_taken != last_edge && seen[i].state < floor)
        tb_error($sformatf("range_write: port %0d tag %05h taken at cycle %0d saw range state %0d after state %0d was seen at cycle %0d",
                           seen[i].port, seen[i].tag, seen[i].t_taken, seen[i].state, floor, last_edge));
      if (seen[i].t_taken != last_edge) begin
        last_edge = seen[i].t_taken;
        edge_state = seen[i].state;
      end
      if (seen[i].state > floor)
        floor = seen[i].state;
    end

    // each write switched both ports between two adjacent edges
    foreach (seen[i])
      ports_at[seen[i].t_taken] = (ports_at.exists(seen[i].t_taken) ? ports_at[seen[i].t_taken] : 0)
                                  | (1 << seen[i].port);
    exercised = 0;
    for (int w = 0; w < writes; w++) begin
      old_edge = -1;
      new_edge = -1;
      foreach (seen[i])
        if (seen[i].state <= base + w)
          old_edge = seen[i].t_taken;
        else if (new_edge < 0)
          new_edge = seen[i].t_taken;
      if (old_edge >= 0 && new_edge == old_edge + 1 && ports_at[old_edge] == 3 && ports_at[new_edge] == 3)
        exercised++;
      $display("range_write: write %0d (cycles %0d to %0d) seen from the requests taken at cycle %0d, not by those at %0d",
               w, write_start[w], write_done[w], new_edge, old_edge);
    end
    $display("range_write: %0d of %0d requests took 12 cycles, %0d of %0d writes met by both ports at adjacent edges",
             clean, 2 * order_cycles, exercised, writes);
    if (exercised != writes)
      tb_error($sformatf("range_write: only %0d of %0d range writes were met by both ports at adjacent edges",
                         exercised, writes));
    check_credits_home("range_write, both ports");
  endtask

  // A request that is both an opcode error and a decode error sets both STATUS bits and gives no command. Each
  // fault alone sets only its own bit.
  task automatic error_pair();
    logic [51:0] unmapped;
    logic [31:0] data;
    logic [5:0]  expected;

    $display("range_write: opcode and decode errors at cycle %0d", cycle);
    reg_write(STATUS_ADDR, 32'h7e);
    for (int p = 0; p < port_count; p++)
      for (int fault = 0; fault < 3; fault++) begin
        unmapped = 52'h0f0_0000_0000 | (52'($urandom % (1 << 20)) << 6);
        case (fault)
          0: begin
            ing_push(p, make_request(unmapped, 2 + 7 * p, 0), 0);
            expected = 6'b000011;
          end
          1: begin
            ing_push(p, make_request(line_address(0, p, {3'd0, 31'($urandom % (1 << 19))}), 9 + p, 0), 0);
            expected = 6'b000010;
          end
          default: begin
            ing_push(p, make_request(unmapped, p, 0), 0);
            expected = 6'b000001;
          end
        endcase
        repeat (40) @(posedge clk);
        u_sb.status_events[1] = u_sb.status_events[1] | expected[0];
        reg_read(STATUS_ADDR, data);
        if (data[6:1] != expected)
          tb_error($sformatf("range_write: STATUS %03h after a request of port %0d with %s, expected bits 6:1 = %02h",
                             data, p, fault == 0 ? "both faults" : fault == 1 ? "an opcode error" : "a decode error",
                             expected));
        check_status("range_write, errors");
        reg_write(STATUS_ADDR, 32'h6);
      end
    repeat (20) @(posedge clk);
    check_credits_home("range_write, errors");
  endtask
