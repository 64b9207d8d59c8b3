// Shared widths and codes
package rfu_pkg;

  // Node and record fields
  localparam int INDEX_BITS = 10;
  localparam int ADDR_BITS = 8;
  localparam int BOX_BITS = 192;
  localparam int AREA_BITS = 16;
  localparam int LINK_BITS = 46;
  localparam int RECORD_BITS = 248;

  // Link word layout
  localparam int LINK_PARENT_LSB = 0;
  localparam int LINK_CHILD0_LSB = 10;
  localparam int LINK_CHILD1_LSB = 20;
  localparam int LINK_AREA_LSB = 30;

  // Evaluation bookkeeping
  localparam int CTX_BITS = 4;
  localparam int CONTEXTS = 16;
  localparam int SET_BITS = 2;
  localparam int OPERAND_SETS = 4;
  localparam int SLOT_BITS = 3;
  localparam int TAG_BITS = SET_BITS + SLOT_BITS;

  // Operand slots
  localparam logic [2:0] SLOT_L = 3'd0;
  localparam logic [2:0] SLOT_R = 3'd1;
  localparam logic [2:0] SLOT_LL = 3'd2;
  localparam logic [2:0] SLOT_LR = 3'd3;
  localparam logic [2:0] SLOT_RL = 3'd4;
  localparam logic [2:0] SLOT_RR = 3'd5;

  // Write-lane op kinds
  localparam logic [2:0] OP_LEAF = 3'd0;
  localparam logic [2:0] OP_INNER = 3'd1;
  localparam logic [2:0] OP_NBOX = 3'd2;
  localparam logic [2:0] OP_NLINK = 3'd3;
  localparam logic [2:0] OP_FULL = 3'd4;
  localparam logic [2:0] OP_LINK = 3'd5;
  localparam logic [2:0] OP_SETPARENT = 3'd6;

  // Landing increment sources at each slice: four leaf sources and one evaluation source
  localparam int INC_SOURCES = 5;

  // Area pipeline depth of rfu_area
  localparam int AREA_LATENCY = 4;

  // Special values
  localparam logic [31:0] FP32_QNAN = 32'h7fc0_0000;
  localparam logic [15:0] AREA_NAN = 16'h7fc0;
  localparam logic [15:0] AREA_INF = 16'h7f80;

endpackage
