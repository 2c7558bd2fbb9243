Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, and failed as
it should. The bad inputs were made in scratch copies outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_slack.py``
     - the placed partition of run P1 (-80.5 ps) with no pending row
     - FAIL, exit 1; with a row, OPEN
   * - ``scripts/check_floorplan.py``
     - a top placement whose channels were 11.95 to 12.10 um, and the layout
       of run T4 against the data-flow checks (macro pairs, aspect, FIFO
       slices)
     - FAIL on ``partition row`` and on each new check
   * - ``tests/primitives/run.sh``
     - the bank model's collision expected to return the old word
     - FAIL in both simulators, exit 1
   * - ``model/test_ope_model.py``
     - the sum of 2^24, 1.0 and 2.0 expected as 0x4B800002
     - one test failed, 37 passed
   * - the testbench ``tb/ope_tb.sv``
     - a port-only model of the engine, and a replay model with a corrupted
       beat, a missing closing beat, ``in_ready`` falling at the fifth edge,
       a held beat changing and ``in_ready`` rising too late
     - every run failed on the port-only model, and each injected fault was
       reported
   * - the testbench, test-mode reset check
     - the test-mode bypass of the fabric reset synchronizer removed
     - run ``reset_fab`` failed
   * - ``scripts/check_route.py``
     - copies of the routed partition's summary with 3 router violations,
       with the SS setup slack set to -5.2 ps, and with the unrouted-net
       line removed
     - FAIL on the changed line in each, exit 1; the real summary passes
   * - ``scripts/check_cells.py``
     - the routed partition judged at an SLVT bound of 10%, and with a
       pending list that holds a row for its met SLVT share
     - FAIL on the share (12.0% over 10%) and FAIL on the needless row
   * - ``scripts/check_clocks.py``
     - the routed partition's clock report judged at a skew bound of 2% of
       the period, a copy without its FF corner, and the routed top without
       its pending row for the clk_core skew
     - FAIL at both corners (69.6 and 45.7 ps over 14.3 ps), FAIL for
       the missing corner, and FAIL on the top's skew (120.3 and 90.7 ps). Reading the real report beside the output showed
       that the first version took only the last edge pair of each clock; it
       now keeps the largest skew of both
   * - ``tb/xcheck.sh``
     - the top with ``out_last`` taken straight from the output slots, which
       have no reset (the state before the check found it)
     - FAIL, exit 1, ``XCHECK ERROR ... out_last is x`` at each edge from
       the reset's release on
   * - ``scripts/scan_shift.py``
     - a copy of the routed partition's netlist with the scan enable of one
       flop (``act_enable_q[0]``) tied low
     - FAIL, exit 1, mismatches on chain 4 only
   * - ``scripts/ir_estimate.tcl``
     - the routed top's estimate at 1.25 times full-load power held to a
       scratch limits file of 0.1% for the top (``TOP_IR_LIMITS``), which
       makes the engine's bound 1.1%
     - FAIL, exit 1: ``ir: drop summed over the levels is over the limit on
       engine VDD, engine VSS`` at 2.36% and 2.71%; before this, the script
       only marked a rail ``over`` in its report and passed
   * - ``scripts/ir_feed_map.tcl`` and ``scripts/ir_estimate.tcl``, the
       top's IR stand-in
     - the routed top of T20 with the edge straps, given a partition feed
       map without its VSS lines; and T20 itself
     - FAIL, exit 2: ``ir: build/ope_part/ir_feeds.txt places 0.000 mW on
       VSS, where the partition's estimate drew 115.243 mW``; T20 fails on
       the top's 2% share (2.113% and 2.054%)
   * - ``scripts/check_flat.py``
     - a copy of the flat results of runs P9 and T16 with the shift FF
       result removed and the func SS hold set to -4.0 ps
     - FAIL on both missing shift FF lines and on the unlisted hold miss,
       exit 1; the first version, with one row for all flat misses, took
       the new hold miss as open, and now each mode, corner and check has
       its own row
