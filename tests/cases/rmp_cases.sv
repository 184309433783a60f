`timescale 1ns/1ps

// Megapode-RMP test cases
package rmp_cases;

  typedef struct {
    logic [30:0] base;
    logic [30:0] limit;
    logic [13:0] ctrl;
    logic [18:0] local_base;
  } range_t;

  typedef struct {
    logic [51:0] address;
    bit          hit;
    logic [1:0]  chan;
    logic [33:0] line;
  } vector_t;

  // Build a RANGE_CTRL value
  function automatic logic [13:0] range_control(bit valid, int ways, int gran, logic [7:0] chan_map);
    return {chan_map, 3'(gran), 2'(ways), valid};
  endfunction

  // Decode ranges with a known answer for each vector below. Ranges 0 and 1 are both 4-way at
  // 256 bytes and would alias on channel 0 without the local base of range 1.
  range_t decode_ranges [8] = '{
    '{31'h0,        31'h400,      14'h3905, 19'd0},
    '{31'h200000,   31'h200400,   14'h3905, 19'd256},
    '{31'h1000,     31'h1020,     14'h01e3, 19'd1024},
    '{31'h2000,     31'h2001,     14'h00bf, 19'd2048},
    '{31'h4000,     31'h4400,     14'h3904, 19'd0},
    '{31'h2000,     31'h2400,     14'h0001, 19'd4096},
    '{31'h0,        31'h0,        14'h0,    19'd0},
    '{31'h0,        31'h0,        14'h0,    19'd0}
  };

  // Known answers, worked by hand from the decode rules
  localparam int DECODE_VECTORS = 11;
  vector_t decode_answers [DECODE_VECTORS] = '{
    '{52'h000_0000_1000, 1'b1, 2'd0, 34'h0_0000_0010},
    '{52'h000_0000_1100, 1'b1, 2'd1, 34'h0_0000_0010},
    '{52'h000_0001_0300, 1'b1, 2'd2, 34'h0_0000_0100},
    '{52'h400_0000_1000, 1'b1, 2'd0, 34'h0_0080_0010},
    '{52'h002_0000_3000, 1'b1, 2'd1, 34'h0_0200_0040},
    '{52'h004_0001_2345, 1'b1, 2'd2, 34'h0_0400_048d},
    '{52'h004_0040_0000, 1'b1, 2'd0, 34'h0_0801_0000},
    '{52'h008_0000_0040, 1'b0, 2'd0, 34'h0},
    '{52'h003_0000_0000, 1'b0, 2'd0, 34'h0},
    '{52'h000_7fff_ffc0, 1'b1, 2'd3, 34'h0_007f_ffff},
    '{52'h000_8000_0000, 1'b0, 2'd0, 34'h0}
  };

  // Register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] IRQ_EN_ADDR = 12'h00c;
  localparam logic [11:0] MIG_CTRL_ADDR = 12'h020;
  localparam logic [11:0] MIG_LAST_ADDR = 12'h024;
  localparam logic [11:0] MIG_STATUS_ADDR = 12'h028;
  localparam logic [11:0] MIG_STATE_ADDR = 12'h02c;
  localparam logic [11:0] MIG_FAILS_ADDR = 12'h030;
  localparam logic [11:0] CFG_TARGET_ADDR = 12'h040;
  localparam logic [11:0] CFG_DATA_ADDR = 12'h044;
  localparam logic [11:0] RANGE_ADDR = 12'h100;
  // release 1.2 (release 1.1 read 0x524D5001)
  localparam logic [31:0] ID_VALUE = 32'h524d_5002;

  // bits that MIG_CTRL stores (enable, channel, rank, pause) and the bits of MIG_STATE that can read 1
  localparam logic [31:0] MIG_CTRL_BITS = 32'h0000_007f;
  localparam logic [31:0] MIG_CTRL_PAUSE = 32'h0000_0040;
  localparam logic [31:0] MIG_STATE_BITS = 32'h0000_3f87;
  localparam logic [31:0] MIG_STATE_QUIET = 32'h0000_0080;

  // Addresses that no register decodes. Each address bit from 7 up appears alone and on top of a
  // register's address, so that such a bit stuck at 0 lands on a mapped register.
  localparam int UNMAPPED_COUNT = 22;
  localparam logic [11:0] UNMAPPED [UNMAPPED_COUNT] = '{
    12'h010, 12'h014, 12'h018, 12'h01c, 12'h034, 12'h038, 12'h03c, 12'h048, 12'h080, 12'h0a4, 12'h0fc, 12'h180,
    12'h200, 12'h204, 12'h300, 12'h400, 12'h408, 12'h500, 12'h7fc, 12'h800, 12'h840, 12'hffc
  };

  // Migration states
  localparam int MIG_IDLE = 0;
  localparam int MIG_CLEAR = 1;
  localparam int MIG_WALK = 2;
  localparam int MIG_DRAIN = 3;
  localparam int MIG_DONE = 4;
  localparam int MIG_FINISHED = 5;
  localparam int MIG_ABORT = 6;

endpackage
