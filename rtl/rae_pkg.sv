// ----------------------------------------------------------------------------
// rae_pkg.sv
// Flit, command and completion formats
// ----------------------------------------------------------------------------

package rae_pkg;

  // Sizes
  localparam int FLIT_W      = 80;
  localparam int CMD_W       = 128;
  localparam int CPL_W       = 80;
  localparam int LINE_W      = 128;
  localparam int LS_ADDR_W   = 10;
  localparam int TILE_W      = 8;
  localparam int CLUSTER_W   = 5;
  localparam int TAG_W       = 7;
  localparam int GEN_W       = 2;
  localparam int RADDR_W     = 14;
  localparam int COUNTERS    = 16;
  localparam int NUM_ENGINES = 8;

  // Flit control field
  localparam int F_CLASS   = 79;
  localparam int F_HEAD    = 78;
  localparam int F_TAIL    = 77;
  localparam int F_ERROR   = 76;
  localparam int F_DEST_LO = 68;

  // Head payload
  localparam int H_OP_LO    = 0;
  localparam int H_SRC_LO   = 4;
  localparam int H_TAG_LO   = 12;
  localparam int H_GEN_LO   = 19;
  localparam int H_ADDR_LO  = 21;
  localparam int H_LEN_LO   = 35;
  localparam int H_STATUS   = 37;

  // Classes
  localparam logic CLASS_REQ = 1'b0;
  localparam logic CLASS_RSP = 1'b1;

  // Opcodes
  localparam logic [3:0] OP_PUT         = 4'd0;
  localparam logic [3:0] OP_GET         = 4'd1;
  localparam logic [3:0] OP_FAA         = 4'd2;
  localparam logic [3:0] OP_SWAP        = 4'd3;
  localparam logic [3:0] OP_CAS         = 4'd4;
  localparam logic [3:0] OP_FENCE       = 4'd5;
  localparam logic [3:0] OP_PUT_ACK     = 4'd8;
  localparam logic [3:0] OP_GET_DATA    = 4'd9;
  localparam logic [3:0] OP_ATOMIC_DATA = 4'd10;

  // Command beat
  localparam int C_OP_LO      = 0;
  localparam int C_COUNTER_LO = 4;
  localparam int C_DEST_LO    = 8;
  localparam int C_ID_LO      = 16;
  localparam int C_LEN_LO     = 24;
  localparam int C_LADDR_LO   = 26;
  localparam int C_RADDR_LO   = 36;
  localparam int C_OPERAND_LO = 64;

  // Completion
  localparam int P_VALUE_LO   = 0;
  localparam int P_ID_LO      = 64;
  localparam int P_KIND_LO    = 72;
  localparam int P_COUNTER_LO = 74;

  localparam logic [1:0] CPL_ATOMIC = 2'd0;
  localparam logic [1:0] CPL_FENCE  = 2'd1;
  localparam logic [1:0] CPL_ERROR  = 2'd2;

  // Engine sizes
  localparam int BANKS           = 4;
  localparam int ROW_W           = 8;
  localparam int LINK_FIFO_DEPTH = 6;
  localparam int LINK_LEVEL_W    = $clog2(LINK_FIFO_DEPTH + 1);
  localparam int CMD_ENTRY_W     = 178;

  // Command queue entry: command fields, operand, CAS compare value
  localparam int Q_OPERAND_LO = 50;
  localparam int Q_COMPARE_LO = 114;

  // Response descriptors inside the engine
  localparam logic [1:0] RSP_PUT_ACK = 2'd0;
  localparam logic [1:0] RSP_GET     = 2'd1;
  localparam logic [1:0] RSP_ATOMIC  = 2'd2;

endpackage
