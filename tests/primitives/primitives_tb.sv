`timescale 1ns/1ps

module primitives_tb;

  logic clk = 1'b0;
  int   errors = 0;

  always #1 clk = ~clk;

  task automatic check(input string what, input logic [127:0] got, input logic [127:0] want);
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %h, want %h", what, got, want);
    end
  endtask

  task automatic check_word(input string what, input logic [63:0] got, input logic [63:0] want);
    check(what, 128'(got), 128'(want));
  endtask

  // CLOCK GATE
  logic gate_enable = 1'b0;
  logic gate_test   = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  ope_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .clk_out     (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  // SYNCHRONIZER
  logic       sync_rst_n = 1'b0;
  logic [2:0] sync_d     = 3'b000;
  logic [2:0] sync_q;

  ope_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b101)
  ) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  // RESET SYNCHRONIZER
  logic rst_async_n = 1'b0;
  logic test_mode   = 1'b0;
  logic rst_sync_n;

  ope_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_async_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n)
  );

  // BANK WRAPPER
  logic        bank_read_enable   = 1'b0;
  logic [6:0]  bank_read_address  = '0;
  logic [63:0] bank_read_data;
  logic        bank_write_enable  = 1'b0;
  logic [6:0]  bank_write_address = '0;
  logic [63:0] bank_write_data    = '0;

  ope_sram_bank u_bank (
    .clk           (clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data)
  );

  // BARE REGISTER FILE
  // The write clock goes through a buffer so that the two ports can see
  // the edge in different orders.
  logic        file_wclk;
  logic        file_ren   = 1'b0;
  logic        file_wen   = 1'b0;
  logic [6:0]  file_raddr = '0;
  logic [6:0]  file_waddr = '0;
  logic [63:0] file_wdata = '0;
  logic [63:0] file_wmask = '0;
  logic [63:0] file_rdata;

  assign file_wclk = clk;

  fakeregfile_128x64 u_file (
    .rclk      (clk),
    .wclk      (file_wclk),
    .ren_in    (file_ren),
    .wen_in    (file_wen),
    .raddr_in  (file_raddr),
    .waddr_in  (file_waddr),
    .wdata_in  (file_wdata),
    .wmask_in  (file_wmask),
    .rdata_out (file_rdata)
  );

  // STAGING WRAPPER
  logic         stage_enable       = 1'b0;
  logic         stage_write_enable = 1'b0;
  logic [7:0]   stage_address      = '0;
  logic [127:0] stage_write_data   = '0;
  logic [127:0] stage_read_data;

  ope_sram_stage u_stage (
    .clk          (clk),
    .enable       (stage_enable),
    .write_enable (stage_write_enable),
    .address      (stage_address),
    .write_data   (stage_write_data),
    .read_data    (stage_read_data)
  );

  // Inputs change on the falling edge and are checked there.
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic bank_write(input logic [6:0] address, input logic [63:0] data);
    bank_write_enable = 1'b1;
    bank_write_address = address;
    bank_write_data = data;
    cycles(1);
    bank_write_enable = 1'b0;
  endtask

  task automatic bank_read(input logic [6:0] address);
    bank_read_enable = 1'b1;
    bank_read_address = address;
    cycles(1);
    bank_read_enable = 1'b0;
  endtask

  task automatic stage_access(input logic write, input logic [7:0] address, input logic [127:0] data);
    stage_enable = 1'b1;
    stage_write_enable = write;
    stage_address = address;
    stage_write_data = data;
    cycles(1);
    stage_enable = 1'b0;
    stage_write_enable = 1'b0;
  endtask

  initial begin
    cycles(1);

    // CLOCK GATE
    gated_edges = 0;
    cycles(4);
    check("gate off", 128'(gated_edges), 128'd0);
    gate_enable = 1'b1;
    gated_edges = 0;
    cycles(4);
    check("gate on", 128'(gated_edges), 128'd4);
    gate_enable = 1'b0;
    gate_test = 1'b1;
    gated_edges = 0;
    cycles(4);
    check("gate test enable", 128'(gated_edges), 128'd4);
    gate_test = 1'b0;
    gated_edges = 0;
    cycles(2);
    check("gate off again", 128'(gated_edges), 128'd0);

    // SYNCHRONIZER
    cycles(1);
    check("sync reset value", 128'(sync_q), 128'(3'b101));
    sync_rst_n = 1'b1;
    sync_d = 3'b010;
    cycles(1);
    check("sync after one edge", 128'(sync_q), 128'(3'b101));
    cycles(1);
    check("sync after two edges", 128'(sync_q), 128'(3'b010));
    sync_d = 3'b011;
    sync_rst_n = 1'b0;
    cycles(1);
    check("sync reset again", 128'(sync_q), 128'(3'b101));

    // RESET SYNCHRONIZER
    check("reset held", 128'(rst_sync_n), 128'd0);
    rst_async_n = 1'b1;
    cycles(1);
    check("reset after one edge", 128'(rst_sync_n), 128'd0);
    cycles(1);
    check("reset released after two edges", 128'(rst_sync_n), 128'd1);
    #0.5;
    rst_async_n = 1'b0;
    #0.1;
    check("reset asserted without an edge", 128'(rst_sync_n), 128'd0);
    cycles(1);
    test_mode = 1'b1;
    #0.1;
    check("test mode low", 128'(rst_sync_n), 128'd0);
    rst_async_n = 1'b1;
    #0.1;
    check("test mode follows", 128'(rst_sync_n), 128'd1);
    rst_async_n = 1'b0;
    #0.1;
    check("test mode follows low", 128'(rst_sync_n), 128'd0);
    rst_async_n = 1'b1;
    cycles(1);
    test_mode = 1'b0;
    cycles(2);
    check("reset after test mode", 128'(rst_sync_n), 128'd1);

    // BANK WRITE AND READ
    bank_write(7'd5, 64'h0123_4567_89ab_cdef);
    bank_write(7'd6, 64'hfedc_ba98_7654_3210);
    bank_write(7'd7, 64'h5555_aaaa_0f0f_f0f0);
    bank_read(7'd5);
    check_word("bank read 5", bank_read_data, 64'h0123_4567_89ab_cdef);
    bank_read_address = 7'd6;
    cycles(2);
    check_word("bank read held", bank_read_data, 64'h0123_4567_89ab_cdef);
    bank_read(7'd6);
    check_word("bank read 6", bank_read_data, 64'hfedc_ba98_7654_3210);

    // Full-word overwrite, not a merge with the old word
    bank_write(7'd5, 64'h0000_0000_ffff_0000);
    bank_read(7'd5);
    check_word("bank overwrite", bank_read_data, 64'h0000_0000_ffff_0000);

    // BANK COLLISION
    bank_read_enable = 1'b1;
    bank_read_address = 7'd7;
    bank_write_enable = 1'b1;
    bank_write_address = 7'd7;
    bank_write_data = 64'h1111_2222_3333_4444;
    cycles(1);
    bank_write_enable = 1'b0;
    bank_read_enable = 1'b0;
    check_word("bank collision", bank_read_data, ~64'h5555_aaaa_0f0f_f0f0);
    cycles(1);
    check_word("bank collision held", bank_read_data, ~64'h5555_aaaa_0f0f_f0f0);
    bank_read(7'd7);
    check_word("bank after collision", bank_read_data, 64'h1111_2222_3333_4444);

    // Different words at the same edge do not collide
    bank_read_enable = 1'b1;
    bank_read_address = 7'd6;
    bank_write_enable = 1'b1;
    bank_write_address = 7'd7;
    bank_write_data = 64'h9999_8888_7777_6666;
    cycles(1);
    bank_write_enable = 1'b0;
    bank_read_enable = 1'b0;
    check_word("bank read beside write", bank_read_data, 64'hfedc_ba98_7654_3210);

    // REGISTER FILE MASK
    file_wen = 1'b1;
    file_waddr = 7'd9;
    file_wdata = 64'haaaa_aaaa_aaaa_aaaa;
    file_wmask = '1;
    cycles(1);
    file_wdata = 64'h5555_5555_5555_5555;
    file_wmask = 64'h0000_ffff_0000_00f0;
    cycles(1);
    file_wen = 1'b0;
    file_ren = 1'b1;
    file_raddr = 7'd9;
    cycles(1);
    file_ren = 1'b0;
    check_word("file mask", file_rdata, 64'haaaa_5555_aaaa_aa5a);

    // REGISTER FILE COLLISION
    file_ren = 1'b1;
    file_wen = 1'b1;
    file_wdata = 64'h0;
    file_wmask = 64'h0000_0000_0000_00ff;
    cycles(1);
    file_ren = 1'b0;
    file_wen = 1'b0;
    check_word("file collision", file_rdata, ~64'haaaa_5555_aaaa_aa5a);
    file_ren = 1'b1;
    cycles(1);
    file_ren = 1'b0;
    check_word("file after collision", file_rdata, 64'haaaa_5555_aaaa_aa00);

    // STAGING WRITE AND READ
    stage_access(1'b1, 8'd3, {64'hdead_beef_0000_0001, 64'h0123_4567_89ab_cdef});
    stage_access(1'b1, 8'd200, {64'h1, 64'h2});
    stage_access(1'b0, 8'd3, '0);
    check("stage read 3", stage_read_data, {64'hdead_beef_0000_0001, 64'h0123_4567_89ab_cdef});
    stage_address = 8'd200;
    cycles(2);
    check("stage read held", stage_read_data, {64'hdead_beef_0000_0001, 64'h0123_4567_89ab_cdef});
    stage_access(1'b0, 8'd200, '0);
    check("stage read 200", stage_read_data, {64'h1, 64'h2});

    // STAGING WRITE CYCLE
    stage_access(1'b1, 8'd3, {64'h3, 64'h4});
    check("stage write cycle", stage_read_data, ~{64'hdead_beef_0000_0001, 64'h0123_4567_89ab_cdef});
    stage_access(1'b0, 8'd3, '0);
    check("stage after write", stage_read_data, {64'h3, 64'h4});

    // Write enable without chip enable writes nothing
    stage_write_enable = 1'b1;
    stage_address = 8'd3;
    stage_write_data = '1;
    cycles(1);
    stage_write_enable = 1'b0;
    stage_access(1'b0, 8'd3, '0);
    check("stage disabled write", stage_read_data, {64'h3, 64'h4});

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "primitives bench failed");
    end
    $finish;
  end

endmodule
