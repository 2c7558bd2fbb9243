Closure runs
============

These runs follow the first full pass (runs P10 and T17). The RTL is that of
the freeze, c7aacb7, throughout. Slacks are the flow's, at SS with 5% derates
and the setup uncertainty, after routing for the partition and after the ECO
stage for the top.

Partition outline (run P11)
---------------------------

The outline allowed 1.29 times the synthesized cell area for scan, tree,
repair and hold, while the routed partition of run P10 took 1.18 times
(1.12 for the scan swap and 1.054 for the rest). Its core was therefore about
8% too large, and the partition routed at 52.8% against the specification's
57%.

We now size the outline from those measured factors. The aim in
``flow/ope_part/outline.tcl`` is 57.7% without taps, because the die goal of
24,900 um2 in the locked limits holds at the routed area only from about
57.3% up. The bank columns, the mirrored pairs and their pipeline channels
are kept, and the channels come out at 54.1 um instead of 56.5 um.

The same run stitches the partition's scan chains twice. They are stitched
after the first placement so that the scan ports get their pins and port
buffers, taken apart for the timing-driven placement, and stitched anew in the
order of the final places. Run P10 had 85% of bank 5's registers in the
channel that its pins face, against the plan's 90%, because the chains pulled
registers along them during the timing-driven placement.

=======================  ====================  ====================
Figure                   P10 (4594b9b)         P11 (2b87c1a)
=======================  ====================  ====================
Die                      150.77 x 179.28 um    146.02 x 169.83 um
Die area                 27,030 um2            24,798 um2
Utilization, routed      52.8%                 57.6%
Setup SS / FF            +18.1 / +141.2 ps     +9.9 / +137.6 ps
Hold SS / FF             +29.4 / +12.1 ps      +30.4 / +12.3 ps
Global route overflow    not kept              306 tracks
Router violations        0                     0
Cells                    75,490                74,717
SLVT share               12.0%                 10.4%
Bank registers in        85% (bank 5)          at least 96%
their channel
clk_core skew SS / FF    not kept              69.7 / 46.7 ps
=======================  ====================  ====================

Figures are from ``reports/route_summary.txt``, ``make check-part-cells``,
``make check`` and ``make check-part-clocks`` of each run.

Top on the smaller partition (runs T18 and T19)
-----------------------------------------------

The top follows the partition: four partitions in a row on the north edge
with 11.95 um channels, a core of 620.35 x 338.04 um and an aspect of 1.83
with the long edge south.

Run T18 also stitched the top's chains after the timing-driven placement.
Its global route read -256.2 ps at SS (TNS -163 ns), and repair left
-197.1 ps, on paths from the partitions' result ports to the drain's link
registers (``u_part3/res_data[194]`` to ``g_link[3].data_stage1_q``, seven
slew buffers of 47 to 161 ps each). We stopped it there. Run T19, with the
top's chains stitched once after the first placement as before, read
-80.1 ps at global route and -14.7 ps after repair, so the top keeps its
chains from the first placement (``scan_restitch`` is 0 in its settings). We
have not found why the later stitch costs the top so much.

=======================  ====================  ====================
Figure                   T17 (7528c7c)         T19 (2b87c1a)
=======================  ====================  ====================
Die                      641.52 x 349.65 um    622.51 x 340.20 um
Setup SS, ECO stage      +2.8 ps               +10.3 ps
Hold FF, ECO stage       +3.7 ps               +7.4 ps
Router violations        0                     0
Cells                    128,726               138,337
Hold buffers             5,180                 13,432
Utilization              63.9%                 63.8%
clk_core SS, derated     428.0 to 564.5 ps,    399.6 to 528.6 ps,
                         skew 124.7 ps         skew 119.3 ps
clk_core FF, derated     262.0 to 367.8 ps,    247.0 to 336.5 ps,
                         skew 94.9 ps          skew 80.8 ps
=======================  ====================  ====================

Hold buffers are the instances named ``hold*`` in each final DEF. Skew is
``make check-top-clocks``, which reads the ECO stage's latency report with
the early and late derates applied.

Top clock tree (runs C2 to C4)
------------------------------

The top's ``clk_core`` skew stays over the 71.4 ps (10% of the period) that
the project's clock check allows. With the derates taken off, the routed
top of T17 read 76.5 ps (rise) and 80.5 ps (fall) at SS and 58.7 and 67.4 ps
at FF. The earliest registers are the partitions' (their clock pins plus the
insertion delay of their timing view) and the drain's link registers, and
the latest are the output FIFO's rows behind their row gates. The derates
add about 44 ps to the reported figure.

Each trial below changes one thing on the placement of T19 and is judged at
the tree stage by the tree builder's own skew estimate, then after routing.

===  ==========================================  =====================  ==============================
Run  Change                                      Tree skew estimate     Result
===  ==========================================  =====================  ==============================
C2   tree balance judged by skew, four rounds    70.8 to 67.2 ps        no gain after repair; dropped
C3   tree skew bound 15 ps instead of 30 ps      64.1 to 60.5 ps        the same tree as T19; dropped
C4   no hold repair at the tree stage, hold      (tree as T19)          12,540 hold buffers against
     repaired on the routed layout only                                 13,432, setup +10.3 ps, hold
                                                                        +7.7 ps, skew 129.0 ps at SS;
                                                                        dropped for the higher skew
===  ==========================================  =====================  ==============================

Run C4 shows that the routed layout itself needs about 11,000 hold buffers.
The largest hold misses before that repair are on scan inputs (the worst was
``u_stream.u_input_fifo.stage_data_q[256]/SI`` at -63.7 ps at FF), where
consecutive flops of a chain sit on branches of the tree that differ by
tens of picoseconds. None of the three trials builds the gated branches
earlier, which is what the skew needs. That takes moving each late gate's
clock input up the tree after it is built, which is not done yet, so the
skew stays listed.

Power and IR estimate on T19
----------------------------

``make power-figures`` on the final netlists of P11 and T19 gives 308.5 mW
of standard-cell power at full load, idle at 10.55% and one row quarter at
33.92% (``build/power/ope_top.txt``). No SRAM enable rose in the idle window.

``make ir-estimate-final`` at 1.25 times full load gives the partition
3.42 mV on VDD (0.542%) and 2.93 mV on VSS (0.465%) against its 1% share. In
P10 the same estimate read 1.054% on VDD, all of it at one macro clock buffer
(``clkbuf_macro_5``) at the start of a row beside bank 5. Every other cell
read at most 1.46 mV. In P11 no such point remains. The top reads 1.354% and
1.442% against its 2%, and the two levels together 1.897% and 1.907% against
3%.

Not run here: the whole-die DRC of either level with the platform's deck
(its run on the partition had not finished when this was written).
