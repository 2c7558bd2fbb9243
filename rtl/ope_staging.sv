// Operand staging with its loader, two halves of four SRAMs and the feeders' read ports.
module ope_staging
  import ope_pkg::*;
  import ope_distribution_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // LOAD STREAM
  input  logic                                          load_valid,
  output logic                                          load_ready,
  input  logic [2:0]                                    load_op,
  input  logic                                          load_first,
  input  logic                                          load_last,
  input  logic                                          load_abort,
  input  logic [STREAM_BITS-1:0]                        load_data,

  // HALVES
  output logic [PARTITIONS-1:0][STAGE_HALVES-1:0]       half_available,
  output logic [STAGE_HALVES-1:0]                       half_starts,
  output logic [STAGE_HALVES-1:0]                       half_ends,
  output logic [STAGE_HALVES-1:0]                       half_negate,
  output logic [STAGE_HALVES-1:0]                       half_relu,
  output logic [STAGE_HALVES-1:0][8:0]                  half_rows,
  input  logic [PARTITIONS-1:0]                         release_valid,
  input  logic [PARTITIONS-1:0]                         release_half,
  input  logic [PARTITIONS-1:0]                         waiting,

  // READ PORTS
  input  logic [PARTITIONS-1:0]                         read_request,
  input  logic [PARTITIONS-1:0]                         read_half,
  input  logic [PARTITIONS-1:0][1:0]                    read_sram,
  input  logic [PARTITIONS-1:0][7:0]                    read_address,
  output logic [PARTITIONS-1:0]                         read_grant,
  output logic [PARTITIONS-1:0][STAGE_WORD_BITS-1:0]    read_data
);

  localparam logic [2:0] OP_CONFIG = 3'd1;
  localparam logic [2:0] OP_ACT = 3'd2;
  localparam logic [2:0] OP_WGT = 3'd3;
  localparam logic [2:0] OP_END = 3'd4;

  typedef enum logic [1:0] {
    HEADER_COUNT,
    HEADER_SUM,
    HEADER_DECIDE,
    HEADER_MOVE
  } header_step_t;

  logic                                    open_q;
  logic                                    header_q;
  logic                                    seal_starve;
  logic [STAGE_HALVES-1:0][STAGE_SRAMS-1:0] port_enable_q;
  logic [PARTITIONS-1:0]                   response_valid_q;
  logic [PARTITIONS-1:0]                   response_half_q;
  logic [PARTITIONS-1:0][1:0]              response_sram_q;

  // CLOCK GATE
  // The staging clock runs for every beat offered, every read request and
  // release, and until the loader has an open half again.
  logic clk_stage;
  logic clock_enable;

  assign clock_enable = !rst_n
                      || load_valid
                      || header_q
                      || !open_q
                      || seal_starve
                      || (|release_valid)
                      || (|read_request)
                      || (|port_enable_q)
                      || (|response_valid_q);

  ope_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .clk_out     (clk_stage)
  );

  // LOAD BEATS
  logic                       load_half_q;
  logic [8:0]                 write_row_q;
  logic [8:0]                 commit_row_q;
  logic [8:0]                 act_end_row_q;
  logic                       act_pending_q;
  logic [STREAM_BITS-1:0]     write_data_q;
  logic                       take;
  logic                       take_operand;
  logic                       take_config;
  logic                       take_end;
  logic                       hold_header;

  assign load_ready = open_q && !header_q && !seal_starve;
  assign take = load_valid && load_ready;
  assign take_operand = take && (load_op == OP_ACT || load_op == OP_WGT);
  assign take_config = take && load_op == OP_CONFIG && !load_abort;
  assign take_end = take && load_op == OP_END && !load_abort;

  // An ACT header near the end of the half is held until its value rows are
  // counted, because the step fits only if the ACT and a full WGT fit.
  assign hold_header = take_operand
                    && load_op == OP_ACT
                    && load_first
                    && write_row_q > 9'(SAFE_HEADER_ROW)
                    && !(load_last && load_abort);

  // HELD HEADER
  header_step_t               header_step_q;
  logic                       header_last_q;
  logic [PARTITIONS-1:0][5:0] header_count_q;
  logic [PARTITIONS-1:0][5:0] header_count;
  logic [7:0]                 header_ones;
  logic [9:0]                 header_end_row;
  logic                       header_fits;
  logic                       header_write;
  logic                       seal_fit;

  // The bitmap is counted in 8-bit chunks first and the chunks summed a cycle
  // later, because the held beat's register lies by the SRAMs, away from the
  // header logic.
  localparam int CHUNKS_PER_SLICE = PART_ROWS / 8;

  logic [PARTITIONS-1:0][CHUNKS_PER_SLICE-1:0][3:0] chunk_count;
  logic [PARTITIONS-1:0][CHUNKS_PER_SLICE-1:0][3:0] chunk_count_q;

  always_comb begin
    for (int s = 0; s < PARTITIONS; s++) begin
      for (int c = 0; c < CHUNKS_PER_SLICE; c++) begin
        chunk_count[s][c] = '0;
        for (int t = 0; t < 8; t++) begin
          chunk_count[s][c] = chunk_count[s][c] + 4'(write_data_q[STAGE_WORD_BITS * BITMAP_SRAM + PART_ROWS * s + 8 * c + t]);
        end
      end
    end
  end

  always_ff @(posedge clk_stage) begin
    if (header_q && header_step_q == HEADER_COUNT) begin
      chunk_count_q <= chunk_count;
    end
  end

  always_comb begin
    for (int s = 0; s < PARTITIONS; s++) begin
      header_count[s] = '0;
      for (int c = 0; c < CHUNKS_PER_SLICE; c++) begin
        header_count[s] = header_count[s] + 6'(chunk_count_q[s][c]);
      end
    end
    header_ones = '0;
    for (int s = 0; s < PARTITIONS; s++) begin
      header_ones = header_ones + 8'(header_count_q[s]);
    end
  end

  assign header_end_row = 10'(write_row_q) + 10'd1 + 10'(value_rows(header_ones)) + 10'(PACKET_ROWS_MAX);
  assign header_fits = header_end_row <= 10'(STAGE_ROWS);
  assign header_write = header_q
                     && ((header_step_q == HEADER_DECIDE && header_fits)
                      || (header_step_q == HEADER_MOVE && open_q));
  assign seal_fit = header_q && header_step_q == HEADER_DECIDE && !header_fits;

  always_ff @(posedge clk_stage) begin
    if (!rst_n) begin
      header_q <= 1'b0;
      header_step_q <= HEADER_COUNT;
      header_last_q <= 1'b0;
    end else if (hold_header) begin
      header_q <= 1'b1;
      header_step_q <= HEADER_COUNT;
      header_last_q <= load_last;
    end else if (header_write) begin
      header_q <= 1'b0;
    end else if (header_q && header_step_q == HEADER_COUNT) begin
      header_step_q <= HEADER_SUM;
    end else if (header_q && header_step_q == HEADER_SUM) begin
      header_step_q <= HEADER_DECIDE;
    end else if (seal_fit) begin
      header_step_q <= HEADER_MOVE;
    end
  end

  always_ff @(posedge clk_stage) begin
    if (header_q && header_step_q == HEADER_SUM) begin
      header_count_q <= header_count;
    end
  end

  // WRITE ROW
  logic beat_write;
  logic write_now;
  logic [8:0] row_after;

  assign beat_write = take_operand && !hold_header && !write_row_q[8];
  assign write_now = beat_write || header_write;
  assign row_after = write_row_q + 9'(!write_row_q[8]);

  always_ff @(posedge clk_stage) begin
    if (take_operand) begin
      write_data_q <= load_data;
    end
  end

  // HALF STATUS
  logic [STAGE_HALVES-1:0]                 sealed_q;
  logic [STAGE_HALVES-1:0][PARTITIONS-1:0] released_q;
  logic [STAGE_HALVES-1:0]                 starts_q;
  logic [STAGE_HALVES-1:0]                 ends_q;
  logic [STAGE_HALVES-1:0]                 negate_q;
  logic [STAGE_HALVES-1:0]                 relu_q;
  logic [STAGE_HALVES-1:0][8:0]            rows_q;
  logic                                    tile_negate_q;
  logic                                    tile_relu_q;
  logic                                    seal;
  logic                                    switch_half;

  // A half is sealed early when a feeder has run dry and the half holds
  // whole steps only.
  assign seal_starve = open_q
                    && !header_q
                    && commit_row_q != '0
                    && write_row_q == commit_row_q
                    && !act_pending_q
                    && (|waiting);
  assign seal = take_end || seal_fit || seal_starve;
  assign switch_half = !open_q && !sealed_q[!load_half_q];

  always_ff @(posedge clk_stage) begin
    if (!rst_n) begin
      load_half_q <= 1'b0;
      open_q <= 1'b1;
      write_row_q <= '0;
      commit_row_q <= '0;
      act_end_row_q <= '0;
      act_pending_q <= 1'b0;
      tile_negate_q <= 1'b0;
      tile_relu_q <= 1'b0;
    end else begin
      if (switch_half) begin
        load_half_q <= !load_half_q;
        open_q <= 1'b1;
        write_row_q <= '0;
        commit_row_q <= '0;
        act_pending_q <= 1'b0;
      end else if (seal) begin
        open_q <= 1'b0;
      end

      if (take_config) begin
        tile_negate_q <= load_data[32];
        tile_relu_q <= load_data[33];
      end

      if (take_end) begin
        write_row_q <= commit_row_q;
        act_pending_q <= 1'b0;
      end else if (header_write) begin
        write_row_q <= row_after;
        if (header_last_q) begin
          act_pending_q <= 1'b1;
          act_end_row_q <= row_after;
        end
      end else if (take_operand && !hold_header) begin
        if (!load_last) begin
          write_row_q <= row_after;
        end else if (load_op == OP_ACT && load_abort) begin
          write_row_q <= commit_row_q;
        end else if (load_op == OP_ACT) begin
          write_row_q <= row_after;
          act_pending_q <= 1'b1;
          act_end_row_q <= row_after;
        end else if (load_abort) begin
          write_row_q <= act_end_row_q;
        end else begin
          write_row_q <= row_after;
          commit_row_q <= row_after;
          act_pending_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_stage) begin
    if (!rst_n) begin
      sealed_q <= '0;
      released_q <= '0;
      starts_q <= '0;
      ends_q <= '0;
      negate_q <= '0;
      relu_q <= '0;
      rows_q <= '0;
    end else begin
      for (int h = 0; h < STAGE_HALVES; h++) begin
        if (switch_half && h == 32'(!load_half_q)) begin
          starts_q[h] <= 1'b0;
          ends_q[h] <= 1'b0;
          negate_q[h] <= tile_negate_q;
          relu_q[h] <= tile_relu_q;
        end else if (take_config && h == 32'(load_half_q)) begin
          starts_q[h] <= 1'b1;
          negate_q[h] <= load_data[32];
          relu_q[h] <= load_data[33];
        end else if (seal && h == 32'(load_half_q)) begin
          sealed_q[h] <= 1'b1;
          ends_q[h] <= take_end;
          rows_q[h] <= commit_row_q;
        end
        if (sealed_q[h] && (&released_q[h])) begin
          sealed_q[h] <= 1'b0;
          released_q[h] <= '0;
        end else begin
          for (int p = 0; p < PARTITIONS; p++) begin
            if (release_valid[p] && release_half[p] == h[0]) begin
              released_q[h][p] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int h = 0; h < STAGE_HALVES; h++) begin
        half_available[p][h] = sealed_q[h] && !released_q[h][p];
      end
    end
  end

  assign half_starts = starts_q;
  assign half_ends = ends_q;
  assign half_negate = negate_q;
  assign half_relu = relu_q;
  assign half_rows = rows_q;

  // READ ARBITERS
  // Each SRAM of a sealed half grants one feeder a cycle, round robin.
  logic [STAGE_HALVES-1:0][STAGE_SRAMS-1:0][PARTITIONS-1:0] grant;
  logic [STAGE_HALVES-1:0][STAGE_SRAMS-1:0][1:0]            last_grant_q;
  logic [STAGE_HALVES-1:0][STAGE_SRAMS-1:0][7:0]            grant_address;

  always_comb begin
    for (int h = 0; h < STAGE_HALVES; h++) begin
      for (int k = 0; k < STAGE_SRAMS; k++) begin
        logic found;
        found = 1'b0;
        grant[h][k] = '0;
        grant_address[h][k] = '0;
        for (int step = 1; step <= PARTITIONS; step++) begin
          logic [1:0] p;
          p = last_grant_q[h][k] + 2'(step);
          if (!found && read_request[p] && read_half[p] == h[0] && read_sram[p] == k[1:0]) begin
            found = 1'b1;
            grant[h][k][p] = 1'b1;
            grant_address[h][k] = read_address[p];
          end
        end
      end
    end
  end

  always_comb begin
    read_grant = '0;
    for (int h = 0; h < STAGE_HALVES; h++) begin
      for (int k = 0; k < STAGE_SRAMS; k++) begin
        read_grant = read_grant | grant[h][k];
      end
    end
  end

  always_ff @(posedge clk_stage) begin
    if (!rst_n) begin
      last_grant_q <= '0;
    end else begin
      for (int h = 0; h < STAGE_HALVES; h++) begin
        for (int k = 0; k < STAGE_SRAMS; k++) begin
          for (int p = 0; p < PARTITIONS; p++) begin
            if (grant[h][k][p]) begin
              last_grant_q[h][k] <= 2'(p);
            end
          end
        end
      end
    end
  end

  // SRAM PORTS
  // Every macro input comes from a register. The loading half takes only
  // writes and a sealed half only reads.
  logic [STAGE_HALVES-1:0]                  port_write_q;
  logic [STAGE_HALVES-1:0][STAGE_SRAMS-1:0][7:0] port_address_q;

  always_ff @(posedge clk_stage) begin
    if (!rst_n) begin
      port_enable_q <= '0;
      port_write_q <= '0;
    end else begin
      for (int h = 0; h < STAGE_HALVES; h++) begin
        port_write_q[h] <= write_now && load_half_q == h[0];
        for (int k = 0; k < STAGE_SRAMS; k++) begin
          port_enable_q[h][k] <= (write_now && load_half_q == h[0]) || (|grant[h][k]);
        end
      end
    end
  end

  always_ff @(posedge clk_stage) begin
    for (int h = 0; h < STAGE_HALVES; h++) begin
      for (int k = 0; k < STAGE_SRAMS; k++) begin
        if (write_now && load_half_q == h[0]) begin
          port_address_q[h][k] <= write_row_q[7:0];
        end else if (|grant[h][k]) begin
          port_address_q[h][k] <= grant_address[h][k];
        end
      end
    end
  end

  logic [STAGE_HALVES-1:0][STAGE_SRAMS-1:0][STAGE_WORD_BITS-1:0] sram_data;

  for (genvar h = 0; h < STAGE_HALVES; h++) begin : gen_half
    for (genvar k = 0; k < STAGE_SRAMS; k++) begin : gen_sram
      ope_sram_stage u_sram (
        .clk          (clk_stage),
        .enable       (port_enable_q[h][k]),
        .write_enable (port_write_q[h]),
        .address      (port_address_q[h][k]),
        .write_data   (write_data_q[STAGE_WORD_BITS*k +: STAGE_WORD_BITS]),
        .read_data    (sram_data[h][k])
      );
    end
  end

  // READ RESPONSES
  logic [PARTITIONS-1:0]      granted_q;
  logic [PARTITIONS-1:0]      granted_half_q;
  logic [PARTITIONS-1:0][1:0] granted_sram_q;

  always_ff @(posedge clk_stage) begin
    if (!rst_n) begin
      granted_q <= '0;
      response_valid_q <= '0;
    end else begin
      granted_q <= read_grant;
      response_valid_q <= granted_q;
    end
  end

  always_ff @(posedge clk_stage) begin
    granted_half_q <= read_half;
    granted_sram_q <= read_sram;
    response_half_q <= granted_half_q;
    response_sram_q <= granted_sram_q;
  end

  // READ DATA
  // Each partition's word is selected and registered beside the SRAMs, and
  // crosses to its feeder in the next cycle, because the SRAM's access time
  // and the wire to the outer feeders do not fit one cycle together.
  logic [PARTITIONS-1:0][STAGE_WORD_BITS-1:0] read_data_q;

  always_ff @(posedge clk_stage) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (response_valid_q[p]) begin
        read_data_q[p] <= sram_data[response_half_q[p]][response_sram_q[p]];
      end
    end
  end

  assign read_data = read_data_q;

  // CHECKS
  logic access_q;

  always_ff @(posedge clk_stage) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= write_now || (|read_grant);
    end
  end

`ifndef SYNTHESIS
  // The checks judge state that only a reset defines, so in simulation they
  // start once the reset has been seen for six clock edges in a row: before
  // it, from a random start, every register may hold anything, and a reset
  // passes through up to six registers on its way here, whose random start
  // values can make a false pulse of five edges at most. Synthesis reads none
  // of this.
  bit reset_seen = 1'b0;
  int unsigned reset_edges = 0;
  always_ff @(posedge clk) begin
    reset_edges <= (!rst_n) ? reset_edges + 1 : 0;
    if (reset_edges >= 6) begin
      reset_seen <= 1'b1;
    end
  end

  // No SRAM is enabled in a cycle without a write or a granted read. Reads go
  // to sealed halves only, and never meet a write.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(|port_enable_q) || access_q);
      assert (!write_now || (open_q && !sealed_q[load_half_q]));
      for (int p = 0; p < PARTITIONS; p++) begin
        assert (!read_request[p] || sealed_q[read_half[p]]);
      end
    end
  end
`endif

endmodule
