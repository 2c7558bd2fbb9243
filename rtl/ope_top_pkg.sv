// Buffer sizes of the top level's stream side, decoder and result drain.
package ope_top_pkg;

  // STREAM
  localparam int STREAM_ADDRESS_BITS = 3;  // 8 entries each way
  localparam int BEAT_BITS = 513;          // data and last

  // DECODER
  localparam int DESCRIPTOR_ADDRESS_BITS = 2;  // 4 tile descriptors

  // RESULT LINKS
  // A res_ready level leaves the drain register, crosses two spine stages to
  // the pin, and a beat taken there passes two spine stages back, so the beat
  // reaches the buffer input RESULT_WINDOW - 1 cycles after the level.
  localparam int RESULT_WINDOW = 5;
  localparam int RESULT_PAIR_ADDRESS_BITS = 2;  // 4 pairs, 8 result beats

endpackage
