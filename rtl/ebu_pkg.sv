package ebu_pkg;

  // lanes per partition: 4 planned, 2 accepted
  localparam int LANES = 4;

  localparam int PARTS = 4;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int ROWS = SETS * WAYS;
  localparam int BAGS = 32;
  localparam int MISS_ENTRIES = 64;
  localparam int QUEUE_DEPTH = 256;

  // widths
  localparam int ID_W = 32;
  localparam int TAG_W = 26;
  localparam int SET_W = 6;
  localparam int WAY_W = 2;
  localparam int ROW_W = 8;
  localparam int BAG_W = 5;
  localparam int WEIGHT_W = 16;
  localparam int TOKEN_W = 6;
  localparam int ENTRY_W = 6;
  localparam int ADDR_W = 40;

  // cycles of one row in the lanes: a row command may follow another after this many cycles
  localparam int SLOT_CYCLES = 16 / LANES;

  // cycles from a row command on cmd_ to its report on sts_
  localparam int STS_LATENCY = 3;

  // whole pooled vectors that each partition can hold between drain and chain
  localparam int DRAIN_CREDITS = 4;

  // row command opcodes on cmd_op
  localparam logic [1:0] OP_APPLY = 2'd1;
  localparam logic [1:0] OP_BYPASS = 2'd2;

  // register offsets on the configuration port
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ROW_BASE_LO = 12'h00C;
  localparam logic [11:0] REG_ROW_BASE_HI = 12'h010;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_LOCK_ID = 12'h020;
  localparam logic [11:0] REG_LOCK_CMD = 12'h024;
  localparam logic [11:0] REG_PARITY_COUNT = 12'h028;
  localparam logic [11:0] REG_RETIRE_COUNT = 12'h02C;
  localparam logic [11:0] REG_INJECT = 12'h030;
  localparam logic [11:0] REG_INJECT_ID = 12'h034;
  localparam logic [11:0] REG_HASH_ROW0 = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4542_0100;

  // lock command results in LOCK_CMD[6:4]
  localparam logic [2:0] LOCK_OK = 3'd0;
  localparam logic [2:0] LOCK_NOT_RESIDENT = 3'd1;
  localparam logic [2:0] LOCK_REFUSED = 3'd2;

endpackage
