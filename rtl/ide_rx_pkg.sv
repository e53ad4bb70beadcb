// Shared constants of the receive integrity checker
package ide_rx_pkg;

  // link framing
  localparam int BEAT_WIDTH = 64;
  localparam int MAC_WIDTH = 96;
  localparam int MAX_GROUP_TLPS = 8;
  localparam int MAX_GROUP_BEATS = 256;

  // credits and quiet period
  localparam int INITIAL_CREDITS = 32;
  localparam int CRYPTO_QUIET_CYCLES = 160;

  // mask requests
  localparam int MASK_SEQ_WIDTH = 6;
  localparam int MASK_OUTSTANDING = 32;
  localparam int MASK_QUEUE_DEPTH = 8;

  // drop event types
  localparam logic [3:0] EVT_DUPLICATE = 4'd1;
  localparam logic [3:0] EVT_TOO_OLD = 4'd2;
  localparam logic [3:0] EVT_TAG_MISMATCH = 4'd3;
  localparam logic [3:0] EVT_GROUP_BOUND = 4'd4;
  localparam logic [3:0] EVT_GROUP_INCONSISTENT = 4'd5;
  localparam logic [3:0] EVT_STREAM_DISABLED = 4'd6;
  localparam logic [3:0] EVT_MALFORMED = 4'd7;
  localparam logic [3:0] EVT_INSECURE = 4'd8;

  // stream configuration word
  localparam int CFG_WIDTH = 21;
  localparam int CFG_ENABLE_BIT = 0;
  localparam int CFG_SLOT_LSB = 1;

  // identification
  localparam logic [31:0] BLOCK_ID = 32'h1DE0_0101;
  localparam logic [31:0] TAP_IDCODE = 32'h21DE_0001;

endpackage
