// Rank select that finds the chunk of a given rank in one cycle and its bit in the chunk in the next.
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
  input  logic                             clk,
  input  logic                             load,
  input  logic [WIDTH-1:0]                 bits,
  input  logic [CHUNKS-2:0][RANK_BITS-1:0] chunk_end,   // ones from bit 0 to the end of chunk i
  input  logic [RANK_BITS-1:0]             rank,
  output logic [INDEX_BITS-1:0]            index        // of the rank loaded in the previous cycle
);

  localparam int HALF_BITS = CHUNK_BITS / 2;
  localparam int HALF_POSITION_BITS = POSITION_BITS - 1;

  // CHUNK
  logic [CHUNKS-2:0]            reached;
  logic [CHUNK_INDEX_BITS-1:0]  chunk;
  logic [CHUNK_BITS-1:0]        chunk_bits;
  logic [POSITION_BITS-1:0]     chunk_start;
  logic [POSITION_BITS-1:0]     lower_ones;

  always_comb begin
    for (int i = 0; i < CHUNKS - 1; i++) begin
      reached[i] = chunk_end[i] <= rank;
    end
    chunk = '0;
    chunk_bits = '0;
    chunk_start = '0;
    lower_ones = '0;
    for (int i = 0; i < CHUNKS; i++) begin
      logic                     selected;
      logic [POSITION_BITS-1:0] ones;
      selected = (i == 0 || reached[(i + CHUNKS - 2) % (CHUNKS - 1)]) && (i == CHUNKS - 1 || !reached[i % (CHUNKS - 1)]);
      ones = '0;
      for (int t = 0; t < HALF_BITS; t++) begin
        ones = ones + POSITION_BITS'(bits[CHUNK_BITS * i + t]);
      end
      if (selected) begin
        chunk = chunk | CHUNK_INDEX_BITS'(i);
        chunk_bits = chunk_bits | bits[CHUNK_BITS * i +: CHUNK_BITS];
        lower_ones = lower_ones | ones;
        if (i != 0) begin
          chunk_start = chunk_start | chunk_end[(i + CHUNKS - 2) % (CHUNKS - 1)][POSITION_BITS-1:0];
        end
      end
    end
  end

  // CHUNK REGISTER
  logic [CHUNK_INDEX_BITS-1:0]  chunk_q;
  logic [CHUNK_BITS-1:0]        chunk_bits_q;
  logic [POSITION_BITS-1:0]     lower_ones_q;   // ones in the lower half of the chunk
  logic [POSITION_BITS-1:0]     offset_q;

  always_ff @(posedge clk) begin
    if (load) begin
      chunk_q <= chunk;
      chunk_bits_q <= chunk_bits;
      lower_ones_q <= lower_ones;
      offset_q <= rank[POSITION_BITS-1:0] - chunk_start;
    end
  end

  // BIT IN THE CHUNK
  // Both halves of the chunk are searched at once, the upper half with the
  // offset less the ones in the lower half, and the lower half's count then
  // picks the result.
  function automatic logic [HALF_POSITION_BITS-1:0] half_select(
    input logic [HALF_BITS-1:0]          half,
    input logic [HALF_POSITION_BITS-1:0] offset
  );
    logic [HALF_POSITION_BITS-1:0] position;
    position = '0;
    for (int t = 0; t < HALF_BITS; t++) begin
      logic [HALF_POSITION_BITS-1:0] below;
      below = '0;
      for (int u = 0; u < t; u++) begin
        below = below + HALF_POSITION_BITS'(half[u]);
      end
      if (half[t] && below == offset) begin
        position = position | HALF_POSITION_BITS'(t);
      end
    end
    return position;
  endfunction

  logic                          upper;
  logic [HALF_POSITION_BITS-1:0] lower_position;
  logic [HALF_POSITION_BITS-1:0] upper_position;

  assign upper = offset_q >= lower_ones_q;
  assign lower_position = half_select(chunk_bits_q[HALF_BITS-1:0], HALF_POSITION_BITS'(offset_q));
  assign upper_position = half_select(chunk_bits_q[CHUNK_BITS-1:HALF_BITS], HALF_POSITION_BITS'(offset_q - lower_ones_q));

  assign index = INDEX_BITS'({chunk_q, upper, upper ? upper_position : lower_position});

endmodule
