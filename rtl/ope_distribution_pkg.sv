// Staging, feeder and spine constants of the distribution side.
package ope_distribution_pkg;

  // STAGING
  localparam int STAGE_HALVES = 2;
  localparam int STAGE_SRAMS = 4;
  localparam int STAGE_WORD_BITS = 128;
  localparam int STAGE_ROWS = 256;
  localparam int PACKET_ROWS_MAX = 5;
  localparam int SAFE_HEADER_ROW = STAGE_ROWS - 2 * PACKET_ROWS_MAX;
  localparam int BITMAP_SRAM = 1;

  // FEEDERS
  localparam int VALUES_PER_WORD = 8;
  localparam int WINDOW_WORDS = 4;
  localparam int CHUNK_BITS = 8;

  // ROOT CLOCK GATES
  localparam int ROOT_HOLD_CYCLES = 8;

  // READ TAGS
  typedef enum logic [1:0] {
    TAG_NONE,
    TAG_ACT_HEADER,
    TAG_WGT_HEADER,
    TAG_WORD
  } read_tag_t;

  function automatic int ceil_log2(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  // Value rows that follow a header with the given number of ones.
  function automatic logic [2:0] value_rows(input logic [7:0] ones);
    return 3'((9'(ones) + 9'd31) >> 5);
  endfunction

endpackage
