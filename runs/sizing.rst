Sizing of the weight lanes
==========================

The first synthesis of each level sets ``WEIGHT_LANES``. The partition was
synthesized at 2, 3 and 4 lanes from one RTL state with the project's
synthesis script (slow corner, 714 ps, registers kept under their RTL names),
changing only the constant in ``ope_pkg``. The top was synthesized at the lane
count chosen, with the partition as a black box.

=========  =============  ==========  =============  ======================
Level      Lanes          Cells       Registers      Worst slack (estimate)
=========  =============  ==========  =============  ======================
ope_part   4              134,775     25,374         -301 ps
ope_part   3              101,193     19,255         not read
ope_part   2              66,267      13,267         -347 ps
ope_top    2              86,383      30,617         -287 ps
=========  =============  ==========  =============  ======================

The specification asks for the lane count within 2 to 4 that comes nearest
70,000 cells a partition, so the design is built at ``WEIGHT_LANES = 2``. The
tile is then 128 x 64, peak is 32 products a core cycle and the sustained goal
is 20 products a cycle (62.5% of peak). The performance model gives 76.6% of
peak at two lanes with four bank-group buses, which the partition keeps.

At four lanes the partition would also exceed what one sign-off run of a level
fits on this machine (about 110,000 synthesized cells on ASAP7).

The top was nearly three times the estimate at its first synthesis. Its two
stream FIFOs alone hold 8,208 bits of storage, and the first feeders kept the
rank of every bitmap bit in registers. With chunk bases in the feeders and the
pipelining that closed placement, the top synthesizes to 77,728 cells at commit
f9b36cd, and the partition to 68,244 at commit 9d525d6. The top stays about 2.6
times its estimate, mostly in the FIFO storage, the result buffers of the drain
and the four feeders, all of which the function needs.

The slacks above are the synthesis tool's own estimate with ideal clocks, from
the first synthesis, before the step counters, the multiplier, the decoder
and the feeders were pipelined. The placed figures are in the runs table.
