Top scan restitch after placement
=================================

With ``scan_restitch`` set, the top's chains are stitched after the first
placement, taken apart for the timing-driven placement and stitched anew in
the order of the final places. Run T18 did this and read -256.2 ps at global
route, against -80.1 ps for T19 without it. The case was run again on the
netlists and partition views of release 1.0, through global route only, at
four threads. The release's own settings gave exactly the release's figures
at that thread count, so the first column below is the release top.

Cause
-----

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
---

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
-----------

* The placement stage of the row run failed ``make check-top-slack`` at
  -62.0 ps. Its repair stopped at -56.7 ps, taking the target to be out of
  reach, on paths from the output FIFO's read pointer synchronizer to the
  head registers of ``g_link[1]``. Repair on the global routes closed them.
  The other two runs closed this stage, and the cause was not looked into.
* Only one row height was run. Detailed route, the ECO stage, routed hold
  and sign-off were not run, and the partition was not rebuilt.
* Hold on the scan paths was not checked beyond the global route's figures,
  and no shift simulation was run on the new order. The floorplan check
  traced all eight chains (35,216 of 35,216 flops).
