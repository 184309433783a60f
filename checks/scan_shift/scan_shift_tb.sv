// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

`include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int PATTERN = 128;
  localparam int CYCLES = LONGEST + PATTERN;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] observed [CYCLES + 1];
  int errors = 0;

  always #(PERIOD / 2) clk = !clk;

  // Both clocks of the top run in phase in this mode, and no chain crosses between them.
`ifdef SCAN_LEVEL_RMP_TOP
  rmp_top dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .ing0_valid(1'b0),
    .ing0_req(80'd0),
    .ing0_ready(),
    .ing0_credit(),
    .ing1_valid(1'b0),
    .ing1_req(80'd0),
    .ing1_ready(),
    .ing1_credit(),
    .sch0_ready(),
    .sch0_cmd_valid(),
    .sch0_cmd(),
    .sch0_crd_valid(1'b0),
    .sch0_crd_copy(1'b0),
    .sch0_crd_fail(1'b0),
    .sch0_crd_id(6'd0),
    .sch1_ready(),
    .sch1_cmd_valid(),
    .sch1_cmd(),
    .sch1_crd_valid(1'b0),
    .sch1_crd_copy(1'b0),
    .sch1_crd_fail(1'b0),
    .sch1_crd_id(6'd0),
    .sch2_ready(),
    .sch2_cmd_valid(),
    .sch2_cmd(),
    .sch2_crd_valid(1'b0),
    .sch2_crd_copy(1'b0),
    .sch2_crd_fail(1'b0),
    .sch2_crd_id(6'd0),
    .sch3_ready(),
    .sch3_cmd_valid(),
    .sch3_cmd(),
    .sch3_crd_valid(1'b0),
    .sch3_crd_copy(1'b0),
    .sch3_crd_fail(1'b0),
    .sch3_crd_id(6'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .apb_irq(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rmp_chan dut (
    .clk(clk),
    .rst_n(1'b1),
    .req_valid(1'b0),
    .req_data(63'd0),
    .req_credit(),
    .cpl(),
    .cfg_valid(1'b0),
    .cfg_data(39'd0),
    .sch_ready(),
    .sch_cmd_valid(),
    .sch_cmd(),
    .sch_crd_valid(1'b0),
    .sch_crd_copy(1'b0),
    .sch_crd_fail(1'b0),
    .sch_crd_id(6'd0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // hash the chain and cycle into one pattern bit
  function automatic logic pattern_bit(int chain, int cycle);
    int unsigned x;
    x = (chain + 1) * 32'h9E3779B9 ^ cycle * 32'h85EBCA6B;
    x ^= x >> 16;
    x *= 32'h7FEB352D;
    x ^= x >> 15;
    x *= 32'h846CA68B;
    x ^= x >> 16;
    return x[0];
  endfunction

  // count the cycles at lag whose output differs from the pattern
  function automatic int mismatches(int chain, int lag, logic invert);
    int count = 0;
    for (int cycle = lag; cycle < lag + PATTERN && cycle <= CYCLES; cycle++)
      if (observed[cycle][chain] !== (pattern_bit(chain, cycle - lag) ^ invert))
        count++;
    return count;
  endfunction

  initial begin
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles of %0.1f ns", CHAINS, LONGEST, CYCLES, PERIOD);

    // shift, sampling each output after a rising edge and before the next input bit
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, 0);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      if (cycle % 500 == 0)
        $display("scan shift: %0d of %0d cycles", cycle, CYCLES);
    end

    // compare each chain at its length, and find the lag of a chain that fails
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int found;
      int wrong;
      first_known = -1;
      found = -1;
      for (int cycle = CYCLES; cycle >= 1; cycle--)
        if (!$isunknown(observed[cycle][chain]))
          first_known = cycle;
      wrong = mismatches(chain, LENGTH[chain], INVERT[chain]);
      if (wrong == 0) begin
        $display("scan shift: chain [%0d] passes, %0d flops, first known output after %0d cycles, %s",
                 chain, LENGTH[chain], first_known, INVERT[chain] ? "inverted" : "not inverted");
        if (first_known != LENGTH[chain]) begin
          errors++;
          $error("scan shift: chain [%0d] gave known output after %0d cycles, before its %0d flops were filled",
                 chain, first_known, LENGTH[chain]);
        end
      end else begin
        errors++;
        for (int lag = 1; lag + PATTERN <= CYCLES && found < 0; lag++)
          if (mismatches(chain, lag, 1'b0) == 0 || mismatches(chain, lag, 1'b1) == 0)
            found = lag;
        $error("scan shift: chain [%0d] of %0d flops: %0d of %0d bits wrong, first known output after %0d cycles, %s",
               chain, LENGTH[chain], wrong, PATTERN, first_known,
               found < 0 ? "pattern not found at any length" : $sformatf("pattern found at length %0d", found));
      end
    end

    if (errors == 0)
      $display("scan shift: PASS");
    else
      $display("scan shift: FAIL on %0d chains", errors);
    $finish;
  end

endmodule
