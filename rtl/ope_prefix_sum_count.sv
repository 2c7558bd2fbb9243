// Chunk popcounts of a header bitmap with their running sums, two register stages.
module ope_prefix_sum_count
  import ope_pkg::*;
  import ope_distribution_pkg::*;
(
  input  logic                           clk,
  input  logic                           load,       // header word in bits
  input  logic                           sum_load,   // the cycle after load
  input  logic [STAGE_WORD_BITS-1:0]     bits,
  output logic [STAGE_WORD_BITS/CHUNK_BITS-1:0][5:0] slice_end,  // ones from the slice start to the end of chunk i
  output logic [STAGE_WORD_BITS/CHUNK_BITS-1:0][7:0] chunk_end   // ones from bit 0 to the end of chunk i
);

  localparam int CHUNKS = STAGE_WORD_BITS / CHUNK_BITS;
  localparam int SLICE_CHUNKS = PART_ROWS / CHUNK_BITS;
  localparam int SLICES = CHUNKS / SLICE_CHUNKS;

  // STAGE 1: CHUNK POPCOUNTS
  logic [CHUNKS-1:0][3:0] chunk_count;
  logic [CHUNKS-1:0][3:0] chunk_count_q;

  always_comb begin
    for (int i = 0; i < CHUNKS; i++) begin
      chunk_count[i] = '0;
      for (int t = 0; t < CHUNK_BITS; t++) begin
        chunk_count[i] = chunk_count[i] + 4'(bits[CHUNK_BITS * i + t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      chunk_count_q <= chunk_count;
    end
  end

  // STAGE 2: SLICE SUMS
  // Each sum is only as wide as its largest value, so that no register bit
  // is constant.
  for (genvar i = 0; i < CHUNKS; i++) begin : gen_chunk
    localparam int POSITION = i % SLICE_CHUNKS;
    localparam int WIDTH = ceil_log2(CHUNK_BITS * (POSITION + 1) + 1);

    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] sum_q;

    always_comb begin
      sum = '0;
      for (int k = 0; k <= POSITION; k++) begin
        sum = sum + WIDTH'(chunk_count_q[i - POSITION + k]);
      end
    end

    always_ff @(posedge clk) begin
      if (sum_load) begin
        sum_q <= sum;
      end
    end

    assign slice_end[i] = 6'(sum_q);
  end

  // STAGE 3: SLICE BASES
  logic [SLICES-1:0][7:0] slice_base;

  always_comb begin
    logic [7:0] base;
    base = '0;
    for (int s = 0; s < SLICES; s++) begin
      slice_base[s] = base;
      base = base + 8'(slice_end[SLICE_CHUNKS * s + SLICE_CHUNKS - 1]);
    end
    for (int i = 0; i < CHUNKS; i++) begin
      chunk_end[i] = slice_base[i / SLICE_CHUNKS] + 8'(slice_end[i]);
    end
  end

endmodule
