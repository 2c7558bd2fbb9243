// Rank select that finds the set bit of a given rank from the chunk running sums of a bitmap.
module ope_prefix_sum
  import ope_distribution_pkg::*;
#(
  parameter int WIDTH = 128,
  localparam int CHUNKS = WIDTH / CHUNK_BITS,
  localparam int RANK_BITS = ceil_log2(WIDTH + 1),
  localparam int INDEX_BITS = ceil_log2(WIDTH),
  localparam int CHUNK_INDEX_BITS = ceil_log2(CHUNKS),
  localparam int POSITION_BITS = ceil_log2(CHUNK_BITS)
) (
  input  logic [WIDTH-1:0]                 bits,
  input  logic [CHUNKS-2:0][RANK_BITS-1:0] chunk_end,   // ones from bit 0 to the end of chunk i
  input  logic [RANK_BITS-1:0]             rank,
  output logic [INDEX_BITS-1:0]            index
);

  // CHUNK
  logic [CHUNKS-2:0]            reached;
  logic [CHUNK_INDEX_BITS-1:0]  chunk;
  logic [CHUNK_BITS-1:0]        chunk_bits;
  logic [POSITION_BITS-1:0]     chunk_start;

  always_comb begin
    for (int i = 0; i < CHUNKS - 1; i++) begin
      reached[i] = chunk_end[i] <= rank;
    end
    chunk = '0;
    chunk_bits = '0;
    chunk_start = '0;
    for (int i = 0; i < CHUNKS; i++) begin
      logic selected;
      selected = (i == 0 || reached[(i + CHUNKS - 2) % (CHUNKS - 1)]) && (i == CHUNKS - 1 || !reached[i % (CHUNKS - 1)]);
      if (selected) begin
        chunk = chunk | CHUNK_INDEX_BITS'(i);
        chunk_bits = chunk_bits | bits[CHUNK_BITS * i +: CHUNK_BITS];
        if (i != 0) begin
          chunk_start = chunk_start | chunk_end[(i + CHUNKS - 2) % (CHUNKS - 1)][POSITION_BITS-1:0];
        end
      end
    end
  end

  // BIT IN THE CHUNK
  logic [POSITION_BITS-1:0] offset;
  logic [POSITION_BITS-1:0] position;

  assign offset = rank[POSITION_BITS-1:0] - chunk_start;

  always_comb begin
    position = '0;
    for (int t = 0; t < CHUNK_BITS; t++) begin
      logic [POSITION_BITS-1:0] below;
      below = '0;
      for (int u = 0; u < t; u++) begin
        below = below + POSITION_BITS'(chunk_bits[u]);
      end
      if (chunk_bits[t] && below == offset) begin
        position = position | POSITION_BITS'(t);
      end
    end
  end

  assign index = INDEX_BITS'({chunk, position});

endmodule
