Hold buffers of run T20 by class
--------------------------------

The top of run T20 has 14,033 hold buffers (instances named ``hold*`` in the
final DEF) among 139,838 placed cells. They were classified by
``make check-top-hold-classes`` on the ECO stage's database at FF, with the
functional mode's constraints and derates that the ECO repair uses. Each
buffer is counted under the worst hold path through it. The class follows
the pin at the end of that path, or the port where the path starts at a test
or reset port. A register's branch is the clock gate nearest above its clock
pin, the partition's clock pin, or the root net of its clock. Latencies are
at FF without derates, midway between early and late arrival, and a
partition's includes the insertion delay of its timing view. The clock
penalty of a path is its capture clock's late arrival less its launch
clock's early arrival and the reconvergence credit. The 8 ps hold
uncertainty and the flop's hold time come on top of it.

===============  =============  =======  =====  =========  ===============  =============  =================
Group            Class          Buffers  Share  Endpoints  Across branches  Clock penalty  Worst hold slack
===============  =============  =======  =====  =========  ===============  =============  =================
Scan             scan_in        898      6.4%   699        378              20.9 ps        14.5 ps
Functional data  register_data  13,050   93.0%  4,421      13,005           30.7 ps        16.4 ps
Functional data  sram_data      14       0.1%   14         0                15.6 ps        21.8 ps
Functional data  sram_address   64       0.5%   42         0                15.0 ps        20.6 ps
Functional data  sram_enable    7        0.0%   5          0                13.1 ps        24.2 ps
All                             14,033   100%   5,181      13,383           29.9 ps
===============  =============  =======  =====  =========  ===============  =============  =================

No buffer serves a reset, scan enable, scan mode or clock-gate enable, nor a
partition input or an output port. Two groups hold 89% of the buffers:

* 8,723 on paths inside the drain links, from the row registers behind the
  row gates (``low_row_q``, ``high_row_q``) through the row multiplexers to
  ``head_data_q`` on the root, at 2,505 endpoints;
* 3,744 on the stream inputs, from the 512 ``in_data`` ports to the input
  FIFO's rows, at 1,519 endpoints.

The 15 most frequent pairs of branches are these (delta is capture minus
launch, 293 pairs in all):

===================================================  ===============================================  =======  ============  ==============  =============
Launch branch                                        Capture branch                                   Buffers  Branch delta  Register delta  Clock penalty
===================================================  ===============================================  =======  ============  ==============  =============
clk_fab ports                                        u_stream.u_input_fifo.g_row[6].u_row_gate.u_icg  815      +3.0 ps       +4.4 ps         30.4 ps
clk_fab ports                                        u_stream.u_input_fifo.g_row[3].u_row_gate.u_icg  749      +5.0 ps       +7.1 ps         33.0 ps
clk_fab ports                                        u_stream.u_input_fifo.g_row[4].u_row_gate.u_icg  625      +3.1 ps       +5.0 ps         30.9 ps
clk_core root                                        clk_core root                                    431      0.0 ps        +0.8 ps         20.1 ps
clk_fab ports                                        u_stream.u_input_fifo.g_row[1].u_row_gate.u_icg  395      +0.5 ps       +2.2 ps         27.8 ps
u_drain.g_link[2].u_link.g_row[0].u_low_gate.u_icg   clk_core root                                    371      +2.1 ps       +2.6 ps         31.6 ps
u_drain.g_link[2].u_link.g_row[1].u_low_gate.u_icg   clk_core root                                    337      +0.6 ps       +1.1 ps         30.2 ps
clk_fab ports                                        u_stream.u_input_fifo.g_row[5].u_row_gate.u_icg  335      +0.3 ps       +1.0 ps         26.9 ps
u_drain.g_link[1].u_link.g_row[2].u_low_gate.u_icg   clk_core root                                    334      +1.6 ps       +2.4 ps         30.3 ps
u_drain.g_link[2].u_link.g_row[0].u_high_gate.u_icg  clk_core root                                    334      +1.9 ps       +2.2 ps         30.7 ps
u_drain.g_link[1].u_link.g_row[2].u_high_gate.u_icg  clk_core root                                    327      +3.3 ps       +3.4 ps         30.9 ps
u_drain.g_link[2].u_link.g_row[1].u_high_gate.u_icg  clk_core root                                    319      +1.4 ps       +1.9 ps         30.0 ps
clk_fab ports                                        u_stream.u_input_fifo.g_row[7].u_row_gate.u_icg  317      -0.4 ps       +0.8 ps         26.6 ps
u_drain.g_link[0].u_link.g_row[3].u_high_gate.u_icg  clk_core root                                    317      -0.2 ps       +0.4 ps         29.2 ps
u_drain.g_link[3].u_link.g_row[2].u_low_gate.u_icg   clk_core root                                    317      +2.8 ps       +3.1 ps         31.9 ps
===================================================  ===============================================  =======  ============  ==============  =============

Branch delta is the difference of the branches' mean latencies and register
delta the mean difference of the path's own two registers. Input ports are
timed against the mean latency of their clock's registers, as the
constraints place them. No buffer lies between branches whose mean latencies
differ by more than 16.1 ps.

The buffers therefore do not pay for late branches. They pay for about
30 ps of clock penalty on paths with little logic, which is what the 5%
derates give on a latency of about 280 ps where launch and capture share
little of the tree. A path from
``u_drain.g_link[1].u_link.g_row[2].low_row_q[25]`` to ``head_data_q[25]``
of the same link reads a branch delta of +1.6 ps but a clock penalty of
38.3 ps (6.3 ps of credit), and the stream input ``in_data[134]`` into row 6
reads 25.4 ps with four hold buffers in series.

The top's eight scan chains were followed back from each flop's SI pin to
the QN pin before it in the layout, through any buffers. Their order agrees
with the stitch report.

=====  ======  ========  =============  =============  ===============  =============  ============  ======================
Chain  Flops   Branches  Links across   Branch delta   Largest branch   Register       Hold buffers  Hold buffers on links
                         branches       over 20 ps     delta            delta over                   across branches
                                                                        20 ps
=====  ======  ========  =============  =============  ===============  =============  ============  ======================
32     4,920   43        60             0              12.4 ps          0              53            21
33     4,921   44        87             0              12.3 ps          0              130           51
34     4,920   47        91             0              8.7 ps           0              190           103
35     4,921   45        87             0              11.7 ps          0              225           112
36     4,920   44        86             0              12.3 ps          0              194           33
37     4,921   43        60             0              12.4 ps          0              81            29
38     2,846   10        18             0              8.2 ps           0              10            8
39     2,847   10        18             0              6.3 ps           0              16            7
All    35,216            507            0                               0              899           364
=====  ======  ========  =============  =============  ===============  =============  ============  ======================

Every chain crosses branches, 507 times in 35,208 links, but no link joins
branches, or flops, whose latencies differ by more than 20 ps at FF. The
largest difference between two consecutive flops is 18.1 ps. Of the 899
hold buffers on the chains, 520 lie between flops of one branch (388 of
them on the root), 364 between flops of two branches and 15 between a scan
input port and its first flop. One of them (``hold52956``) is counted as
functional data because its worst path ends at a D pin. The section "Top
clock tree (runs C2 to C4)" puts the scan-input misses of run C4 down to
branches that differ by tens of picoseconds. On T20 that is not borne out at
FF without derates. The scan inputs, like the functional paths, are buffered
against the derates and the uncertainty rather than against the latency
differences between branches.

The classification was not run at SS, and it keeps only the worst hold path
of each buffer. The partition's own hold buffers are not counted. The
partition's insertion delay is interpolated from its view at the slew on its
clock pin. The check ran in 14 s and 2.7 GB on four threads.
