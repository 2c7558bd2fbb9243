Placement trials
================

The first runs of the real design through placement, at two weight lanes, with
``make flow`` on the commits named in the runs table. Each run reads the
placed report at SS with ideal clocks.

Partition
---------

The first placed partition (P1) missed 714 ps by 159 ps. Its worst paths ran
from the operand registers through the first multiplier stage, a chain of
full-adder cells::

    Startpoint: u_array.op_act_value[32]$_DFFE_PP_
    Endpoint: u_array.gen_row[2].gen_lane[1].u_multiplier.m1_mantissa[15]$_DFF_P_
           -159.2   slack (VIOLATED)

The placement stage had no timing repair. With ``repair_timing`` after the
timing-driven placement (P2) the slack rose to -91.6 ps and the TNS halved.
Barring the full-adder cell in synthesis (P3) gave -125.5 ps, so the cell stays
allowed.

The remaining misses of P2 were paths from ``scan_en``, which the flow timed at
the functional period with the port budget of 400 ps, into the scan enables of
13,310 flops. Its only budget is the shift mode's (4 ns of 10 ns), so the flow
now takes it at no delay (P4), and the partition meets 714 ps at placement
with 11 ps to spare.

Top
---

The first placed top (T2) missed by 405 ps, on the same ``scan_en`` paths into
the partitions' pins. With that fixed (T4) the worst paths were:

============================================  =========================  ========
Start                                         End                        Slack
============================================  =========================  ========
``u_part0`` (scan chain 0)                    ``scan_out[0]``            -165.2
``u_distribution.gen_link[2].u_feeder``       spine ``wgt_q``            -112.3
``rst_fab_n``                                 ``in_ready``               -20.6
============================================  =========================  ========

* The scan outputs carry the last flop of a chain, which only the shift mode
  samples, so the other modes now keep only their hold check (see the plan's
  timing exceptions).
* The feeder formed each beat from its beat counter through the rank select
  and the value window in one cycle. The select now spans two cycles, and
  those paths have 36 ps to spare.
* The reset path is the asynchronous fall of ``in_ready``. It is left to the
  placement of the reset synchronizer beside the handshake pins.

The top's logic sat in the middle of the south band, with the far ends empty,
although the pins span the whole edge. The floorplan now follows the data
flow (see the plan, Floorplan): the partition holds its banks in two rows of
four, the top is 2:1, and the FIFO storage is cut into byte slices held over
their pins.

Data-flow floorplan
-------------------

With the new floorplan, the two-cycle feeder select and the scan inputs left
to the shift mode (runs P5 and T5, the CI flow of commit 84fd04d), the
partition keeps 7.4 ps of slack and the top misses by 82.4 ps:

=================================================  ===============================  ========
Start                                              End                              Slack
=================================================  ===============================  ========
``u_decoder.b_counts_q``                           ``u_decoder.remaining_q``        -82.4
``u_distribution.gen_link[3].u_feeder.data_q``     count unit ``sum_q``             -60.4
``u_decoder.a_head_q``                             ``u_decoder.b_counts_q``         -55.8
``u_stream.u_input_fifo.read_gray_q``              ``u_decoder.a_slot_q``           -55.0
=================================================  ===============================  ========

The input FIFO now spans the south edge, so its read select runs out along
the band and the data back to the decoder in the middle. The pictures
``ope_part_place.png`` and ``ope_top_place.png`` show P5 and T5.

Three changes closed the top (run T6, commit f9b36cd):

* A free decoder slot loads the FIFO head on every edge, so its load enable
  depends only on the decoder's own registers.
* The decoder reduces the eight slice popcounts to a sum and a carry word in a
  stage of its own, and the beat count then takes one 8-bit add.
* Each feeder registers its chunk popcounts before the running sums.

==========  ===========  ===========  ==========================================
Run         WNS (ps)     TNS (ps)     Worst path after the change
==========  ===========  ===========  ==========================================
T5          -82.4        -3,152       ``u_decoder.b_counts_q`` to ``remaining_q``
T6          +6.1         0            head select into the slice popcounts
==========  ===========  ===========  ==========================================

Two intermediate runs were worse. Popcounting each slot before the head select
put the long wires from the FIFO band in front of the adders (-133.4 ps), and
a four-stage decoder added about 1,000 flops that disturbed the placement of
the feeders (-137.8 ps). The worst hold at T6 is -1.6 ps with ideal clocks,
to be watched at the clock tree. In T6 both levels met 714 ps at placement,
but the next runs show how thin the top's margin is.

Not checked in these runs: clock trees, routing, hold after the tree, IR drop
on the real netlist.

Margin at the top
-----------------

The clean CI run of commit 492f119 (T7) gave -67.6 ps at the top, where T6 had
given +6.1 ps from the same RTL with an older partition view, so the top's
placement varies by tens of picoseconds from run to run. Its worst paths
were again the decoder's slot select, the drain's beat select into the output
FIFO's write stage and a feeder's header row count. Commits 4d4273b and 651316b
put plain register stages on those paths and split the staging's header
count, which had missed by 30 ps behind them:

==========  ===================  ==========  ===========  ==========================================
Run         Partition view       WNS (ps)    TNS (ps)     Worst path
==========  ===================  ==========  ===========  ==========================================
T8          of commit 492f119    -135.2      -7,825       a result buffer's row select to the drain's beat register
T9          of commit 84fd04d    -34.1       -2,876       the staging's sealed flag to the decoder's head register enable
==========  ===================  ==========  ===========  ==========================================

The three paths of T7 keep 20 ps or more in both, but each placement brings
up another 513-bit register that is fed across the die in one cycle: the
drain gathers the pair at the head of each partition's result buffer, which
lies under its partition, and the decoder's head register takes its enable
from the staging's ready. Each needs the same treatment, a register at the
far end of the wire with no logic in front of it (a registered head pair in
each result link, a registered ready). The top's placed slack stays open and
is listed as pending.

Commit a3ac54d registers the head pair of each result link under its
partition, so the drain takes a plain register from every link. In the clean
CI flow of that commit (T10) the top meets 714 ps with 4.8 ps to spare and the
partition keeps 14.9 ps. With the older partition view of T9 the same RTL
misses by 36.4 ps on a feeder's header row count, which is within 5% of the
period but shows that the top's margin is still thin. A registered ready from
the staging to the decoder and a registered header row count in the feeders
are the next register stages to add.
