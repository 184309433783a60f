// Steps that kill mutants

  // Fill the tracker with lines of one region and release the reports
  task automatic region_fill(int k, int region);
    // the scoreboard moves to the region at the last copy-read of the one before
    while (u_sb.next_region < region || (u_sb.next_region == region && u_sb.next_index == 0))
      @(posedge clk);
    $display("region_walk: channel %0d entering region %0d at cycle %0d", k, region, cycle);
    tracker_fill(k, $sformatf("region %0d", region));
    sch_reports(k, 0, 0, 0);
  endtask

  // Walk 65 regions, so that region bit 6 (line bit 21) passes through every tracker entry
  task automatic run_region_walk();
    int          k;
    int          last;
    longint      t_start;
    logic [31:0] data;

    k = 0;
    void'($value$plusargs("walk_chan=%d", k));
    last = 64;
    void'($value$plusargs("walk_last=%d", last));
    standard_ranges(k, 1);
    spare_rank_cfg[k] = 3'd5;
    bring_up();
    sch_policy(k, 1, 1, 1, 0);
    sch_copy_delay(k, 1, 1);
    u_sb.copy_write_bound = 40;

    t_start = cycle;
    start_migration(k, 1, last);
    for (int region = 1; region <= last; region++) begin
      if (region == last - 1 || region == last) begin
        region_fill(k, region);
      end else begin
        while (u_sb.next_region < region)
          @(posedge clk);
        if (region % 8 == 0)
          $display("region_walk: channel %0d entering region %0d at cycle %0d, %0d copies done", k, region, cycle,
                   u_sb.copies_done);
      end
    end

    wait_mig_state(MIG_FINISHED, 200000, 2000);
    u_sb.status_events[6] = 1'b1;
    reg_read(MIG_STATUS_ADDR, data);
    if (data[15:0] != 16'(last))
      tb_error($sformatf("MIG_STATUS region %0d in FINISHED, expected %0d", data[15:0], last));
    reg_expect(MIG_FAILS_ADDR, 32'h0, 32'hffff);
    if (u_sb.copies_done != longint'(last + 1) * 32768)
      tb_error($sformatf("%0d copies completed, expected %0d", u_sb.copies_done, longint'(last + 1) * 32768));
    $display("region_walk: %0d copies in %0d cycles, at most %0d outstanding", u_sb.copies_done, cycle - t_start,
             u_sb.max_outstanding);
    check_status("region_walk");

    reg_write(MIG_CTRL_ADDR, 32'h0);
    wait_mig_state(MIG_IDLE, 2000, 20);
    check_credits_home("region_walk");
  endtask
