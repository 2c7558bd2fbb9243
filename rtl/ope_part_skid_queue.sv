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

  output logic [3:0]            count
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int SHIFTS = WINDOW + 1;
  localparam int PATTERNS = 2 ** WINDOW;

  logic [DEPTH-1:0]      slot_valid;
  logic [BANKS-1:0]      slot_request [DEPTH];    // bank one-hot while the entry may request
  logic [BANK_BITS-1:0]  slot_bank [DEPTH];
  logic [3:0]            slot_step [DEPTH];
  logic [ENTRY_BITS-1:0] slot_entry [DEPTH];
  logic [DEPTH:0]        count_onehot;

  // REQUESTS FROM THE WINDOW
  always_comb begin
    request = '0;
    for (int s = 0; s < WINDOW; s++) begin
      request = request | slot_request[s];
    end
  end

  // ACCEPT, OLDEST ENTRY FIRST ON EACH BUS
  logic [BANKS-1:0]  bus_mask [BUSES];
  logic [WINDOW-1:0] hit [BUSES];
  logic [WINDOW-1:0] taken [BUSES];
  logic [WINDOW-1:0] removed;

  always_comb begin
    for (int x = 0; x < BUSES; x++) begin
      for (int b = 0; b < BANKS; b++) begin
        bus_mask[x][b] = (b % BUSES) == x;
      end
    end
    removed = '0;
    for (int x = 0; x < BUSES; x++) begin
      for (int s = 0; s < WINDOW; s++) begin
        hit[x][s] = (grant & slot_request[s] & bus_mask[x]) != '0;
      end
      taken[x] = hit[x] & ~(hit[x] - WINDOW'(1));
      removed = removed | taken[x];
    end
    accept = '0;
    for (int s = 0; s < WINDOW; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (taken[b % BUSES][s] && slot_request[s][b]) begin
          accept[b] = grant[b];
        end
      end
    end
  end

  // BUS REGISTERS
  for (genvar x = 0; x < BUSES; x++) begin : gen_bus
    logic [ENTRY_BITS-1:0] selected;

    always_comb begin
      selected = '0;
      for (int s = 0; s < WINDOW; s++) begin
        selected = selected | ({ENTRY_BITS{taken[x][s]}} & slot_entry[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (taken[x] != '0) begin
        bus_entry[x] <= selected;
      end
    end
  end

  // WINDOW UPDATE
  // Slot i takes the i-th surviving entry. Both the source of every slot
  // and the number of entries that leave are tables of the removed window
  // slots, so that the loop from grant to the slot registers stays short.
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

  function automatic logic [SHIFTS-1:0] leaving_of(input logic [WINDOW-1:0] pattern);
    return SHIFTS'(1) << $countones(pattern);
  endfunction

  logic [SHIFTS-1:0] source [DEPTH];
  logic [SHIFTS-1:0] leaving;     // one-hot count of entries that leave

  always_comb begin
    leaving = '0;
    for (int p = 0; p < PATTERNS; p++) begin
      if (removed == WINDOW'(p)) begin
        leaving = leaving_of(WINDOW'(p));
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      source[i] = '0;
      for (int p = 0; p < PATTERNS; p++) begin
        if (removed == WINDOW'(p)) begin
          source[i] = source_of(i, p);
        end
      end
    end
  end

  // One-hot count of the entries kept, and the count after the push
  logic [DEPTH:0] kept_onehot;
  logic [DEPTH:0] next_onehot;

  always_comb begin
    kept_onehot = '0;
    for (int k = 0; k < SHIFTS; k++) begin
      if (leaving[k]) begin
        kept_onehot = count_onehot >> k;
      end
    end
    next_onehot = push_valid ? {kept_onehot[DEPTH-1:0], 1'b0} : kept_onehot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      count_onehot <= (DEPTH+1)'(1);
      slot_valid <= '0;
    end else begin
      count_onehot <= next_onehot;
      for (int n = 0; n <= DEPTH; n++) begin
        if (next_onehot[n]) begin
          count <= 4'(n);
        end
      end
      for (int i = 0; i < DEPTH; i++) begin
        slot_valid[i] <= (next_onehot >> (i + 1)) != '0;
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
    logic [BANKS-1:0]      moved_request;
    logic [BANK_BITS-1:0]  moved_bank;
    logic [3:0]            moved_step;
    logic [ENTRY_BITS-1:0] moved_entry;

    assign push_here = push_valid && kept_onehot[i];

    always_comb begin
      moved_request = '0;
      moved_bank = '0;
      moved_step = '0;
      moved_entry = '0;
      for (int c = 1; c < SHIFTS; c++) begin
        if (i + c < DEPTH && source[i][c]) begin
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
      end else if (source[i][SHIFTS-1:1] != '0) begin
        slot_request[i] <= moved_request;
      end else if (source[i][0]) begin
        slot_request[i] <= stay_request[i];
      end else begin
        slot_request[i] <= '0;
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

endmodule
