// Megapode-RMP top level
module rmp_top (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  // ingress ports
  input  logic        ing0_valid,
  input  logic [79:0] ing0_req,
  output logic        ing0_ready,
  output logic        ing0_credit,
  input  logic        ing1_valid,
  input  logic [79:0] ing1_req,
  output logic        ing1_ready,
  output logic        ing1_credit,

  // schedulers
  output logic        sch0_ready,
  output logic        sch0_cmd_valid,
  output logic [63:0] sch0_cmd,
  input  logic        sch0_crd_valid,
  input  logic        sch0_crd_copy,
  input  logic        sch0_crd_fail,
  input  logic [5:0]  sch0_crd_id,
  output logic        sch1_ready,
  output logic        sch1_cmd_valid,
  output logic [63:0] sch1_cmd,
  input  logic        sch1_crd_valid,
  input  logic        sch1_crd_copy,
  input  logic        sch1_crd_fail,
  input  logic [5:0]  sch1_crd_id,
  output logic        sch2_ready,
  output logic        sch2_cmd_valid,
  output logic [63:0] sch2_cmd,
  input  logic        sch2_crd_valid,
  input  logic        sch2_crd_copy,
  input  logic        sch2_crd_fail,
  input  logic [5:0]  sch2_crd_id,
  output logic        sch3_ready,
  output logic        sch3_cmd_valid,
  output logic [63:0] sch3_cmd,
  input  logic        sch3_crd_valid,
  input  logic        sch3_crd_copy,
  input  logic        sch3_crd_fail,
  input  logic [5:0]  sch3_crd_id,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  logic        clk_rst_n;
  logic        pclk_rst_n;

  // ingress
  logic [1:0]  ing_valid;
  logic [79:0] ing_req [2];
  logic [1:0]  ing_ready;
  logic [1:0]  ing_credit;
  logic [1:0]  port_enable;
  logic [1:0]  ingress_valid;
  logic [45:0] ingress_address [2];
  logic [19:0] ingress_tag [2];
  logic [3:0]  ingress_qos [2];
  logic [1:0]  ingress_write;
  logic [1:0]  ingress_opcode_error;
  logic [1:0]  overflow;

  // admission
  logic [1:0]  issue_ingress;
  logic [1:0]  issue_replay;
  logic [3:0]  queue_room;

  // decode
  logic [1:0]  t2_valid;
  logic [1:0]  t2_replay;
  logic [1:0]  t3_valid;
  logic [1:0]  t3_replay;
  logic [1:0]  t3_out_valid;
  logic [1:0]  t3_out_chan [2];
  logic [33:0] t3_out_line [2];
  logic [19:0] t3_out_tag [2];
  logic [3:0]  t3_out_qos [2];
  logic [1:0]  t3_out_write;
  logic [1:0]  decode_error;
  logic [1:0]  opcode_error;

  // migration
  logic [1:0]  t4_valid;
  logic [1:0]  t4_replay;
  logic [1:0]  t4_chan [2];
  logic [1:0]  t5_valid;
  logic [1:0]  t5_replay;
  logic [1:0]  t5_chan [2];
  logic [3:0]  hold_count [2];
  logic [1:0]  hold_eligible;
  logic [1:0]  hold_chan [2];
  logic [33:0] hold_line [2];
  logic [19:0] hold_tag [2];
  logic [3:0]  hold_qos [2];
  logic [1:0]  hold_write;
  logic [1:0]  t6_valid;
  logic [1:0]  t6_chan [2];
  logic [62:0] t6_data [2];
  logic        t6_inject_valid;
  logic [1:0]  t6_inject_chan;
  logic [62:0] t6_inject_data;
  logic [2:0]  mig_state;
  logic [15:0] mig_region;
  logic [15:0] mig_pointer;
  logic [5:0]  mig_outstanding;
  logic        copy_fail;
  logic        mig_done;

  // dispatch and partitions
  logic [4:0]  occupancy [4];
  logic [3:0]  req_valid;
  logic [62:0] req_data [4];
  logic [3:0]  req_credit;
  logic [23:0] cpl [4];
  logic [3:0]  chan_req_credit;
  logic [23:0] chan_cpl [4];
  logic [3:0]  cfg_valid;
  logic [38:0] cfg_data;

  // registers
  logic        mig_enable;
  logic        mig_pause;
  logic [1:0]  mig_channel;
  logic [2:0]  mig_rank;
  logic [15:0] mig_last;
  logic [30:0] range_base [8];
  logic [30:0] range_limit [8];
  logic [13:0] range_ctrl [8];
  logic [18:0] range_local [8];
  logic        irq;
  logic        access_valid;
  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  // reset synchronizers
  reset_sync u_clk_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(clk_rst_n)
  );

  reset_sync u_pclk_reset (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(pclk_rst_n)
  );

  // ingress ports
  assign ing_valid = {ing1_valid, ing0_valid};
  assign ing_req[0] = ing0_req;
  assign ing_req[1] = ing1_req;
  assign {ing1_ready, ing0_ready} = ing_ready;
  assign {ing1_credit, ing0_credit} = ing_credit;

  for (genvar p = 0; p < 2; p++) begin : g_port
    top_ingress u_ingress (
      .clk(clk),
      .rst_n(clk_rst_n),
      .scan_en(scan_en),
      .port_enable(port_enable[p]),
      .ing_valid(ing_valid[p]),
      .ing_req(ing_req[p]),
      .ing_ready(ing_ready[p]),
      .ing_credit(ing_credit[p]),
      .issue(issue_ingress[p]),
      .head_valid(ingress_valid[p]),
      .head_address(ingress_address[p]),
      .head_tag(ingress_tag[p]),
      .head_qos(ingress_qos[p]),
      .head_write(ingress_write[p]),
      .head_opcode_error(ingress_opcode_error[p]),
      .overflow(overflow[p])
    );

    top_decode u_decode (
      .clk(clk),
      .rst_n(clk_rst_n),
      .issue_ingress(issue_ingress[p]),
      .issue_replay(issue_replay[p]),
      .ingress_address(ingress_address[p]),
      .ingress_tag(ingress_tag[p]),
      .ingress_qos(ingress_qos[p]),
      .ingress_write(ingress_write[p]),
      .ingress_opcode_error(ingress_opcode_error[p]),
      .hold_chan(hold_chan[p]),
      .hold_line(hold_line[p]),
      .hold_tag(hold_tag[p]),
      .hold_qos(hold_qos[p]),
      .hold_write(hold_write[p]),
      .range_base(range_base),
      .range_limit(range_limit),
      .range_ctrl(range_ctrl),
      .range_local(range_local),
      .t2_valid(t2_valid[p]),
      .t2_replay(t2_replay[p]),
      .t3_valid(t3_valid[p]),
      .t3_replay(t3_replay[p]),
      .out_valid(t3_out_valid[p]),
      .out_chan(t3_out_chan[p]),
      .out_line(t3_out_line[p]),
      .out_tag(t3_out_tag[p]),
      .out_qos(t3_out_qos[p]),
      .out_write(t3_out_write[p]),
      .decode_error(decode_error[p]),
      .opcode_error(opcode_error[p])
    );
  end

  // admission at T1
  top_admit u_admit (
    .ingress_valid(ingress_valid),
    .hold_eligible(hold_eligible),
    .hold_count(hold_count),
    .t2_valid(t2_valid),
    .t2_replay(t2_replay),
    .t3_valid(t3_valid),
    .t3_replay(t3_replay),
    .t4_valid(t4_valid),
    .t4_replay(t4_replay),
    .t4_chan(t4_chan),
    .t5_valid(t5_valid),
    .t5_replay(t5_replay),
    .t5_chan(t5_chan),
    .t6_valid(t6_valid),
    .t6_chan(t6_chan),
    .t6_inject_valid(t6_inject_valid),
    .t6_inject_chan(t6_inject_chan),
    .occupancy(occupancy),
    .queue_room(queue_room),
    .issue_ingress(issue_ingress),
    .issue_replay(issue_replay)
  );

  // migration, T4 and T5
  top_migrate u_migrate (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .t3_valid(t3_out_valid),
    .t3_replay(t3_replay),
    .t3_chan(t3_out_chan),
    .t3_line(t3_out_line),
    .t3_tag(t3_out_tag),
    .t3_qos(t3_out_qos),
    .t3_write(t3_out_write),
    .mig_enable(mig_enable),
    .mig_pause(mig_pause),
    .mig_channel(mig_channel),
    .mig_rank(mig_rank),
    .mig_last(mig_last),
    .cpl(cpl),
    .queue_room(queue_room),
    .issue_replay(issue_replay),
    .t4_valid(t4_valid),
    .t4_replay(t4_replay),
    .t4_chan(t4_chan),
    .t5_valid(t5_valid),
    .t5_replay(t5_replay),
    .t5_chan(t5_chan),
    .hold_count(hold_count),
    .hold_eligible(hold_eligible),
    .hold_chan(hold_chan),
    .hold_line(hold_line),
    .hold_tag(hold_tag),
    .hold_qos(hold_qos),
    .hold_write(hold_write),
    .t6_valid(t6_valid),
    .t6_chan(t6_chan),
    .t6_data(t6_data),
    .t6_inject_valid(t6_inject_valid),
    .t6_inject_chan(t6_inject_chan),
    .t6_inject_data(t6_inject_data),
    .mig_state(mig_state),
    .mig_region(mig_region),
    .mig_pointer(mig_pointer),
    .mig_outstanding(mig_outstanding),
    .copy_fail(copy_fail),
    .mig_done(mig_done)
  );

  // channel queues, T6 and T7
  top_dispatch u_dispatch (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .t6_valid(t6_valid),
    .t6_chan(t6_chan),
    .t6_data(t6_data),
    .t6_inject_valid(t6_inject_valid),
    .t6_inject_chan(t6_inject_chan),
    .t6_inject_data(t6_inject_data),
    .req_credit(req_credit),
    .req_valid(req_valid),
    .req_data(req_data),
    .occupancy(occupancy)
  );

  // registers and configuration master
  top_config u_config (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_address(access_address),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .decode_error(decode_error),
    .opcode_error(opcode_error),
    .overflow(overflow),
    .copy_fail(copy_fail),
    .mig_done(mig_done),
    .mig_state(mig_state),
    .mig_region(mig_region),
    .mig_pointer(mig_pointer),
    .mig_outstanding(mig_outstanding),
    .cpl(cpl),
    .port_enable(port_enable),
    .mig_enable(mig_enable),
    .mig_pause(mig_pause),
    .mig_channel(mig_channel),
    .mig_rank(mig_rank),
    .mig_last(mig_last),
    .range_base(range_base),
    .range_limit(range_limit),
    .range_ctrl(range_ctrl),
    .range_local(range_local),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .irq(irq)
  );

  // APB slave
  top_apb u_apb (
    .pclk(pclk),
    .preset_n(pclk_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .clk(clk),
    .rst_n(clk_rst_n),
    .irq(irq),
    .access_valid(access_valid),
    .access_address(access_address),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  // Register the buses from the partitions where they arrive, because they cross up to three partitions unrepeated.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      req_credit <= '0;
      for (int k = 0; k < 4; k++) begin
        cpl[k] <= '0;
      end
    end else begin
      req_credit <= chan_req_credit;
      for (int k = 0; k < 4; k++) begin
        cpl[k] <= chan_cpl[k];
      end
    end
  end

  // channel partitions
  rmp_chan u_chan0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .req_valid(req_valid[0]),
    .req_data(req_data[0]),
    .req_credit(chan_req_credit[0]),
    .cpl(chan_cpl[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_data(cfg_data),
    .sch_ready(sch0_ready),
    .sch_cmd_valid(sch0_cmd_valid),
    .sch_cmd(sch0_cmd),
    .sch_crd_valid(sch0_crd_valid),
    .sch_crd_copy(sch0_crd_copy),
    .sch_crd_fail(sch0_crd_fail),
    .sch_crd_id(sch0_crd_id),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[8:5]),
    .scan_out(scan_out[8:5])
  );

  rmp_chan u_chan1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .req_valid(req_valid[1]),
    .req_data(req_data[1]),
    .req_credit(chan_req_credit[1]),
    .cpl(chan_cpl[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_data(cfg_data),
    .sch_ready(sch1_ready),
    .sch_cmd_valid(sch1_cmd_valid),
    .sch_cmd(sch1_cmd),
    .sch_crd_valid(sch1_crd_valid),
    .sch_crd_copy(sch1_crd_copy),
    .sch_crd_fail(sch1_crd_fail),
    .sch_crd_id(sch1_crd_id),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[12:9]),
    .scan_out(scan_out[12:9])
  );

  rmp_chan u_chan2 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .req_valid(req_valid[2]),
    .req_data(req_data[2]),
    .req_credit(chan_req_credit[2]),
    .cpl(chan_cpl[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_data(cfg_data),
    .sch_ready(sch2_ready),
    .sch_cmd_valid(sch2_cmd_valid),
    .sch_cmd(sch2_cmd),
    .sch_crd_valid(sch2_crd_valid),
    .sch_crd_copy(sch2_crd_copy),
    .sch_crd_fail(sch2_crd_fail),
    .sch_crd_id(sch2_crd_id),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[16:13]),
    .scan_out(scan_out[16:13])
  );

  rmp_chan u_chan3 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .req_valid(req_valid[3]),
    .req_data(req_data[3]),
    .req_credit(chan_req_credit[3]),
    .cpl(chan_cpl[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_data(cfg_data),
    .sch_ready(sch3_ready),
    .sch_cmd_valid(sch3_cmd_valid),
    .sch_cmd(sch3_cmd),
    .sch_crd_valid(sch3_crd_valid),
    .sch_crd_copy(sch3_crd_copy),
    .sch_crd_fail(sch3_crd_fail),
    .sch_crd_id(sch3_crd_id),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[20:17]),
    .scan_out(scan_out[20:17])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[4:0] = 5'd0;

endmodule
