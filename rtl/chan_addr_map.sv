// Slot arbiter and address map
module chan_addr_map
  import rmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     request_valid,
  input  logic [REQ_BUS_WIDTH-1:0] request_data,
  output logic                     request_grant,

  input  logic                     copy_write_valid,
  input  logic [COPY_ID_WIDTH-1:0] copy_write_entry,
  input  logic [30:0]              copy_write_line,
  input  logic                     copy_write_poison,
  output logic                     copy_write_grant,

  input  logic                     table_write_valid,
  input  logic                     table_write_device,
  input  logic [9:0]               table_write_index,
  input  logic [31:0]              table_write_data,
  output logic                     table_write_grant,

  input  logic                     slot_room,
  input  logic [2:0]               spare_rank,
  output logic                     clear_busy,
  output logic                     clear_done,
  output logic                     table_write_done,

  output logic [3:0]               row_enable,
  output logic [3:0]               row_write,
  output logic [7:0]               row_address,
  output logic                     device_enable,
  output logic                     device_write,
  output logic [5:0]               device_address,
  output logic [31:0]              write_data,

  output logic                     t9_valid,
  output logic                     t10_valid_q,
  output logic [1:0]               t10_op_q,
  output logic                     t10_subch_q,
  output logic [2:0]               t10_rank_q,
  output logic [2:0]               t10_bank_group_q,
  output logic [1:0]               t10_bank_q,
  output logic [17:0]              t10_row_q,
  output logic [6:0]               t10_column_q,
  output logic [19:0]              t10_tag_q,
  output logic [1:0]               t10_priority_q
);

  localparam logic [2:0] AGED = 3'd4;

  logic                     clearing_q;
  logic [7:0]               clear_index_q;
  logic [2:0]               copy_wait_q;
  logic [2:0]               table_wait_q;

  logic                     t9_cmd_valid_q;
  logic [1:0]               t9_op_q;
  logic [LINE_WIDTH-1:0]    t9_line_q;
  logic                     t9_spare_q;
  logic [19:0]              t9_tag_q;
  logic [1:0]               t9_priority_q;
  logic [3:0]               t9_row_write_q;
  logic                     t9_device_write_q;
  logic                     t9_config_write_q;
  logic                     t9_clear_last_q;
  logic [7:0]               t9_write_index_q;
  logic [31:0]              t9_write_data_q;

  logic                     copy_aged;
  logic                     table_aged;
  logic                     copy_ready;
  logic                     request_ready;
  logic [3:0]               request_opcode;
  logic [LINE_WIDTH-1:0]    request_line;
  logic [19:0]              request_tag;
  logic [1:0]               request_priority;
  logic                     request_spare;
  logic                     request_copy;
  logic [3:0]               table_way;

  logic [2:0]               rank;
  logic [17:0]              row;
  logic [2:0]               bank_group;
  logic [1:0]               bank;
  logic [7:0]               set;

  // slot arbiter
  assign copy_aged = copy_wait_q == AGED;
  assign table_aged = table_wait_q == AGED;
  assign copy_ready = copy_write_valid && slot_room;
  assign request_ready = request_valid && slot_room;

  // An aged copy-write or table write goes first. Its successor starts waiting from zero, so
  // requests still get at least four slots between two forced ones.
  always_comb begin
    request_grant = 1'b0;
    copy_write_grant = 1'b0;
    table_write_grant = 1'b0;
    if (!clearing_q) begin
      if (copy_ready && copy_aged) begin
        copy_write_grant = 1'b1;
      end else if (table_write_valid && table_aged) begin
        table_write_grant = 1'b1;
      end else if (request_ready) begin
        request_grant = 1'b1;
      end else if (copy_ready) begin
        copy_write_grant = 1'b1;
      end else if (table_write_valid) begin
        table_write_grant = 1'b1;
      end
    end
  end

  // count the cycles a candidate waits
  always_ff @(posedge clk) begin
    if (!rst_n || !copy_write_valid || copy_write_grant) begin
      copy_wait_q <= 3'd0;
    end else if (!copy_aged) begin
      copy_wait_q <= copy_wait_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !table_write_valid || table_write_grant) begin
      table_wait_q <= 3'd0;
    end else if (!table_aged) begin
      table_wait_q <= table_wait_q + 3'd1;
    end
  end

  // step through every set after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      clear_index_q <= 8'd0;
    end else if (clearing_q) begin
      clearing_q <= clear_index_q != 8'hff;
      clear_index_q <= clear_index_q + 8'd1;
    end
  end

  assign clear_busy = clearing_q;

  // unpack the request
  assign request_opcode = request_data[3:0];
  assign request_line = request_data[37:4];
  assign request_tag = request_data[57:38];
  assign request_priority = request_data[61:60];
  assign request_spare = request_data[62];
  assign request_copy = request_opcode == OP_COPY;

  // decode the way of a row table write
  always_comb begin
    table_way = 4'b0;
    table_way[table_write_index[9:8]] = table_write_grant && !table_write_device;
  end

  // T9 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t9_cmd_valid_q <= 1'b0;
      t9_row_write_q <= 4'b0;
      t9_device_write_q <= 1'b0;
      t9_config_write_q <= 1'b0;
      t9_clear_last_q <= 1'b0;
    end else begin
      t9_cmd_valid_q <= request_grant || copy_write_grant;
      t9_row_write_q <= {4{clearing_q}} | table_way;
      t9_device_write_q <= clearing_q || (table_write_grant && table_write_device);
      t9_config_write_q <= table_write_grant;
      t9_clear_last_q <= clearing_q && clear_index_q == 8'hff;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_write_grant) begin
      t9_op_q <= CMD_COPY_WRITE;
      t9_line_q <= {3'b0, copy_write_line};
      t9_spare_q <= 1'b1;
      t9_tag_q <= {13'b0, copy_write_poison, copy_write_entry};
      t9_priority_q <= 2'd0;
    end else begin
      t9_op_q <= request_copy ? CMD_COPY_READ : {1'b0, request_opcode[0]};
      t9_line_q <= request_line;
      t9_spare_q <= request_spare;
      t9_tag_q <= request_tag;
      t9_priority_q <= request_copy ? 2'd0 : request_priority;
    end
    t9_write_index_q <= clearing_q ? clear_index_q : table_write_index[7:0];
    t9_write_data_q <= clearing_q ? 32'd0 : table_write_data;
  end

  assign t9_valid = t9_cmd_valid_q;
  assign clear_done = t9_clear_last_q;
  assign table_write_done = t9_config_write_q;

  // map the line and hash the bank
  assign rank = t9_spare_q ? spare_rank : t9_line_q[33:31];
  assign row = t9_line_q[30:13];
  assign bank_group = t9_line_q[5:3] ^ row[2:0];
  assign bank = t9_line_q[12:11] ^ row[4:3];
  assign set = row[7:0] ^ {rank, bank, bank_group};

  // drive the table SRAMs
  assign row_enable = {4{t9_cmd_valid_q}} | t9_row_write_q;
  assign row_write = t9_row_write_q;
  assign row_address = t9_cmd_valid_q ? set : t9_write_index_q;
  assign device_enable = t9_cmd_valid_q || t9_device_write_q;
  assign device_write = t9_device_write_q;
  assign device_address = t9_cmd_valid_q ? {rank, bank_group} : t9_write_index_q[5:0];
  assign write_data = t9_write_data_q;

  // T10 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t10_valid_q <= 1'b0;
    end else begin
      t10_valid_q <= t9_cmd_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    t10_op_q <= t9_op_q;
    t10_subch_q <= t9_line_q[0];
    t10_rank_q <= rank;
    t10_bank_group_q <= bank_group;
    t10_bank_q <= bank;
    t10_row_q <= row;
    t10_column_q <= {t9_line_q[10:6], t9_line_q[2:1]};
    t10_tag_q <= t9_tag_q;
    t10_priority_q <= t9_priority_q;
  end

  // request bus checks
  // Registers hold no known value before an edge with rst_n low, which comes some cycles after the reset pin, so
  // the checks wait for that edge. Only the assertions read the flag, so synthesis leaves it out.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && request_grant) begin
      assert (request_opcode <= OP_COPY);
      assert (!request_copy || request_tag == {5'b0, request_line[14:0]});
    end
  end

endmodule
