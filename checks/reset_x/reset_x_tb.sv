// Reset X testbench
`timescale 1ns / 1fs

module reset_x_tb;

  localparam real CLK_PERIOD = 0.83333;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RST_CYCLES = 8;
  localparam int PRESET_CYCLES = 4;
  localparam int RUN_CYCLES = 600;
  localparam int ERROR_LIMIT = 20;

  // Registers behind rst_n are reset at the fifth clk edge: two synchronizer stages at the top, two in the
  // partition, then the register itself. The pclk side needs three edges.
  localparam int CLK_SETTLE = 5;
  localparam int PCLK_SETTLE = 3;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic        ing0_ready, ing0_credit, ing1_ready, ing1_credit;
  logic        sch0_ready, sch1_ready, sch2_ready, sch3_ready;
  logic        sch0_cmd_valid, sch1_cmd_valid, sch2_cmd_valid, sch3_cmd_valid;
  logic [63:0] sch0_cmd, sch1_cmd, sch2_cmd, sch3_cmd;
  logic [20:0] scan_out;

  int clk_edges = 0;
  int pclk_edges = 0;
  int samples_in_reset = 0;
  int samples_after_reset = 0;
  int errors = 0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  rmp_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .ing0_valid(1'b0),
    .ing0_req(80'd0),
    .ing0_ready(ing0_ready),
    .ing0_credit(ing0_credit),
    .ing1_valid(1'b0),
    .ing1_req(80'd0),
    .ing1_ready(ing1_ready),
    .ing1_credit(ing1_credit),
    .sch0_ready(sch0_ready),
    .sch0_cmd_valid(sch0_cmd_valid),
    .sch0_cmd(sch0_cmd),
    .sch0_crd_valid(1'b0),
    .sch0_crd_copy(1'b0),
    .sch0_crd_fail(1'b0),
    .sch0_crd_id(6'd0),
    .sch1_ready(sch1_ready),
    .sch1_cmd_valid(sch1_cmd_valid),
    .sch1_cmd(sch1_cmd),
    .sch1_crd_valid(1'b0),
    .sch1_crd_copy(1'b0),
    .sch1_crd_fail(1'b0),
    .sch1_crd_id(6'd0),
    .sch2_ready(sch2_ready),
    .sch2_cmd_valid(sch2_cmd_valid),
    .sch2_cmd(sch2_cmd),
    .sch2_crd_valid(1'b0),
    .sch2_crd_copy(1'b0),
    .sch2_crd_fail(1'b0),
    .sch2_crd_id(6'd0),
    .sch3_ready(sch3_ready),
    .sch3_cmd_valid(sch3_cmd_valid),
    .sch3_cmd(sch3_cmd),
    .sch3_crd_valid(1'b0),
    .sch3_crd_copy(1'b0),
    .sch3_crd_fail(1'b0),
    .sch3_crd_id(6'd0),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(21'd0),
    .scan_out(scan_out)
  );

  task automatic expect_known(string name, logic [63:0] value, logic in_reset);
    if (in_reset)
      samples_in_reset++;
    else
      samples_after_reset++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= ERROR_LIMIT)
        $error("reset x: %s is unknown at %0.3f ns (%s)", name, $realtime, in_reset ? "in reset" : "after reset");
    end
  endtask

  // phase of each domain, from the last synchronized reset it sees
  wire clk_in_reset = dut.u_chan0.chan_rst_n !== 1'b1;
  wire pclk_in_reset = dut.pclk_rst_n !== 1'b1;

  // check the clk side at each falling edge
  always @(negedge clk) begin
    if (clk_edges >= CLK_SETTLE) begin
      expect_known("ing0_ready", ing0_ready, clk_in_reset);
      expect_known("ing0_credit", ing0_credit, clk_in_reset);
      expect_known("ing1_ready", ing1_ready, clk_in_reset);
      expect_known("ing1_credit", ing1_credit, clk_in_reset);
      expect_known("sch0_ready", sch0_ready, clk_in_reset);
      expect_known("sch1_ready", sch1_ready, clk_in_reset);
      expect_known("sch2_ready", sch2_ready, clk_in_reset);
      expect_known("sch3_ready", sch3_ready, clk_in_reset);
      expect_known("sch0_cmd_valid", sch0_cmd_valid, clk_in_reset);
      expect_known("sch1_cmd_valid", sch1_cmd_valid, clk_in_reset);
      expect_known("sch2_cmd_valid", sch2_cmd_valid, clk_in_reset);
      expect_known("sch3_cmd_valid", sch3_cmd_valid, clk_in_reset);
      expect_known("scan_out", scan_out, clk_in_reset);

      // partition pins toward the top
      expect_known("u_chan0.req_credit", dut.u_chan0.req_credit, clk_in_reset);
      expect_known("u_chan1.req_credit", dut.u_chan1.req_credit, clk_in_reset);
      expect_known("u_chan2.req_credit", dut.u_chan2.req_credit, clk_in_reset);
      expect_known("u_chan3.req_credit", dut.u_chan3.req_credit, clk_in_reset);
      expect_known("u_chan0.cpl valid", dut.u_chan0.cpl[23], clk_in_reset);
      expect_known("u_chan1.cpl valid", dut.u_chan1.cpl[23], clk_in_reset);
      expect_known("u_chan2.cpl valid", dut.u_chan2.cpl[23], clk_in_reset);
      expect_known("u_chan3.cpl valid", dut.u_chan3.cpl[23], clk_in_reset);

      // partition pins from the top
      expect_known("req_valid", dut.req_valid, clk_in_reset);
      expect_known("cfg_valid", dut.cfg_valid, clk_in_reset);
    end
  end

  // check the pclk side at each falling edge
  always @(negedge pclk) begin
    if (pclk_edges >= PCLK_SETTLE) begin
      expect_known("apb_pready", apb_pready, pclk_in_reset);
      expect_known("apb_pslverr", apb_pslverr, pclk_in_reset);
      expect_known("apb_irq", apb_irq, pclk_in_reset);
    end
  end

  initial begin
    $display("reset x: rst_n and presetn low from 0 ns, clocks running");

    // release rst_n after its minimum width
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset x: rst_n released at %0.3f ns after %0d clk cycles", $realtime, RST_CYCLES);
  end

  initial begin
    // release presetn after its minimum width
    repeat (PRESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    $display("reset x: presetn released at %0.3f ns after %0d pclk cycles", $realtime, PRESET_CYCLES);

    // read ID, MIG_CTRL and MIG_STATE, so that apb_pready and apb_pslverr also toggle and the walker's control and
    // status bits are seen known after reset
    read_register(12'h000, "ID");
    read_register(12'h020, "MIG_CTRL");
    read_register(12'h02c, "MIG_STATE");
  end

  task automatic read_register(input logic [11:0] address, input string name);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    fork
      begin
        do @(posedge pclk); while (apb_pready !== 1'b1);
        $display("reset x: APB read of %s returned %h at %0.3f ns", name, apb_prdata, $realtime);
        if ($isunknown(apb_prdata)) begin
          errors++;
          $error("reset x: APB read of %s returned unknown bits %h", name, apb_prdata);
        end
      end
      begin
        repeat (40) @(posedge pclk);
        errors++;
        $error("reset x: APB read of %s got no apb_pready in 40 pclk cycles", name);
      end
    join_any
    disable fork;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("reset x: %0d samples in reset and %0d after, from clk edge %0d and pclk edge %0d to %0.3f ns",
             samples_in_reset, samples_after_reset, CLK_SETTLE, PCLK_SETTLE, $realtime);
    if (errors > ERROR_LIMIT)
      $display("reset x: %0d more unknown samples not listed", errors - ERROR_LIMIT);
    if (errors == 0)
      $display("reset x: PASS");
    else
      $display("reset x: FAIL with %0d unknown samples", errors);
    $finish;
  end

endmodule
