// Scheduler credit grants and copy reports

  // Send one grant in the cycle after this edge
  function automatic void sch_grant_at(int k, longint at);
    case (k)
      0: u_sch0.grant_cycle = at;
      1: u_sch1.grant_cycle = at;
      2: u_sch2.grant_cycle = at;
      default: u_sch3.grant_cycle = at;
    endcase
  endfunction

  // Credit count the scheduler model keeps for its partition
  function automatic int sch_count(int k);
    case (k)
      0: return u_sch0.count;
      1: return u_sch1.count;
      2: return u_sch2.count;
      default: return u_sch3.count;
    endcase
  endfunction

  // Grants seen at a full pool in the cycle of a command
  function automatic longint sch_full_grants(int k);
    case (k)
      0: return u_sch0.full_command_grants;
      1: return u_sch1.full_command_grants;
      2: return u_sch2.full_command_grants;
      default: return u_sch3.full_command_grants;
    endcase
  endfunction

  // Release the held copy-read or copy-write report of one tracker entry
  function automatic void sch_release_report(int k, int id, bit write);
    case (k)
      0: u_sch0.release_report(6'(id), write);
      1: u_sch1.release_report(6'(id), write);
      2: u_sch2.release_report(6'(id), write);
      default: u_sch3.release_report(6'(id), write);
    endcase
  endfunction

  // Send a copy report of any identifier
  function automatic void sch_send_report(int k, int id, bit fail, bit write);
    case (k)
      0: u_sch0.send_report(6'(id), fail, write);
      1: u_sch1.send_report(6'(id), fail, write);
      2: u_sch2.send_report(6'(id), fail, write);
      default: u_sch3.send_report(6'(id), fail, write);
    endcase
  endfunction

  // Follow the data of one address on a channel
  function automatic void sch_watch(int k, longint key);
    case (k)
      0: u_sch0.watch_keys[key] = 1;
      1: u_sch1.watch_keys[key] = 1;
      2: u_sch2.watch_keys[key] = 1;
      default: u_sch3.watch_keys[key] = 1;
    endcase
  endfunction

  // Stop following data on a channel
  function automatic void sch_unwatch(int k);
    case (k)
      0: u_sch0.unwatch();
      1: u_sch1.unwatch();
      2: u_sch2.unwatch();
      default: u_sch3.unwatch();
    endcase
  endfunction

  // Data a channel holds at a watched address
  function automatic longint sch_data_at(int k, longint key);
    case (k)
      0: return u_sch0.data_at(key);
      1: return u_sch1.data_at(key);
      2: return u_sch2.data_at(key);
      default: return u_sch3.data_at(key);
    endcase
  endfunction

  // Data a channel returned to the read with this tag
  function automatic longint sch_read_data(int k, int tag);
    case (k)
      0: return u_sch0.read_value(tag);
      1: return u_sch1.read_value(tag);
      2: return u_sch2.read_value(tag);
      default: return u_sch3.read_value(tag);
    endcase
  endfunction

  // Compare the outstanding copies of MIG_STATE with the copy-reads and reports seen
  task automatic expect_outstanding(string where);
    logic [31:0] state;
    mig_state_read(state);
    if (int'(state[13:8]) != u_sb.outstanding)
      tb_error($sformatf("%s: MIG_STATE shows %0d copies outstanding, %0d copy-reads unreported at the ports", where,
                         state[13:8], u_sb.outstanding));
  endtask

  // Fill a channel's pool to 64, grant in the cycle of one command, then withhold every grant
  task automatic full_pool_grant(int k);
    logic [79:0] request;
    int          tag;
    longint      t_taken;
    longint      t_wait;
    longint      received_before;
    longint      full_before;

    $display("errors: grant in the cycle of a command with channel %0d's pool full at cycle %0d", k, cycle);
    sch_policy(k, 1, 1, 1, 1);
    cfg_target(4'(1 << k), 0, 0);
    cfg_data(32'h0);
    repeat (20) @(posedge clk);
    cfg_target(4'(1 << k), 0, 0);
    cfg_data(32'h1);
    sch_extra(k, 66);
    while (sch_extra_left(k) > 0)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (sch_count(k) != 64)
      tb_error($sformatf("channel %0d pool at %0d after 66 grants, expected 64", k, sch_count(k)));

    // Grant in the cycle of a lone request's command, which the scheduler samples 12 edges after the edge that
    // takes the request.
    request = make_request(line_address(0, k, {3'd0, 31'($urandom % (1 << 25))}), 0, 0);
    tag = int'(request[71:52]);
    received_before = sch_received(k);
    full_before = sch_full_grants(k);
    ing_push(0, request, 0);
    t_wait = cycle;
    t_taken = -1;
    while (t_taken < 0 && cycle - t_wait < 200) begin
      @(posedge clk);
      t_taken = u_sb.taken_at(tag);
    end
    if (t_taken < 0)
      tb_error($sformatf("channel %0d request never taken", k));
    sch_grant_at(k, t_taken + 11);
    while (sch_received(k) == received_before && cycle - t_wait < 400)
      @(posedge clk);
    repeat (2) @(posedge clk);
    if (sch_full_grants(k) != full_before + 1)
      tb_error($sformatf("channel %0d: the grant missed the cycle of the command", k));
    if (sch_count(k) != 64)
      tb_error($sformatf("channel %0d pool at %0d after the grant in the cycle of a command, expected 64", k,
                         sch_count(k)));

    // exactly 64 more commands with every grant withheld
    for (int i = 0; i < 70; i++)
      ing_push(i % 2, make_request(line_address(0, k, {3'd0, 31'($urandom % (1 << 25))}), 0, 0), 0);
    repeat (600) @(posedge clk);
    $display("errors: channel %0d sent %0d commands after that command", k, sch_received(k) - received_before - 1);
    if (sch_received(k) - received_before - 1 != 64)
      tb_error($sformatf("channel %0d sent %0d commands on a full pool granted in the cycle of a command, expected 64",
                         k, sch_received(k) - received_before - 1));
    sch_grant_at(k, -1);
    sch_policy(k, 1, 1, 1, 0);
    drain();
  endtask

  // Repeated copy reports and identifiers of N and more on one channel, with every tracker entry in use
  task automatic stray_reports(int k, int rank);
    longint t_wait;
    longint writes_before;
    longint done_before;
    longint ignored_before;
    longint t_previous;

    $display("errors: repeated copy reports on channel %0d at cycle %0d", k, cycle);
    sch_reports(k, 1, 0, 0);
    start_migration(k, rank, 0);
    t_wait = cycle;
    while (u_sb.outstanding < rmp_pkg::COPY_ENTRIES && cycle - t_wait < 4000)
      @(posedge clk);
    repeat (64) @(posedge clk);
    expect_outstanding("tracker full");

    // The first copies take the entries in line order.
    for (int e = 0; e < rmp_pkg::COPY_ENTRIES; e++)
      if (u_sb.entry_key[e] != e || u_sb.entry_state(e) != u_sb.COPY_READ_SEEN)
        tb_error($sformatf("channel %0d: line %0d has no copy-read waiting in tracker entry %0d", k, e, e));

    // Close the channel and fill its command buffer, so that each copy-write waits for a slot.
    cfg_target(4'(1 << k), 0, 0);
    cfg_data(32'h0);
    for (int i = 0; i < 8; i++)
      ing_push(i % 2, make_request(line_address(0, k, {3'd0, 31'($urandom % (1 << 25))}), 0, 0), 0);
    repeat (100) @(posedge clk);
    u_sb.strays = 1;
    ignored_before = u_sb.ignored_reports[k];

    // identifiers of N and more while every entry waits for its copy-read report
    for (int id = rmp_pkg::COPY_ENTRIES; id < 64; id++)
      sch_send_report(k, id, id % 2, id % 3 == 0);
    repeat (40) @(posedge clk);

    // each copy-read report, then the same report again, failed on odd entries
    for (int e = 0; e < rmp_pkg::COPY_ENTRIES; e++) begin
      sch_release_report(k, e, 0);
      repeat (4) @(posedge clk);
      sch_send_report(k, e, e % 2, 0);
      repeat (4) @(posedge clk);
    end
    repeat (100) @(posedge clk);
    expect_outstanding("repeated copy-read reports while the copy-writes wait");

    // open the channel: one copy-write for each copy, in the order of the reports
    writes_before = u_sb.copy_writes[k];
    cfg_target(4'(1 << k), 0, 0);
    cfg_data(32'h1);
    t_wait = cycle;
    while (u_sb.copy_writes[k] - writes_before < rmp_pkg::COPY_ENTRIES && cycle - t_wait < 3000)
      @(posedge clk);
    repeat (200) @(posedge clk);
    if (u_sb.copy_writes[k] - writes_before != rmp_pkg::COPY_ENTRIES)
      tb_error($sformatf("channel %0d: %0d copy-writes for %0d copies", k, u_sb.copy_writes[k] - writes_before,
                         rmp_pkg::COPY_ENTRIES));
    t_previous = -1;
    for (int e = 0; e < rmp_pkg::COPY_ENTRIES; e++) begin
      if (u_sb.copy_write_time(e) <= t_previous)
        tb_error($sformatf("channel %0d: copy-write of entry %0d out of the order of its report", k, e));
      t_previous = u_sb.copy_write_time(e);
    end
    expect_outstanding("copy-writes sent");

    // A report for an entry whose copy-write has gone is its write report, whatever the scheduler meant by it,
    // so the write report that follows finds the entry idle. Each must come before the walker can refill the
    // entry, which takes a completion through the top and a new copy-read through T6 to T11.
    done_before = u_sb.copies_done;
    sch_send_report(k, 0, 0, 0);
    repeat (2) @(posedge clk);
    sch_release_report(k, 0, 1);
    repeat (2) @(posedge clk);
    sch_release_report(k, 1, 1);
    repeat (2) @(posedge clk);
    sch_send_report(k, 1, 1, 1);
    repeat (200) @(posedge clk);
    if (u_sb.copies_done != done_before + 2)
      tb_error($sformatf("channel %0d: %0d copies done on the reports of two, expected 2", k,
                         u_sb.copies_done - done_before));
    if (u_sb.ignored_reports[k] - ignored_before != 66)
      tb_error($sformatf("channel %0d: %0d reports ignored, expected 66", k, u_sb.ignored_reports[k] - ignored_before));
    for (int e = 0; e < 2; e++)
      if (u_sb.entry_key[e] != rmp_pkg::COPY_ENTRIES + e || u_sb.entry_state(e) != u_sb.COPY_READ_SEEN)
        tb_error($sformatf("channel %0d: the copy of line %0d did not take the freed tracker entry %0d", k,
                           rmp_pkg::COPY_ENTRIES + e, e));
    expect_outstanding("repeated reports after the copy-writes");
    u_sb.strays = 0;
    $display("errors: channel %0d ignored %0d reports and sent %0d copy-writes for %0d copies", k,
             u_sb.ignored_reports[k] - ignored_before, u_sb.copy_writes[k] - writes_before, rmp_pkg::COPY_ENTRIES);

    // let the copies finish, abort the walk and check that no failure was counted
    sch_reports(k, 0, 0, 0);
    repeat (200) @(posedge clk);
    reg_write(MIG_CTRL_ADDR, 32'h0);
    wait_mig_state(MIG_IDLE, 4000, 20);
    reg_expect(MIG_FAILS_ADDR, 32'h0);
    drain();
  endtask

  // Finish the copy of one tracker entry while every other entry waits for a held report, so that the walker gives
  // that entry the next line while the channel is closed, and report the entry while its new copy-read waits in the
  // command buffer. The last command on sch_cmd before the channel closes is a read whose tag bits 5:0 name the
  // entry. The report must be ignored, because the entry waits again only after its new copy-read is sent.
  task automatic reused_entry_report(int k);
    int          entry;
    int          tag;
    logic [79:0] request;
    logic [31:0] state;
    longint      t_push;
    longint      t_wait;
    longint      done_before;
    longint      reads_before;
    longint      writes_before;
    longint      ignored_before;

    entry = 40;
    $display("errors: report for reused tracker entry %0d with its copy-read in channel %0d's command buffer at cycle %0d",
             entry, k, cycle);

    // report the entry's copy-read with the channel closed, then let its copy-write out
    cfg_target(4'(1 << k), 0, 0);
    cfg_data(32'h0);
    sch_release_report(k, entry, 0);
    repeat (60) @(posedge clk);
    writes_before = u_sb.copy_writes[k];
    cfg_target(4'(1 << k), 0, 0);
    cfg_data(32'h1);
    t_wait = cycle;
    while (u_sb.copy_writes[k] == writes_before && cycle - t_wait < 1000)
      @(posedge clk);
    if (u_sb.copy_writes[k] != writes_before + 1 || u_sb.entry_state(entry) != u_sb.COPY_WRITE_SEEN)
      tb_error($sformatf("channel %0d: no copy-write of entry %0d after its copy-read report", k, entry));

    // send a read whose tag bits 5:0 equal the entry, then close the channel behind it
    next_tag = ((next_tag + 64) & 20'hfffc0) | entry;
    request = make_request(line_address(0, k, {3'd0, 31'($urandom % (1 << 25))}), 0, 0);
    tag = int'(request[71:52]);
    if (tag % 64 != entry)
      tb_error($sformatf("read tag %05h does not name entry %0d", tag, entry));
    t_push = cycle;
    ing_push(0, request, 0);
    t_wait = cycle;
    while (u_sb.issued_at(tag) <= t_push && cycle - t_wait < 400)
      @(posedge clk);
    if (u_sb.issued_at(tag) <= t_push)
      tb_error($sformatf("channel %0d: read %05h never sent", k, tag));
    else
      $display("errors: channel %0d read %05h sent at cycle %0d, last command before the channel closes", k, tag,
               u_sb.issued_at(tag));
    cfg_target(4'(1 << k), 0, 0);
    cfg_data(32'h0);

    // the write report frees the entry, the only idle one, and the walker gives it the next line
    done_before = u_sb.copies_done;
    sch_release_report(k, entry, 1);
    t_wait = cycle;
    while (u_sb.copies_done == done_before && cycle - t_wait < 200)
      @(posedge clk);
    repeat (100) @(posedge clk);
    mig_state_read(state);
    if (int'(state[13:8]) != rmp_pkg::COPY_ENTRIES)
      tb_error($sformatf("channel %0d: MIG_STATE shows %0d copies outstanding after the copy of entry %0d, expected %0d with the next copy-read in the command buffer",
                         k, state[13:8], entry, rmp_pkg::COPY_ENTRIES));

    // a copy-read report for the entry while its new copy-read waits in the buffer
    ignored_before = u_sb.ignored_reports[k];
    sch_send_report(k, entry, 0, 0);
    repeat (40) @(posedge clk);

    // open the channel with every report held: the copy-read leaves and no copy-write follows
    reads_before = u_sb.copy_reads[k];
    writes_before = u_sb.copy_writes[k];
    cfg_target(4'(1 << k), 0, 0);
    cfg_data(32'h1);
    t_wait = cycle;
    while (u_sb.copy_reads[k] == reads_before && cycle - t_wait < 1000)
      @(posedge clk);
    repeat (150) @(posedge clk);
    if (u_sb.copy_reads[k] != reads_before + 1 || u_sb.entry_state(entry) != u_sb.COPY_READ_SEEN)
      tb_error($sformatf("channel %0d: %0d copy-reads after the channel opened, expected 1 in entry %0d", k,
                         u_sb.copy_reads[k] - reads_before, entry));
    if (u_sb.copy_writes[k] != writes_before)
      tb_error($sformatf("channel %0d sent %0d copy-writes with the copy-read report of reused entry %0d held: a report for an entry whose new copy-read was still in the command buffer was taken",
                         k, u_sb.copy_writes[k] - writes_before, entry));
    if (u_sb.ignored_reports[k] - ignored_before != 1)
      tb_error($sformatf("channel %0d: %0d reports ignored for reused entry %0d, expected 1", k,
                         u_sb.ignored_reports[k] - ignored_before, entry));
    expect_outstanding("report for a reused entry with its copy-read in the command buffer");
    $display("errors: channel %0d ignored the report for reused entry %0d, %0d copy-read and %0d copy-writes sent after it",
             k, entry, u_sb.copy_reads[k] - reads_before, u_sb.copy_writes[k] - writes_before);
  endtask

  // Send copy reports for tracker entries whose copy-read or copy-write waits in the command buffer of the closed
  // channel. Neither may be taken, because an entry waits for its report only from the cycle after its command is
  // on sch_cmd_valid.
  task automatic unsent_reports(int k, int rank);
    logic [79:0] request;
    logic [31:0] data;
    int          tag;
    longint      ignored_before;
    longint      writes_before;
    longint      reads_before;
    longint      t_push;
    longint      t_release;
    longint      t_wait;

    $display("errors: reports for copy commands in channel %0d's command buffer at cycle %0d", k, cycle);
    sch_reports(k, 1, 0, 0);
    u_sb.strays = 1;
    ignored_before = u_sb.ignored_reports[k];
    reads_before = u_sb.copy_reads[k];
    cfg_target(4'(1 << k), 0, 0);
    cfg_data(32'h0);
    start_migration(k, rank, 0);
    repeat (600) @(posedge clk);

    // a copy-read report for entries 0 to 3 while their copy-reads wait in the buffer
    if (u_sb.copy_reads[k] != reads_before)
      tb_error($sformatf("channel %0d sent %0d copy-reads while closed", k, u_sb.copy_reads[k] - reads_before));
    for (int e = 0; e < 4; e++) begin
      sch_send_report(k, e, 0, 0);
      repeat (4) @(posedge clk);
    end
    repeat (40) @(posedge clk);

    // open the channel with every report held: the copy-reads leave and no copy-write follows
    writes_before = u_sb.copy_writes[k];
    cfg_target(4'(1 << k), 0, 0);
    cfg_data(32'h1);
    t_wait = cycle;
    while (u_sb.outstanding < rmp_pkg::COPY_ENTRIES && cycle - t_wait < 4000)
      @(posedge clk);
    repeat (100) @(posedge clk);
    $display("errors: channel %0d open, %0d copy-reads and %0d copy-writes sent with every report held", k,
             u_sb.copy_reads[k] - reads_before, u_sb.copy_writes[k] - writes_before);
    if (u_sb.copy_writes[k] != writes_before)
      tb_error($sformatf("channel %0d sent %0d copy-writes with every copy-read report held: a report for an entry whose copy-read was still in the command buffer was taken",
                         k, u_sb.copy_writes[k] - writes_before));
    expect_outstanding("copy-reads sent after reports for them in the command buffer");

    // close it again and report the copy-reads of entries 4 to 7, whose copy-writes then fill the buffer
    cfg_target(4'(1 << k), 0, 0);
    cfg_data(32'h0);
    for (int e = 4; e < 8; e++) begin
      sch_release_report(k, e, 0);
      repeat (2) @(posedge clk);
    end
    repeat (60) @(posedge clk);

    // a copy-write report for each of them while the copy-write waits in the buffer
    for (int e = 4; e < 8; e++) begin
      sch_send_report(k, e, 0, 1);
      repeat (4) @(posedge clk);
    end
    repeat (60) @(posedge clk);
    reg_read(MIG_STATUS_ADDR, data);
    if (int'(data[30:16]) != rmp_pkg::COPY_ENTRIES)
      tb_error($sformatf("channel %0d: MIG_STATUS pointer %0d after copy-write reports for entries in the command buffer, expected %0d: the walker took a completion",
                         k, data[30:16], rmp_pkg::COPY_ENTRIES));

    // a request to line 4, held until the real report of its copy-write
    request = make_request(line_address(1, k, {3'(rank), 16'd0, 15'd4}), 0, 0);
    tag = int'(request[71:52]);
    t_push = cycle;
    ing_push(0, request, 0);
    repeat (100) @(posedge clk);
    writes_before = u_sb.copy_writes[k];
    cfg_target(4'(1 << k), 0, 0);
    cfg_data(32'h1);
    t_wait = cycle;
    while (u_sb.copy_writes[k] - writes_before < 4 && cycle - t_wait < 1000)
      @(posedge clk);
    repeat (150) @(posedge clk);
    if (u_sb.copy_writes[k] - writes_before != 4)
      tb_error($sformatf("channel %0d: %0d copy-writes after the channel opened, expected 4", k,
                         u_sb.copy_writes[k] - writes_before));
    if (u_sb.issued_at(tag) > t_push)
      tb_error($sformatf("channel %0d: request %05h to line 4 sent at cycle %0d, before the report of its copy-write: a report for an entry whose copy-write was still in the command buffer was taken",
                         k, tag, u_sb.issued_at(tag)));
    if (u_sb.copies_done != 0)
      tb_error($sformatf("channel %0d: %0d copies done before any copy-write report", k, u_sb.copies_done));

    // the real reports complete the copies and release the request to the spare rank
    t_release = cycle;
    for (int e = 4; e < 8; e++) begin
      sch_release_report(k, e, 1);
      repeat (2) @(posedge clk);
    end
    t_wait = cycle;
    while (u_sb.issued_at(tag) <= t_push && cycle - t_wait < 600)
      @(posedge clk);
    if (u_sb.issued_at(tag) <= t_push)
      tb_error($sformatf("channel %0d: request %05h to line 4 without a command after the copy-write reports", k, tag));
    else if (u_sb.issued_at(tag) > t_release)
      $display("errors: channel %0d request to line 4 released %0d cycles after the copy-write reports", k,
               u_sb.issued_at(tag) - t_release);
    if (u_sb.copies_done != 4)
      tb_error($sformatf("channel %0d: %0d copies done on the reports of 4", k, u_sb.copies_done));
    if (u_sb.ignored_reports[k] - ignored_before != 8)
      tb_error($sformatf("channel %0d: %0d reports ignored, expected 8", k, u_sb.ignored_reports[k] - ignored_before));
    expect_outstanding("reports for copy commands in the command buffer");
    reused_entry_report(k);
    u_sb.strays = 0;

    // let the copies finish and abort the walk
    sch_reports(k, 0, 0, 0);
    repeat (200) @(posedge clk);
    reg_write(MIG_CTRL_ADDR, 32'h0);
    wait_mig_state(MIG_IDLE, 4000, 20);
    reg_expect(MIG_FAILS_ADDR, 32'h0);
    drain();
  endtask
