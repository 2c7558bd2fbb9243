// Scatter crossbar from the requester buses to the bank pipelines.
module ope_part_crossbar
  import ope_part_pkg::*;
(
  input  logic [REQUESTERS-1:0]   selected [BANKS],
  input  logic [ENTRY_BITS-1:0]   bus_entry [REQUESTERS][BUSES],
  output logic [BANKS-1:0]        transfer_valid,
  output logic [ENTRY_BITS-1:0]   transfer_entry [BANKS]
);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      transfer_valid[b] = selected[b] != '0;
      transfer_entry[b] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        transfer_entry[b] = transfer_entry[b] | ({ENTRY_BITS{selected[b][r]}} & bus_entry[r][b % BUSES]);
      end
    end
  end

endmodule
