// Megapode-RMP shared sizes
package rmp_pkg;

  // copy tracker, set by trial synthesis within 16 to 48
  localparam int COPY_ENTRIES = 48;
  localparam int COPY_ID_WIDTH = 6;

  // buses between the levels
  localparam int REQ_WIDTH = 80;
  localparam int REQ_BUS_WIDTH = 63;
  localparam int CPL_WIDTH = 24;
  localparam int CFG_WIDTH = 39;
  localparam int CMD_WIDTH = 64;
  localparam int LINE_WIDTH = 34;

  // queue depths
  localparam int INGRESS_DEPTH = 8;
  localparam int CHANNEL_DEPTH = 16;
  localparam int HOLD_DEPTH = 8;
  localparam int CHAN_INPUT_DEPTH = 8;

  // request bus opcodes
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_COPY = 4'd2;

  // command opcodes
  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_COPY_READ = 2'd2;
  localparam logic [1:0] CMD_COPY_WRITE = 2'd3;

  // completion kinds
  localparam logic [1:0] CPL_COPY_DONE = 2'd0;
  localparam logic [1:0] CPL_COPY_FAILED = 2'd1;
  localparam logic [1:0] CPL_CLEAR_DONE = 2'd2;
  localparam logic [1:0] CPL_CFG_DONE = 2'd3;

  // configuration spaces
  localparam logic [1:0] SPACE_REGISTERS = 2'd0;
  localparam logic [1:0] SPACE_ROW_REMAP = 2'd1;
  localparam logic [1:0] SPACE_DEVICE_REMAP = 2'd2;

endpackage
