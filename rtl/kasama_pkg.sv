// Kasama-GMT constants

package kasama_pkg;

  // lanes per partition
  localparam int LANES = 5;
  localparam int PARTITIONS = 4;

  // calorimeter map
  localparam int ROWS = 28;
  localparam int COLUMNS = 36;
  localparam int SUM_BITS = 5;
  localparam int BEAT_SUMS = 64;
  localparam int BEATS = 16;
  localparam int WORD_SUMS = 6;
  localparam int ROW_WORDS = 6;

  // map storage
  localparam int BANKS = 12;
  localparam int BANK_WORDS = 14;
  localparam int SLOTS = 16;
  localparam int BROADCAST_BITS = BANKS * 32;
  localparam int TIME_BITS = 12;
  localparam int DELAY_BITS = 9;

  // muon word
  localparam int PT_LSB = 0;
  localparam int PT_BITS = 9;
  localparam int ETA_LSB = 9;
  localparam int ETA_BITS = 9;
  localparam int PHI_LSB = 18;
  localparam int PHI_BITS = 10;
  localparam int CHARGE_SIGN_BIT = 28;
  localparam int CHARGE_VALID_BIT = 29;
  localparam int QUALITY_LSB = 30;
  localparam int QUALITY_BITS = 4;
  localparam int FIELD_BITS = 34;
  localparam int PHI_RANGE = 576;

  // output word
  localparam int ISO_ABS_BIT = 34;
  localparam int ISO_REL_BIT = 35;
  localparam int QUIET_BIT = 36;
  localparam int MAP_VALID_BIT = 37;
  localparam int SUM_LSB = 38;
  localparam int WINDOW_SUM_BITS = 10;
  localparam int INNER_SUM_BITS = 9;
  localparam int PARTITION_LSB = 48;
  localparam int LANE_LSB = 50;
  localparam int RANK_LSB = 53;
  localparam int RANK_BITS = 10;
  localparam int OUTPUT_PLACES = 8;
  localparam int MERGE_PLACES = (2 * LANES < OUTPUT_PLACES) ? 2 * LANES : OUTPUT_PLACES;

  // ring summary {quality, pt, eta, phi}
  localparam int SUMMARY_BITS = 32;
  localparam int SUMMARY_PHI_LSB = 0;
  localparam int SUMMARY_ETA_LSB = 10;
  localparam int SUMMARY_PT_LSB = 19;
  localparam int SUMMARY_QUALITY_LSB = 28;

  // cancel windows, eta and phi units
  localparam int CANCEL_ETA = 8;
  localparam int CANCEL_PHI = 8;

  // register map, word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] RING_DELAY_WORD = 10'h001;
  localparam logic [9:0] MAP_MISSES_WORD = 10'h002;
  localparam logic [9:0] CALO_ERRORS_WORD = 10'h003;
  localparam logic [9:0] PORT_MISSES_WORD = 10'h004;
  localparam logic [9:0] EVENTS_WORD = 10'h005;
  localparam logic [31:0] ID_VALUE = 32'h4B47_0000 | LANES;
  localparam logic [2:0] ALIAS_REGION = 3'd5;

  // partition register offsets, words
  localparam logic [6:0] PHI_TABLE_WORD = 7'h00;
  localparam logic [6:0] ETA_TABLE_WORD = 7'h40;
  localparam logic [6:0] ABS_THRESHOLD_WORD = 7'h48;
  localparam logic [6:0] REL_WEIGHT_WORD = 7'h49;
  localparam logic [6:0] QUIET_THRESHOLD_WORD = 7'h4A;
  localparam logic [6:0] BONUS_WORD = 7'h4B;
  localparam logic [6:0] DROPPED_BEATS_WORD = 7'h4C;
  localparam logic [6:0] LAST_PARTITION_WORD = 7'h4C;

  // partition registers
  localparam int PHI_ENTRIES = 64;
  localparam int ETA_ENTRIES = 8;
  localparam int ENTRY_BITS = 8;
  localparam int ABS_THRESHOLD_BITS = 10;
  localparam int REL_WEIGHT_BITS = 8;
  localparam int QUIET_THRESHOLD_BITS = 9;
  localparam int BONUS_BITS = 8;
  localparam int DROPPED_BITS = 16;
  localparam logic [9:0] ABS_THRESHOLD_RESET = 10'h3FF;
  localparam logic [7:0] REL_WEIGHT_RESET = 8'hFF;
  localparam logic [8:0] QUIET_THRESHOLD_RESET = 9'h1FF;

  // lane number of a muon in its burst
  localparam int LANE_BITS = 3;

endpackage
