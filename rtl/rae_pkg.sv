// Shared widths, opcodes and the slice entry format of Terrazzo-RAE.
package rae_pkg;

  // RECORD FIELDS
  localparam int PAGE_W    = 28;
  localparam int WORD_W    = 9;
  localparam int OPCODE_W  = 4;
  localparam int SLOT_W    = 5;
  localparam int BATCH_W   = 4;
  localparam int OPERAND_W = 64;

  localparam int RECORD_W  = 128;
  localparam int SLICES    = 6;
  localparam int BATCHES   = 16;

  // OPCODES
  localparam logic [3:0] OP_EMPTY = 4'd0;
  localparam logic [3:0] OP_ADD   = 4'd1;
  localparam logic [3:0] OP_SMIN  = 4'd2;
  localparam logic [3:0] OP_SMAX  = 4'd3;
  localparam logic [3:0] OP_UMIN  = 4'd4;
  localparam logic [3:0] OP_UMAX  = 4'd5;
  localparam logic [3:0] OP_SWAP  = 4'd6;
  localparam logic [3:0] OP_AND   = 4'd7;
  localparam logic [3:0] OP_OR    = 4'd8;
  localparam logic [3:0] OP_XOR   = 4'd9;

  // SLICE ENTRY, 116 bits
  typedef struct packed {
    logic                 marker;   // close marker of batch
    logic [BATCH_W-1:0]   batch;
    logic [PAGE_W-1:0]    page;
    logic [WORD_W-1:0]    word;
    logic [OPCODE_W-1:0]  opcode;
    logic                 fetch;
    logic [SLOT_W-1:0]    slot;
    logic [OPERAND_W-1:0] operand;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);

  // SCAN CHAINS
  localparam int SLICE_CHAINS    = 40;
  localparam int TOP_CORE_CHAINS = 23;
  localparam int SCAN_W          = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + 1;

  // AXI
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 256;
  localparam int AXI_ID_W   = 4;

endpackage
