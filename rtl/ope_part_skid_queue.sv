// Skid queue of one array position, with a request window of its oldest entries.
module ope_part_skid_queue
  import ope_part_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Multiplier side
  input  logic                  push_valid,
  input  logic [BANKS-1:0]      push_bank,
  input  logic [ENTRY_BITS-1:0] push_entry,    // {step, value, address}

  // Arbiter side
  input  logic [BANKS-1:0][3:0] next_step,     // step each bank serves next cycle, one-hot
  output logic [BANKS-1:0]      request,
  input  logic [BANKS-1:0]      grant,
  output logic [BANKS-1:0]      accept,

  // Crossbar buses, bank b on bus b mod BUSES
  output logic [ENTRY_BITS-1:0] bus_entry [BUSES],

  output logic                  occupied,      // a live entry is held
  output logic [2:0]            fill           // live entries at least DEPTH - 2, DEPTH - 1, DEPTH
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int SHIFTS = WINDOW + 1;
  localparam int PATTERNS = 2 ** WINDOW;

  // An accepted entry stays in its slot for one more cycle as a hole, with
  // its request cleared, and the slots close up behind it a cycle later.
  // The moves are then set by registers alone and stay off the loop from
  // grant to accept. The window reaches past the holes, so it still holds
  // the four oldest live entries.
  logic [DEPTH-1:0]        slot_valid;              // live entry or hole
  logic [BANKS-1:0]        slot_request [DEPTH];    // bank one-hot while the entry may request
  logic [BANK_BITS-1:0]    slot_bank [DEPTH];
  logic [3:0]              slot_step [DEPTH];
  logic [ENTRY_BITS-1:0]   slot_entry [DEPTH];
  logic [WINDOW-1:0]       hole;
  logic [DEPTH-WINDOW-1:0] window_extra;            // slots past the window that it reaches
  logic [DEPTH-1:0]        in_window;
  logic [DEPTH:0]          used_onehot;             // slots in use, holes included

  // REQUESTS FROM THE WINDOW
  logic [BANKS-1:0] window_request [DEPTH];

  assign in_window = {window_extra, {WINDOW{1'b1}}};

  always_comb begin
    request = '0;
    for (int s = 0; s < DEPTH; s++) begin
      window_request[s] = in_window[s] ? slot_request[s] : '0;
      request = request | window_request[s];
    end
  end

  // ACCEPT, OLDEST ENTRY FIRST ON EACH BUS
  logic [BANKS-1:0] bus_mask [BUSES];
  logic [DEPTH-1:0] hit [BUSES];
  logic [DEPTH-1:0] taken [BUSES];
  logic [DEPTH-1:0] removed;
  logic [BUSES-1:0] bus_taken;

  always_comb begin
    for (int x = 0; x < BUSES; x++) begin
      for (int b = 0; b < BANKS; b++) begin
        bus_mask[x][b] = (b % BUSES) == x;
      end
    end
    removed = '0;
    for (int x = 0; x < BUSES; x++) begin
      for (int s = 0; s < DEPTH; s++) begin
        hit[x][s] = (grant & window_request[s] & bus_mask[x]) != '0;
      end
      for (int s = 0; s < DEPTH; s++) begin
        taken[x][s] = hit[x][s] && (hit[x] & ((DEPTH'(1) << s) - DEPTH'(1))) == '0;
      end
      removed = removed | taken[x];
      bus_taken[x] = hit[x] != '0;
    end
    accept = '0;
    for (int s = 0; s < DEPTH; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (taken[b % BUSES][s] && window_request[s][b]) begin
          accept[b] = grant[b];
        end
      end
    end
  end

  // BUS REGISTERS
  // A bus register loads in every cycle, zero when nothing is taken, because
  // an enable would add a level behind the late accept.
  for (genvar x = 0; x < BUSES; x++) begin : gen_bus
    logic [ENTRY_BITS-1:0] selected;

    always_comb begin
      selected = '0;
      for (int s = 0; s < DEPTH; s++) begin
        selected = selected | ({ENTRY_BITS{taken[x][s]}} & slot_entry[s]);
      end
    end

    always_ff @(posedge clk) begin
      bus_entry[x] <= selected;
    end
  end

  // SLOT MOVES
  // Slot i takes the i-th slot that is not a hole. Both the source of every
  // slot and the number of holes are tables of the registered holes.
  function automatic logic [SHIFTS-1:0] source_of(input int slot, input int pattern);
    int kept;
    kept = 0;
    for (int j = 0; j < DEPTH; j++) begin
      if (!(j < WINDOW && pattern[j % WINDOW])) begin
        if (kept == slot) begin
          return SHIFTS'(1) << (j - slot);
        end
        kept++;
      end
    end
    return '0;
  endfunction

  logic [SHIFTS-1:0] source [DEPTH];
  logic [SHIFTS-1:0] leaving;     // one-hot count of holes

  always_comb begin
    leaving = '0;
    for (int p = 0; p < PATTERNS; p++) begin
      if (hole == WINDOW'(p)) begin
        leaving = SHIFTS'(1) << $countones(WINDOW'(p));
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      source[i] = '0;
      for (int p = 0; p < PATTERNS; p++) begin
        if (hole == WINDOW'(p)) begin
          source[i] = source_of(i, p);
        end
      end
    end
  end

  // SLOT COUNTS
  // The flags for the array stall count the live entries only, as if the
  // accepted entries had left at once. They are read off a thermometer of
  // the slots in use, so the late count of accepts only selects.
  logic [DEPTH:0]       kept_onehot;
  logic [DEPTH:0]       next_onehot;
  logic [DEPTH+BUSES:0] next_at_least;    // slots in use next cycle at least n
  logic [SHIFTS-1:0]    accepted;         // one-hot count of entries accepted now
  logic [3:0]           live_at_least;    // live entries at least 1, DEPTH - 2, DEPTH - 1, DEPTH

  always_comb begin
    kept_onehot = '0;
    for (int k = 0; k < SHIFTS; k++) begin
      if (leaving[k]) begin
        kept_onehot = used_onehot >> k;
      end
    end
    next_onehot = push_valid ? {kept_onehot[DEPTH-1:0], 1'b0} : kept_onehot;
    next_at_least = '0;
    for (int n = 0; n <= DEPTH; n++) begin
      next_at_least[n] = (next_onehot >> n) != '0;
    end
    accepted = '0;
    for (int n = 0; n <= BUSES; n++) begin
      if ($countones(bus_taken) == n) begin
        accepted = SHIFTS'(1) << n;
      end
    end
    live_at_least = '0;
    for (int k = 0; k < SHIFTS; k++) begin
      if (accepted[k]) begin
        live_at_least = {next_at_least[DEPTH+k], next_at_least[DEPTH-1+k], next_at_least[DEPTH-2+k], next_at_least[1+k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 1'b0;
      fill <= '0;
      used_onehot <= (DEPTH+1)'(1);
      slot_valid <= '0;
      window_extra <= '0;
    end else begin
      used_onehot <= next_onehot;
      occupied <= live_at_least[0];
      fill <= live_at_least[3:1];
      for (int i = 0; i < DEPTH; i++) begin
        slot_valid[i] <= next_at_least[i+1];
      end
      for (int i = 0; i < DEPTH - WINDOW; i++) begin
        window_extra[i] <= (accepted >> (i + 1)) != '0;
      end
    end
  end

  // Requests for the next cycle, ahead of the move
  function automatic logic [BANKS-1:0] request_next(input logic valid, input logic [BANK_BITS-1:0] bank,
                                                    input logic [3:0] step,
                                                    input logic [BANKS-1:0][3:0] served);
    logic [BANKS-1:0] result;
    result = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (valid && bank == BANK_BITS'(b) && (served[b] & step) != 4'd0) begin
        result[b] = 1'b1;
      end
    end
    return result;
  endfunction

  logic [BANK_BITS-1:0] push_index;
  logic [3:0]           push_step;
  logic [BANKS-1:0]     push_request;

  always_comb begin
    push_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (push_bank[b]) begin
        push_index = BANK_BITS'(b);
      end
    end
  end

  assign push_step = 4'b0001 << push_entry[ENTRY_BITS-1 -: STEP_BITS];
  assign push_request = request_next(1'b1, push_index, push_step, next_step);

  logic [BANKS-1:0] stay_request [DEPTH];

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      stay_request[j] = request_next(slot_valid[j], slot_bank[j], slot_step[j], next_step);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_slot
    logic                  push_here;
    logic                  moved_taken;
    logic [BANKS-1:0]      moved_request;
    logic [BANK_BITS-1:0]  moved_bank;
    logic [3:0]            moved_step;
    logic [ENTRY_BITS-1:0] moved_entry;

    assign push_here = push_valid && kept_onehot[i];

    always_comb begin
      moved_taken = 1'b0;
      moved_request = '0;
      moved_bank = '0;
      moved_step = '0;
      moved_entry = '0;
      for (int c = 0; c < SHIFTS; c++) begin
        if (i + c < DEPTH && source[i][c]) begin
          moved_taken = moved_taken | removed[(i+c) % DEPTH];
          moved_request = moved_request | stay_request[(i+c) % DEPTH];
          moved_bank = moved_bank | slot_bank[(i+c) % DEPTH];
          moved_step = moved_step | slot_step[(i+c) % DEPTH];
          moved_entry = moved_entry | slot_entry[(i+c) % DEPTH];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_request[i] <= '0;
      end else if (push_here) begin
        slot_request[i] <= push_request;
      end else if (moved_taken) begin
        slot_request[i] <= '0;
      end else begin
        slot_request[i] <= moved_request;
      end
    end

    // Accepted entries only move into the window slots
    if (i < WINDOW) begin : gen_hole
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hole[i] <= 1'b0;
        end else begin
          hole[i] <= moved_taken;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push_here) begin
        slot_bank[i] <= push_index;
        slot_step[i] <= push_step;
        slot_entry[i] <= push_entry;
      end else if (source[i][SHIFTS-1:1] != '0) begin
        slot_bank[i] <= moved_bank;
        slot_step[i] <= moved_step;
        slot_entry[i] <= moved_entry;
      end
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

  // A hole never requests, so no entry is granted twice
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int i = 0; i < WINDOW; i++) begin
        assert (!hole[i] || slot_request[i] == '0);
      end
    end
  end
`endif

endmodule
