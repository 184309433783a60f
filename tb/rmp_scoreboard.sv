`timescale 1ns/1ps

// Megapode-RMP scoreboard
module rmp_scoreboard
  import rmp_model::*;
(
  input logic         clk,
  input longint       cycle,
  input logic [1:0]   ing_valid,
  input logic [1:0]   ing_ready,
  input logic [79:0]  ing_req [2],
  input logic [3:0]   sch_ready,
  input logic [3:0]   cmd_valid,
  input logic [63:0]  cmd [4],
  input logic [3:0]   crd_valid,
  input logic [3:0]   crd_copy,
  input logic [3:0]   crd_fail,
  input logic [5:0]   crd_id [4]
);

  localparam int REGION_LINES = 32768;
  localparam int MAX_OUTSTANDING = rmp_pkg::COPY_ENTRIES;

  typedef struct {
    int          port;
    logic [51:0] address;
    logic [1:0]  op;
    logic [1:0]  prio;
    longint      t_taken;
    int          chan;
    logic [33:0] line;
    longint      order;
    bit          custom;
  } request_t;

  typedef struct {
    int          state;
    int          entry;
    logic [33:0] line;
    bit          read_fail;
    bit          write_fail;
    bit          late;
    longint      t_low;
    longint      t_read;
    longint      t_read_done;
    longint      t_write;
    longint      t_done;
  } copy_t;

  typedef struct {
    int     tag;
    int     port;
    int     chan;
    longint latency;
    longint t_taken;
    longint t_command;
  } latency_t;

  typedef struct {
    int port;
    int seq;
    int low;
    int high;
    int tag;
  } seen_range_t;

  localparam int COPY_READ_SEEN = 1;
  localparam int COPY_READ_DONE = 2;
  localparam int COPY_WRITE_SEEN = 3;
  localparam int COPY_DONE = 4;

  // error count and message limit
  bit checking;
  int errors;
  int messages;

  // requests in flight, by tag
  request_t pending [int];
  longint   issued [int];
  bit       expect_drop [int];
  bit       custom_tag [int];
  logic [63:0] custom_cmd [int];
  longint   order_issue [longint];
  longint   order_next [longint];

  // range writes during traffic: each request is decoded at its command from the range states it may have seen
  bit          range_moves;
  int          take_seq [2];
  int          last_seq [longint];
  seen_range_t seen_ranges [$];
  longint      moved_checked;
  longint      moved_ambiguous;
  longint      moved_old;
  longint      moved_new;

  // Scratch lists of table and range states. They are module variables because the simulator constructs
  // every local of every function inlined into sample() at each clock edge.
  int          match_states [$];
  int          range_states [$];

  // statistics
  longint taken [2];
  longint commands [4];
  longint copy_reads [4];
  longint copy_writes [4];
  longint copy_reports [4];
  longint ignored_reports [4];
  longint dropped;
  longint routed_source;
  longint routed_spare;
  longint released;
  bit     log_latency;
  latency_t latency_log [$];

  // sticky STATUS events seen at the ports, bits 6:1
  logic [6:0] status_events;

  // ready levels that must be low, or high
  bit ing_must_low [2];
  bit sch_must_low [4];
  bit sch_must_high [4];

  // migration pass
  bit       mig_on;
  int       mig_chan;
  logic [2:0] mig_rank;
  int       mig_last;
  longint   mig_enable_time;
  longint   mig_disable_start;
  longint   mig_disable_done;
  int       next_region;
  int       next_index;
  int       read_ordinal;
  copy_t    copies [int];
  copy_t    flight [64];
  int       entry_key [64];
  int       outstanding;
  int       max_outstanding;
  longint   done_times [$];
  int       copy_failures;
  longint   copies_done;
  int       copy_write_bound;
  longint   quiet_from;
  longint   quiet_until;
  longint   copy_write_wait;
  longint   last_copy_write;

  // Reports for entries that wait for none, sent on purpose, are ignored rather than flagged.
  bit       strays;

  // migration pause: while set, no copy-read may reach the held pointer
  bit       pause_hold_on;
  int       pause_region;
  int       pause_index;
  longint   pause_reads;

  initial begin
    checking = 0;
    errors = 0;
    messages = 0;
    dropped = 0;
    routed_source = 0;
    routed_spare = 0;
    released = 0;
    log_latency = 0;
    status_events = '0;
    for (int p = 0; p < 2; p++) begin
      taken[p] = 0;
      ing_must_low[p] = 1;
    end
    for (int k = 0; k < 4; k++) begin
      commands[k] = 0;
      copy_reads[k] = 0;
      copy_writes[k] = 0;
      copy_reports[k] = 0;
      ignored_reports[k] = 0;
      sch_must_low[k] = 1;
      sch_must_high[k] = 0;
    end
    range_moves = 0;
    take_seq[0] = 0;
    take_seq[1] = 0;
    moved_checked = 0;
    moved_ambiguous = 0;
    moved_old = 0;
    moved_new = 0;
    copy_write_bound = 0;
    strays = 0;
    quiet_from = -1;
    quiet_until = -1;
    copy_write_wait = 0;
    last_copy_write = 0;
    mig_reset();
  end

  // Report one mismatch
  function automatic void error(string text);
    errors++;
    if (messages < 40)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
    else if (messages == 40)
      $display("ERROR further messages suppressed");
    messages++;
  endfunction

  // Forget the migration pass
  function automatic void mig_reset();
    mig_on = 0;
    mig_chan = -1;
    mig_rank = '0;
    mig_last = 0;
    mig_enable_time = NEVER;
    mig_disable_start = NEVER;
    mig_disable_done = NEVER;
    next_region = 0;
    next_index = 0;
    read_ordinal = 0;
    copies.delete();
    for (int e = 0; e < 64; e++)
      entry_key[e] = -1;
    outstanding = 0;
    max_outstanding = 0;
    done_times.delete();
    copy_failures = 0;
    copies_done = 0;
    pause_hold_on = 0;
    pause_region = 0;
    pause_index = 0;
    pause_reads = 0;
  endfunction

  // Start a migration pass as MIG_CTRL.enable is written
  function automatic void mig_start(int chan, int rank, int last, longint t_start);
    mig_reset();
    mig_on = 1;
    mig_chan = chan;
    mig_rank = 3'(rank);
    mig_last = last;
    mig_enable_time = t_start;
  endfunction

  // Mark the write that clears MIG_CTRL.enable
  function automatic void mig_stop(longint t_start, longint t_done);
    if (mig_disable_start == NEVER)
      mig_disable_start = t_start;
    mig_disable_done = t_done;
  endfunction

  // The walk is paused with its issue pointer at this line: every later copy-read must lie below it
  function automatic void pause_hold(int region, int index);
    pause_hold_on = 1;
    pause_region = region;
    pause_index = index;
  endfunction

  // The pause is being cleared: copy-reads may go on from the pointer
  function automatic void pause_release();
    pause_hold_on = 0;
  endfunction

  // Forget every request in flight (rst_n)
  function automatic void clk_reset();
    pending.delete();
    issued.delete();
    expect_drop.delete();
    order_issue.delete();
    order_next.delete();
    mig_reset();
  endfunction

  // Take one ingress request
  function automatic void take(int port, logic [79:0] req);
    request_t    r;
    bit          hit;
    int          range;
    logic [1:0]  chan;
    logic [33:0] line;
    int          tag;
    longint      key;

    tag = int'(req[71:52]);
    taken[port]++;
    if (pending.exists(tag)) begin
      error($sformatf("port %0d reuses tag %05h still in flight", port, tag));
      return;
    end
    if (expect_drop.exists(tag)) begin
      expect_drop.delete(tag);
      status_events[3 + port] = 1'b1;
      dropped++;
      return;
    end
    if (req[75:72] > 4'd1) begin
      status_events[2] = 1'b1;
      dropped++;
      return;
    end
    if (range_moves) begin
      take_moved(port, req, tag);
      return;
    end
    decode(req[51:0], hit, range, chan, line);
    if (!hit) begin
      status_events[1] = 1'b1;
      dropped++;
      return;
    end

    r.port = port;
    r.address = req[51:0];
    r.op = req[73:72];
    r.prio = req[79:78];
    r.t_taken = cycle;
    r.chan = int'(chan);
    r.line = line;
    r.custom = custom_tag.exists(tag);
    key = (longint'(port) << 40) | (longint'(chan) << 36) | longint'(line);
    if (!order_issue.exists(key)) begin
      order_issue[key] = 0;
      order_next[key] = 0;
    end
    r.order = order_issue[key];
    order_issue[key] = order_issue[key] + 1;
    pending[tag] = r;
  endfunction

  // Take a request while range writes may be in flight: it is dropped if no range state it may see hits
  function automatic void take_moved(int port, logic [79:0] req, int tag);
    request_t    r;
    int          hits;
    bit          hit;
    int          range;
    logic [1:0]  chan;
    logic [33:0] line;

    range_prefixes(cycle, cycle, range_states);
    hits = 0;
    foreach (range_states[i]) begin
      decode_at(req[51:0], range_states[i], hit, range, chan, line);
      hits += int'(hit);
    end
    if (hits == 0) begin
      status_events[1] = 1'b1;
      dropped++;
      return;
    end
    if (hits != range_states.size())
      error($sformatf("tag %05h address %013h hits a range only in some range states (the bench keeps a fallback range)",
                      tag, req[51:0]));
    r.port = port;
    r.address = req[51:0];
    r.op = req[73:72];
    r.prio = req[79:78];
    r.t_taken = cycle;
    r.chan = -1;
    r.line = '0;
    r.order = take_seq[port];
    r.custom = 0;
    take_seq[port]++;
    pending[tag] = r;
  endfunction

  // Check a command of a request taken while range writes may be in flight. The command must equal the model's
  // under one range state the request may have seen, one port's requests to one line keep their order, and the
  // range states that explain the commands must be in the order the port sent the requests.
  function automatic void check_moved(int chan, logic [63:0] seen, request_t r, int tag);
    int          low;
    int          high;
    int          routes;
    bit          hit;
    int          range;
    logic [1:0]  hit_chan;
    logic [33:0] hit_line;
    logic [33:0] line;
    logic [33:0] newest_line;
    int          newest_chan;
    logic [63:0] expected;
    longint      key;
    seen_range_t s;

    range_prefixes(r.t_taken, cycle, range_states);
    low = -1;
    high = -1;
    routes = 0;
    newest_chan = -1;
    newest_line = '0;
    foreach (range_states[i]) begin
      decode_at(r.address, range_states[i], hit, range, hit_chan, hit_line);
      if (!hit)
        continue;
      newest_chan = int'(hit_chan);
      newest_line = hit_line;
      if (int'(hit_chan) != chan)
        continue;
      if (!match_any(chan, r.op, hit_line, 0, 20'(tag), r.prio, r.t_taken, seen, expected))
        continue;
      if (low < 0)
        low = range_states[i];
      high = range_states[i];
      line = hit_line;
      routes++;
    end
    moved_checked++;
    if (range_states.size() > 1)
      moved_ambiguous++;
    if (low >= 0 && high < range_states[range_states.size() - 1])
      moved_old++;
    if (low > range_states[0])
      moved_new++;
    if (low < 0) begin
      error($sformatf("tag %05h address %013h on channel %0d fits none of the %0d range states it may have seen (newest: channel %0d line %09h)\n    seen     %s",
                      tag, r.address, chan, range_states.size(), newest_chan, newest_line, cmd_text(seen)));
      return;
    end

    // one port's requests to one line keep their order
    key = (longint'(r.port) << 40) | (longint'(chan) << 36) | longint'(line);
    if (last_seq.exists(key))
      if (last_seq[key] > int'(r.order))
        error($sformatf("tag %05h port %0d line %09h left after a later request of its port to the line", tag, r.port,
                        line));
    if (!last_seq.exists(key) || last_seq[key] < int'(r.order))
      last_seq[key] = int'(r.order);

    s.port = r.port;
    s.seq = int'(r.order);
    s.low = low;
    s.high = high;
    s.tag = tag;
    seen_ranges.push_back(s);
  endfunction

  // Check that each port's requests saw the range writes in the order the port sent them, and forget them
  function automatic void check_range_order();
    seen_range_t by_port [$];
    int          floor;
    for (int p = 0; p < 2; p++) begin
      by_port = seen_ranges.find(x) with (x.port == p);
      by_port.sort(x) with (x.seq);
      floor = 0;
      foreach (by_port[i]) begin
        if (by_port[i].high < floor)
          error($sformatf("port %0d tag %05h decoded with range writes before %0d, after an earlier request saw %0d",
                          p, by_port[i].tag, by_port[i].high, floor));
        if (by_port[i].low > floor)
          floor = by_port[i].low;
      end
    end
    seen_ranges.delete();
    last_seq.delete();
  endfunction

  // Key of one port's requests to one line
  function automatic longint key_of(request_t r);
    return (longint'(r.port) << 40) | (longint'(r.chan) << 36) | longint'(r.line);
  endfunction

  // Whether a command matches the model under any allowed table state
  function automatic bit match_any(int chan, logic [1:0] op, logic [33:0] line, bit spare, logic [19:0] tag,
                                   logic [1:0] prio, longint t_low, logic [63:0] seen, output logic [63:0] expected);
    cfg_prefixes(chan, t_low, cycle, match_states);
    foreach (match_states[i]) begin
      logic [63:0] candidate;
      candidate = make_cmd(chan, op, line, spare, tag, prio, match_states[i]);
      if (candidate == seen) begin
        expected = candidate;
        return 1;
      end
    end
    expected = make_cmd(chan, op, line, spare, tag, prio, cfg_seq);
    return 0;
  endfunction

  // Check the rank choice of a request to the migrating rank
  function automatic void check_route(request_t r, bit spare, int tag);
    int     key;
    int     region;

    region = int'(r.line[30:15]);
    key = region * REGION_LINES + int'(r.line[14:0]);
    if (spare)
      routed_spare++;
    else
      routed_source++;
    if (spare && copies.exists(key))
      if (r.t_taken <= copies[key].t_done)
        released++;
    if (!spare) begin
      if (mig_disable_start <= cycle || !mig_on)
        return;
      if (copies.exists(key))
        error($sformatf("tag %05h line %09h sent to source rank after its copy-read", tag, r.line));
      return;
    end
    if (!mig_on || cycle <= mig_enable_time) begin
      error($sformatf("tag %05h line %09h sent to spare rank with no migration", tag, r.line));
      return;
    end
    if (r.t_taken > mig_disable_done) begin
      error($sformatf("tag %05h line %09h sent to spare rank after the walk was disabled", tag, r.line));
      return;
    end
    if (copies.exists(key)) begin
      if (copies[key].state != COPY_DONE || copies[key].t_done >= cycle)
        error($sformatf("tag %05h line %09h sent to spare rank before its copy completed", tag, r.line));
      else if (copies[key].t_done >= mig_disable_done)
        error($sformatf("tag %05h line %09h sent to spare rank by a copy that completed after the abort", tag, r.line));
    end else if (region > mig_last) begin
      error($sformatf("tag %05h line %09h of a region above MIG_LAST sent to spare rank", tag, r.line));
    end else begin
      error($sformatf("tag %05h line %09h sent to spare rank with no copy", tag, r.line));
    end
  endfunction

  // Check one read or write command
  function automatic void check_request(int chan, logic [63:0] seen);
    request_t    r;
    int          tag;
    logic [63:0] expected_source;
    logic [63:0] expected_spare;
    bit          source_ok;
    bit          spare_ok;
    bit          migrating;
    longint      key;

    tag = int'(seen[55:36]);
    if (!pending.exists(tag)) begin
      error($sformatf("channel %0d command with no request: %s", chan, cmd_text(seen)));
      return;
    end
    r = pending[tag];
    pending.delete(tag);
    issued[tag] = cycle;

    if (r.chan < 0) begin
      check_moved(chan, seen, r, tag);
      return;
    end
    if (r.chan != chan) begin
      error($sformatf("tag %05h address %013h on channel %0d, expected %0d", tag, r.address, chan, r.chan));
      return;
    end
    if (r.custom) begin
      custom_cmd[tag] = seen;
      custom_tag.delete(tag);
      order_next.delete(key_of(r));
      order_issue.delete(key_of(r));
      return;
    end

    migrating = mig_on && chan == mig_chan && r.line[33:31] == mig_rank;
    source_ok = match_any(chan, r.op, r.line, 0, 20'(tag), r.prio, r.t_taken, seen, expected_source);
    spare_ok = migrating && match_any(chan, r.op, r.line, 1, 20'(tag), r.prio, r.t_taken, seen, expected_spare);
    if (!source_ok && !spare_ok)
      error($sformatf("tag %05h channel %0d line %09h\n    seen     %s\n    expected %s", tag, chan, r.line,
                      cmd_text(seen), cmd_text(expected_source)));
    else if (migrating)
      check_route(r, spare_ok && !source_ok, tag);

    // one port's requests to one line keep their order
    key = (longint'(r.port) << 40) | (longint'(chan) << 36) | longint'(r.line);
    if (order_next[key] != r.order)
      error($sformatf("tag %05h port %0d line %09h left out of order (%0d of the line, %0d expected)", tag, r.port,
                      r.line, r.order, order_next[key]));
    order_next[key] = r.order + 1;
    if (order_next[key] == order_issue[key]) begin
      order_next.delete(key);
      order_issue.delete(key);
    end

    if (log_latency) begin
      latency_t l;
      l.tag = tag;
      l.port = r.port;
      l.chan = chan;
      l.latency = cycle - r.t_taken;
      l.t_taken = r.t_taken;
      l.t_command = cycle;
      latency_log.push_back(l);
    end
  endfunction

  // Check one copy-read
  function automatic void check_copy_read(int chan, logic [63:0] seen);
    copy_t       c;
    int          entry;
    int          key;
    longint      t_low;
    logic [63:0] expected;

    copy_reads[chan]++;
    if (!mig_on || chan != mig_chan) begin
      error($sformatf("channel %0d copy-read with no migration: %s", chan, cmd_text(seen)));
      return;
    end
    if (next_region > mig_last) begin
      error($sformatf("copy-read beyond the last region: %s", cmd_text(seen)));
      return;
    end
    entry = int'(seen[41:36]);
    if (seen[55:42] != 0)
      error($sformatf("copy-read tag bits 19:6 not zero: %s", cmd_text(seen)));
    if (entry_key[entry] >= 0)
      error($sformatf("copy-read reuses tracker entry %0d still in flight", entry));
    if (outstanding >= MAX_OUTSTANDING)
      error($sformatf("copy-read with %0d copies outstanding", outstanding));
    if (pause_hold_on && (next_region > pause_region || (next_region == pause_region && next_index >= pause_index))) begin
      pause_reads++;
      error($sformatf("copy-read of line %0d of region %0d while the walk is paused with its pointer at line %0d of region %0d",
                      next_index, next_region, pause_index, pause_region));
    end

    // the copy was injected once the copy 32 places earlier had completed
    t_low = mig_enable_time;
    if (read_ordinal >= MAX_OUTSTANDING && done_times.size() > read_ordinal - MAX_OUTSTANDING)
      t_low = done_times[read_ordinal - MAX_OUTSTANDING];

    key = next_region * REGION_LINES + next_index;
    c.state = COPY_READ_SEEN;
    c.entry = entry;
    c.line = {mig_rank, 16'(next_region), 15'(next_index)};
    c.read_fail = 0;
    c.write_fail = 0;
    c.late = 0;
    c.t_low = t_low;
    c.t_read = cycle;
    c.t_read_done = NEVER;
    c.t_write = NEVER;
    c.t_done = NEVER;
    if (!match_any(chan, 2'd2, c.line, 0, 20'(entry), 2'd0, t_low, seen, expected))
      error($sformatf("copy-read %0d of region %0d\n    seen     %s\n    expected %s", next_index, next_region,
                      cmd_text(seen), cmd_text(expected)));
    copies[key] = c;
    flight[entry] = c;
    entry_key[entry] = key;
    outstanding++;
    if (outstanding > max_outstanding)
      max_outstanding = outstanding;
    read_ordinal++;
    next_index++;
    if (next_index == REGION_LINES) begin
      next_index = 0;
      next_region++;
    end
  endfunction

  // Check one copy-write
  function automatic void check_copy_write(int chan, logic [63:0] seen);
    longint      wait_start;
    int          entry;
    logic [63:0] expected;

    copy_writes[chan]++;
    entry = int'(seen[41:36]);
    if (!mig_on || chan != mig_chan || entry_key[entry] < 0) begin
      error($sformatf("channel %0d copy-write with no copy in flight: %s", chan, cmd_text(seen)));
      return;
    end
    if (flight[entry].state != COPY_READ_DONE) begin
      error($sformatf("copy-write of entry %0d before its copy-read was reported: %s", entry, cmd_text(seen)));
      return;
    end
    if (!match_any(chan, 2'd3, flight[entry].line, 1, 20'({flight[entry].read_fail, 6'(entry)}), 2'd0,
                   flight[entry].t_read_done, seen, expected))
      error($sformatf("copy-write of line %09h\n    seen     %s\n    expected %s", flight[entry].line,
                      cmd_text(seen), cmd_text(expected)));
    flight[entry].state = COPY_WRITE_SEEN;
    flight[entry].t_write = cycle;

    // A waiting copy-write takes a slot within a few cycles, so copy-writes keep coming while any is owed.
    // Only a pause in the credits delays them further.
    wait_start = flight[entry].t_read_done > last_copy_write ? flight[entry].t_read_done : last_copy_write;
    if (copy_write_bound > 0 && !(wait_start <= quiet_until && cycle >= quiet_from)) begin
      if (cycle - wait_start > copy_write_wait)
        copy_write_wait = cycle - wait_start;
      if (cycle - wait_start > copy_write_bound)
        error($sformatf("copy-write of line %09h %0d cycles after its copy-read report or the previous copy-write, bound %0d",
                        flight[entry].line, cycle - wait_start, copy_write_bound));
    end
    last_copy_write = cycle;
  endfunction

  // Flag a copy-write owed for longer than the bound
  function automatic void check_owed();
    longint wait_start;
    for (int e = 0; e < 64; e++) begin
      if (entry_key[e] < 0 || flight[e].state != COPY_READ_DONE || flight[e].late)
        continue;
      wait_start = flight[e].t_read_done > last_copy_write ? flight[e].t_read_done : last_copy_write;
      if (!(wait_start <= quiet_until && cycle >= quiet_from) && cycle - wait_start > copy_write_bound) begin
        error($sformatf("copy-write of line %09h still missing %0d cycles after its copy-read report or the previous copy-write, bound %0d",
                        flight[e].line, cycle - wait_start, copy_write_bound));
        flight[e].late = 1;
      end
    end
  endfunction

  // Take one copy report of the scheduler. The entry's state lives in flight until the copy completes, and
  // copies keeps the line's state for the route checks.
  function automatic void copy_report(int chan, int entry, bit fail);
    copy_reports[chan]++;
    if (!mig_on || chan != mig_chan || entry_key[entry] < 0) begin
      if (strays)
        ignored_reports[chan]++;
      else
        error($sformatf("channel %0d copy report for idle entry %0d", chan, entry));
      return;
    end
    if (strays && flight[entry].state == COPY_READ_DONE) begin
      ignored_reports[chan]++;
      return;
    end
    case (flight[entry].state)
      COPY_READ_SEEN: begin
        flight[entry].state = COPY_READ_DONE;
        flight[entry].read_fail = fail;
        flight[entry].t_read_done = cycle;
      end
      COPY_WRITE_SEEN: begin
        flight[entry].state = COPY_DONE;
        flight[entry].write_fail = fail;
        flight[entry].t_done = cycle;
        copies[entry_key[entry]] = flight[entry];
        entry_key[entry] = -1;
        outstanding--;
        copies_done++;
        done_times.push_back(cycle);
        if (fail || flight[entry].read_fail) begin
          copy_failures++;
          status_events[5] = 1'b1;
        end
      end
      default:
        error($sformatf("channel %0d copy report for entry %0d with no command outstanding", chan, entry));
    endcase
  endfunction

  // Copy state of a tracker entry, 0 when it is idle
  function automatic int entry_state(int entry);
    if (entry_key[entry] < 0)
      return 0;
    return flight[entry].state;
  endfunction

  // Tracker entry of a copy still in flight, or -1
  function automatic int flight_entry(int key);
    foreach (entry_key[entry])
      if (entry_key[entry] == key)
        return entry;
    return -1;
  endfunction

  // Whether the copy of a line of the walk has completed
  function automatic bit copy_complete(int key);
    if (!copies.exists(key))
      return 0;
    return copies[key].state == COPY_DONE;
  endfunction

  // Cycle of the copy-read of a line of the walk, or -1
  function automatic longint copy_read_time(int key);
    int entry;
    if (!copies.exists(key))
      return -1;
    entry = flight_entry(key);
    return entry < 0 ? copies[key].t_read : flight[entry].t_read;
  endfunction

  // Cycle of the copy-write of a line of the walk, or -1
  function automatic longint copy_write_time(int key);
    int entry;
    if (!copies.exists(key))
      return -1;
    entry = flight_entry(key);
    return entry < 0 ? copies[key].t_write : flight[entry].t_write;
  endfunction

  // Cycle at which a request in flight was taken, or -1
  function automatic longint taken_at(int tag);
    if (!pending.exists(tag))
      return -1;
    return pending[tag].t_taken;
  endfunction

  // Cycle of the command of a request, or -1 while it has none
  function automatic longint issued_at(int tag);
    if (!issued.exists(tag))
      return -1;
    return issued[tag];
  endfunction

  // Count requests still owed a command
  function automatic int open_requests();
    return pending.size();
  endfunction

  // Oldest request still in flight
  function automatic longint oldest_taken();
    longint oldest;
    oldest = cycle;
    foreach (pending[tag])
      if (pending[tag].t_taken < oldest)
        oldest = pending[tag].t_taken;
    return oldest;
  endfunction

  // Earliest time from which a command still to come may see the configuration beats
  function automatic longint oldest_needed();
    longint oldest;
    oldest = oldest_taken();
    if (!mig_on)
      return oldest;
    if (read_ordinal < MAX_OUTSTANDING || done_times.size() <= read_ordinal - MAX_OUTSTANDING) begin
      if (mig_enable_time < oldest)
        oldest = mig_enable_time;
    end else if (done_times[read_ordinal - MAX_OUTSTANDING] < oldest) begin
      oldest = done_times[read_ordinal - MAX_OUTSTANDING];
    end
    for (int e = 0; e < 64; e++)
      if (entry_key[e] >= 0) begin
        if (flight[e].t_low < oldest)
          oldest = flight[e].t_low;
        if (flight[e].t_read_done < oldest)
          oldest = flight[e].t_read_done;
      end
    return oldest;
  endfunction

  // Report the requests still in flight
  function automatic void list_open();
    int shown;
    shown = 0;
    foreach (pending[tag]) begin
      if (shown < 8)
        error($sformatf("tag %05h port %0d channel %0d line %09h taken at cycle %0d has no command", tag,
                        pending[tag].port, pending[tag].chan, pending[tag].line, pending[tag].t_taken));
      shown++;
    end
  endfunction

  // Check every port at one rising edge
  function automatic void sample();
    for (int k = 0; k < 4; k++) begin
      if (cmd_valid[k]) begin
        commands[k]++;
        case (cmd[k][1:0])
          2'd2: check_copy_read(k, cmd[k]);
          2'd3: check_copy_write(k, cmd[k]);
          default: check_request(k, cmd[k]);
        endcase
      end
      if (sch_must_low[k] && sch_ready[k])
        error($sformatf("sch%0d_ready high while the channel is disabled or in reset", k));
      if (sch_must_high[k] && !sch_ready[k])
        error($sformatf("sch%0d_ready low while the channel is enabled", k));
    end

    for (int k = 0; k < 4; k++)
      if (crd_valid[k] && crd_copy[k])
        copy_report(k, int'(crd_id[k]), crd_fail[k]);

    for (int p = 0; p < 2; p++) begin
      if (ing_valid[p] && ing_ready[p])
        take(p, ing_req[p]);
      if (ing_must_low[p] && ing_ready[p])
        error($sformatf("ing%0d_ready high while the port is disabled or in reset", p));
    end

    if (copy_write_bound > 0 && mig_on && cycle % 16 == 0)
      check_owed();
    if (cycle % 256 == 0) begin
      cfg_log_trim(oldest_needed());
      range_log_trim(oldest_taken());
    end
  endfunction

  always @(posedge clk)
    if (checking)
      sample();

endmodule
