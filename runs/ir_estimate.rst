Static IR estimate
==================

The estimate (``make ir-estimate``) runs on the placed databases of both
levels at SS, with 1.25 times full-load power: 3.5 mW a bank SRAM, 5 mW a
staging SRAM and the cells by ``report_power`` at 0.2 activity. The top is fed
from bumps on a 50 um pitch on M9, and the partition over its M6 supply pins.
The shares are 1% for the partition, 2% for the top and 3% for the two
together (see the plan, Power plan).

Runs
----

All three runs started from commit cea855c. IR1 is that commit as it stands.
IR2 adds the change to the estimate, and IR3 adds the top grid change as
well. Drops are the worst pin of each rail.

=====  =========  =====  ============  =============  =============
Run    Level      mW     VDD           VSS            Share
=====  =========  =====  ============  =============  =============
IR1    ope_part   86.4   17.32 mV      12.08 mV       1%
IR1    ope_top    485.4  65.00 mV      68.13 mV       2%
IR1    engine            82.32 mV      80.21 mV       3%
IR2    ope_part   86.4   1.43 mV       1.40 mV        1%
IR2    ope_top    485.4  5.66 mV       6.19 mV        2%
IR2    engine            7.09 mV       7.59 mV        3%
IR3    ope_part   86.4   1.43 mV       1.40 mV        1%
IR3    ope_top    485.0  6.19 mV       7.25 mV        2%
IR3    engine            7.62 mV       8.65 mV        3%
=====  =========  =====  ============  =============  =============

In IR1 the engine dropped 13.1% on VDD and 12.7% on VSS. IR3 gives 1.21% and
1.37%, with the partition at 0.23% and the top at 0.98% and 1.15%.

Cause
-----

The voltage maps of IR1 put every worst pin on a clock gate::

    ope_top   VDD  65.00 mV  u_distribution.gen_root[3].u_gate.u_icg
    ope_top   VSS  68.13 mV  u_distribution.gen_root[2].u_gate.u_icg
    ope_part  VDD  17.32 mV  gen_bank[1].u_gate.u_icg

Before the clock tree is built, each gate drives all the clock pins behind it
alone. The root gates at the top drive a partition's clock pin, which the
placed partition's view gives 1,752 fF, so each ICGx1 drew about 1.2 mW of
switching power from one cell's M1 rails. Ten microns away from any clock gate
the worst pin of IR1 was at most 1.43 mV in the partition and 6.09 mV at the
top, which is what the grid itself does.

The other suspects were ruled out from the layout:

* In IR1 the partitions' current entered the top over 12,300 M6 to M7 vias
  spread over all four partitions. With only the partitions drawing, 108 mW each,
  the top dropped 6.97 mV.
* Every VDD bump covers two or three M9 straps, and the M7 to M8 and M8 to M9
  crossings all have full via arrays.
* The M8 and M9 figures given to ``set_layer_rc`` are in the same unit as the
  platform's other layers, kilohms per micron of a 0.04 um wire. They come to
  0.34 and 0.36 ohm a square, against 0.40 for M7.

The floorplan log did show a real fault in the top grid. Straps of 1.6 um on
M8 and M9 stood 0.8 um apart, where the kit asks for 1.0 um over long
parallel runs::

    [WARNING PDN-9521] Spacing (0.8000 um) specified for layer M8 is less
    than the 1.0000 um that wires of 642.8160 um length need.

Fix
---

The estimate now moves the switching power of every clock-net driver to the
sinks of that net when the stage has no tree (floorplan and place). That is
where the tree's buffers will draw it. At the top, a root gate's share goes
into its partition, whose current the grid spreads over the partition's M6
pins. The report states how much was moved: 3.4 mW on 16 nets in the
partition and 11.8 mW on 57 nets at the top.

At the top, VDD and VSS on M8 and M9 are now spread evenly over the 6.4 um
pitch, 1.6 um apart. The M7 straps moved from a 4.352 um to an 8.704 um
pitch. They only carry the mesh down to the M6 pins, and the drop barely
depends on them:

============  =========  =========  =============
M7 pitch      Top VDD    Top VSS    M7 tracks
============  =========  =========  =============
4.352 um      5.33 mV    6.19 mV    about 34%
6.528 um      5.87 mV    6.71 mV    about 23%
8.704 um      6.19 mV    7.25 mV    about 17%
============  =========  =========  =============

These trials rebuilt the grid of the IR2 top database with the corrected
M8 and M9 spacing in a separate session, with the placement left as it was.
The partition grid stays as it is. Its worst pins are the bank SRAMs, whose
M4 pins join the grid only where M5 crosses them. Rebuilt the same way with
M5 straps at twice the pitch, the partition dropped 4.41 mV (0.70%), and with
M6 at twice the pitch as well, 14.97 mV (2.38%).

The straps now take about 18% of the M5 tracks and 18% of the M6 tracks in
the partition and in the top's south band, and 17% of the M7 tracks at the
top. The top floorplan of IR3 gives no grid warnings, and ``make check``
passes at both levels. The partition's floorplan still reports 88 M4 to M5
vias left out (PDN-0110), where an M5 strap overlaps a bank's pins by 8 nm.

Not checked
-----------

* Current density. The technology LEF states no limits, and the estimate
  writes no currents.
* The activity. A flat 0.2 with no workload gives 51 mW of cells a partition
  and 84 mW at the top. The workload of the final netlist may draw more, and
  the drop scales with it. The top's 2% share leaves a factor of 1.7.
* The drop at a clock gate once the tree is built. The estimate has not been
  run on the clock tree stage.
* The sign-off IR check, which uses the kit's resistances and the power of the
  final netlist.
