// Shared sizes and codes of pahang-mqr.
package mqr_pkg;

  // KEY FIELDS
  localparam int KEY_W = 11;
  localparam int ROW_W = 8;
  localparam int SLICES = 4;

  // RECORD WIDTHS
  localparam int PRICE_W = 32;
  localparam int SIZE_W = 24;
  localparam int POS_W = 32;
  localparam int LIMIT_W = 24;
  localparam int CLIP_W = 16;
  localparam int COLLAR_W = 16;

  // SLICE REQUESTS
  localparam int LEG_PAYLOAD_W = 112;  // bid price, ask price, bid size, ask size
  localparam int FILL_PAYLOAD_W = 25;  // side, quantity
  localparam int TAG_W = 25;           // sequence 8, leg index 8, ring row 9
  localparam int FIELD_W = 3;
  localparam int CFG_DATA_W = 32;

  // CREDITS AND TABLES
  localparam int LEG_CREDITS = 6;
  localparam int FILL_CREDITS = 4;
  localparam int STATUS_SLOTS = 12;    // per slice
  localparam int OPEN_MESSAGES = 16;
  localparam int RING_ROWS = 512;
  localparam int MAX_LEGS = 256;

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 5;
  localparam int TOP_CLK_CHAINS = 5;
  localparam int TOP_FAB_CHAINS = 1;
  localparam int SCAN_CHAINS = TOP_CLK_CHAINS + TOP_FAB_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // DECISIONS
  localparam logic [1:0] DEC_ACCEPT = 2'd0;
  localparam logic [1:0] DEC_DROP = 2'd1;
  localparam logic [1:0] DEC_REJECT = 2'd2;

  // REJECT REASONS
  localparam logic [2:0] RSN_COLLAR_BID = 3'd1;
  localparam logic [2:0] RSN_COLLAR_ASK = 3'd2;
  localparam logic [2:0] RSN_CLIP_BID = 3'd3;
  localparam logic [2:0] RSN_CLIP_ASK = 3'd4;
  localparam logic [2:0] RSN_LONG = 3'd5;
  localparam logic [2:0] RSN_SHORT = 3'd6;
  localparam logic [2:0] RSN_OVER_LENGTH = 3'd7;

  // STATUS WORD TYPES
  localparam logic [1:0] STS_REJECT = 2'd0;
  localparam logic [1:0] STS_OVERFILL = 2'd1;
  localparam logic [1:0] STS_OVER_LENGTH = 2'd2;
  localparam logic [1:0] STS_HALTED = 2'd3;

  // RECORD FIELDS ON THE AHB MAP
  localparam logic [2:0] FLD_LONG_LIMIT = 3'd0;
  localparam logic [2:0] FLD_SHORT_LIMIT = 3'd1;
  localparam logic [2:0] FLD_CLIP = 3'd2;
  localparam logic [2:0] FLD_COLLAR = 3'd3;
  localparam logic [2:0] FLD_REF_PRICE = 3'd4;
  localparam logic [2:0] FLD_NET_POSITION = 3'd5;
  localparam logic [2:0] FLD_WORKING_BID = 3'd6;
  localparam logic [2:0] FLD_WORKING_ASK = 3'd7;

endpackage
