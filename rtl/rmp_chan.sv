// Channel partition
module rmp_chan
  import rmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     req_valid,
  input  logic [REQ_BUS_WIDTH-1:0] req_data,
  output logic                     req_credit,
  output logic [CPL_WIDTH-1:0]     cpl,
  input  logic                     cfg_valid,
  input  logic [CFG_WIDTH-1:0]     cfg_data,
  output logic                     sch_ready,
  output logic                     sch_cmd_valid,
  output logic [CMD_WIDTH-1:0]     sch_cmd,
  input  logic                     sch_crd_valid,
  input  logic                     sch_crd_copy,
  input  logic                     sch_crd_fail,
  input  logic [COPY_ID_WIDTH-1:0] sch_crd_id,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  logic                     chan_rst_n;

  logic                     head_valid;
  logic [REQ_BUS_WIDTH-1:0] head_data;
  logic                     head_grant;

  logic                     copy_write_valid;
  logic [COPY_ID_WIDTH-1:0] copy_write_entry;
  logic [30:0]              copy_write_line;
  logic                     copy_write_poison;
  logic                     copy_write_grant;
  logic                     copy_allocate;
  logic [30:0]              copy_line;
  logic [COPY_ID_WIDTH-1:0] copy_entry;
  logic                     copy_done;
  logic                     copy_failed;
  logic [14:0]              copy_done_line;
  logic [COPY_ID_WIDTH-1:0] copy_done_entry;

  logic                     table_write_valid;
  logic                     table_write_device;
  logic [9:0]               table_write_index;
  logic [31:0]              table_write_data;
  logic                     table_write_grant;
  logic                     table_write_done;
  logic                     clear_busy;
  logic                     clear_done;
  logic                     config_done;
  logic [2:0]               spare_rank;
  logic [4:0]               spare_row_base;

  logic                     slot_room;
  logic [3:0]               row_enable;
  logic [3:0]               row_write;
  logic [7:0]               row_address;
  logic                     device_enable;
  logic                     device_write;
  logic [5:0]               device_address;
  logic [31:0]              table_data;

  logic                     t9_valid;
  logic                     t10_valid;
  logic [1:0]               t10_op;
  logic                     t10_subch;
  logic [2:0]               t10_rank;
  logic [2:0]               t10_bank_group;
  logic [1:0]               t10_bank;
  logic [17:0]              t10_row;
  logic [6:0]               t10_column;
  logic [19:0]              t10_tag;
  logic [1:0]               t10_priority;
  logic                     t11_row_hit;
  logic [12:0]              t11_row_replacement;
  logic                     t11_device_remap;
  logic [3:0]               t11_failed_device;
  logic                     t11_spare_select;

  // synchronize the reset again
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(chan_rst_n)
  );

  // T8
  chan_ingress u_ingress (
    .clk(clk),
    .rst_n(chan_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_grant(head_grant)
  );

  // T9
  chan_addr_map u_addr_map (
    .clk(clk),
    .rst_n(chan_rst_n),
    .request_valid(head_valid),
    .request_data(head_data),
    .request_grant(head_grant),
    .copy_write_valid(copy_write_valid),
    .copy_write_entry(copy_write_entry),
    .copy_write_line(copy_write_line),
    .copy_write_poison(copy_write_poison),
    .copy_write_grant(copy_write_grant),
    .table_write_valid(table_write_valid),
    .table_write_device(table_write_device),
    .table_write_index(table_write_index),
    .table_write_data(table_write_data),
    .table_write_grant(table_write_grant),
    .slot_room(slot_room),
    .spare_rank(spare_rank),
    .clear_busy(clear_busy),
    .clear_done(clear_done),
    .table_write_done(table_write_done),
    .row_enable(row_enable),
    .row_write(row_write),
    .row_address(row_address),
    .device_enable(device_enable),
    .device_write(device_write),
    .device_address(device_address),
    .write_data(table_data),
    .t9_valid(t9_valid),
    .t10_valid_q(t10_valid),
    .t10_op_q(t10_op),
    .t10_subch_q(t10_subch),
    .t10_rank_q(t10_rank),
    .t10_bank_group_q(t10_bank_group),
    .t10_bank_q(t10_bank),
    .t10_row_q(t10_row),
    .t10_column_q(t10_column),
    .t10_tag_q(t10_tag),
    .t10_priority_q(t10_priority)
  );

  // T10
  chan_row_remap u_row_remap (
    .clk(clk),
    .enable(row_enable),
    .write(row_write),
    .address(row_address),
    .write_data(table_data),
    .t10_valid(t10_valid),
    .t10_key({t10_rank, t10_bank_group, t10_bank, t10_row[17:8]}),
    .t11_hit_q(t11_row_hit),
    .t11_replacement_q(t11_row_replacement)
  );

  chan_device_remap u_device_remap (
    .clk(clk),
    .enable(device_enable),
    .write(device_write),
    .address(device_address),
    .write_data(table_data[27:0]),
    .t10_valid(t10_valid),
    .t10_bank(t10_bank),
    .t10_subch(t10_subch),
    .t11_device_remap_q(t11_device_remap),
    .t11_failed_device_q(t11_failed_device),
    .t11_spare_select_q(t11_spare_select)
  );

  // T11 and T12
  chan_cmd_out u_cmd_out (
    .clk(clk),
    .rst_n(chan_rst_n),
    .scan_en(scan_en),
    .t9_valid(t9_valid),
    .t10_valid(t10_valid),
    .t10_op(t10_op),
    .t10_subch(t10_subch),
    .t10_rank(t10_rank),
    .t10_bank_group(t10_bank_group),
    .t10_bank(t10_bank),
    .t10_row(t10_row),
    .t10_column(t10_column),
    .t10_tag(t10_tag),
    .t10_priority(t10_priority),
    .t11_row_hit(t11_row_hit),
    .t11_row_replacement(t11_row_replacement),
    .t11_device_remap(t11_device_remap),
    .t11_failed_device(t11_failed_device),
    .t11_spare_select(t11_spare_select),
    .spare_row_base(spare_row_base),
    .copy_allocate(copy_allocate),
    .copy_line(copy_line),
    .copy_entry(copy_entry),
    .slot_room(slot_room),
    .sch_ready(sch_ready),
    .sch_crd_valid(sch_crd_valid),
    .sch_cmd_valid(sch_cmd_valid),
    .sch_cmd(sch_cmd)
  );

  // copy tracker
  chan_copy_engine u_copy_engine (
    .clk(clk),
    .rst_n(chan_rst_n),
    .scan_en(scan_en),
    .allocate(copy_allocate),
    .allocate_line(copy_line),
    .allocate_entry(copy_entry),
    .sch_crd_valid(sch_crd_valid),
    .sch_crd_copy(sch_crd_copy),
    .sch_crd_fail(sch_crd_fail),
    .sch_crd_id(sch_crd_id),
    // copy commands on the port: op bit 1, tracker entry in tag bits 5:0
    .sent_valid(sch_cmd_valid && sch_cmd[1]),
    .sent_entry(sch_cmd[36 +: COPY_ID_WIDTH]),
    .copy_write_valid(copy_write_valid),
    .copy_write_entry(copy_write_entry),
    .copy_write_line(copy_write_line),
    .copy_write_poison(copy_write_poison),
    .copy_write_grant(copy_write_grant),
    .done_valid(copy_done),
    .done_failed(copy_failed),
    .done_line(copy_done_line),
    .done_entry(copy_done_entry)
  );

  // configuration
  chan_config u_config (
    .clk(clk),
    .rst_n(chan_rst_n),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .clear_busy(clear_busy),
    .table_write_valid(table_write_valid),
    .table_write_device(table_write_device),
    .table_write_index(table_write_index),
    .table_write_data(table_write_data),
    .table_write_grant(table_write_grant),
    .table_write_done(table_write_done),
    .config_done(config_done),
    .enable(sch_ready),
    .spare_rank(spare_rank),
    .spare_row_base(spare_row_base)
  );

  // completions
  chan_completion u_completion (
    .clk(clk),
    .rst_n(chan_rst_n),
    .copy_done(copy_done),
    .copy_failed(copy_failed),
    .copy_line(copy_done_line),
    .copy_entry(copy_done_entry),
    .clear_done(clear_done),
    .config_done(config_done),
    .cpl(cpl)
  );

  // scan chains are stitched in the layout
  assign scan_out = 4'b0;

endmodule
