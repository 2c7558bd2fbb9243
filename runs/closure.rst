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

The outline is now sized from those measured factors. The aim in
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
slew buffers of 47 to 161 ps each). The run was stopped there. Run T19, with the
top's chains stitched once after the first placement as before, read
-80.1 ps at global route and -14.7 ps after repair, so the top keeps its
chains from the first placement (``scan_restitch`` is 0 in its settings). Why
the later stitch costs the top so much was not found.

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

Top IR drop and power grid (run T20)
------------------------------------

The sign-off run of T17 read the top's drop at 3.99% on VDD and 4.65% on VSS,
with the partitions' power, against the top's 2% share, while the project's
estimate read 1.31% and 1.80%. The command's own IR script was run again on T17
in OpenROAD with its watts, resistances and feed points (27.83 mV against
its 27.90 mV on VDD), and node voltages were read layer by layer with probe cells
of no power.

* The command ties each partition instance to one node per supply pin
  rectangle, at the rectangle's centre. The partition's 41 M6 pin stripes a
  net each span its width, so its 159.4 mA enter at 41 points on its vertical
  centre line (x = 76.5, 239.3, 402.0 and 564.7 um), 2.6 to 8.2 mA a point.
  Of that current 74 to 80% rises through the two M7 straps beside the line.
  The layout feeds the same stripes from the partition's M5 straps at 2,829
  crossings a net, and no M7 strap carries more than 13.5% of a partition's
  current when its power is placed where its cells are.
* At the worst VDD point (u_part1's centre) the 27.8 mV split into 21.0 mV in
  the M8 and M9 mesh from the feed points, 0.3 mV in V7, V8 and M7, 2.4 mV in
  the M6-to-M7 via and 4.3 mV along 1.34 um of M6 to the centre terminal.
* The project's feed points were one 1.6 um point for each strap at a bump's centre.
  Ten points along the 16 um that a bump covers took 5.0 mV off VDD and
  9.1 mV off VSS.
* With the partitions' current placed as the layout draws it and ten points
  a strap, the top alone still read 16.4 mV (2.34%) on VDD at the north bank
  field and 22.6 mV (3.22%) on VSS at the north corners, 64 to 67 um from the
  nearest ground bump. Scaling the M8 and M9 sheet resistance by 0.73 read
  1.94% and 2.68%.

What is the project's was changed: the top's M8 and M9 straps are now 2.0 um wide, the
kit's largest width, at a 6.0 um pitch (a third of each layer to each net
instead of a quarter), and ``scripts/bump_sources.py`` writes ten feed points
along each strap under a bump. The partitions' pins and the grid were not
reshaped to suit the command's model. The command's placement of a hardened
block's current stands in ``signoff/pending`` as a ``tool:`` row, and the
project's estimate stands in for it.

==========================================  ================  ================
Project's estimate, activity 0.2            T19               T20
==========================================  ================  ================
Top, VDD / VSS                              7.41 / 7.61 mV    5.73 / 5.83 mV
Engine, VDD / VSS                           1.619% / 1.571%   1.353% / 1.287%
Setup SS / hold FF after the ECO stage      +10.3 / +7.4 ps   +10.7 / +8.2 ps
Cells / hold buffers                        138,337 / 13,432  139,838 / 14,033
clk_core skew SS / FF (derated)             119.3 / 80.8 ps   122.1 / 83.7 ps
==========================================  ================  ================

The probe was repeated on T20 at the specification's load: the full-load power
of the cells of both final netlists at TT, 3.5 mW a bank SRAM and 5 mW a
staging SRAM, all times 1.25 (583.6 mW, 833.7 mA a rail at 0.7 V). Each
partition's current was binned by P11's own placement to its 2,613 M5-to-M6
crossings a net, with the committed feed points and the command's layer
resistances. The probe's scripts are scratch work outside the repository and
are no check of the project.

====================================================  ==================  ==================
Probe on T20, top alone, 1.25 times full load          VDD                 VSS
====================================================  ==================  ==================
Current as the partition draws it (layout tool)       12.06 mV (1.72%)    11.06 mV (1.58%)
Same network in OpenROAD                              12.26 mV (1.75%)    11.11 mV (1.59%)
Current at the pin centres, the command's model       24.75 mV (3.54%)    23.88 mV (3.41%)
Checkerboard flipped (ground bumps at the corners)    13.83 mV (1.98%)    11.90 mV (1.70%)
Bump array 12 um further north                        12.56 mV (1.79%)    11.07 mV (1.58%)
====================================================  ==================  ==================

With the current where the layout draws it, the top meets its 2% share of
0.7 V on both rails. The worst points are now at the partitions' outer bank
columns: the first top M7 strap of a net over a partition lies 5 to 7.6 um
inside its edge, and the M6 run from there costs 2 to 5.4 mV. Taken against
the slow corner's 0.63 V with the same power, the VDD figure would be about
2.1%, so the margin is thin. No other bump map that was drawn lowered the worst
point, and the committed map stays. An M7 strap of each net just inside each
partition edge would address the local part and was not tried. The probe
left out the partition's own M5 mesh and took one partition's power map for
all four.

The figures at full-load power and the command's reading on T20 are in the
sign-off record. The power figures that were first taken on T19 read the
parasitics of T17's sign-off run against T19's netlists and are void.

Not done: a DRC of either whole die. The sign-off command checks a fifth of
the 10 um windows of a level. The platform's deck was started on the whole
partition GDS twice, once hierarchical and once flat in 40 um tiles. Each
had covered about a third of the deck's rules after two hours on one core,
and both were stopped.
