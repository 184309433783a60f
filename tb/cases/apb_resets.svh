// APB accesses across the resets

  localparam int CUT_READ = 0;
  localparam int CUT_PAUSED = 1;
  localparam int CUT_WALKING = 2;
  localparam int CUT_AFTER = 0;
  localparam int CUT_BEFORE = 1;
  localparam int CUT_EITHER = 2;
  localparam int WALK_NONE = 0;
  localparam int WALK_PAUSED = 1;
  localparam int WALK_ON = 2;
  localparam realtime NOT_YET = 1.0e15;
  localparam logic [31:0] CUT_LAST = 32'h0000_5a3c;
  localparam logic [31:0] HELD_LAST = 32'h0000_3c5a;
  localparam int HOLDOFF_CYCLES = 32;
  localparam real SLOW_PERIOD_NS = 10.746;

  // port timing, in ns
  realtime clk_edge_ns;
  realtime clk_period_seen;
  realtime pclk_edge_ns;
  realtime pclk_period_seen;
  realtime rst_fall_ns;
  realtime clk_enter_ns;
  realtime clk_enter_early_ns;
  realtime clk_leave_ns;
  realtime clk_leave_early_ns;
  realtime apb_enter_ns;
  realtime apb_enter_early_ns;
  realtime psel_rise_ns;
  realtime psel_lag_ns;
  realtime psel_sample_ns;
  realtime pready_rise_ns;
  int      pready_rises;
  bit      edge_logging;
  realtime clk_edges [$];

  // register access times in clk cycles, by {write, address}
  int      access_cycles [int];
  int      held_checked;
  int      held_ties;

  // state of the reset steps
  realtime cut_span_ns;
  realtime cut_closest_ns;
  int      cut_either;
  int      cut_walk;
  bit      cut_open;
  int      cut_region;
  int      cut_index;
  int      cut_kinds;
  int      cut_offsets;

  initial begin
    clk_edge_ns = 0.0;
    clk_period_seen = 0.0;
    pclk_edge_ns = 0.0;
    pclk_period_seen = 0.0;
    rst_fall_ns = NOT_YET;
    clk_enter_ns = NOT_YET;
    clk_enter_early_ns = NOT_YET;
    clk_leave_ns = NOT_YET;
    clk_leave_early_ns = NOT_YET;
    apb_enter_ns = NOT_YET;
    apb_enter_early_ns = NOT_YET;
    psel_rise_ns = 0.0;
    psel_lag_ns = 0.0;
    psel_sample_ns = 0.0;
    pready_rise_ns = 0.0;
    pready_rises = 0;
    edge_logging = 0;
    held_checked = 0;
    held_ties = 0;
    cut_closest_ns = NOT_YET;
    cut_either = 0;
    cut_walk = WALK_NONE;
    cut_open = 0;
    cut_kinds = 3;
    cut_offsets = 6;
  end

  // Time both clocks
  always @(posedge clk) begin
    if (clk_edge_ns > 0.0)
      clk_period_seen = $realtime - clk_edge_ns;
    clk_edge_ns = $realtime;
    if (edge_logging)
      clk_edges.push_back($realtime);
  end

  always @(posedge pclk) begin
    if (pclk_edge_ns > 0.0)
      pclk_period_seen = $realtime - pclk_edge_ns;
    pclk_edge_ns = $realtime;
  end

  // Whether a time falls on a rising edge of a clock, from any earlier edge and the period
  function automatic bit on_edge(realtime at_ns, realtime edge_ns, realtime period);
    realtime phase;
    if (period <= 0.0)
      return 0;
    phase = at_ns - edge_ns;
    phase = phase - period * $floor(phase / period + 0.5);
    return phase < 0.0005 && phase > -0.0005;
  endfunction

  // First rising pclk edge strictly after a time
  function automatic realtime pclk_after(realtime at_ns);
    realtime next;
    next = pclk_edge_ns + pclk_period_seen * $floor((at_ns - pclk_edge_ns) / pclk_period_seen);
    while (next <= at_ns + 0.0005)
      next += pclk_period_seen;
    while (next - pclk_period_seen > at_ns + 0.0005)
      next -= pclk_period_seen;
    return next;
  endfunction

  // First rising clk edge strictly after a time
  function automatic realtime clk_after(realtime at_ns);
    realtime next;
    next = clk_edge_ns + clk_period_seen * $floor((at_ns - clk_edge_ns) / clk_period_seen);
    while (next <= at_ns + 0.0005)
      next += clk_period_seen;
    while (next - clk_period_seen > at_ns + 0.0005)
      next -= clk_period_seen;
    return next;
  endfunction

  // Time the resets. Each domain enters and leaves reset at the third rising edge of its clock after the pin. A pin
  // that changes on a rising edge may be taken by the first stage at that edge, so the second edge after it is then
  // also recorded as a possible one.
  always @(negedge rst_n) begin
    realtime fall;
    bit      at_edge;
    int      count;
    fall = $realtime;
    at_edge = on_edge(fall, clk_edge_ns, clk_period_seen);
    rst_fall_ns = fall;
    clk_enter_ns = NOT_YET;
    clk_enter_early_ns = NOT_YET;
    clk_leave_ns = NOT_YET;
    clk_leave_early_ns = NOT_YET;
    count = 0;
    while (count < 3) begin
      @(posedge clk);
      if ($realtime > fall + 0.0005)
        count++;
      if (count == 2 && at_edge)
        clk_enter_early_ns = $realtime;
    end
    clk_enter_ns = $realtime;
    if (!at_edge)
      clk_enter_early_ns = clk_enter_ns;
  end

  always @(posedge rst_n) begin
    realtime rise;
    bit      at_edge;
    int      count;
    rise = $realtime;
    at_edge = on_edge(rise, clk_edge_ns, clk_period_seen);
    count = 0;
    while (count < 3) begin
      @(posedge clk);
      if ($realtime > rise + 0.0005)
        count++;
      if (count == 2 && at_edge)
        clk_leave_early_ns = $realtime;
    end
    clk_leave_ns = $realtime;
    if (!at_edge)
      clk_leave_early_ns = clk_leave_ns;
  end

  always @(negedge presetn) begin
    realtime fall;
    bit      at_edge;
    int      count;
    fall = $realtime;
    at_edge = on_edge(fall, pclk_edge_ns, pclk_period_seen);
    apb_enter_ns = NOT_YET;
    apb_enter_early_ns = NOT_YET;
    count = 0;
    while (count < 3) begin
      @(posedge pclk);
      if ($realtime > fall + 0.0005)
        count++;
      if (count == 2 && at_edge)
        apb_enter_early_ns = $realtime;
    end
    apb_enter_ns = $realtime;
    if (!at_edge)
      apb_enter_early_ns = apb_enter_ns;
  end

  // Time psel, and every rise of pready. The master raises psel at a pclk edge, and the edge that samples it is
  // learned from an access that nothing cuts (time_access).
  always @(posedge apb_psel) begin
    psel_rise_ns = $realtime;
    psel_sample_ns = psel_rise_ns + psel_lag_ns;
  end

  always @(posedge apb_pready) begin
    pready_rises++;
    pready_rise_ns = $realtime;
  end

  // Names for the record
  function automatic string cut_kind_name(int kind);
    case (kind)
      CUT_READ: return "MIG_LAST read";
      CUT_PAUSED: return "MIG_CTRL write while paused";
      default: return "MIG_CTRL write while walking";
    endcase
  endfunction

  function automatic string cut_outcome_name(int outcome);
    case (outcome)
      CUT_BEFORE: return "before the reset";
      CUT_AFTER: return "after the reset";
      default: return "before or after the reset";
    endcase
  endfunction

  // Queue an access beside the sequence, read or write
  function automatic void side_access(bit write, logic [11:0] address, logic [31:0] data);
    apb_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.expect_error = 0;
    op.side = 1;
    apb_ops.push_back(op);
    apb_issued++;
    side_id = apb_issued;
  endfunction

  // Outcome of the access whose apb_pready rose last against one entry edge: before the reset if pclk sampled the
  // acknowledge (two pclk edges before apb_pready) before that edge, either if on it
  function automatic int entry_outcome(realtime ready, realtime enter);
    realtime offset;
    offset = ready - 2.0 * pclk_period_seen - enter;
    if (offset < 0.0005 && offset > -0.0005)
      return CUT_EITHER;
    return offset < 0.0 ? CUT_BEFORE : CUT_AFTER;
  endfunction

  // Outcome of the access whose apb_pready rose last, cut by the latest rst_n. It took effect before the reset
  // only if apb_pready rose no more than two pclk periods after the clk domain entered reset, and apb_pready never
  // rises in reset otherwise. Either outcome is accepted only when the pclk edge that sampled the acknowledge falls
  // on the clk edge of entry, or when rst_n fell on a clk edge and the two possible entry edges disagree.
  function automatic int rst_outcome(string where);
    realtime ready;
    realtime offset;
    realtime phase;
    int      outcome;
    int      early;
    ready = pready_rise_ns;
    offset = ready - 2.0 * pclk_period_seen - clk_enter_ns;
    phase = offset - pclk_period_seen * $floor(offset / pclk_period_seen);
    if (pclk_period_seen - phase < phase)
      phase = pclk_period_seen - phase;
    if (phase < cut_closest_ns)
      cut_closest_ns = phase;
    outcome = entry_outcome(ready, clk_enter_ns);
    early = entry_outcome(ready, clk_enter_early_ns);
    if (early != outcome)
      outcome = CUT_EITHER;
    if (outcome == CUT_EITHER)
      cut_either++;
    if (outcome == CUT_AFTER && ready >= clk_enter_ns && ready <= clk_leave_early_ns)
      tb_error($sformatf("%s: apb_pready rose %.3f ns after the clk domain entered reset, and %.3f ns before it left",
                         where, ready - clk_enter_ns, clk_leave_early_ns - ready));
    return outcome;
  endfunction

  // apb_pready of an access that waited for the end of rst_n. The clk side takes it at the 33rd rising clk edge at
  // which the domain runs (32 cycles after the exit edge), acknowledges it the access's own cycles later, and pclk
  // samples the acknowledge at its next rising edge and raises apb_pready two edges after that. When the acknowledge
  // falls on a pclk edge, or rst_n rose on a clk edge, every apb_pready that these allow is accepted.
  function automatic void held_expect(string where, realtime leave, realtime leave_early, int cycles);
    realtime ack;
    realtime ready;
    realtime expected [$];
    realtime leaves [2];
    bit      match;
    bit      fresh;
    string   text;
    leaves[0] = leave;
    leaves[1] = leave_early;
    for (int i = 0; i < 2; i++) begin
      ack = leaves[i] + (HOLDOFF_CYCLES + cycles) * clk_period_seen;
      for (int sooner = 0; sooner < 2; sooner++) begin
        if (sooner == 1 && !on_edge(ack, pclk_edge_ns, pclk_period_seen))
          break;
        ready = pclk_after(ack) + (2.0 - sooner) * pclk_period_seen;
        fresh = 1;
        foreach (expected[j])
          if (ready > expected[j] - 0.0005 && ready < expected[j] + 0.0005)
            fresh = 0;
        if (fresh)
          expected.push_back(ready);
      end
    end
    match = 0;
    text = "";
    foreach (expected[i]) begin
      if (pready_rise_ns > expected[i] - 0.0005 && pready_rise_ns < expected[i] + 0.0005)
        match = 1;
      text = {text, $sformatf(" %.3f", expected[i] - leave)};
    end
    held_checked++;
    if (expected.size() > 1)
      held_ties++;
    if (!match)
      tb_error($sformatf("%s: apb_pready %.3f ns after the clk domain left reset, expected%s ns (%0d cycles of hold-off and %0d of access)",
                         where, pready_rise_ns - leave, text, HOLDOFF_CYCLES, cycles));
  endfunction

  // Read a register written by an access cut by rst_n: the written value if the access took effect after the reset,
  // the reset value if before
  task automatic rst_cut_expect(string where, logic [11:0] address, logic [31:0] written, logic [31:0] reset_value,
                                output logic [31:0] data);
    int      outcome;
    realtime ready;
    repeat (4) @(posedge pclk);
    outcome = rst_outcome(where);
    ready = pready_rise_ns - clk_enter_ns;
    reg_read(address, data);
    if (outcome != CUT_EITHER && data != (outcome == CUT_BEFORE ? reset_value : written))
      tb_error($sformatf("%s: %03h reads %08h after a write across rst_n, expected %08h", where, address, data,
                         outcome == CUT_BEFORE ? reset_value : written));
    $display("%s: the write across rst_n, apb_pready %.3f ns after the clk domain entered reset, took effect %s", where,
             ready, cut_outcome_name(outcome));
  endtask

  // Whether the slave sampled the psel of the latest access before the latest presetn reached it. A presetn that fell
  // on a pclk edge leaves the sample on the second edge after it undecided, which no caller can judge.
  function automatic bit presetn_sampled();
    if (psel_sample_ns > apb_enter_early_ns - 0.0005 && psel_sample_ns < apb_enter_ns - 0.0005)
      tb_error($sformatf("apb_resets: psel sampled %.3f ns after presetn fell on a pclk edge, at a possible entry edge",
                         psel_sample_ns - apb_enter_ns + 3.0 * pclk_period_seen));
    return psel_sample_ns < apb_enter_ns - 0.0005;
  endfunction

  // Wait for the walk to issue more copy-reads
  task automatic cut_copies(string where, int count);
    longint t_start;
    int     target;
    t_start = cycle;
    target = u_sb.next_index + count;
    while (u_sb.next_index < target && cycle - t_start < 3000)
      @(posedge clk);
    if (u_sb.next_index < target)
      tb_error($sformatf("%s: copy-reads only up to line %0d, expected a walk past line %0d", where,
                         u_sb.next_index - 1, target - 1));
  endtask

  // Enable the walk's channel after rst_n, which a walk needs to issue copies
  task automatic cut_channel();
    if (!cut_open) begin
      cfg_target(4'(1 << mig_chan), 0, 0);
      cfg_data(32'h1);
      cut_open = 1;
    end
  endtask

  // Bring the walk of mig_chan, mig_rank to WALK, paused or walking
  task automatic cut_walk_ready(bit paused);
    if (cut_walk == WALK_NONE) begin
      mig_ctrl(1, paused);
      if (paused) begin
        wait_first_walk("apb_resets", 0, 1500);
        cut_region = 0;
        cut_index = 0;
      end else begin
        cut_channel();
        cut_copies("apb_resets walk start", 16);
      end
    end else if (cut_walk == WALK_PAUSED && !paused) begin
      cut_channel();
      mig_ctrl(1, 0);
      cut_copies("apb_resets resume", 16);
    end else if (cut_walk == WALK_ON && paused) begin
      pause_in_walk("apb_resets", cut_region, cut_index);
    end
    cut_walk = paused ? WALK_PAUSED : WALK_ON;
  endtask

  // Time an access that nothing cuts. Its apb_pready comes no sooner than three pclk edges after the edge that
  // samples psel (request, acknowledge and apb_pready), so a rise of psel three periods before apb_pready was
  // sampled at the edge that raised it, which the simulator allows when the master and the slave wake on one edge.
  task automatic time_access(bit write, logic [11:0] address, logic [31:0] data);
    realtime rise_to_ready;
    repeat (3) @(posedge pclk);
    #1;
    side_access(write, address, data);
    while (!side_done())
      @(posedge pclk);
    apb_results.delete(side_id);
    rise_to_ready = pready_rise_ns - psel_rise_ns;
    psel_lag_ns = rise_to_ready - 3.0 * pclk_period_seen;
    if (psel_lag_ns > -0.0005 && psel_lag_ns < 0.0005)
      psel_lag_ns = 0.0;
    else if (psel_lag_ns > pclk_period_seen - 0.0005 && psel_lag_ns < pclk_period_seen + 0.0005)
      psel_lag_ns = pclk_period_seen;
    else
      tb_error($sformatf("apb_resets: psel to apb_pready %.3f ns, not three or four pclk periods", rise_to_ready));
    cut_span_ns = pready_rise_ns - psel_rise_ns - psel_lag_ns;
    $display("apb_resets: psel rise to apb_pready %.3f ns, so psel is sampled %.3f ns after it rises; clk %.3f ns, pclk %.3f ns",
             rise_to_ready, psel_lag_ns, clk_period_seen, pclk_period_seen);
  endtask

  // Key of a register access in access_cycles
  function automatic int access_key(bit write, logic [11:0] address);
    return (write ? 4096 : 0) + int'(address);
  endfunction

  // Cycles of a register access, from the clk edge that takes the request to the acknowledge
  function automatic int held_cycles(bit write, logic [11:0] address);
    if (access_cycles.exists(access_key(write, address)))
      return access_cycles[access_key(write, address)];
    tb_error($sformatf("apb_resets: no access time measured for the %s of %03h", write ? "write" : "read", address));
    return 0;
  endfunction

  // Measure the cycles of an access that nothing cuts, from the third rising clk edge after its psel sample, where
  // the clk side takes the request, to the acknowledge, the clk edge in the pclk period before the edge that samples
  // it. At the specified periods that pclk period holds 11 or 12 clk edges, and pclk samples at the first edge after
  // the psel sample for any access of up to 8 cycles, so the ports cannot tell the cycles apart. clk is therefore
  // slowed to 10.746 ns for the access, outside the specified periods, which leaves at most one clk edge in a pclk
  // period. Its rising edges fall on odd picoseconds and those of pclk on even ones, so the two never meet.
  task automatic access_time(bit write, logic [11:0] address, logic [31:0] data);
    realtime saved;
    realtime low;
    realtime start;
    realtime ack;
    int      after;
    int      found;
    int      cycles;
    string   what;

    what = write ? "write" : "read";
    saved = period_ns;
    @(posedge clk);
    period_ns = SLOW_PERIOD_NS;
    repeat (3) @(posedge clk);
    clk_edges.delete();
    edge_logging = 1;
    repeat (2) @(posedge pclk);
    #1;
    side_access(write, address, data);
    while (!side_done())
      @(posedge pclk);
    apb_results.delete(side_id);
    @(posedge clk);
    edge_logging = 0;

    // the request's start edge, and the one clk edge in the pclk period before the acknowledge sample
    low = pready_rise_ns - 3.0 * pclk_period_seen;
    start = NOT_YET;
    ack = NOT_YET;
    after = 0;
    found = 0;
    foreach (clk_edges[i]) begin
      if (on_edge(clk_edges[i], pclk_edge_ns, pclk_period_seen))
        tb_error($sformatf("apb_resets: clk edge at %.3f ns on a pclk edge while timing an access", clk_edges[i]));
      if (clk_edges[i] > psel_sample_ns + 0.0005) begin
        after++;
        if (after == 3)
          start = clk_edges[i];
      end
      if (clk_edges[i] > low + 0.0005 && clk_edges[i] < low + pclk_period_seen - 0.0005) begin
        ack = clk_edges[i];
        found++;
      end
    end
    cycles = int'((ack - start) / SLOW_PERIOD_NS);
    if (found != 1 || start == NOT_YET || ack < start) begin
      tb_error($sformatf("apb_resets: %s of %03h at clk %.3f ns: %0d clk edges before the acknowledge sample, start %.3f ns",
                         what, address, SLOW_PERIOD_NS, found, start - psel_sample_ns));
      cycles = 0;
    end
    access_cycles[access_key(write, address)] = cycles;
    @(posedge clk);
    period_ns = saved;
    repeat (4) @(posedge clk);
    $display("apb_resets: %s of %03h acknowledged %0d clk cycles after the clk side takes it (clk %.3f ns, pready %.3f ns after the psel sample)",
             what, address, cycles, SLOW_PERIOD_NS, pready_rise_ns - psel_sample_ns);
  endtask

  // Wait for the first falling clk edge at or after a time. The resets fall and rise between rising edges, because
  // the simulator lets a process that wakes on an edge change an input that the same edge then samples.
  task automatic clk_fall_at(realtime at_ns);
    while ($realtime < at_ns - 0.0005)
      @(negedge clk);
  endtask

  // Drive rst_n low
  function automatic void cut_reset_start();
    traffic(0);
    for (int k = 0; k < channel_count; k++)
      u_sb.sch_must_high[k] = 0;
    rst_n <= 1'b0;
  endfunction

  // Clear the bench's view of the clk domain, once the block is in reset and nothing in flight can still arrive
  function automatic void cut_reset_clear();
    u_sb.clk_reset();
    for (int p = 0; p < port_count; p++)
      u_sb.ing_must_low[p] = 1;
    for (int k = 0; k < channel_count; k++)
      u_sb.sch_must_low[k] = 1;
    u_sb.status_events = '0;
    ing_flush();
    reset_all();
    ctrl_value = 0;
    irq_en_value = 0;
    mig_ctrl_value = 0;
    mig_last_value = 0;
    cut_open = 0;
  endfunction

  // Pulse rst_n from now for low_cycles clk cycles
  task automatic cut_reset(int low_cycles);
    cut_reset_start();
    repeat (8) @(posedge clk);
    cut_reset_clear();
    repeat (low_cycles - 8) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  // Name the step of the access at which the clk domain entered reset, from the psel sample s and the first clk edge
  // c1 after it: the clk side takes the request at the third clk edge, answers, and pclk samples the acknowledge two
  // edges before apb_pready
  function automatic string cut_phase(realtime s, realtime c1);
    realtime enter;
    realtime sampled;
    enter = clk_enter_ns;
    sampled = s + cut_span_ns - 2.0 * pclk_period_seen;
    if (rst_fall_ns <= s + 0.0005)
      return "psel sampled";
    if (enter <= c1 + 2.0 * clk_period_seen + 0.0005)
      return "request in the clk synchronizer";
    if (enter < sampled)
      return "clk side busy or acknowledged";
    if (enter < sampled + pclk_period_seen)
      return "acknowledge in pclk stage 1";
    if (enter < s + cut_span_ns)
      return "acknowledge in pclk stage 2";
    return "apb_pready";
  endfunction

  // One access cut by rst_n, which falls at the psel sample (offset 0) or at the first falling clk edge offset_ns or
  // more after it
  task automatic rst_cut(int kind, int low_cycles, realtime offset_ns, output int outcome);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] state;
    logic [31:0] expected;
    string       name;
    string       phase;
    realtime     s;
    realtime     c1;
    int          rises;
    int          resolved;
    bit          taken;

    // the access
    address = kind == CUT_READ ? MIG_LAST_ADDR : MIG_CTRL_ADDR;
    data = kind == CUT_READ ? 32'h0 : {25'd0, kind == CUT_WALKING, 3'(mig_rank), 2'(mig_chan), 1'b1};
    name = cut_kind_name(kind);
    if (kind == CUT_READ)
      reg_write(MIG_LAST_ADDR, CUT_LAST);
    if (kind == CUT_PAUSED)
      u_sb.pause_release();
    repeat (3) @(posedge pclk);
    #1;
    rises = pready_rises;
    side_access(kind != CUT_READ, address, data);
    @(posedge apb_psel);
    if (psel_lag_ns > 0.0)
      @(posedge pclk);
    s = $realtime;
    c1 = clk_edge_ns + clk_period_seen;

    // rst_n at the psel sample or at a falling clk edge after it
    if (offset_ns > 0.0)
      clk_fall_at(s + offset_ns);
    cut_reset(low_cycles);
    while (!side_done())
      @(posedge pclk);
    repeat (3) @(posedge pclk);
    rises = pready_rises - rises;
    if (rises != 1)
      tb_error($sformatf("apb_resets: %s cut by rst_n gave %0d apb_pready pulses", name, rises));
    if (side_dropped)
      tb_error($sformatf("apb_resets: %s cut by rst_n never completed", name));
    outcome = rst_outcome($sformatf("apb_resets: %s", name));
    phase = cut_phase(s, c1);
    $display("apb_resets: rst_n %0d cycles, %s, falls %.3f ns after psel is sampled (%s), enters %.3f, leaves %.3f, pready %.3f: %s",
             low_cycles, name, rst_fall_ns - s, phase, clk_enter_ns - s, clk_leave_ns - s, pready_rise_ns - s,
             cut_outcome_name(outcome));

    // an access taken after the reset waits out the hold-off
    if (outcome == CUT_AFTER)
      held_expect($sformatf("apb_resets: %s cut by rst_n (%s)", name, phase), clk_leave_ns, clk_leave_early_ns,
                  held_cycles(kind != CUT_READ, address));

    // a read returns the register before or after the reset
    if (kind == CUT_READ) begin
      value = apb_results[side_id];
      apb_results.delete(side_id);
      expected = outcome == CUT_BEFORE ? CUT_LAST : 32'h0;
      if (outcome != CUT_EITHER && value != expected)
        tb_error($sformatf("apb_resets: %s cut by rst_n (%s) returned %08h, expected %08h", name, phase, value,
                           expected));
      return;
    end
    apb_results.delete(side_id);

    // a write is cleared by the reset, or taken once in the fresh block
    reg_read(MIG_CTRL_ADDR, value);
    resolved = outcome;
    if (outcome == CUT_EITHER)
      resolved = value == data ? CUT_AFTER : CUT_BEFORE;
    expected = resolved == CUT_BEFORE ? 32'h0 : data;
    if (value != expected)
      tb_error($sformatf("apb_resets: %s cut by rst_n (%s) leaves MIG_CTRL %08h, expected %08h", name, phase, value,
                         expected));

    // follow what the block did from here, so that one fault is reported once
    taken = value == data;
    if (taken) begin
      mig_ctrl_value = data;
      u_sb.mig_start(mig_chan, mig_rank, 0, cycle);
      if (data[6])
        u_sb.pause_hold(0, 0);
    end
    mig_state_read(state);
    if (resolved == CUT_BEFORE ? state != 0 : (state[2:0] != 3'(MIG_CLEAR) && state[2:0] != 3'(MIG_WALK)))
      tb_error($sformatf("apb_resets: %s cut by rst_n (%s), MIG_STATE %08h", name, phase, state));

    // one walk starts, paused if the write sets pause
    cut_walk = WALK_NONE;
    if (taken) begin
      if (data[6]) begin
        wait_first_walk("apb_resets after rst_n", 0, 1500);
        cut_region = 0;
        cut_index = 0;
        cut_walk = WALK_PAUSED;
      end else begin
        cut_channel();
        cut_copies("apb_resets after rst_n", 16);
        cut_walk = WALK_ON;
      end
    end
  endtask

  // One access whose psel rises during a pulse of rst_n, or after it while the clk side holds off, with the pulse
  // placed so that the acknowledge after the hold-off falls on the last clk edge before a pclk edge or, when late,
  // on the first one after it. One cycle more or less of hold-off then moves apb_pready by a pclk period.
  task automatic held_cut(bit during, bit late);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    string       name;
    realtime     period;
    realtime     span;
    realtime     queue_at;
    realtime     rise_at;
    realtime     leave;
    realtime     boundary;
    realtime     ack;
    realtime     up_at;
    realtime     fall_at;
    realtime     now;
    int          low;
    int          cycles;
    int          rises;
    bit          queued;
    bit          fallen;
    bit          cleared;
    bit          risen;
    string       placed;

    address = MIG_LAST_ADDR;
    placed = late ? "just after" : "just before";
    data = during ? HELD_LAST : 32'h0;
    name = during ? "MIG_LAST write, psel rising in rst_n" : "MIG_LAST read, psel rising after rst_n";
    cycles = held_cycles(during, address);
    period = clk_period_seen;
    span = (HOLDOFF_CYCLES + cycles) * period;
    low = during ? 24 : 8;

    // Plan from a pclk edge: the access is queued after the second edge from here, and psel rises two edges later.
    // The clk domain leaves reset about 6 cycles after psel rises, or about 20 before the psel sample, and then moves
    // to put the acknowledge beside a pclk edge.
    @(posedge pclk);
    queue_at = $realtime + 2.0 * pclk_period_seen;
    rise_at = queue_at + 2.0 * pclk_period_seen;
    leave = during ? rise_at + 6.0 * period : rise_at + psel_lag_ns - 20.0 * period;
    boundary = pclk_after(leave + span - 0.001);
    ack = clk_after(boundary);
    if (!late) begin
      ack -= period;
      if (ack > boundary - 0.0005)
        ack -= period;
    end
    leave = ack - span;
    up_at = leave - 2.5 * period;
    fall_at = up_at - low * period;

    // rst_n and the access on their planned clk edges
    rises = pready_rises;
    queued = 0;
    fallen = 0;
    cleared = 0;
    risen = 0;
    while (!risen || !queued) begin
      @(negedge clk);
      now = $realtime;
      if (!fallen && now > fall_at - 0.0005) begin
        cut_reset_start();
        fallen = 1;
      end
      if (fallen && !cleared && now > fall_at + 8.0 * period - 0.0005) begin
        cut_reset_clear();
        cleared = 1;
      end
      if (cleared && !risen && now > up_at - 0.0005) begin
        rst_n <= 1'b1;
        risen = 1;
      end
      if (!queued && now > queue_at + 0.0005) begin
        side_access(during, address, data);
        queued = 1;
      end
    end
    while (!side_done())
      @(posedge pclk);
    repeat (3) @(posedge pclk);
    rises = pready_rises - rises;
    if (rises != 1 || side_dropped)
      tb_error($sformatf("apb_resets: %s gave %0d apb_pready pulses (dropped %0d)", name, rises, side_dropped));

    // the plan held
    if (psel_rise_ns < rise_at - 0.0005 || psel_rise_ns > rise_at + 0.0005 || clk_leave_ns < leave - 0.0005 ||
        clk_leave_ns > leave + 0.0005 || rst_fall_ns < fall_at - 0.0005 || rst_fall_ns > fall_at + 0.0005)
      tb_error($sformatf("apb_resets: %s: psel rose at %.3f ns, rst_n fell at %.3f ns and the clk domain left reset at %.3f ns, planned %.3f, %.3f and %.3f",
                         name, psel_rise_ns, rst_fall_ns, clk_leave_ns, rise_at, fall_at, leave));
    if (psel_rise_ns < clk_enter_ns || (during && psel_rise_ns > clk_leave_ns) ||
        psel_sample_ns + 3.0 * period > clk_leave_ns + HOLDOFF_CYCLES * period)
      tb_error($sformatf("apb_resets: %s: psel rose %.3f ns after the clk domain entered reset and %.3f ns after it left",
                         name, psel_rise_ns - clk_enter_ns, psel_rise_ns - clk_leave_ns));

    // apb_pready after the hold-off, and the access done once in the fresh block
    held_expect($sformatf("apb_resets: %s", name), clk_leave_ns, clk_leave_early_ns, cycles);
    $display("apb_resets: %s, rst_n %0d cycles, psel rises %.3f ns after the clk domain left reset, apb_pready %.3f ns after it, acknowledge planned %s a pclk edge",
             name, low, psel_rise_ns - clk_leave_ns, pready_rise_ns - clk_leave_ns, placed);
    value = apb_results[side_id];
    apb_results.delete(side_id);
    if (during) begin
      reg_read(address, value);
      mig_last_value = value;
    end
    if (value != data)
      tb_error($sformatf("apb_resets: %s leaves %03h %08h, expected %08h", name, address, value, data));
  endtask

  // Register access times, then accesses held off after rst_n
  task automatic held_steps();
    $display("apb_resets: accesses held off after rst_n at cycle %0d", cycle);
    time_access(0, MIG_LAST_ADDR, 32'h0);
    access_time(0, MIG_LAST_ADDR, 32'h0);
    access_time(1, MIG_LAST_ADDR, mig_last_value);
    access_time(1, MIG_CTRL_ADDR, mig_ctrl_value);
    for (int i = 0; i < 4; i++)
      held_cut(i < 2, i % 2 == 1);
  endtask

  // Accesses cut by rst_n, 8 and 30 cycles low: a register read stepped one clk cycle at a time across the access,
  // and MIG_CTRL writes while a walk is walking and while it is paused, at one step or more in each phase and on
  // both sides of the pclk edge that samples the acknowledge
  task automatic rst_cut_steps();
    realtime offsets [$];
    realtime sampled;
    string   record;
    string   what;
    int      outcome;
    int      low;
    int      steps;
    bit      walks;

    traffic(0);
    held_steps();
    $display("apb_resets: accesses cut by rst_n at cycle %0d", cycle);
    mig_chan = 2;
    mig_rank = 1;
    for (int series = 0; series < 4; series++) begin
      low = series % 2 == 0 ? 8 : 30;
      walks = series >= 2;
      if (!walks) begin
        time_access(0, MIG_LAST_ADDR, 32'h0);
      end else begin
        cut_walk_ready(0);
        time_access(1, MIG_CTRL_ADDR, mig_ctrl_value);
      end

      // Place the falls of rst_n in ns after the psel sample. A fall at the first falling clk edge after
      // sampled - (m + 2.5) Tclk enters reset between m - 1 and m clk cycles before pclk samples the acknowledge, so
      // stepping m moves the entry one clk cycle at a time whatever the phase of the two clocks.
      sampled = cut_span_ns - 2.0 * pclk_period_seen;
      offsets.delete();
      if (!walks) begin
        steps = int'($floor(sampled / clk_period_seen - 2.5));
        offsets.push_back(0.0);
        for (int m = steps; m >= -2; m--)
          offsets.push_back(sampled - (m + 2.5) * clk_period_seen);
        offsets.push_back(sampled + 0.5 * pclk_period_seen);
        offsets.push_back(sampled + 1.5 * pclk_period_seen);
        offsets.push_back(cut_span_ns);
      end else begin
        offsets = {0.0, 0.001, 3.0 * clk_period_seen, sampled - 3.5 * clk_period_seen,
                   sampled - 2.5 * clk_period_seen, sampled + 0.5 * pclk_period_seen,
                   sampled + 1.5 * pclk_period_seen, cut_span_ns};
      end

      record = "";
      for (int i = 0; i < offsets.size() * (walks ? 2 : 1); i++) begin
        if (walks)
          cut_walk_ready(i % 2 == 1);
        rst_cut(!walks ? CUT_READ : (i % 2 == 1 ? CUT_PAUSED : CUT_WALKING), low, offsets[walks ? i / 2 : i],
                outcome);
        record = {record, outcome == CUT_BEFORE ? "b" : (outcome == CUT_AFTER ? "a" : "e")};
      end
      what = "reads";
      if (walks)
        what = "pairs of writes while walking and paused";
      $display("apb_resets: rst_n %0d cycles, %0d %s, outcomes by step (a after, b before the reset): %s", low,
               offsets.size(), what, record);
    end
    $display("apb_resets: closest pclk edge to the clk edge of reset entry %.3f ns, %0d steps with the two on one edge",
             cut_closest_ns, cut_either);
    $display("apb_resets: %0d accesses after rst_n timed against the hold-off, %0d of them with two possible edges",
             held_checked, held_ties);
    cut_walk_ready(0);
    mig_ctrl(0, 0);
    wait_mig_state(MIG_IDLE, 3000, 20);
  endtask

  // One access cut by presetn, which falls between the pclk edges edge_offset and edge_offset + 1 from the psel
  // sample, so that the slave enters reset at edge edge_offset + 3
  task automatic presetn_cut(int kind, int edge_offset);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] state;
    string       name;
    bit          sampled;
    bit          ready_due;
    bit          taken;
    realtime     enter;
    int          rises;
    int          lag_edges;
    int          lead;
    longint      commands;
    longint      commands_after;

    // the access
    address = kind == CUT_READ ? MIG_LAST_ADDR : MIG_CTRL_ADDR;
    data = kind == CUT_READ ? 32'h0 : {25'd0, kind == CUT_WALKING, 3'(mig_rank), 2'(mig_chan), 1'b1};
    old = kind == CUT_READ ? mig_last_value : mig_ctrl_value;
    name = cut_kind_name(kind);
    if (kind == CUT_PAUSED)
      u_sb.pause_release();

    // psel rises at the second pclk edge after the access is queued, and presetn falls lead edges before that one
    lag_edges = psel_lag_ns > 0.0 ? 1 : 0;
    lead = -(edge_offset + lag_edges + 2);
    repeat (2) @(posedge pclk);
    if (lead > 0) begin
      @(negedge pclk);
      presetn <= 1'b0;
      repeat (lead - 1) @(posedge pclk);
    end
    @(posedge pclk);
    #1;
    rises = pready_rises;
    side_access(kind != CUT_READ, address, data);
    for (int e = -1; e <= edge_offset + lag_edges; e++)
      @(posedge pclk);
    if (lead <= 0) begin
      @(negedge pclk);
      presetn <= 1'b0;
    end
    repeat (lead > 0 ? 1 : 2) @(posedge pclk);
    commands = sch_received(0) + sch_received(1) + sch_received(2) + sch_received(3);
    repeat (3) @(posedge pclk);
    commands_after = sch_received(0) + sch_received(1) + sch_received(2) + sch_received(3);
    rises = pready_rises - rises;
    if (commands_after == commands)
      tb_error($sformatf("apb_resets: no command left during presetn (%s)", name));
    if (!ing0_ready || !ing1_ready)
      tb_error($sformatf("apb_resets: ingress ready low during presetn (%s)", name));
    @(negedge pclk);
    presetn <= 1'b1;
    @(posedge pclk);
    apb_results.delete(side_id);

    // taken once if psel was sampled, and apb_pready only if it came before the slave entered reset
    sampled = presetn_sampled();
    enter = apb_enter_ns - psel_sample_ns;
    ready_due = apb_enter_ns > psel_sample_ns + cut_span_ns + 0.0005;
    $display("apb_resets: presetn enters %.3f ns after the psel sample, %s: sampled %0d, apb_pready %0d", enter, name,
             sampled, rises);
    if (enter < (edge_offset + 3) * pclk_period_seen - 0.0005 || enter > (edge_offset + 3) * pclk_period_seen + 0.0005 ||
        apb_enter_early_ns != apb_enter_ns)
      tb_error($sformatf("apb_resets: presetn reached the slave %.3f ns after the psel sample (%.3f ns if it fell on a pclk edge), planned %0d pclk periods",
                         enter, apb_enter_early_ns - psel_sample_ns, edge_offset + 3));
    if (rises != int'(ready_due))
      tb_error($sformatf("apb_resets: %s cut by presetn %.3f ns after its psel sample gave %0d apb_pready pulses, expected %0d",
                         name, enter, rises, ready_due));

    // the first access after presetn
    reg_read(address, value);
    expected = kind == CUT_READ || !sampled ? old : data;
    if (value != expected)
      tb_error($sformatf("apb_resets: %s cut by presetn %.3f ns after its psel sample leaves %03h %08h, expected %08h",
                         name, enter, address, value, expected));
    if (kind == CUT_READ)
      return;

    // follow what the block did: the walk goes on, or pauses
    taken = value == data;
    if (taken)
      mig_ctrl_value = data;
    if (kind == CUT_PAUSED && taken) begin
      cut_copies("apb_resets after presetn", 16);
      cut_walk = WALK_ON;
    end else if (kind == CUT_PAUSED) begin
      expect_paused("apb_resets after presetn", cut_region, cut_index, state);
      u_sb.pause_hold(cut_region, cut_index);
    end else if (taken) begin
      mig_pointer(cut_region, cut_index);
      if (u_sb.next_region != cut_region || u_sb.next_index > cut_index)
        tb_error($sformatf("apb_resets: copy-reads up to line %0d, beyond the pointer at line %0d held by the pause",
                           u_sb.next_index - 1, cut_index));
      u_sb.pause_hold(cut_region, cut_index);
      cut_walk = WALK_PAUSED;
    end else begin
      cut_copies("apb_resets after presetn", 16);
    end
  endtask

  // Accesses cut by presetn entering the slave from one edge before the psel sample to one edge after apb_pready,
  // under traffic and a walk
  task automatic presetn_cut_steps();
    int kind;
    $display("apb_resets: accesses cut by presetn at cycle %0d", cycle);
    cut_open = 1;
    profile = P_BALANCED;
    traffic(1, 30);
    start_migration(mig_chan, mig_rank, 0);
    cut_walk = WALK_ON;
    cut_copies("apb_resets walk start", 16);
    time_access(0, MIG_LAST_ADDR, 32'h0);
    for (int i = 0; i < cut_offsets * cut_kinds; i++) begin
      kind = i % cut_kinds == 0 ? CUT_WALKING : (i % cut_kinds == 1 ? CUT_PAUSED : CUT_READ);
      if (kind != CUT_READ)
        cut_walk_ready(kind == CUT_PAUSED);
      presetn_cut(kind, i / cut_kinds - 4);
    end
    cut_walk_ready(0);
    drain();
  endtask

  // enable written during ABORT with another channel and rank: the walker stays in ABORT until the aborted walk's
  // channel has no copy outstanding, then starts the new walk
  task automatic abort_reenable();
    logic [31:0] data;
    longint      t_wait;
    longint      reads;
    int          first;
    int          chan;

    $display("apb_resets: enable written in ABORT at cycle %0d", cycle);
    chan = mig_chan;
    hold_ahead("apb_resets abort", chan, mig_rank, 4, first);
    reg_write(MIG_CTRL_ADDR, 32'h0);
    t_wait = cycle;
    while (u_sb.outstanding > 4 && cycle - t_wait < 2000)
      @(posedge clk);
    reg_expect(MIG_STATE_ADDR, 32'(MIG_ABORT | (4 << 8)), MIG_STATE_BITS);

    // enable with channel 3 and rank 2 in ABORT
    data = {25'd0, 1'b0, 3'd2, 2'd3, 1'b1};
    reads = u_sb.copy_reads[3];
    side_access(1, MIG_CTRL_ADDR, data);
    while (!side_done())
      @(posedge pclk);
    apb_results.delete(side_id);
    mig_ctrl_value = data;
    reg_expect(MIG_CTRL_ADDR, data);
    repeat (300) @(posedge clk);
    reg_expect(MIG_STATE_ADDR, 32'(MIG_ABORT | (4 << 8)), MIG_STATE_BITS);
    if (u_sb.copy_reads[3] != reads)
      tb_error("apb_resets: copy-read on channel 3 while the walk of channel 1 is in ABORT");

    // the aborted walk's copies finish, then the new walk starts from line 0
    for (int i = 0; i < 4; i++)
      sch_release(chan, pause_keys[i]);
    t_wait = cycle;
    while (u_sb.outstanding > 0 && cycle - t_wait < 2000)
      @(posedge clk);
    if (u_sb.outstanding > 0)
      tb_error($sformatf("apb_resets: %0d copies of the aborted walk still outstanding", u_sb.outstanding));
    mig_chan = 3;
    mig_rank = 2;
    u_sb.mig_start(3, 2, 0, cycle);
    cut_copies("apb_resets walk after ABORT", 64);
    reg_expect(MIG_STATE_ADDR, 32'(MIG_WALK), 32'h7);
    mig_ctrl(0, 0);
    wait_mig_state(MIG_IDLE, 3000, 20);
    cut_walk = WALK_NONE;
  endtask
