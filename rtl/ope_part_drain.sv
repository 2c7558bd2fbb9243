// Bank clear after reset, and the drain reader with its result skid buffer.
module ope_part_drain
  import ope_part_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic              relu,
  output logic              clear_done,
  output logic              done,

  // Banks
  output logic              drain_read,
  output logic [6:0]        drain_word,
  output logic              clear_write,
  output logic [6:0]        clear_word,
  input  logic [63:0]       bank_word [BANKS],

  // Result link
  output logic              res_valid,
  input  logic              res_ready,
  output logic [255:0]      res_data,
  output logic              res_last,

  output logic              busy
);

  localparam int BEAT_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // CLEAR PASS
  logic       clearing;
  logic [6:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_count <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_count <= clear_count + 7'd1;
      if (clear_count == 7'd127) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // DRAIN READS
  logic                 draining;
  logic                 read_request;
  logic                 read_pending;
  logic                 data_ready;
  logic [6:0]           word;
  logic [BEAT_BITS-1:0] beat;
  logic                 push;
  logic                 push_last_beat;
  logic                 next_read;

  assign push_last_beat = push && beat == BEAT_BITS'(LANES - 1);
  assign next_read = push_last_beat && word != 7'd127;
  assign drain_read = read_request || next_read;
  assign drain_word = read_request ? word : word + 7'd1;

  // Each word is zeroed in the cycle after its read, so the write never
  // shares a clock edge with the read of the same word.
  assign clear_write = clearing || read_pending;
  assign clear_word = clearing ? clear_count : word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      read_request <= 1'b0;
      read_pending <= 1'b0;
      data_ready <= 1'b0;
      word <= '0;
      beat <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      read_pending <= drain_read;
      if (start) begin
        draining <= 1'b1;
        read_request <= 1'b1;
        word <= '0;
      end else if (read_request) begin
        read_request <= 1'b0;
      end
      if (read_pending) begin
        data_ready <= 1'b1;
      end else if (push_last_beat) begin
        data_ready <= 1'b0;
      end
      if (push) begin
        beat <= push_last_beat ? '0 : beat + BEAT_BITS'(1);
      end
      if (next_read) begin
        word <= word + 7'd1;
      end
      if (push_last_beat && word == 7'd127) begin
        draining <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // BEAT ASSEMBLY
  // Element e of beat m is sum 8 m + e of the word's block of 4 rows by
  // 2 LANES columns, taken back through the bank mapping.
  logic [255:0] beat_data;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      int element;
      int row;
      int column;
      int half;
      int lane;
      int bank;
      logic [31:0] value;
      element = 8 * int'(beat) + s;
      row = element / (2 * LANES);
      column = element % (2 * LANES);
      half = column / LANES;
      lane = column % LANES;
      bank = (row ^ (2 * int'(word[0]) + half)) * LANES + (lane + int'(word[6:4])) % LANES;
      value = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (b == bank) begin
          value = half == 1 ? bank_word[b][63:32] : bank_word[b][31:0];
        end
      end
      beat_data[32 * s +: 32] = (relu && value[31]) ? 32'd0 : value;
    end
  end

  // RESULT SKID BUFFER
  // res_ready from the pin only steers the output and skid registers, so
  // the drain sees a registered ready (the skid buffer being empty).
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         taken;
  logic         beat_last;

  assign push = data_ready && !skid_valid;
  assign beat_last = push_last_beat && word == 7'd127;
  assign taken = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (!res_valid || taken) begin
      if (skid_valid) begin
        res_valid <= 1'b1;
        res_last <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        res_valid <= push;
        res_last <= push && beat_last;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if ((!res_valid || taken) && (skid_valid || push)) begin
      res_data <= skid_valid ? skid_data : beat_data;
    end
    if (push && res_valid && !taken) begin
      skid_data <= beat_data;
    end
  end

  assign busy = clearing || draining || read_pending || data_ready || res_valid || skid_valid;

endmodule
