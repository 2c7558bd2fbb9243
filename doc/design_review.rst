Denizli-OPE design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by reading the plan and the
requirements. Each row below is a failing case that held for the plan, with
the change that answers it and the test or run that covers it. Rows D1 to D10
come from the first round, D11 to D13 from the second, and D14 to D21 from a
review of the changed scan, power and floorplan sections at closure. Rows
D22 to D27 come from a review of the changed clocking, scan and power
sections of release 1.1 by a reviewer who had only the requirements and the
changed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The throughput budget left out the tile turnover. A 60-step tile at 79%
       crossbar efficiency computes in about 4,860 cycles, and a drain of
       1,024 cycles a partition, one partition at a time, gave 36 to 39
       products a cycle against the 40 required.
     - high
     - A result link carries 8 sums a beat, and the result packet takes the
       partitions in turn so that all four drain together at the rate of the
       output stream. The sustained run is two back-to-back 64-step tiles with
       the turnover inside the window. The performance model of the whole
       engine must show 68% of peak before the arbitration is built.
     - performance model record; bench run ``workload``
       (``FIGURE sustained_peak_pct``)
   * - D2
     - The hazard rules missed one slot in flight. With grants at t and t + 3
       on one address, the second operation read the SRAM before the first
       wrote it and added onto the stale sum, so a product was lost.
     - high
     - The crossbar output drives the read address (XR), the adder has four
       stages, and every distance is covered by the step rule or a named
       forward, as the hazard table in the plan gives.
     - bench run ``repeat`` (distances 1 to 8); assertion on step order per
       address in every bank pipeline
   * - D3
     - Bank sums were never cleared after reset. The first tile after power-up
       or a core reset added onto the unknown contents, and the kit's register
       file model also ORs every write into the old word.
     - high
     - The partition writes zeros over every bank word after each reset release
       and returns no credit before that. The project's own SRAM models use
       plain writes.
     - reset runs (first tile after each release); gate simulation from all ones
   * - D4
     - The synchronous reset never reached a gated partition. The root gate
       closed before the reset had crossed the spine stages.
     - high
     - The reset at every spine stage is ORed into each root-gate enable.
     - four-state simulation with no unknown control output after reset; run
       ``reset_core``
   * - D5
     - An empty step broke the order of steps at a bank. Steps 10 and 12 hit
       row 5, column 7 and step 11 had no product in the partition, so the
       parity of step 12 equalled that of step 10 and step 12 was granted
       first (2^24 + 1.0 + 2.0 gave 16777220 instead of 16777218).
     - high
     - A feeder skips a step without a product for its partition, so step
       numbers and parities count only steps with work.
     - bench run ``repeat`` with that exact case
   * - D6
     - A lone core reset broke the stream framing. The fabric side learned of
       it late, accepted beats and lost them, and a result packet cut in the
       middle never got ``out_last``.
     - medium
     - A fabric-side in-packet bit that only the fabric reset clears, the cut
       input packet dropped through its ``in_last``, and a closing beat for a
       cut result packet.
     - bench run ``reset_core`` with the reset at every beat of a packet
   * - D7
     - One configuration served two live tiles. Partition 0 drained and started
       tile T + 1 while partition 3 still worked on tile T.
     - medium
     - The configuration travels with its tile in the staging half, and each
       feeder hands it to its partition at that partition's tile boundary.
     - bench run ``two_tiles``
   * - D8
     - The top's share of the IR budget cannot be met with one M8 or M9 strap
       per bump pitch. At about 5 W/mm2 a sparse mesh dropped 38 to 192 mV
       against 12.6 mV.
     - high
     - A dense M8 and M9 mesh, power straps on M7 over the partitions, and a
       drop analysis with real bump sources on the first floorplan.
     - IR estimate on the first floorplan; own IR script; sign-off ir
   * - D9
     - The gate budget was about 1.5 times optimistic. The arbitration loop
       needed about 650 ps, and a three-stage FP32 adder would have needed SLVT
       on far more than 28% of the cells.
     - medium
     - 30 ps a LVT level, request matrix and eligibility registered one cycle
       ahead, and four adder stages.
     - placed timing at SS; SLVT share script
   * - D10
     - The partition outline was sized before scan, taps, clock tree and
       repair, so 57% at synthesis became about 68% at the end.
     - high
     - The outline follows from the synthesized area with the scan swap and an
       allowance for taps, tree and repair.
     - floorplan check script in CI on the placed layout
   * - D11
     - Two sums share each SRAM word, but hazards were checked on the 8-bit sum
       address. Products at addresses 2 and 3 of one bank, granted in cycles 0
       and 1, both read the word before either wrote it, so the second write
       restored the old sum at address 2. With half-word writes the read at
       distance 6 still meets the write of the same word at one edge.
     - high
     - Hazards are checked on the 7-bit word. Each operation carries the
       neighbouring sum, refreshed from every write to its word, and writes the
       whole word. The word written in the previous cycle replaces read data
       that meets a write. The SRAM model returns corrupted data on such a
       collision so that a missing forward shows.
     - bench run ``repeat`` (neighbouring sums at distances 1 to 8); SRAM
       model collision check in the primitives bench
   * - D12
     - A lone core reset dropped ``in_ready`` and ``out_valid`` asynchronously
       to ``clk_fab``, so the router and the engine could disagree on whether
       a beat was taken, and a beat on offer was withdrawn.
     - high
     - A lone core reset is synchronized into ``clk_fab``. ``in_ready`` and
       ``out_valid`` change only on ``clk_fab`` edges, an offered beat is held
       until taken, and the core stays in reset until the fabric side has
       stopped and both FIFOs are cleared on both sides.
     - bench run ``reset_core`` (port assertions on the handshake)
   * - D13
     - After a lone core reset the engine went on in the middle of a tile.
       The sender kept sending steps, and the engine returned a full result
       that lacked the steps before the reset, with nothing to mark it.
     - high
     - After every reset the engine discards whole packets until a CONFIG
       arrives, and the interrupted tile gives no result.
     - bench run ``reset_core`` (segments after each reset)
   * - D14
     - Wider M8 and M9 straps cut the mesh drop by only a quarter, so the
       top's share holds only if each bump feeds its straps along its whole
       16 um, and the command's IR check must still be run on the top.
     - high
     - Straps of 2.0 um at 6.0 um and ten feed points along each strap under
       a bump. The command's placement of a partition's current at its pin
       centres is listed as a ``tool:`` row, and the project's estimate stands
       in. Not closed.
     - ``make ir-estimate-final`` on runs P11 and T20 (top 1.054% and
       1.118%); the command's ir check of run T20 (3.38% and 3.24%, open on
       its ``tool:`` row); the probe of T20 with the current as drawn (1.72%
       and 1.58%, Closure runs)
   * - D15
     - If the root gates and the gates inside the partitions followed only
       their functional enables, an idle partition's chains would not shift.
     - high
     - Every clock gate takes ``scan_en`` on its test enable, the root gates
       included, with no logic added to the enable path.
     - ``make scan-top`` (all 40 chains shift on the final netlists)
   * - D16
     - The top's global route ends with overflow, and the partition's
       equation uses a south band of 140 um where the bands add up to 168 um,
       so the top is 1.83 times as wide as high rather than 2.
     - high
     - The overflow is left to detailed routing, which ends with no
       violation and no unrouted net. The band figure is not changed at
       closure, and the aspect of 1.83 stands as "about 2:1". Not closed.
     - ``make check-top-route`` and sign-off routing of run T20
   * - D17
     - The die meets its goal only in a narrow band of utilization, and a
       slightly larger synthesis would round the width up past the goal. The
       aim was described as leaving taps out, while the formula counts them.
     - medium
     - The RTL is frozen, so the synthesized area no longer moves. The plan
       now says that the aim counts taps. The sign-off goal holds the die to
       24,900 um2, and ``make check-part-cells`` holds utilization to 57% within
       3 points.
     - sign-off goals of run P11 (24,798 um2); ``make check-part-cells``
   * - D18
     - Stitching in final placement order could mix flops of different gated
       branches, and the growth figure came from a run with the old stitch.
     - medium
     - The second stitch uses the same ordering as the first, which keeps the
       flops behind one clock gate together in each half of a strip. Run P11
       measured the layout with the new stitch.
     - run P11 (57.6%, 1,741 hold buffers); ``make scan-part``
   * - D19
     - The two levels' shares add up only if both model the boundary alike,
       so both drops could pass while their sum at a bank does not.
     - medium
     - The estimate of the top carries each partition's drop and adds it to
       its own at the top's worst point for the engine's figure.
     - ``make ir-estimate-final`` (engine line)
   * - D20
     - Leaving the long scan paths to the shift mode is sound only when
       transitions are launched on capture.
     - medium
     - The capture mode holds ``scan_en`` at 0 by case analysis, so scan
       inputs are not timed there, and the crossing entry names the scan
       inputs into the partitions' chains.
     - sign-off slack and crossings in the capture mode
   * - D21
     - The quarter-load bar depends on the top's own share of full-load power,
       and idle includes the clock trees up to the root gates.
     - low
     - Power is reported for the top and the partitions apart, from the bench
       runs on the final netlists.
     - ``make power-figures``
   * - D22
     - Repairing hold at the top on the tree, with estimated wires, could pad
       the stream inputs by up to the 61 ps that the global routes once read
       short, more than their setup budget at SS carries once routing
       needs less.
     - high
     - Not borne out as stated. The tree stage repaired hold before this
       release too, and global routes still repair none. The repair now pads
       only the ends that miss, and the stream inputs meet setup after
       routing. The plan names the stages.
     - run T31 (ECO stage setup +29.8 ps at SS) and the sign-off slack
       items of every mode (Release 1.1 runs, sign-off record)
   * - D23
     - The top's clock skew reads about 90 ps at SS against 71.4 ps, and the
       plan states the miss with no fix or listing. Its measure also charges
       the derates on the shared trunk, which a launch and capture pair does
       not see.
     - high
     - The plan states the project's measure exactly and that the miss stays
       listed in the pending list with its figure. The run record gives the
       arithmetic that puts the bound out of reach at SS with this measure.
     - ``make check-top-clocks``; pending row of the top's skew
   * - D24
     - The ECO round aims 1 ps of hold in the functional mode only, so ends
       of the shift or capture mode repaired to a fraction of a picosecond
       could read below zero at sign-off.
     - medium
     - Borne out in kind. Flat timing on sign-off's parasitics read hold at
       -0.5 ps in every mode at FF on run T30, at a staging SRAM's address
       input that the flow's extraction read at +1.0 ps or more. The ECO
       round now aims 3 ps of hold (run T31). The earlier repairs run in the
       flow mode, which times scan and functional paths together.
     - ``make flat-timing`` on runs T30 and T31; sign-off slack items
       hold in func, shift and capture at FF
   * - D25
     - The plan's reason for the stream inputs' hold buffers (derates and
       uncertainty) does not fit a port path, whose launch no tree clocks.
     - low
     - The plan gives the minimum input delay (0 from the mean arrival of the
       ``clk_fab`` registers) and the row flops' late-derated latency.
     - ``make check-top-hold-classes`` (branch pairs of the stream inputs)
   * - D26
     - The row order of the top's restitch does not say that a chain still
       never ends on a synchronizer's first stage, nor what a clock group is.
     - low
     - The restitch orders chains through the same procedure as the first
       stitch, which moves such an end flop, and the plan defines the group.
     - ``make scan-top``; sign-off structure and scan checks
   * - D27
     - Fifteen edge straps and 9.7 um of M6 cannot both hold with straps at
       an 8.704 um pitch.
     - low
     - Both hold: the pins start 1.08 um inside the partition edge, so a
       strap that falls just outside them feeds none, and one of the sixteen
       edge and net pairs already had a strap within 2 um. The plan says so.
     - floorplan log line ``edge straps: 15 on M7``; IR stand-in
       (Release 1.1 runs)
