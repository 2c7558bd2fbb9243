// Self-checking top-level testbench of the outer-product engine.
`timescale 1ns/1ps

module ope_tb;
  import ope_pkg::*;

  // LIMITS
  localparam int IN_DEPTH = 16384;
  localparam int OUT_DEPTH = 32768;
  localparam int SEGMENTS = 16;
  localparam int COLUMNS = TILE_COLUMNS;
  localparam int PEAK_PRODUCTS = 16 * WEIGHT_LANES;
  localparam int ERROR_LIMIT = 5;
  localparam int FAB_PERIOD_PS = 1000;
  localparam longint FAB_HALF_PS = 500;
  localparam real RESET_NS = 8.0;
  localparam real READY_LIMIT_NS = 300.0;
  localparam real IDLE_PAUSE_NS = 2000.0;
  localparam int QUIET_CYCLES = 100;  // checked after the last expected beat
  localparam int CORE_WINDOW = 4;     // clk_fab edges in which in_ready may still be high
  localparam real DRIVE_NS = 0.1;     // inputs change this long after a clk_fab edge
  localparam real CUT_WAIT_NS = 3000.0;
  localparam int CUT_BEATS [3] = '{1, RESULT_DATA_BEATS / 3, RESULT_DATA_BEATS - 4};  // result beats taken before a lone reset
  localparam int LONG_STALL_EVERY = 160;  // result beats taken between long out_ready stalls
  localparam int LONG_STALL_CYCLES = 300;
  localparam real DENSE_PEAK_PCT = 95.0;    // fully dense tiles, share of peak at least
  localparam int STAGE_ROWS = 256;
  localparam int WGT_ROWS_MAX = 5;          // rows kept free for the WGT at an ACT header
  localparam int HELD_BEATS = 16;           // beats taken after the closing beat of a half
  localparam int STALL_DETECT = 40;         // clk_fab cycles of refused offers that count as a stall
  localparam int STAGED_BEATS = 2 * STAGE_ROWS + HELD_BEATS;
  localparam int STEP_ROWS_MIN = 3 + WEIGHT_LANES;      // beats of a step with a full partition's work
  localparam int STEP_CYCLES_LIMIT = 320;               // 256 issue cycles and the step change
  localparam int REPEAT_RESET = 4;          // lone core reset that is applied twice
  localparam real REPEAT_GAP_NS = 2.0;      // from the first release to the second assertion

  typedef enum int {RESET_CORE, RESET_FAB, RESET_BOTH} reset_kind_t;
  typedef enum int {CUT_NONE, CUT_WINDOW, CUT_HELD, CUT_CLOSE, CUT_QUIET} cut_state_t;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_last = 1'b0;
  logic [511:0] in_data = '0;
  logic         out_ready = 1'b1;
  logic         scan_mode = 1'b0;
  wire          in_ready;
  wire          out_valid;
  wire          out_last;
  wire  [511:0] out_data;
  wire  [SCAN_CHAINS-1:0] scan_out;

  ope_top dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_last    (in_last),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_last   (out_last),
    .out_data   (out_data),
    .scan_en    (1'b0),
    .scan_mode  (scan_mode),
    .scan_in    ({SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  string       case_dir = "tests/cases";
  int          seed = 1;
  real         core_period_ns = 0.714;
  int          core_period_ps;
  int          core_high_ps;
  int          fab_phase_ps;
  reset_kind_t reset_kind = RESET_BOTH;
  bit          backpressure = 1'b0;
  bit          measure_throughput = 1'b0;
  bit          dense_floor = 1'b0;
  bit          staging_check = 1'b0;
  bit          idle_pause = 1'b0;
  bit          test_mode_reset = 1'b0;

  // CASE FILES
  logic [519:0] in_mem [IN_DEPTH];
  logic [519:0] out_mem [OUT_DEPTH];
  int           in_count;
  int           out_count;
  int           segment_start [SEGMENTS+1];  // first expected beat of each segment
  int           segment_packets [SEGMENTS];

  // RANDOM STREAMS
  localparam int RNG_INPUT = 0;
  localparam int RNG_OUTPUT = 1;
  localparam int RNG_RESET = 2;
  int unsigned rng_state [3];

  function automatic int unsigned draw(input int stream);
    int unsigned x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[stream] = x;
    return x;
  endfunction

  // FAILURES
  int errors = 0;
  bit finished = 1'b0;

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH ERROR stopping after %0d failures", errors);
      finish_run();
    end
  endtask

  // SHARED STATE
  // The driver and the reset task write these between clk_fab edges only, so
  // the monitor reads them free of races at the edges.
  int          segment = 0;
  int          ends_in_segment = 0;
  int          packets_in_segment = 0;
  bit          hold_out = 1'b0;
  bit          pausing = 1'b0;
  bit          in_block = 1'b1;         // reset seen, in_ready not yet raised again
  int          block_window = 0;
  int          block_edges = 0;
  bit          block_released = 1'b0;
  realtime     release_time = 0.0;
  bit          ready_late_reported = 1'b0;
  realtime     worst_ready_ns = 0.0;
  realtime     best_ready_ns = 0.0;
  cut_state_t  cut = CUT_QUIET;
  int          cut_edges = 0;
  int          fab_resets = 0;

  // Input framing as the engine sees it
  bit          in_packet = 1'b0;
  bit          skip_packet = 1'b0;
  logic [3:0]  packet_type;
  int          packet_beats;
  int          packet_length;
  int          packet_ones;
  int          packet_columns;
  bit          in_tile = 1'b0;
  bit          act_pending = 1'b0;
  int          act_ones;
  longint      products = 0;

  // Staging halves as the packet rules fill them
  int          beats_taken = 0;
  int          stage_row = 0;
  bit          stage_counted = 1'b0;     // an END has started a half at row 0
  int          stall_points[$];          // beats taken when the input may stall
  int          refused_edges = 0;

  // Output side
  int          exp_index = 0;
  bit          out_open = 1'b0;
  int          results_taken = 0;
  int          cut_packets = 0;
  int          open_at_reset = 0;
  int          packet_beats_taken = 0;
  realtime     first_operand_time = -1.0;
  realtime     second_header_time = -1.0;
  int          idle_cycles = 0;
  int          stall_limit_cycles;
  int          driver_index = 0;

  // CLOCKS
  task automatic run_core_clock();
    forever begin
      #(core_high_ps / 1000.0) clk_core = 1'b1;
      #((core_period_ps - core_high_ps) / 1000.0) clk_core = 1'b0;
    end
  endtask

  task automatic run_fab_clock();
    #(fab_phase_ps / 1000.0);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD_PS / 2000.0) clk_fab = 1'b0;
      #(FAB_PERIOD_PS / 2000.0);
    end
  endtask

  // Moves an asynchronous event off the clock edges so that both simulators order it alike
  function automatic bit on_clock_edge();
    longint now_ps;
    longint core_offset;
    longint fab_offset;
    now_ps = longint'($realtime * 1000.0);
    core_offset = now_ps % longint'(core_period_ps);
    fab_offset = (now_ps - longint'(fab_phase_ps)) % FAB_HALF_PS;
    return core_offset == 0 || core_offset == longint'(core_high_ps) || fab_offset == 0;
  endfunction

  task automatic step_off_edges();
    while (on_clock_edge()) #0.003;
  endtask

  // SETUP
  function automatic int unsigned name_hash(input string text);
    int unsigned hash;
    hash = 32'd2166136261;
    for (int i = 0; i < text.len(); i++) begin
      hash = (hash ^ int'(text[i])) * 32'd16777619;
    end
    return hash;
  endfunction

  function automatic bit is_sentinel(input logic [519:0] word);
    return word[515] === 1'b1;
  endfunction

  task automatic read_settings();
    int unsigned base;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_period_ps = int'(core_period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    base = name_hash(test_name) ^ (32'(seed) * 32'h9e3779b9);
    for (int i = 0; i < 3; i++) begin
      rng_state[i] = base ^ (32'h5bd1e995 * 32'(i + 1));
      if (rng_state[i] == 0) rng_state[i] = 32'h1234567;
      void'(draw(i));
    end
    fab_phase_ps = 1 + int'(draw(RNG_RESET) % 998);
    stall_limit_cycles = (STAGED_BEATS + STEP_ROWS_MIN - 1) / STEP_ROWS_MIN * STEP_CYCLES_LIMIT
                         * core_period_ps / FAB_PERIOD_PS;
    if (test_name == "reset_core") reset_kind = RESET_CORE;
    else if (test_name == "reset_fab") reset_kind = RESET_FAB;
    else reset_kind = RESET_BOTH;
    backpressure = (test_name == "backpressure");
    dense_floor = (test_name == "dense");
    staging_check = (test_name == "full_load");
    measure_throughput = (test_name == "workload") || dense_floor;
    idle_pause = (test_name == "idle");
    test_mode_reset = (test_name == "reset_fab");
    $display("BENCH run %s, seed %0d, clk_core %0d ps, clk_fab %0d ps from %0d ps, L = %0d",
             test_name, seed, core_period_ps, FAB_PERIOD_PS, fab_phase_ps, WEIGHT_LANES);
  endtask

  task automatic load_cases();
    string in_path;
    string out_path;
    int handle;
    int last_segment;
    in_path = {case_dir, "/", test_name, ".in"};
    out_path = {case_dir, "/", test_name, ".out"};
    foreach (in_mem[i]) in_mem[i] = {5'h1f, 515'd0};
    foreach (out_mem[i]) out_mem[i] = {5'h1f, 515'd0};

    handle = $fopen(in_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", in_path});
      finish_run();
      return;
    end
    $fclose(handle);
    handle = $fopen(out_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", out_path});
      finish_run();
      return;
    end
    $fclose(handle);
    $readmemh(in_path, in_mem);
    $readmemh(out_path, out_mem);

    in_count = 0;
    while (in_count < IN_DEPTH && !is_sentinel(in_mem[in_count])) in_count++;
    out_count = 0;
    while (out_count < OUT_DEPTH && !is_sentinel(out_mem[out_count])) out_count++;
    if (in_count == IN_DEPTH || out_count == OUT_DEPTH) begin
      fail("case file longer than the bench memory");
      finish_run();
      return;
    end
    if (in_count == 0) begin
      fail({in_path, " holds no beat"});
      finish_run();
      return;
    end

    // Segment numbers of the input rise by one at each reset point
    last_segment = 0;
    for (int i = 0; i < in_count; i++) begin
      int expected;
      expected = last_segment + (in_mem[i][513] ? 1 : 0);
      if ($isunknown(in_mem[i]) || int'(in_mem[i][519:516]) != expected) begin
        fail($sformatf("%s line %0d: segment %0d where %0d was expected", in_path, i,
                       in_mem[i][519:516], expected));
        finish_run();
        return;
      end
      last_segment = expected;
    end

    // Expected packets per segment, in order
    foreach (segment_packets[s]) segment_packets[s] = 0;
    last_segment = 0;
    segment_start[0] = 0;
    for (int i = 0; i < out_count; i++) begin
      int this_segment;
      this_segment = int'(out_mem[i][519:516]);
      if ($isunknown(out_mem[i]) || this_segment < last_segment) begin
        fail($sformatf("%s line %0d: segment %0d after %0d", out_path, i, this_segment,
                       last_segment));
        finish_run();
        return;
      end
      while (last_segment < this_segment) begin
        last_segment++;
        segment_start[last_segment] = i;
      end
      if (out_mem[i][512]) segment_packets[this_segment]++;
    end
    while (last_segment < SEGMENTS) begin
      last_segment++;
      segment_start[last_segment] = out_count;
    end
    $display("BENCH %s: %0d input beats, %0d expected output beats", test_name, in_count,
             out_count);
  endtask

  // EXPECTED BEAT REPORT
  function automatic string describe_beat(input int index, input logic [511:0] data,
                                          input logic last);
    int packet;
    int beat;
    int lane;
    int differing;
    logic [519:0] want;
    packet = 0;
    beat = 0;
    for (int i = 0; i < index; i++) begin
      if (out_mem[i][512]) begin
        packet++;
        beat = 0;
      end else begin
        beat++;
      end
    end
    want = out_mem[index];
    lane = -1;
    differing = 0;
    for (int s = 0; s < 16; s++) begin
      if (data[32*s +: 32] !== want[32*s +: 32]) begin
        differing++;
        if (lane < 0) lane = s;
      end
    end
    if (lane < 0) lane = 0;
    return $sformatf("out beat %0d (segment %0d, packet %0d, beat %0d): lane %0d expected %h received %h, %0d of 16 lanes differ, out_last expected %b received %b",
                     index, want[519:516], packet, beat, lane, want[32*lane +: 32],
                     data[32*lane +: 32], differing, want[512], last);
  endfunction

  // Drops what remains of the packets of earlier segments
  task automatic drop_old_packets();
    if (exp_index < segment_start[segment]) exp_index = segment_start[segment];
    out_open = 1'b0;
  endtask

  // INPUT PACKET RULES
  function automatic int beats_for(input logic [511:0] header);
    int ones;
    ones = $countones(header[255:128]);
    case (header[3:0])
      TYPE_ACT, TYPE_WGT: return 1 + (ones + 31) / 32;
      default: return 1;
    endcase
  endfunction

  task automatic input_taken(input logic [511:0] data, input logic last);
    bit formed;
    if (skip_packet) begin
      if (last) skip_packet = 1'b0;
      return;
    end
    if (!in_packet) begin
      packet_type = data[3:0];
      packet_beats = 0;
      packet_length = beats_for(data);
      packet_ones = $countones(data[255:128]);
      packet_columns = $countones(data[128 +: COLUMNS]);
      if ((packet_type == TYPE_ACT || packet_type == TYPE_WGT) && first_operand_time < 0.0) begin
        first_operand_time = $realtime;
      end

      // An ACT header that leaves no room for its values and a full WGT closes the half
      if (in_tile && packet_type == TYPE_ACT && !act_pending
          && stage_row + packet_length + WGT_ROWS_MAX > STAGE_ROWS) begin
        stall_points.push_back(beats_taken + 1 + HELD_BEATS);
        stage_row = 0;
      end
    end
    if (in_tile && ((packet_type == TYPE_ACT && !act_pending) || (packet_type == TYPE_WGT && act_pending))) begin
      stage_row++;
    end
    packet_beats++;
    in_packet = !last;
    if (!last) return;

    formed = (packet_beats == packet_length);
    if (!formed) return;
    case (packet_type)
      TYPE_CONFIG: begin
        if (!in_tile) begin
          in_tile = 1'b1;
          act_pending = 1'b0;
        end
      end
      TYPE_ACT: begin
        if (in_tile && !act_pending) begin
          act_pending = 1'b1;
          act_ones = packet_ones;
        end
      end
      TYPE_WGT: begin
        if (in_tile && act_pending) begin
          act_pending = 1'b0;
          products += longint'(act_ones) * longint'(packet_columns);
        end
      end
      TYPE_END: begin
        if (in_tile) begin
          in_tile = 1'b0;
          act_pending = 1'b0;
          ends_in_segment++;
          stall_points.push_back(beats_taken + 1 + HELD_BEATS);
          stage_row = 0;
          stage_counted = 1'b1;
        end
      end
      default: ;
    endcase
  endtask

  // OUTPUT BEATS
  task automatic output_taken(input logic [511:0] data, input logic last);
    bit closing;
    closing = (data === '1) && (last === 1'b1);

    if (cut == CUT_QUIET) begin
      fail($sformatf("output beat taken while the engine is in reset (data %h, out_last %b)",
                     data[31:0], last));
      return;
    end

    if (closing && out_open && cut != CUT_NONE) begin
      $display("BENCH closing beat taken in place of out beat %0d", exp_index);
      cut_packets++;
      out_open = 1'b0;
      drop_old_packets();
      cut = CUT_QUIET;
      return;
    end

    if (cut == CUT_CLOSE) begin
      fail($sformatf("closing beat expected after a core reset, received data %h out_last %b",
                     data[31:0], last));
      return;
    end

    if (exp_index >= out_count || int'(out_mem[exp_index][519:516]) > segment) begin
      fail($sformatf("output beat outside a packet (data %h, out_last %b)", data[31:0], last));
      return;
    end

    if ({last, data} !== out_mem[exp_index][512:0]) begin
      fail(describe_beat(exp_index, data, last));
    end
    if (!out_open) begin
      results_taken++;
      packet_beats_taken = 0;
      if (results_taken == 2) second_header_time = $realtime;
      $display("BENCH result header %0d at %0.3f ns, %0.1f clk_core cycles after the first operand beat",
               results_taken, $realtime, ($realtime - first_operand_time) / (core_period_ps / 1000.0));
    end
    packet_beats_taken++;
    out_open = !out_mem[exp_index][512];
    if (out_mem[exp_index][512] && int'(out_mem[exp_index][519:516]) == segment) begin
      packets_in_segment++;
    end
    exp_index++;

    if (cut == CUT_HELD) begin
      if (out_open) begin
        cut = CUT_CLOSE;
      end else begin
        drop_old_packets();
        cut = CUT_QUIET;
      end
    end
  endtask

  // PORT MONITOR
  logic         offered_pending = 1'b0;  // beat offered and not taken at the last edge
  logic [512:0] offered_beat;
  int           offered_resets;
  realtime      last_fab_edge = -1.0;
  int           fab_edges = 0;
  realtime      ready_rise_time = 0.0;

  always @(posedge in_ready) ready_rise_time = $realtime;

  // The first clk_fab edge is not judged, because a simulator that starts the
  // registers at random sees no falling edge of rst_fab_n at time 0, so the
  // asynchronous reset acts only at that edge.
  always @(posedge clk_fab) begin
    last_fab_edge = $realtime;
    fab_edges++;
    if (!finished && fab_edges > 1) begin
      idle_cycles++;

      // Reset level
      if (rst_fab_n !== 1'b1) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
          fail($sformatf("in_ready %b out_valid %b while rst_fab_n is low", in_ready, out_valid));
        end
      end else if ($isunknown(in_ready) || $isunknown(out_valid)) begin
        fail($sformatf("in_ready %b out_valid %b unknown after reset", in_ready, out_valid));
      end

      // Held result beat
      if (offered_pending && fab_resets == offered_resets && rst_fab_n === 1'b1) begin
        if (out_valid !== 1'b1 || {out_last, out_data} !== offered_beat) begin
          int lane;
          lane = 0;
          for (int s = 15; s >= 0; s--) begin
            if (out_data[32*s +: 32] !== offered_beat[32*s +: 32]) lane = s;
          end
          fail($sformatf("offered result beat changed before it was taken (out beat %0d): out_valid %b, lane %0d %h was %h, out_last %b was %b",
                         exp_index, out_valid, lane, out_data[32*lane +: 32],
                         offered_beat[32*lane +: 32], out_last, offered_beat[512]));
        end
      end

      // Core reset cut
      if (cut == CUT_WINDOW) begin
        cut_edges++;
        if (cut_edges > CORE_WINDOW) begin
          if (out_valid === 1'b1) begin
            cut = CUT_HELD;
          end else if (out_open) begin
            cut = CUT_CLOSE;
          end else begin
            drop_old_packets();
            cut = CUT_QUIET;
          end
        end
      end

      // Input side after a reset
      if (in_block) begin
        block_edges++;
        if (block_released && in_ready === 1'b1) begin
          in_block = 1'b0;
          if (ready_rise_time - release_time > worst_ready_ns) begin
            worst_ready_ns = ready_rise_time - release_time;
          end
          if (best_ready_ns == 0.0 || ready_rise_time - release_time < best_ready_ns) begin
            best_ready_ns = ready_rise_time - release_time;
          end
          if (ready_rise_time - release_time > READY_LIMIT_NS) begin
            fail($sformatf("in_ready rose %0.1f ns after the reset release", ready_rise_time - release_time));
          end
          // The clear writes one word of every bank a cycle, so in_ready
          // cannot rise before all words have been written.
          if (ready_rise_time - release_time < BANK_WORDS * core_period_ps / 1000.0) begin
            fail($sformatf("in_ready rose %0.1f ns after the reset release, before %0d bank words can be cleared",
                           ready_rise_time - release_time, BANK_WORDS));
          end
          if (cut == CUT_HELD || cut == CUT_CLOSE || cut == CUT_WINDOW) begin
            fail("in_ready rose before the cut result packet was closed");
          end
          cut = CUT_NONE;
        end else if (in_ready === 1'b1 && block_edges > block_window) begin
          fail($sformatf("in_ready high %0d clk_fab edges after a reset assertion", block_edges));
          if (in_valid) fail("input beat accepted during a reset");
        end else if (block_released && !ready_late_reported &&
                     $realtime - release_time > READY_LIMIT_NS + 1.0) begin
          ready_late_reported = 1'b1;
          fail($sformatf("in_ready still low %0.1f ns after the reset release", $realtime - release_time));
        end
      end

      if (cut == CUT_QUIET && out_valid === 1'b1 && out_ready !== 1'b1) begin
        fail($sformatf("result beat offered while the engine is in reset (data %h, out_last %b)",
                       out_data[31:0], out_last));
      end

      // Beats taken
      if (rst_fab_n === 1'b1 && in_valid && in_ready === 1'b1) begin
        idle_cycles = 0;
        input_taken(in_data, in_last);
        beats_taken++;
      end
      if (rst_fab_n === 1'b1 && out_valid === 1'b1 && out_ready) begin
        idle_cycles = 0;
        output_taken(out_data, out_last);
      end

      // Staging stalls
      if (rst_fab_n === 1'b1 && !in_block && in_valid && in_ready !== 1'b1) begin
        refused_edges++;
      end else begin
        refused_edges = 0;
      end
      if (staging_check && stage_counted && refused_edges == STALL_DETECT) begin
        bit known;
        known = 1'b0;
        foreach (stall_points[i]) begin
          if (stall_points[i] == beats_taken) known = 1'b1;
        end
        if (!known) begin
          fail($sformatf("input stalled after %0d beats taken, not %0d beats after the closing beat of a staging half",
                         beats_taken, HELD_BEATS));
        end else begin
          $display("BENCH staging stall after %0d beats taken", beats_taken);
        end
      end

      offered_pending = (rst_fab_n === 1'b1 && out_valid === 1'b1 && !out_ready);
      offered_beat = {out_last, out_data};
      offered_resets = fab_resets;

      if (pausing) idle_cycles = 0;
      if (idle_cycles > stall_limit_cycles) begin
        fail($sformatf("watchdog: no beat taken for %0d clk_fab cycles (input beat %0d of %0d, output beat %0d of %0d)",
                       idle_cycles, driver_index, in_count, exp_index, out_count));
        finish_run();
      end
    end
  end

  always @(negedge rst_fab_n) begin
    #0.02;
    if (!finished && rst_fab_n === 1'b0 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail($sformatf("in_ready %b out_valid %b 20 ps after rst_fab_n fell", in_ready, out_valid));
    end
  end

  always @(negedge clk_fab) begin
    if (!finished && rst_fab_n !== 1'b1 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail($sformatf("in_ready %b out_valid %b while rst_fab_n is low", in_ready, out_valid));
    end
  end

  // Handshake outputs change on clk_fab rising edges only, or fall while rst_fab_n is low
  always @(in_ready or out_valid) begin
    if (!finished && rst_fab_n === 1'b1 && $realtime != last_fab_edge) begin
      fail($sformatf("in_ready %b out_valid %b changed between clk_fab edges", in_ready, out_valid));
    end
  end

  always @(out_data or out_last) begin
    if (!finished && rst_fab_n === 1'b1 && out_valid === 1'b1 && $realtime != last_fab_edge) begin
      fail("out_data or out_last changed between clk_fab edges while offered");
    end
  end

  // RESETS
  int reset_count = 0;

  task automatic wait_for_open_packet(input int beats);
    realtime deadline;
    deadline = $realtime + CUT_WAIT_NS;
    while (!(out_open && packet_beats_taken >= beats) && $realtime < deadline) begin
      @(posedge clk_fab);
    end
    #(DRIVE_NS);
  endtask

  // Applies the run's reset at a reset point. The beat is offered either during
  // the reset, after the core window, or at the moment of release.
  task automatic apply_reset(input logic [512:0] beat);
    int index;
    int delay_ps;
    bit hold;
    bit early;
    bit twice;
    bit core;
    bit fabric;
    string kind_name;
    index = reset_count++;
    core = (reset_kind != RESET_FAB);
    fabric = (reset_kind != RESET_CORE);
    kind_name = fabric ? (core ? "both" : "fabric") : "core";
    hold = (index % 3 == 2);
    early = (index % 2 == 0);
    twice = (reset_kind == RESET_CORE && index == REPEAT_RESET);

    case (reset_kind)
      RESET_CORE: delay_ps = (index % 4) * FAB_PERIOD_PS + (37 + 211 * index) % FAB_PERIOD_PS;
      RESET_FAB: delay_ps = int'(draw(RNG_RESET) % 4000);
      default: delay_ps = 20 + (45 * index) % 4000;
    endcase
    // Every second lone reset waits for a result packet to cut
    if (reset_kind != RESET_BOTH && index % 2 == 1) begin
      wait_for_open_packet(CUT_BEATS[(index / 2) % 3]);
    end
    if (hold) begin
      hold_out = 1'b1;
      if (reset_kind != RESET_BOTH) delay_ps += 2 * FAB_PERIOD_PS;
    end
    #(delay_ps / 1000.0);
    step_off_edges();

    // Assertion
    if (out_open) open_at_reset++;
    segment++;
    ends_in_segment = 0;
    packets_in_segment = 0;
    in_block = 1'b1;
    block_edges = 0;
    block_released = 1'b0;
    ready_late_reported = 1'b0;
    in_tile = 1'b0;
    act_pending = 1'b0;
    if (fabric) begin
      block_window = 0;
      fab_resets++;
      in_packet = 1'b0;
      skip_packet = 1'b0;
      drop_old_packets();
      cut = CUT_QUIET;
      rst_fab_n = 1'b0;
    end else begin
      block_window = CORE_WINDOW;
      skip_packet = in_packet;
      in_packet = 1'b0;
      cut = CUT_WINDOW;
      cut_edges = 0;
    end
    if (core) rst_core_n = 1'b0;
    $display("BENCH reset %0d (%s) at %0.3f ns before input beat %0d", index, kind_name,
             $realtime, driver_index);

    fork
      begin
        #(RESET_NS);
        step_off_edges();
        rst_core_n = 1'b1;
        rst_fab_n = 1'b1;

        // Second pulse while the engine is still leaving the first reset
        if (twice) begin
          #(REPEAT_GAP_NS);
          step_off_edges();
          rst_core_n = 1'b0;
          $display("BENCH reset %0d (core) again at %0.3f ns", index, $realtime);
          #(RESET_NS);
          step_off_edges();
          rst_core_n = 1'b1;
        end

        block_released = 1'b1;
        release_time = $realtime;
        if (!early) begin
          in_valid = 1'b1;
          in_data = beat[511:0];
          in_last = beat[512];
        end
        if (hold) hold_out = 1'b0;
      end
      begin
        if (hold && !fabric) begin
          repeat (3 + index % 4) @(posedge clk_fab);
          hold_out = 1'b0;
        end
      end
      begin
        if (early) begin
          repeat (CORE_WINDOW + 2) @(posedge clk_fab);
          #(DRIVE_NS);
          in_valid = 1'b1;
          in_data = beat[511:0];
          in_last = beat[512];
        end
      end
    join
  endtask

  task automatic power_on_reset();
    #(RESET_NS);
    step_off_edges();
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    block_released = 1'b1;
    release_time = $realtime;
  endtask

  // OUTPUT READY
  // Under backpressure, out_ready also stays low for several hundred cycles
  // after every LONG_STALL_EVERY result beats, so that the result buffers of
  // all partitions fill while they drain at once.
  task automatic drive_out_ready();
    int stall;
    int next_long_stall;
    stall = 0;
    next_long_stall = LONG_STALL_EVERY;
    forever begin
      @(posedge clk_fab);
      #(DRIVE_NS);
      if (backpressure) begin
        if (exp_index >= next_long_stall && stall == 0) begin
          next_long_stall = exp_index + LONG_STALL_EVERY;
          stall = LONG_STALL_CYCLES + int'(draw(RNG_OUTPUT) % 200);
          out_ready = 1'b0;
        end else if (stall > 0) begin
          stall--;
          out_ready = 1'b0;
        end else if (draw(RNG_OUTPUT) % 4 == 0) begin
          stall = int'(draw(RNG_OUTPUT) % 8);
          out_ready = 1'b0;
        end else begin
          out_ready = 1'b1;
        end
      end else begin
        out_ready = !hold_out;
      end
    end
  endtask

  // INPUT DRIVER
  task automatic offer_idle_data();
    in_valid = 1'b0;
    in_last = draw(RNG_INPUT) % 2 == 0;
    in_data = {16{draw(RNG_INPUT)}};
  endtask

  task automatic wait_for_results();
    @(posedge clk_fab);
    while (packets_in_segment < ends_in_segment) @(posedge clk_fab);
    #(DRIVE_NS);
  endtask

  task automatic drive_input();
    for (driver_index = 0; driver_index < in_count; driver_index++) begin
      logic [519:0] word;
      word = in_mem[driver_index];

      if (word[514]) begin
        wait_for_results();
        if (idle_pause && in_tile) begin
          $display("FIGURE idle_start_ns %0.1f", $realtime);
          pausing = 1'b1;
          #(IDLE_PAUSE_NS);
          pausing = 1'b0;
          $display("FIGURE idle_end_ns %0.1f", $realtime);
        end
      end

      if (word[513]) begin
        apply_reset(word[512:0]);
      end else begin
        if (backpressure && draw(RNG_INPUT) % 4 == 0) begin
          repeat (1 + draw(RNG_INPUT) % 4) @(posedge clk_fab);
          #(DRIVE_NS);
        end
        in_valid = 1'b1;
        in_data = word[511:0];
        in_last = word[512];
      end

      // Wait until taken, withdrawing the offer now and then under backpressure
      forever begin
        @(posedge clk_fab);
        if (in_valid && in_ready === 1'b1 && rst_fab_n === 1'b1) break;
        if (backpressure && in_valid && draw(RNG_INPUT) % 8 == 0) begin
          #(DRIVE_NS) in_valid = 1'b0;
          @(posedge clk_fab);
          #(DRIVE_NS) in_valid = 1'b1;
        end
      end
      #(DRIVE_NS);
      offer_idle_data();
    end
  endtask

  // TEST MODE RESET
  // With scan_mode at 1 the reset synchronizers are bypassed, so a fabric
  // reset must still clear the handshake outputs without a clock edge.
  // scan_mode returns to 0 before the release, so that the release passes
  // the synchronizers as in functional use.
  task automatic reset_in_test_mode();
    #(DRIVE_NS);
    step_off_edges();
    scan_mode = 1'b1;
    #(2.0 * FAB_PERIOD_PS / 1000.0);
    step_off_edges();
    in_block = 1'b1;
    block_window = 0;
    block_edges = 0;
    block_released = 1'b0;
    ready_late_reported = 1'b0;
    fab_resets++;
    cut = CUT_QUIET;
    rst_fab_n = 1'b0;
    $display("BENCH fabric reset with scan_mode at 1 at %0.3f ns", $realtime);
    #(RESET_NS);
    step_off_edges();
    scan_mode = 1'b0;
    #(FAB_PERIOD_PS / 2000.0);
    step_off_edges();
    rst_fab_n = 1'b1;
    block_released = 1'b1;
    release_time = $realtime;
    while (in_block && $realtime - release_time < READY_LIMIT_NS + 2.0) @(posedge clk_fab);
    repeat (QUIET_CYCLES) @(posedge clk_fab);
  endtask

  // END OF RUN
  task automatic close_run();
    real cycles;
    real percent;
    while (exp_index < out_count) @(posedge clk_fab);
    repeat (QUIET_CYCLES) @(posedge clk_fab);
    if (packets_in_segment != segment_packets[segment] || ends_in_segment != segment_packets[segment]) begin
      fail($sformatf("segment %0d: %0d result packets expected, %0d complete, %0d END packets taken by the rules",
                     segment, segment_packets[segment], packets_in_segment, ends_in_segment));
    end
    $display("BENCH %0d input beats, %0d result beats, %0d resets, %0d with a result packet open, %0d closing beats, in_ready %0.1f to %0.1f ns after a release",
             in_count, out_count, reset_count, open_at_reset, cut_packets, best_ready_ns, worst_ready_ns);
    if (measure_throughput) begin
      if (first_operand_time < 0.0 || second_header_time < 0.0) begin
        fail("throughput window not closed: fewer than two results or no operand beat");
      end else begin
        cycles = (second_header_time - first_operand_time) / (core_period_ps / 1000.0);
        percent = 100.0 * real'(products) / (cycles * real'(PEAK_PRODUCTS));
        $display("BENCH %0d products in %0.1f clk_core cycles", products, cycles);
        if (dense_floor) begin
          $display("FIGURE dense_peak_pct %0.2f", percent);
          if (percent < DENSE_PEAK_PCT) begin
            fail($sformatf("fully dense tiles at %0.2f%% of peak, below %0.1f%%", percent, DENSE_PEAK_PCT));
          end
        end else begin
          $display("FIGURE sustained_peak_pct %0.2f", percent);
        end
      end
    end
    if (test_mode_reset) reset_in_test_mode();
    finish_run();
  endtask

  task automatic watchdog();
    real limit_ns;
    limit_ns = 20000.0 + 20.0 * in_count + 4.0 * out_count + (idle_pause ? 4 * IDLE_PAUSE_NS : 0.0);
    #(limit_ns);
    fail($sformatf("watchdog: run longer than %0.0f ns (input beat %0d of %0d, output beat %0d of %0d)",
                   limit_ns, driver_index, in_count, exp_index, out_count));
    finish_run();
  endtask

  initial begin
    read_settings();
    load_cases();
    wait (!finished);
    fork
      run_core_clock();
      run_fab_clock();
      drive_out_ready();
      watchdog();
    join_none
    power_on_reset();
    drive_input();
    close_run();
  end

endmodule
