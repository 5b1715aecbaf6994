// Timer engine definitions

package tmr_pkg;

  // Engine size; tenants per slice may be set from 24 to 64
  localparam int SLICES = 4;
  localparam int SLICE_TENANTS = 24;
  localparam int TENANT_BITS = 8;
  localparam int LOCAL_BITS = 6;
  localparam int ENTRIES = 1024;
  localparam int ENTRY_BITS = 10;
  localparam int HANDLE_BITS = 12;

  // Timing wheel
  localparam int BUCKETS = 256;
  localparam int ROUND_BITS = 10;
  localparam int TICK_BITS = 18;
  localparam int DELAY_BITS = 18;
  localparam int MAX_DELAY = 256 * ((1 << ROUND_BITS) - 1);
  localparam int LAG_LIMIT = 128;

  // Timer fields
  localparam int FLOW_BITS = 24;
  localparam int COOKIE_BITS = 13;
  localparam int VT_BITS = 32;
  localparam int STRIDE_BITS = 16;
  localparam int WEIGHT_BITS = 8;
  localparam int QUOTA_BITS = 11;
  localparam int TICK_LENGTH_BITS = 12;
  localparam int GRANT_ENTRIES = 8;

  // Host lanes
  localparam int CMD_BITS = 96;
  localparam int ACK_BITS = 16;
  localparam int EXP_BITS = 64;
  localparam int TIME_BITS = 48;
  localparam int TAG_BITS = 5;

  // Credits across the slice boundary
  localparam int CMD_CREDITS = 8;
  localparam int EXP_CREDITS = 8;

  // Scan chains: three per slice, four in the top
  localparam int SLICE_CHAINS = 3;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // Command opcodes, cmd_data[95:92]
  localparam logic [3:0] OP_INSERT = 4'h1;
  localparam logic [3:0] OP_CANCEL = 4'h2;
  localparam logic [3:0] OP_CFG_WRITE = 4'h3;
  localparam logic [3:0] OP_CFG_READ = 4'h4;

  // Command fields
  localparam int CMD_OP_LSB = 92;
  localparam int CMD_REG_LSB = 88;
  localparam int CMD_TENANT_LSB = 80;
  localparam int CMD_HANDLE_LSB = 68;
  localparam int CMD_DELAY_LSB = 50;
  localparam int CMD_COOKIE_LSB = 37;
  localparam int CMD_FLOW_LSB = 0;
  localparam int CMD_DATA_LSB = 0;

  // Configuration registers, cmd_data[91:88]
  localparam logic [3:0] REG_ENABLE = 4'h0;
  localparam logic [3:0] REG_WEIGHT = 4'h1;
  localparam logic [3:0] REG_QUOTA = 4'h2;
  localparam logic [3:0] REG_TICK_LENGTH = 4'h3;

  // Reset values
  localparam logic [WEIGHT_BITS-1:0] RESET_WEIGHT = 8'd1;
  localparam logic [QUOTA_BITS-1:0] RESET_QUOTA = 11'd1024;
  localparam logic [TICK_LENGTH_BITS-1:0] RESET_TICK_LENGTH = 12'd2000;

  // Acknowledge status, ack_data[15:12]
  localparam logic [3:0] ACK_INSERTED = 4'h0;
  localparam logic [3:0] ACK_DISABLED = 4'h1;
  localparam logic [3:0] ACK_QUOTA = 4'h2;
  localparam logic [3:0] ACK_RANGE = 4'h3;
  localparam logic [3:0] ACK_POOL_FULL = 4'h4;
  localparam logic [3:0] ACK_CANCEL_HIT = 4'h5;
  localparam logic [3:0] ACK_CANCEL_MISS = 4'h6;
  localparam logic [3:0] ACK_CFG_WRITTEN = 4'h7;
  localparam logic [3:0] ACK_CFG_DATA = 4'h8;
  localparam logic [3:0] ACK_BAD_COMMAND = 4'hf;

  // Expiry fields
  localparam int EXP_TENANT_LSB = 56;
  localparam int EXP_HANDLE_LSB = 44;
  localparam int EXP_COOKIE_LSB = 31;
  localparam int EXP_DUE_LSB = 24;
  localparam int EXP_FLOW_LSB = 0;

  // Slice configuration selects
  localparam logic [1:0] CFG_ENABLE = 2'd0;
  localparam logic [1:0] CFG_STRIDE = 2'd1;
  localparam logic [1:0] CFG_QUOTA = 2'd2;

  // Pool entry: 64 bits
  typedef struct packed {
    logic [ENTRY_BITS-1:0] next;
    logic [LOCAL_BITS-1:0] tenant;
    logic [ROUND_BITS-1:0] round;
    logic cancelled;
    logic [COOKIE_BITS-1:0] cookie;
    logic [FLOW_BITS-1:0] flow;
  } pool_entry_t;

  // Bucket head: valid bit and entry
  localparam int HEAD_BITS = 16;

endpackage
