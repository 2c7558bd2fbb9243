// Asynchronous FIFO with Gray-coded pointers and clock-gated storage rows.
module ope_async_fifo #(
  parameter int WIDTH        = 513,
  parameter int ADDRESS_BITS = 3
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_clear,       // synchronous, write_clk
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_ready_next,  // not full after this cycle's write
  output logic [ADDRESS_BITS:0] write_free,   // free rows before this cycle's write

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_clear,        // synchronous, read_clk
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // POINTERS
  logic [POINTER_BITS-1:0] read_binary_q;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [POINTER_BITS-1:0] write_binary_q;
  logic [POINTER_BITS-1:0] write_gray_q;

  // WRITE POINTER
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] read_gray_in_write;
  logic [POINTER_BITS-1:0] read_binary_in_write;
  logic [POINTER_BITS-1:0] write_level_next;

  assign write_binary_next = write_binary_q + POINTER_BITS'(write_enable);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= to_gray(write_binary_next);
    end
  end

  ope_sync #(
    .WIDTH (POINTER_BITS)
  ) u_sync_read_pointer (
    .clk   (write_clk),
    .rst_n (!write_clear),
    .d     (read_gray_q),
    .q     (read_gray_in_write)
  );

  assign read_binary_in_write = from_gray(read_gray_in_write);
  assign write_level_next = write_binary_next - read_binary_in_write;

  // Full when the pointers differ only in their wrap bit.
  assign write_ready = write_binary_q != (read_binary_in_write ^ POINTER_BITS'(DEPTH));
  assign write_ready_next = !write_level_next[ADDRESS_BITS];
  assign write_free = POINTER_BITS'(DEPTH) - (write_binary_q - read_binary_in_write);

  // STORAGE
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [ADDRESS_BITS-1:0]     write_address;

  assign write_address = write_binary_q[ADDRESS_BITS-1:0];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] row_q;

    ope_clock_gate u_row_gate (
      .clk_in      (write_clk),
      .enable      (write_enable && write_address == ADDRESS_BITS'(row)),
      .test_enable (scan_en),
      .clk_out     (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= write_data;
    end

    assign storage[row] = row_q;
  end

  // READ POINTER
  // The pointer moves when a row enters the read stage, so that row is free
  // for writing again as soon as its data is held in the stage.
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] write_gray_in_read;
  logic                    row_waiting;
  logic                    stage_valid_q;
  logic                    stage_load;

  assign row_waiting = read_gray_q != write_gray_in_read;
  assign stage_load = row_waiting && (!stage_valid_q || read_enable);
  assign read_binary_next = read_binary_q + POINTER_BITS'(stage_load);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= to_gray(read_binary_next);
    end
  end

  ope_sync #(
    .WIDTH (POINTER_BITS)
  ) u_sync_write_pointer (
    .clk   (read_clk),
    .rst_n (!read_clear),
    .d     (write_gray_q),
    .q     (write_gray_in_read)
  );

  // READ STAGE
  // The row that the pointer selects is registered beside its storage
  // before it is offered, because the pointer's select and the read data
  // would otherwise both cross the south band in one cycle. A row is read
  // only after its write pointer has crossed, so the mux output is stable
  // for two read_clk edges before the stage takes it.
  logic             stage_clk;
  logic [WIDTH-1:0] stage_data_q;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      stage_valid_q <= 1'b0;
    end else if (!stage_valid_q || read_enable) begin
      stage_valid_q <= row_waiting;
    end
  end

  ope_clock_gate u_stage_gate (
    .clk_in      (read_clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data_q <= storage[read_binary_q[ADDRESS_BITS-1:0]];
  end

  assign read_valid = stage_valid_q;
  assign read_data = stage_data_q;

`ifndef SYNTHESIS
  // The checks judge state that only a reset defines, so in simulation they
  // start once the reset has been seen for six clock edges in a row: before
  // it, from a random start, every register may hold anything, and a reset
  // passes through up to six registers on its way here, whose random start
  // values can make a false pulse of five edges at most. Synthesis reads none
  // of this.
  bit write_reset_seen = 1'b0;
  int unsigned write_reset_edges = 0;
  always_ff @(posedge write_clk) begin
    write_reset_edges <= (write_clear) ? write_reset_edges + 1 : 0;
    if (write_reset_edges >= 6) begin
      write_reset_seen <= 1'b1;
    end
  end
  bit read_reset_seen = 1'b0;
  int unsigned read_reset_edges = 0;
  always_ff @(posedge read_clk) begin
    read_reset_edges <= (read_clear) ? read_reset_edges + 1 : 0;
    if (read_reset_edges >= 6) begin
      read_reset_seen <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge write_clk) begin
    if (write_reset_seen && !write_clear) begin
      assert (!write_enable || write_ready);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset_seen && !read_clear) begin
      assert (!read_enable || read_valid);
    end
  end
`endif

endmodule
