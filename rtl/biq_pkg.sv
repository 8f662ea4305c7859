// Bellatrix-IQ word formats and sizes
package biq_pkg;

  // sizes
  localparam int QUEUE_ENTRIES = 16;             // entries per sub-queue
  localparam int PORTS      = 4;
  localparam int LANES      = 4;
  localparam int LOAD_LANES = 2;
  localparam int CHECKPOINTS = 2;
  localparam int TAG_W      = 8;
  localparam int REGS       = 256;
  localparam int CREDIT_W   = 6;
  localparam int SLOTS      = 256;               // buffer slots per bank pair
  localparam int SLOT_W     = 8;
  localparam int CREDIT_DELAY = 4;               // core cycles from reset release to the first credits

  localparam int DISP_W     = 160;
  localparam int DEFER_W    = 170;
  localparam int ISSUE_W    = 180;
  localparam int PAYLOAD_W  = 92;
  localparam int OPERAND_W  = 64;

  // payload, the same in all three words
  localparam int PL_IMM_LSB    = 0;              // [63:0] immediate
  localparam int PL_IMM_W      = 64;
  localparam int PL_OPCODE_LSB = 64;             // [74:64] opcode
  localparam int PL_OPCODE_W   = 11;
  localparam int PL_DEST_LSB   = 75;             // [82:75] destination tag
  localparam int PL_DEST_VALID = 83;
  localparam int PL_ROB_LSB    = 84;             // [91:84] reorder index
  localparam int PL_ROB_W      = 8;

  // dispatch word
  localparam int DW_SRC1_LSB   = 92;             // [99:92]
  localparam int DW_SRC1_VALID = 100;
  localparam int DW_SRC2_LSB   = 101;            // [108:101]
  localparam int DW_SRC2_VALID = 109;
  localparam int DW_QUEUE_LSB  = 110;            // [111:110] sub-queue select
  localparam int DW_CKPT       = 112;
  localparam int DW_LAT_LSB    = 113;            // [114:113] latency class
  localparam int DW_USED_W     = 115;            // [159:115] reserved

  // deferral word
  localparam int FW_OPERAND_LSB = 92;            // [155:92] captured value or second poisoned tag
  localparam int FW_WAIT_LSB    = 156;           // [163:156] waiting source tag
  localparam int FW_KIND_LSB    = 164;           // [165:164] operand kind
  localparam int FW_WAIT_POS    = 166;           // 0: source 1 waits, 1: source 2 waits
  localparam int FW_CKPT        = 167;
  localparam int FW_LAT_LSB     = 168;           // [169:168]

  // operand kinds of a deferral word
  localparam logic [1:0] KIND_NONE  = 2'd0;      // single-source op
  localparam logic [1:0] KIND_VALUE = 2'd1;      // value of the other source
  localparam logic [1:0] KIND_TAG   = 2'd2;      // other source poisoned too, its tag in [99:92]

  // issue word
  localparam int IW_SRC1_LSB    = 92;
  localparam int IW_SRC1_VALID  = 100;
  localparam int IW_SRC2_LSB    = 101;
  localparam int IW_SRC2_VALID  = 109;
  localparam int IW_POISON      = 110;
  localparam int IW_LAT_LSB     = 111;           // [112:111]
  localparam int IW_CKPT        = 113;
  localparam int IW_OPERAND_LSB = 114;           // [177:114]
  localparam int IW_USE_LSB     = 178;           // [179:178] operand use

  // operand use of an issue word
  localparam logic [1:0] USE_NONE = 2'd0;
  localparam logic [1:0] USE_SRC1 = 2'd1;        // operand replaces source 1
  localparam logic [1:0] USE_SRC2 = 2'd2;        // operand replaces source 2

  // latency classes
  localparam logic [1:0] LAT_ONE   = 2'd0;
  localparam logic [1:0] LAT_TWO   = 2'd1;
  localparam logic [1:0] LAT_THREE = 2'd2;
  localparam logic [1:0] LAT_LOAD  = 2'd3;

  // scoreboard states
  localparam logic [1:0] SB_NOT_READY   = 2'd0;
  localparam logic [1:0] SB_READY       = 2'd1;
  localparam logic [1:0] SB_LOAD_POISON = 2'd2;
  localparam logic [1:0] SB_GRANT_POISON = 2'd3;

  // memories
  localparam int SLICE_MACROS   = 24;            // fakeram7_128x64, index 3*bank + position
  localparam int PAYLOAD_MACROS = 8;             // payload halves, index 24 + 2*queue + half
  localparam int MACROS         = SLICE_MACROS + PAYLOAD_MACROS;
  localparam int BIST_ADDR_W    = 7;

  // MBIST bus, broadcast from the controller to every collar
  typedef struct packed {
    logic                   sel;                 // session active: collars take the bus
    logic                   ce;                  // access in this cycle
    logic                   we;                  // write, else read and compare
    logic [BIST_ADDR_W-1:0] addr;
    logic                   data;                // background bit
    logic                   checkerboard;        // invert odd addresses and odd bits
    logic                   clear;               // clear the fail flags
  } mbist_bus_t;

endpackage
