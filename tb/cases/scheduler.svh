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
