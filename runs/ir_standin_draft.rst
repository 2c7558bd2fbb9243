Top IR stand-in from the partitions' own layout
===============================================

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
--------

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
----------------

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
---------

The routed top's run was given a feed map with its VSS lines removed, a map
that places no current on one net. It stopped before any analysis::

    Error: ir_estimate.tcl, 104 ir: build/ope_part/ir_feeds.txt places 0.000 mW
    on VSS, where the partition's estimate drew 115.243 mW

``make ir-estimate-power`` ended with exit 2, and passed again with the real
map. On T20 itself the stand-in fails on the share, as it should::

    Error: ir_estimate.tcl, 476 ir: drop over the limit on ope_top VDD, ope_top VSS

Grid at the partition edges
---------------------------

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
-----------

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
