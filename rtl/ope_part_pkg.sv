// Partition sizes and the bank mapping of a product.
package ope_part_pkg;

  // SIZES
  localparam int LANES = ope_pkg::WEIGHT_LANES;
  localparam int BANKS = ope_pkg::BANKS;
  localparam int REQUESTERS = 4 * LANES;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int JQ_BITS = 5;
  localparam int JR_BITS = (LANES > 2) ? 2 : 1;

  // QUEUES AND STEPS
  localparam int QUEUE_DEPTH = 8;
  localparam int WINDOW = 4;
  localparam int BUSES = 4;
  localparam int STEP_BITS = 2;
  localparam int COUNT_BITS = 9;
  localparam int ACT_DEPTH = ope_pkg::ACT_CREDITS;
  localparam int WGT_DEPTH = ope_pkg::WGT_CREDITS;

  // PRODUCT ENTRY
  localparam int ADDRESS_BITS = 8;
  localparam int ENTRY_BITS = ADDRESS_BITS + 32 + STEP_BITS;

  // Bank of partition row i and column j = LANES jq + jr, from jq mod 4.
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [4:0] row,
                                                   input logic [1:0] jq_low,
                                                   input logic [JR_BITS-1:0] jr);
    logic [1:0] group_bits;
    int group;
    int lane;
    group_bits = row[1:0] ^ jq_low;
    group = int'(group_bits);
    lane = (int'(jr) + int'(row[4:2])) % LANES;
    return BANK_BITS'(group * LANES + lane);
  endfunction

endpackage
