Release 1.1 runs
================

These runs rebuild both levels from synthesis with the mode file read, then
rework the top's hold repair, scan restitch, clock tree and power grid. The
RTL is that of release 1.0 (c7aacb7), and the testbench is unchanged. Every
run below was made at eight threads unless stated, and runs of one flow gave
the same databases at two, four, eight and twelve threads. Runs P15 and T31
are the layouts of release 1.1.

Synthesis reads the mode file (runs P13 and T22)
-------------------------------------------------

The constraints of both levels source ``constraints/modes.tcl``, which holds
the case analysis of each mode and the 5% and 10% derates. Synthesis opened
only the sign-off helpers' folder and the SDC's own folder to its SDC reader,
so the line that sources the mode file failed with a warning, and both
netlists were built without case analysis on ``scan_mode`` and without
derates. At the top the latest path then ran from ``scan_mode`` through the
reset bypass and missed the clock by 274 ps, which made synthesis aim at what
was in reach for the whole clock.

The synthesis script now opens the project's ``constraints/`` folder too, the
synthesis run fails on any constraint line that does not run, and the log
shows what the mode file applied::

    constraints: paths through scan_mode, which the flow mode holds at 0:
    no path is found
    constraints: worst setup slack with the derates:
    worst slack -129.1
    constraints: worst setup slack with the derates taken off:
    worst slack -91.4

These are the partition's lines; the top's read no path through
``scan_mode`` and -225.6 ps against -183.3 ps. The 1.0 logs fail the new
check on their SDC-002 line. ``constraints/modes.tcl`` is now among the
stamped inputs of every stage.

==================================  ====================  ====================
Figure                              1.0 (P11, T20)        Mode file read
                                                          (P13, T22)
==================================  ====================  ====================
Partition, synthesized cells        66,755                68,244
Partition, synthesized area         11,956.6 um2          12,156.6 um2
Partition, die                      24,798 um2            25,222 um2
Partition, placed cells             74,725                75,993
Partition, setup SS / hold FF       +9.9 / +12.3 ps       +21.1 / +12.2 ps
Top, synthesized cells              90,190                88,747
Top, synthesized area               26,972.6 um2          26,893.7 um2
Top, placed cells                   139,838               129,770
Top, hold buffers                   14,033                7,601
Top, setup SS / hold FF (ECO)       +10.7 / +8.2 ps       -33.6 / +7.7 ps
==================================  ====================  ====================

The partition's outline is sized from the synthesized area, and the larger
netlist grew the die to 25,222 um2, over the 24,900 um2 goal, so that the
whole sign-off run of P13 failed only its goal. The outline now aims at 58.7%
utilization instead of 57.7%, which gives P11's die of 24,798 um2 again
(runs P14 and P15).

The top of T22 missed setup by 33.6 ps after the ECO stage (TNS -5.2 ns) on
control nets that fan out over 300 um and more: the decoder's advance into
its 512-bit stages (``c_data_q[0]`` to ``c_data_q[255]`` through 14 buffers
in series), the input FIFO's read select, the output FIFO's read pointer into
the drain links' head registers, ``in_valid`` into the input FIFO's row gates
and ``head_q`` to ``out_data``. The same paths closed on T20 at +10.7 ps. Run
T23 gave long late nets wider wires on the global routes and lost more
(-143.4 ps after the global route's repair and -77.1 ps after the ECO
stage), so it was dropped. The next runs close the top through the scan
restitch below.

Restitch in rows and hold repair at the top (runs T24 to T31)
--------------------------------------------------------------

Run T24 takes the restitch in rows of the section "Scan restitch after
placement at the top" below onto the netlists of T22. Its global route read
-1.0 ps at SS (T22: -51.2 ps), and the ECO stage met setup at +11.7 ps and
hold at +6.6 ps. It had 8,513 hold buffers: 4,959 from the repair on the
tree, 108 from the routed repair and 3,446 from the ECO round.

The ECO round aimed 2 ps of hold in T24 and 0.5 ps in T25, and both times
it found one or two ends under the margin and put in over 3,000 buffers::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |  0 |    0 | 0 | +0.0% | 0.456 | 0.000 | u_drain.g_link[1].u_link.head_data_q[138]$_DFF_P_/D
        final | 648 | 3175 | 0 | +0.2% | 6.658 | 0.000 | ...step_row_q[5]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 3175 hold buffers.

The layout tool's hold repair pads by default the ends that meet the margin
narrowly as well, and here it took the worst end from +0.46 ps to +6.66 ps.
Runs T26 and T27 have the top's repairs pad only the ends that miss
(``hold_missed_only`` in the top's settings, a hook in ``tools/hooks/``),
first on the routed layout, then on the tree as well. The ECO round aims
1 ps of hold, against the 0.5 ps by which the flow's extraction read hold
better than sign-off's at the staging SRAMs (Closure runs).

====================================  =========  =========  =========  =========
Figure                                T24        T25        T26        T27
====================================  =========  =========  =========  =========
ECO hold margin                       2 ps       0.5 ps     1 ps       1 ps
Pads only missed ends                 no         no         routed     tree and
                                                                       routed
Hold buffers from the tree stage      4,959      4,959      4,959      1,954
Hold buffers after the ECO stage      8,513      8,242      5,068      3,949
Placed cells                          119,786    119,515    116,341    116,099
Setup SS, ECO stage                   +11.7 ps   +11.7 ps   +11.6 ps   +11.3 ps
Hold FF, ECO stage                    +6.6 ps    +6.6 ps    +1.3 ps    +1.1 ps
====================================  =========  =========  =========  =========

The tree stage of T27 met hold on its estimated wires with 1,954 buffers for
the same 4,203 ends that T24 padded with 4,959, and the routed repair added
about 2,000 where routing took hold below zero.

Run P14 and T28 add the partition's outline at 58.7% and the edge straps of
the section "Top IR stand-in from the partitions' own layout". The partition
met timing (+16.8 ps at SS, +12.3 ps hold at FF), but its own clock check
read 81.0 ps at SS, over the 71.4 ps bound. The latest sink was an SRAM's
``rclk`` (``gen_bank[7].u_sram.u_macro``), which the flow hangs on a buffer of
its own fed from the net above the nearest leaf buffer, and which came 30 to
40 ps after the registers in P11 and P13 as well. In run P15 the SRAMs'
buffers hang one level higher (``macro_tap_levels`` 2), and the partition's
skew read 69.7 ps at SS and 50.6 ps at FF, with the latest sink a register.

The top on P15 (T29) met timing after the ECO stage (+12.8 ps at SS, +1.1 ps
hold at FF), but its placement missed setup by 0.7 ps at the staging clock
gate's enable, where the placement's repair stalled. Run T30 has that repair
aim 5 ps past zero, and its placement reads +30.0 ps.

Flat timing on the sign-off command's parasitics of T30 (``make
flat-timing``) read hold at -0.5 ps in every mode at FF, at a staging SRAM's
address input (``port_address_q[60]`` into ``gen_sram[3]``'s ``addr_in[4]``),
where the flow's extraction had read at least +1.0 ps. The ECO round of run
T31 aims 3 ps of hold instead of 1 ps. It found 92 ends under the margin and
put in 105 hold buffers, and reads +29.8 ps of setup at SS and +3.2 ps of
hold at FF. The tree and the placement are those of T30.

Clock tree and skew
-------------------

The top's ``clk_core`` skew by ``make check-top-clocks`` takes the earliest
early-derated and the latest late-derated latency of all sinks. A partition's
clock pin counts with the insertion delay of its view, from the minimum to the
maximum clock tree path, and no credit is given for the trunk that two sinks
share. The bound is a tenth of the period, 71.4 ps.

At SS the partition's view of P15 gives 210.1 ps to 246.6 ps inside the
partition, a spread of 36.6 ps. With T the trunk from ``clk_core`` to a
partition pin, the partition's own sinks alone read 1.05 (T + 246.6) -
0.95 (T + 210.1) = 59.3 ps + 0.1 T, so the bound holds for them only with a
trunk under 121 ps. The trunk was 251 ps in T22 (from the early latency of
``u_part2/clk_core``, 451.4 ps with the view's minimum), which puts the
partitions' sinks alone near 84 ps. At SS the bound is therefore out of
reach on this floorplan with this measure, however the top's own sinks are
balanced. At FF the view spans 29.1 ps (130.8 to 159.9 ps), the same
reckoning allows a trunk of up to 278 ps, and the bound is within reach;
T30 misses it by 3.0 ps, between the spine and staging registers at the top
and the latest sinks inside ``u_part0`` (a raw spread of about 45 ps and
29 ps of derates).

The closure record put the spread down to gated branches built late. At FF
without derates, T20's tree does not show it: of its 293 launch and capture
branch pairs with hold buffers, none differ by more than 16.1 ps in mean
latency, and the output FIFO's row gates, the drain links' gates and the
root gates sit within a few picoseconds of the root's registers (section
"Hold buffers of run T20 by class"). The tree builder already balances each
partition's pin against the insertion delay of its view. The requirements
name the root gates as the gates with the least slack. In T20 and T30 they
are not; ``make gate-slack`` reads at SS:

=============================================  ====================  ====================
Clock gate enable, setup slack at SS           T20                   T30
=============================================  ====================  ====================
Worst gate                                     +13.1 ps (output      +56.7 ps (staging
                                               FIFO row 6)           control)
Root gates ``gen_root[0]`` to ``gen_root[3]``  +106.4, +212.7,       +91.5, +112.6,
                                               +174.9, +85.9 ps      +203.2, +152.6 ps
=============================================  ====================  ====================

==========================================  ====================  ====================
Clock tree, ``make check-top-clocks``       T20                   T30
==========================================  ====================  ====================
clk_core insertion SS (derated)             397.7 to 529.0 ps     400.6 to 516.6 ps
clk_core skew SS                            122.1 ps              103.4 ps
clk_core insertion FF (derated)             245.7 to 337.2 ps     247.6 to 332.2 ps
clk_core skew FF                            83.7 ps               74.4 ps
Partition clk_core skew SS / FF             69.7 / 46.7 ps (P11)  69.7 / 50.6 ps (P15)
==========================================  ====================  ====================

The skew at SS and FF stays listed in ``signoff/pending`` with the figures of
T30, whose tree T31 keeps.
The three trials of release 1.0 (C2 to C4, Closure runs) tightened the tree's
own balance. In this release the spread fell with the placement of T30 and
the partition's SRAM buffers, and the arithmetic above shows that no balance
of the top alone meets the bound at SS. What would move it is a shorter trunk
or a partition with a narrower spread, neither of which was tried.

``runs/ope_top_clock.png`` shows the clock nets of T30 (``make pictures``):
the trunk from the south centre to the partitions' pins and the dense trees of
the decoder, staging and drain band and of the FIFO slices along the south
edge.

.. image:: ope_top_clock.png
   :width: 600
   :alt: clock nets of the routed top of run T30

Hold buffers by class, before and after
---------------------------------------

``make check-top-hold-classes`` on T20, T30 and T31, flow mode at FF:

=========================================  ==========  ==========  ==========
Hold buffers                               T20         T30         T31
=========================================  ==========  ==========  ==========
Stream inputs into the input FIFO's rows   3,758       2,569       2,575
Drain links' rows and head registers       8,717       318         380
Scan inputs                                893         194         208
Other                                      665         66          69
All                                        14,033      3,147       3,232
=========================================  ==========  ==========  ==========

The stream inputs keep most of the rest. Their minimum input delay is 0 from
the mean arrival of the ``clk_fab`` registers, and each row flop captures on
its own late-derated latency, so a port wire and its input buffer alone do
not meet hold there. Hold buffers are counted as instances named ``hold*`` in
the ECO stage's DEF.

Release 1.1 against release 1.0
-------------------------------

===========================================  ========================  ========================
Figure                                       1.0 (P11, T20)            1.1 (P15, T31)
===========================================  ========================  ========================
Top placed cells                             139,838                   115,019
Top hold buffers                             14,033                    3,232
Top cell and macro area, utilization         134,055 um2, 64%          132,023 um2, 63%
Top own cell area, sign-off                  23,216 um2                21,184 um2
Top routed wire, sign-off                    2,019 mm                  1,456 mm
Top global route overflow                    2,896 tracks              662 tracks
clk_core insertion, SS (derated)             397.7 to 529.0 ps         400.6 to 516.6 ps
clk_core skew, SS / FF (derated)             122.1 / 83.7 ps           103.4 / 74.4 ps
Top setup SS / hold FF, ECO stage            +10.7 / +8.2 ps           +29.8 / +3.2 ps
Top setup SS / hold FF, sign-off             +9.6 / +8.2 ps            +15.0 / +0.2 ps
Flat setup SS / hold FF                      +9.7 / +8.2 ps            +10.1 / +0.4 ps
Top cell power, full load / idle (TT)        58.107 / 32.149 mW        56.624 / 31.874 mW
Engine power, full load; idle; quarter       314.262 mW; 10.45%;       318.078 mW; 10.25%;
                                             33.84%                    33.73%
Partition placed cells, hold buffers         74,725, 1,741             75,973, 1,269
Partition die, utilization                   24,798 um2, 57.5%         24,798 um2, 58.2%
Partition setup SS / hold FF, sign-off       +19.8 / +12.0 ps          +25.1 / +11.7 ps
Partition clk_core skew SS / FF              69.7 / 46.7 ps            69.7 / 50.6 ps
IR stand-in, top (VDD / VSS of 0.63 V)       2.113 / 2.054% (T20, as   1.678 / 1.638%
                                             the stand-in now reads)
IR stand-in, partition                       0.542 / 0.457%            0.554 / 1.065% (P15)
IR stand-in, both levels                     2.655 / 2.512%            2.232 / 2.703%
===========================================  ========================  ========================

Power figures are ``make power-figures`` with the sign-off command's TT
parasitics and the power bench's activity on the final netlists of P15 and
T31 (T30 read 56.623 and 31.873 mW for the top's cells). The top's own cell
area and routed wire are the sign-off records of runs T20 and T31. The top's own cells
draw 2.6% less at full load, and the engine 1.2% more, because the
partition's netlist is larger. No SRAM is enabled while idle. The top's
hold buffers are under a third of T20's (4,678) at 3,232.

The partition's IR stand-in reads 6.71 mV (1.065%) on VSS at P15, over its
1% share, at the SRAMs' clock buffer ``clkbuf_macro_5``. The sign-off
command's IR check reads the same point at 3.94 mV (0.56%) and passes. The
check stays failed in ``make ir-estimate-final``. The top's stand-in was run
apart on the partition's map and reads within its 2% share.

The cause, read from the stand-in's voltage map and the routed DEF of P15:
the buffer (``BUFx12f``, 0.043 mW at full load, 0.054 mW at 1.25 times, some
fifty times a mean cell's) stands at x = 84.13 um, at the west end of the
VSS rail at y = 133.38 um, which starts at 83.54 um beside the east edge of
the bank column of ``gen_bank[4]`` and ``[5]``. The M5 VSS stripe nearest to
that edge lies at 83.46 um, just west of the rail's start, so it gets no via
to the rail, and the rail's first M2-to-M5 via stack is at 85.62 um, 1.5 um
east of the buffer. The VDD stripe at 83.65 um falls on the rail, which is
why VDD reads 0.554% there. Along that VSS rail the map reads 6.15 mV at its
west end, 2.20 mV at 85 um and 0.56 mV at 89 um, against 1.59 and 1.33 mV on
the VSS rails 0.54 um below and above, which carry no such cell at their
ends. ``clkbuf_macro_4`` stands at the same spot by the bank row above
(84.13, 166.86 um) and reads 5.83 mV. P11's worst VSS point read 2.88 mV;
where P11 placed its macro clock buffers was not compared.

A probe on a copy of P15's routed database moved ``clkbuf_macro_5`` and
``clkbuf_macro_4`` 2.16 um east (to x = 85.81 um, over the rail's first via
stack) with nothing else changed, no legalization and no routing, and ran the
partition's stand-in on it with the same power file: 3.80 mV (0.603%) on VDD
and 3.48 mV (0.552%) on VSS, within the 1% share, the worst point of both
rails now at ``clkbuf_macro_5``. Keeping those buffers 2 um from a rail's dead
end, or a VSS stripe or via column at that edge, would address it; both
change the partition and were not made in this release.

Not run or not met in this release:

* The whole sign-off run of the top on T30 stopped on a full disk after
  twelve checks had passed. The whole run on T31 gave SIGNOFF OPEN with 28
  checks passed and the IR check open on its ``tool:`` row (sign-off
  record). The release run of 1.1 on a clean checkout has not been made.
* The partition's IR stand-in over its share (above).
* The top's clock skew by the project's check (section "Clock tree and
  skew"), listed.

Scan restitch after placement at the top
----------------------------------------

With ``scan_restitch`` set, the top's chains are stitched after the first
placement, taken apart for the timing-driven placement and stitched anew in
the order of the final places. Run T18 did this and read -256.2 ps at global
route, against -80.1 ps for T19 without it. The case was run again on the
netlists and partition views of release 1.0, through global route only, at
four threads. The release's own settings gave exactly the release's figures
at that thread count, so the first column below is the release top.

Cause
~~~~~

The restitch orders the chains as the first stitch does. Each half strip of a chain
takes its clock groups in the order of their mean height, and the flops of a
group by height alone. After the first stitch this order costs little,
because the timing-driven placement that follows moves the registers to
shorten the scan wires. After the last placement nothing does, and in a dense
half strip every hop crosses a random part of its width. The scan wire,
counted from each SI pin to the driver of its net, grew from 399 mm to
587 mm, almost all of it east-west (546 mm against 33 mm north-south).

Most of the growth lands in the band under the partitions (y = 120 to
200 um), which holds about 15,800 of the 35,216 scan flops, among them the drain's
link registers. The result buses run east-west through the same band, from
the partitions' result ports to the drain. East-west scan wire in the band
rose from 36 mm to 154 mm, and the horizontal overflow in the band's
congestion report from 344 to 17,144 tracks. The router led the result nets
around it. Long nets inside the band kept their half-perimeter (167 and
169 mm in all), while their global route guides spanned 1.94 times it
against 1.27 in the release. The worst path is of the kind that T18
reported, from ``u_part3`` to a link register of ``g_link[3]``. It has four
nets as in the release, with 284 ps of wire delay against 118 ps:

::

   Cap   Slew  Delay   Time
  46.3  203.7   85.2  901.5 v load_slew16515/Y (BUFx2_ASAP7_75t_SL)
        324.9   93.7  995.2 v rebuffer18759/A (BUFx2_ASAP7_75t_SL)
  52.7  234.0  101.6 1096.8 v rebuffer18759/Y (BUFx2_ASAP7_75t_SL)
        445.0  137.7 1234.6 v remap17960/B1 (AO22x1_ASAP7_75t_L)
                     -208.4   slack (VIOLATED)

The last net has a half-perimeter of 91.5 um and a route of 178 guides, where
the matching net of the release has 106.6 um and 18 guides. Repair on the
global routes then made things worse. It put 25,760 buffers into the crowded
band (16,910 in the release), the overflow rose to 40,005 tracks and the
slack fell to -235.1 ps.

Other causes were ruled out. All 35,216 flops are chained, the result nets
keep their drivers and their half-perimeter, and legalization moved no cell
more than 18.3 um (17.2 um in the release). A new session on the saved tree
stage reads the same -208.4 ps, so no timing or parasitics left stale by the
netlist edit are involved. The check for unconstrained endpoints reported
none in any of the three runs.

Fix
~~~

The restitch now takes the flops of each clock group in rows of 4.32 um
(16 placement rows), east and west in turn (``scan_row_band`` in each block's
settings). The groups keep their order by mean height, so neighbours on
different gated branches stay as rare as before. A height of 0 keeps the
plain order, which the partition keeps until its own run is repeated.

The row height was chosen by counting flop-to-flop chain length on the
placed restitch. Plain height order gave 502 mm, and rows of 2.16, 4.32 and
8.64 um gave 174, 158 and 165 mm. The same rows without the clock groups gave
65 mm, because the flops of one group, such as the 10,404 on the clock
port's own net, are spread over the whole height of a strip.

=========================================  ===================  ===================  ===================
Figure                                     Release 1.0          Restitch, height     Restitch, rows
                                                                order                of 4.32 um
=========================================  ===================  ===================  ===================
Setup SS, placement                        +2.3 ps              +4.4 ps              -62.0 ps
Setup SS, tree stage                       -48.3 ps             -38.8 ps             -49.7 ps
Setup SS, global route                     -103.2 ps            -208.4 ps            -62.6 ps
Setup TNS SS, global route                 -4.46 ns             -89.37 ns            -8.81 ns
Setup SS after repair                      -53.9 ps             -235.1 ps            +4.2 ps
Setup TNS SS after repair                  -2.46 ns             -275.99 ns           0
Hold FF after repair                       -9.3 ps              -36.1 ps             -5.3 ps
Link first stage registers failing         0 (worst +30.9 ps)   115 (worst -208.4)   0 (worst +28.9 ps)
Overflow of the first routes               159,293 tracks       389,373 tracks       57,061 tracks
Overflow after global route                2,896 tracks         7,234 tracks         3,152 tracks
Overflow after repair                      4,174 tracks         40,005 tracks        2,400 tracks
Global route wire length                   2,246,886 um         2,668,068 um         1,719,113 um
Scan wire, SI pin to driver                399 mm               587 mm               168 mm
East-west scan wire in the band            36 mm                154 mm               40 mm
=========================================  ===================  ===================  ===================

Slacks are from ``reports/route_summary.txt`` and the stage reports.
Overflow and wire length are the router's own lines. Link registers are the
2,054 ``data_stage1_q`` endpoints, timed on the global routes before repair.

For the planned ordered restitch the same rule holds. The order inside each
clock branch has to follow the rows (or nearest neighbours), not the height
alone, because no placement follows it. The branches of a built tree are
more compact than the pre-tree gate groups, so the chains should come out
shorter still. The east-west scan wire in the band under the partitions is a
quick check to compare against the first stitch before routing.

Open points
~~~~~~~~~~~

* The placement stage of the row run failed ``make check-top-slack`` at
  -62.0 ps. Its repair stopped at -56.7 ps, taking the target to be out of
  reach, on paths from the output FIFO's read pointer synchronizer to the
  head registers of ``g_link[1]``. Repair on the global routes closed them.
  The other two runs closed this stage, and the cause was not looked into.
* Only one row height was run. Detailed route, the ECO stage, routed hold
  and sign-off were not run, and the partition was not rebuilt.
* Hold on the scan paths was not checked beyond the global route's figures,
  and no shift simulation was run on the new order. Both were done later on
  the netlists of release 1.1 (runs T24 to T31 and the sign-off record). The floorplan check
  traced all eight chains (35,216 of 35,216 flops).

Hold buffers of run T20 by class
--------------------------------

The top of run T20 has 14,033 hold buffers (instances named ``hold*`` in the
final DEF) among 139,838 placed cells. They were classified by
``make check-top-hold-classes`` on the ECO stage's database at FF, with the
flow mode's constraints and derates, under which the tree stage repairs
hold (the functional mode's constraints give the same table on T20). Each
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

Top IR stand-in from the partitions' own layout
-----------------------------------------------

The sign-off command's IR check ties each partition's current to the centre
of each of its M6 supply pin stripes, and its row in ``signoff/pending``
stands as a ``tool:`` row. The project's estimate stood in for it with each
partition drawn as one macro's power, and read the top at 6.64 mV on VDD and
7.05 mV on VSS of 0.63 V (runs P11 and T20). A probe outside the repository,
with the command's layer resistances and each partition's current placed by
its own layout, read 12.06 mV on VDD at 0.7 V. The stand-in now follows the
layout and the kit, and its runs below are on copies of the release 1.0
layouts (P11 and T20) at four threads.

Stand-in
~~~~~~~~

``scripts/ir_feed_map.tcl`` reads the routed partition and its full-load cell
figures. Each cell's power, times 1.25, goes to the nearest crossing of the
partition's M5 straps with its M6 pins, where the partition's own grid feeds
those pins. A bank SRAM's 3.5 mW times 1.25 is shared among the crossings over
its outline, because its M4 pins join the M5 straps there. Of the 2,613
crossings a net, 2,347 on VDD and 2,348 on VSS carry current, 115.243 mW on
each net, which is the total of the partition's own estimate.

At the top, ``scripts/ir_estimate.tcl`` turns each partition's M6 pins into
plain wires of the top and puts a tap cell with a small M6 pin on every point
of the map, drawing that point's share. The top is fed at the points of
``signoff/ope_top_sources.toml``, ten along each M9 strap under a bump, each a
2 um square. M8 and M9 take the command's 0.401 ohm a square. The supply is
0.63 V, the slow corner of the specification, and the limits are those of
``signoff/ope_top.limits.toml`` (2% for the top) with the partition's 1% for
the engine's 3%. A level over its share or the engine over its sum fails the
run, and so does a map that places a power other than the partition
estimate's, a map of another block, a missing net or an unread line.

``make ir-estimate-final`` runs both levels, and ``make signoff`` runs it
among its run checks. The partition's run is unchanged, at 3.414 mV on VDD
and 2.880 mV on VSS (0.542% and 0.457%). The feed map takes about 2 s and the
top about 20 s, with two analyses of about 6 s each.

Figure by figure
~~~~~~~~~~~~~~~~

Each row changes one input of the row before, on the T20 layout, top alone,
at 1.25 times full load (583.6 mW) unless stated.

======  ===================================================  ==========  ==========  ==================
Step    Inputs                                               VDD (mV)    VSS (mV)    % of supply
======  ===================================================  ==========  ==========  ==================
1       Estimate as committed: each partition one macro's    6.64        7.05        1.054 / 1.118
        power, M8 and M9 at 0.336 and 0.356 ohm a square,
        one 16 um source a bump, 0.63 V
2       M8 and M9 at the command's 0.401 ohm a square        7.22        7.86        1.146 / 1.248
3       Fed at the committed points, ten a strap             7.87        7.92        1.250 / 1.258
4       Each partition's current at its M5 to M6 crossings   13.31       12.94       2.113 / 2.054
        (the stand-in)
5       Step 4 at 0.7 V                                      11.98       11.65       1.712 / 1.664
6       Step 5 with each partition's current in equal        26.97       24.97       3.853 / 3.567
        shares at the centres of its 39 pin stripes a net
Cmd     Sign-off command on the release layout, current at   23.65       22.70       3.378 / 3.243
        the pin centres, 525.0 mW of its workload, 0.7 V
======  ===================================================  ==========  ==========  ==================

Steps 5 and 6 give 0.7 V, the command's supply, and the last column is the
share of the row's own supply. The probe's record read 12.06 and 11.06 mV
for step 5 and 24.75 and 23.88 mV for step 6.

* Layer and via resistances. M1 to M7 and V1 to V8 are the platform's
  figures in both models. The command states them a square, which is the
  platform's figure per length times the layer's width (M7: 12.53 ohm/um
  times 0.032 um, 0.401 ohm a square). The platform gives M8 and M9 none.
  The project took the extraction rules' 8.4e-3 and 8.9e-3 kohm/um (0.336
  and 0.356 ohm a square), while the command's run on the release layout sets
  M8, M9 and the pad layer to M7's 0.401 ohm a square and V9 to V8's 6.3 ohm.
  The stand-in takes the command's figure (``IR_UPPER_RC`` in the Makefile,
  which names the rules' figure beside it), because a stand-in must not be
  kinder than the check it replaces. It costs 0.6 to 0.8 mV on T20, with the
  current at the crossings 13.31 and 12.94 mV against 12.48 and 12.17 mV with
  the rules' figures.
* Where each partition's current enters. As one macro's power, 115.2 mW a
  partition enters the top's grid over the partition's pins as a whole, and
  none of it runs along the M6 pins to the nearest M7 strap. Placed at the
  crossings where the partition's grid feeds its pins, the bank columns at
  the partition edges draw their current along up to 9 um of M6. This is the
  largest step, 5.4 mV on VDD and 5.0 mV on VSS. The command puts the whole
  current on the 39 stripe centres of a net, a line down the middle of each
  partition, which doubles the drop again (step 6).
* Power. Both project models take 583.6 mW: the cells of both final netlists
  at their full-load figures at TT, 3.5 mW a bank SRAM and 5 mW a staging
  SRAM, all times 1.25. The command takes the power of its own workload,
  525.0 mW, with 110.8 mW a partition against 115.2 mW here.
* Supply. The same power at 0.63 V draws 11% more current than at 0.7 V, so
  the drop in millivolts rises by 1.11 (13.31 against 11.98 mV) and its share
  of the supply by 1.23. The specification sets the limit at the slow
  corner's 0.63 V, which the stand-in uses.
* Bump feed. One 16 um source a bump against ten 2 um points along each strap
  under it adds 0.65 and 0.06 mV with the macro model, and 0.35 and 0.25 mV
  with the current at the crossings (12.96 and 12.69 mV fed a bump at a time).

Bad input
~~~~~~~~~

The routed top's run was given a feed map with its VSS lines removed, a map
that places no current on one net. It stopped before any analysis::

    Error: ir_estimate.tcl, 104 ir: build/ope_part/ir_feeds.txt places 0.000 mW
    on VSS, where the partition's estimate drew 115.243 mW

``make ir-estimate-power`` ended with exit 2, and passed again with the real
map. On T20 itself the stand-in fails on the share, as it should::

    Error: ir_estimate.tcl, 476 ir: drop over the limit on ope_top VDD, ope_top VSS

Grid at the partition edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On T20 the stand-in read the top over its 2% share on both rails. Every
worst point of the voltage map lies on a bank column at a partition edge: on
VDD the left edge of ``u_part1`` (13.31 mV at x = 160.7 um, 1.6 um inside the
edge, 12.3 to 13.3 mV along the bank rows), then the right edge of
``u_part3``; on VSS the left edge of ``u_part1`` and both edges of
``u_part2``. The regular M7 straps, at an 8.704 um pitch, fall at a
different place on each partition. Of the sixteen edge and net pairs, only
the left edge of ``u_part0`` on VDD has a strap wholly on the pins within
2 um of the edge (1.76 um). The others stand 4.99 to 9.71 um in, and the straps
nearer to an edge lie beyond the ends of the pins, which start 1.08 um inside
it, or overlap them by 0.2 um or less.

``flow/ope_top/floorplan.tcl`` now gives each partition edge one M7 strap of
each net whose regular strap is more than 2 um in from the end of the pins.
The strap lies over the end of the pins and moves inwards until it clears
the regular straps by their own spacing (0.288 um). Fifteen straps were
added, 0.544 um wide and over the whole height of the core like the regular
ones. The left edge of ``u_part0`` already had a VDD strap. The partitions'
pins are unchanged. The top was rebuilt from the floorplan on, from T20's
netlist and partition views, and the same rebuild without the change gave
T20's layout byte for byte.

=================================  =====================  =====================
Figure                             T20                    T20, edge straps
=================================  =====================  =====================
Old estimate, VDD / VSS            6.64 / 7.05 mV         6.28 / 6.67 mV
Stand-in, VDD / VSS                13.31 / 12.94 mV       10.51 / 10.36 mV
Stand-in, share of 0.63 V          2.113% / 2.054%        1.669% / 1.645%
Engine, VDD / VSS                  2.655% / 2.512%        2.210% / 2.102%
Stand-in at 0.7 V, VDD / VSS       11.98 / 11.65 mV       9.46 / 9.33 mV
M7 straps, VDD / VSS               72 / 73                79 / 81
Setup SS / FF after the ECO stage  +10.7 / +162.9 ps      +1.9 / +197.1 ps
Hold SS / FF after the ECO stage   +20.4 / +8.2 ps        +21.5 / +7.3 ps
Setup SS after routing             +0.8 ps                +2.5 ps
clk_core skew SS / FF (derated)    122.1 / 83.7 ps        134.2 / 88.5 ps
Router violations, unrouted nets   0, 0                   0, 0
=================================  =====================  =====================

The worst points move into the partitions, to the middle bank columns of
``u_part3`` on VDD (10.51 mV) and the left bank column of ``u_part0`` on VSS
(10.36 mV). The straps change the placement, and so the netlist from the
placement on. Routing stays clean, and setup and hold are met at both
corners. The ECO round reached +1.9 ps at SS against +10.7 ps on T20, below
the 10 ps margin that the stage aims at, with the worst path in the top's own
logic (the output FIFO's read pointer synchronizer to a drain link register),
away from the new straps. The routed stage before it was better than T20's.
The clock tree of the new placement is 12 ps more skewed at SS, which the
pending row of the top's clk_core skew covers only with T20's figures. The
top's rebuild took 7 min 10 s from the floorplan at four threads.

Not checked
~~~~~~~~~~~

* The sign-off command's slack and IR checks on the layout with the edge
  straps. Its reading of sign-off extraction can take the +1.9 ps below zero.
* Full-load power figures of the new layout. Its top cells took T20's
  figures by instance name, and the 808,135 renamed or new instances
  (798,176 of them fillers) the mean of their cell type, 3.96 mW in all. The top's
  cells drew 71.59 mW against 72.63 mW on T20.
* The partition's own M5 mesh between its pin stripes is left out of the top's
  model, which errs high. Each crossing's M5 to M6 via belongs to the
  partition's share.
* One copy's power map (``u_part3``, 64.19 mW of cells, the highest of the
  four) stands for all four partitions.
* Current density, as before.

The command's own reading of run T31
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ope_top.toml --only ir -j 4`` on T31 (44 minutes,
signoff 1.6d) left the check open on its ``tool:`` row, with the readings::

    fail drop/VDD: 3.4059 % (at most 2), 23.8 mV at u_part2 (390.096, 253.347) [open: tool: ...]
    fail drop/VSS: 3.2447 % (at most 2), 22.7 mV at u_part2 (390.096, 252.963) [open: tool: ...]

The worst points are the same terminals as on T20 (3.3784% and 3.2406%),
where the command puts u_part2's current on its centre line. The edge straps
do not reach them. The command still feeds a partition's current at its pin
centres, so the row stays, restated with these figures.
