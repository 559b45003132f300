// Shared constants and field layouts of the reduction slot engine.
package agg_pkg;

  // SIZING
  localparam int CQ_DEPTH = 16;           // completion queue entries in each slice, 4 to 16

  localparam int LANES = 4;
  localparam int SLICES = 4;
  localparam int BANKS = 4;
  localparam int ROWS = 128;
  localparam int GROUPS = 1024;
  localparam int PORTS = 64;
  localparam int BUS_WIDTH = 544;
  localparam int SCAN_TOP_CHAINS = 8;
  localparam int SCAN_SLICE_CHAINS = 4;
  localparam int SCAN_CHAINS = SCAN_TOP_CHAINS + SLICES * SCAN_SLICE_CHAINS;
  localparam int BOUNDARY_CREDITS = 4;    // request FIFO entries in each slice
  localparam int COMPLETION_CREDITS = 6;  // completion FIFO entries in the top for each slice

  // FIELD WIDTHS
  localparam int GROUP_W = 10;
  localparam int SEQ_W = 24;
  localparam int PORT_W = 6;
  localparam int EPOCH_W = 8;
  localparam int SLOT_W = 11;
  localparam int ROW_W = 7;
  localparam int BANK_W = 2;
  localparam int SIZE_W = 6;
  localparam int COUNT_W = 7;
  localparam int STAMP_W = 8;
  localparam int CONTRIB_W = 48;
  localparam int ENTRY_W = 32;
  localparam int COMPLETION_W = 96;
  localparam int REQ_W = ROW_W + BANK_W + GROUP_W + EPOCH_W + PORT_W + SIZE_W;
  localparam int CAUSE_W = 3;
  localparam int HALF_DATA_W = 57;
  localparam int HALF_CODE_W = 64;
  localparam int AXI_ADDR_W = 13;

  // CONTRIBUTION
  typedef struct packed {
    logic [GROUP_W-1:0] group;
    logic [SEQ_W-1:0]   sequence_number;
    logic [PORT_W-1:0]  port;
    logic [EPOCH_W-1:0] epoch;
  } contribution_t;

  // GROUP ENTRY
  typedef struct packed {
    logic               valid;
    logic [SIZE_W-1:0]  size_minus_one;
    logic [SLOT_W-1:0]  window_base;
    logic [3:0]         window_log2;
    logic [EPOCH_W-1:0] epoch_floor;
    logic               floor_enable;
    logic               reserved;
  } group_entry_t;

  // SLICE REQUEST
  typedef struct packed {
    logic [ROW_W-1:0]   row;
    logic [BANK_W-1:0]  bank;
    logic [GROUP_W-1:0] group;
    logic [EPOCH_W-1:0] epoch;
    logic [PORT_W-1:0]  port;
    logic [SIZE_W-1:0]  size_minus_one;
  } request_t;

  // COMPLETION
  typedef enum logic [1:0] {
    KIND_COMPLETE  = 2'd0,
    KIND_ABANDONED = 2'd1
  } completion_kind_t;

  typedef struct packed {
    logic [1:0]         kind;
    logic [SLOT_W-1:0]  slot;
    logic [GROUP_W-1:0] group;
    logic [EPOCH_W-1:0] epoch;
    logic               reserved;
    logic [PORTS-1:0]   bitmap;
  } completion_t;

  // SLOT STATE
  typedef enum logic [1:0] {
    SLOT_FREE = 2'd0,
    SLOT_OPEN = 2'd1,
    SLOT_DONE = 2'd2
  } slot_state_t;

  typedef struct packed {
    logic [1:0]         state;
    logic [GROUP_W-1:0] group;
    logic [EPOCH_W-1:0] epoch;
    logic [COUNT_W-1:0] count;
    logic [STAMP_W-1:0] stamp;
    logic [PORTS-1:0]   bitmap;
  } slot_t;

  // DROP CAUSES OF A SLICE
  localparam logic [CAUSE_W-1:0] CAUSE_SLOT_STALE    = 3'd0;
  localparam logic [CAUSE_W-1:0] CAUSE_DUPLICATE     = 3'd1;
  localparam logic [CAUSE_W-1:0] CAUSE_LATE          = 3'd2;
  localparam logic [CAUSE_W-1:0] CAUSE_CONFLICT      = 3'd3;
  localparam logic [CAUSE_W-1:0] CAUSE_UNCORRECTABLE = 3'd4;

  // REGISTER MAP
  localparam logic [AXI_ADDR_W-1:0] REG_ID                = 13'h000;
  localparam logic [AXI_ADDR_W-1:0] REG_CONTROL           = 13'h004;
  localparam logic [AXI_ADDR_W-1:0] REG_AGE_LIMIT         = 13'h008;
  localparam logic [AXI_ADDR_W-1:0] REG_STATUS            = 13'h00C;
  localparam logic [AXI_ADDR_W-1:0] REG_BIST_CONTROL      = 13'h010;
  localparam logic [AXI_ADDR_W-1:0] REG_BIST_FAIL_SLICE   = 13'h014;
  localparam logic [AXI_ADDR_W-1:0] REG_BIST_FAIL_TABLE   = 13'h018;
  localparam logic [AXI_ADDR_W-1:0] REG_CNT_ACCEPTED      = 13'h040;
  localparam logic [AXI_ADDR_W-1:0] REG_CNT_COMPLETED     = 13'h044;
  localparam logic [AXI_ADDR_W-1:0] REG_CNT_ABANDONED     = 13'h048;
  localparam logic [AXI_ADDR_W-1:0] REG_CNT_UNKNOWN_GROUP = 13'h04C;
  localparam logic [AXI_ADDR_W-1:0] REG_CNT_FLOOR_STALE   = 13'h050;
  localparam logic [AXI_ADDR_W-1:0] REG_CNT_SLOT_STALE    = 13'h054;
  localparam logic [AXI_ADDR_W-1:0] REG_CNT_DUPLICATE     = 13'h058;
  localparam logic [AXI_ADDR_W-1:0] REG_CNT_LATE          = 13'h05C;
  localparam logic [AXI_ADDR_W-1:0] REG_CNT_CONFLICT      = 13'h060;
  localparam logic [AXI_ADDR_W-1:0] REG_CNT_UNCORRECTABLE = 13'h064;
  localparam logic [AXI_ADDR_W-1:0] TABLE_BASE            = 13'h1000;

  localparam logic [31:0] ID_VALUE = 32'h4147_0001;
  localparam logic [3:0] AGE_SHIFT_MIN = 4'd10;
  localparam logic [7:0] AGE_LIMIT_MAX = 8'd192;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
