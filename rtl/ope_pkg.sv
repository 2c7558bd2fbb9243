// Sizes and link constants shared by the top and the partition.
package ope_pkg;

  // SIZE
  localparam int WEIGHT_LANES = 2;
  localparam int PARTITIONS = 4;
  localparam int PART_ROWS = 32;
  localparam int TILE_COLUMNS = 32 * WEIGHT_LANES;
  localparam int BANKS = 4 * WEIGHT_LANES;
  localparam int BANK_WORDS = 128;
  localparam int RESULT_BEATS_PER_PART = 128 * WEIGHT_LANES;
  localparam int RESULT_DATA_BEATS = 256 * WEIGHT_LANES;

  // PARTITION LINKS
  localparam int ACT_CREDITS = 16;
  localparam int WGT_CREDITS = 12;
  localparam int ACT_ENTRIES = 4;
  localparam int ROW_BITS = 5;
  localparam int COLUMN_BITS = 7;
  localparam int SCAN_CHAINS_PART = 8;

  // TOP PORTS
  localparam int STREAM_BITS = 512;
  localparam int SCAN_CHAINS = 40;

  // PACKET TYPES
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_ACT = 4'd2;
  localparam logic [3:0] TYPE_WGT = 4'd3;
  localparam logic [3:0] TYPE_END = 4'd4;
  localparam logic [3:0] TYPE_RESULT = 4'd8;

endpackage
