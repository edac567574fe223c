// Sounder-MXE shared definitions

`ifndef MXE_ROWS
`define MXE_ROWS 8
`endif

package mxe_pkg;

  // array size
  localparam int ROWS = `MXE_ROWS;
  localparam int COLS = 4;
  localparam int TILES = 4;

  // scan ports
  localparam int TILE_CHAINS = 11;
  localparam int TOP_CHAINS = 20;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

  // tile port latencies, counted from the edge at which the tile's input register samples the request
  localparam int TILE_ST_LATENCY = 4;
  localparam int TILE_BIST_LATENCY = 4;

  // command opcodes, bits [63:60]
  localparam logic [3:0] OP_LOAD = 4'h1;
  localparam logic [3:0] OP_STORE = 4'h2;
  localparam logic [3:0] OP_GEMM = 4'h3;

  // command fields
  localparam int F_OP_HI = 63;
  localparam int F_OP_LO = 60;
  localparam int F_MODE = 59;

  localparam int F_LD_GROUP = 56;
  localparam int F_LD_ADDR_HI = 48;
  localparam int F_LD_ADDR_LO = 40;
  localparam int F_COUNT_HI = 9;
  localparam int F_COUNT_LO = 0;

  localparam int F_ST_ADDR_HI = 47;
  localparam int F_ST_ADDR_LO = 40;

  localparam int F_K_HI = 58;
  localparam int F_K_LO = 50;
  localparam int F_ABASE_HI = 49;
  localparam int F_ABASE_LO = 41;
  localparam int F_BBASE_HI = 40;
  localparam int F_BBASE_LO = 32;
  localparam int F_RBASE_HI = 31;
  localparam int F_RBASE_LO = 24;
  localparam int F_NB_HI = 17;
  localparam int F_NB_LO = 12;
  localparam int F_MB_HI = 5;
  localparam int F_MB_LO = 0;

  localparam int F_CPLX = 58;
  localparam int F_CONJ_A = 57;
  localparam int F_CONJ_B = 56;
  localparam int F_MASK_HI = 55;
  localparam int F_MASK_LO = 52;
  localparam int F_PASSES_HI = 47;
  localparam int F_PASSES_LO = 40;

  // register map, byte addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_CMD_LO = 8'h08;
  localparam logic [7:0] REG_CMD_HI = 8'h0C;
  localparam logic [7:0] REG_BIST_CTRL = 8'h10;
  localparam logic [7:0] REG_BIST_FAIL = 8'h14;
  localparam logic [7:0] REG_BIST_CYCLES = 8'h18;
  localparam logic [7:0] REG_CTRL = 8'h1C;

  localparam logic [23:0] ID_CODE = 24'h4D5845;

  localparam int QUEUE_DEPTH = 8;

  // macros of one tile, in BIST_FAIL order
  localparam int MACROS = 6;

endpackage
