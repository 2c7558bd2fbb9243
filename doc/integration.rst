Denizli-OPE integration notes
=============================

Denizli-OPE goes to chip integration as one hard macro, ``ope_top``
(622.512 x 340.200 um), which holds four instances of the hardened partition
``ope_part`` (146.016 x 169.830 um) in a row along its north edge. Every port
of the engine is on the south edge, where it abuts the NoC router. Signals use
M2 to M7. M8 and M9 carry only the power grid, which is fed from bumps. The
SRAMs are the platform's models (``fakeram_256x128`` and
``fakeregfile_128x64``), which have no layout, so the GDS leaves them as empty
cells that integration fills with the memories' layouts.

The design is not signed off. What is still open is listed at the end. Slacks
through the SRAMs rest on the models' typical-only timing views and are
estimates.

Abutment and pin order
----------------------

The router fixes the engine's pinout. Every top-level port sits on the south edge,
input and output byte lanes alternate from bit 0 at the west end, and the
handshakes are centered, with the clocks, resets and test ports grouped beside
them. ``scripts/pin_order.py`` writes this rule into
``flow/ope_top/pin_order.txt``, one port bit a line from the west end. The
floorplan places the pins from that file, and the hand-off ships it.

=======================  ==================================================
Item                     Value
=======================  ==================================================
Pins                     1,116 signal pins, no supply pins
Shape                    M5, 0.024 x 0.084 um, from the die's south edge
Pitch                    0.528 um
Pin on line i            x = 16.908 + 0.528 i um (i from 0)
Byte lanes 0 to 31       x = 16.908 to 286.716 um
Control group            x = 287.244 to 335.292 um
Byte lanes 32 to 63      x = 335.820 to 605.628 um
=======================  ==================================================

Lane k is ``in_data[8k+7:8k]`` followed by ``out_data[8k+7:8k]``, each bit
0 first. The control group runs ``scan_in[0]`` to ``scan_in[39]``,
``scan_en``, ``scan_mode``, ``clk_fab``, ``rst_fab_n``, the six handshakes
(``in_valid``, ``in_ready``, ``in_last``, ``out_valid``, ``out_ready``,
``out_last``), ``clk_core``, ``rst_core_n``, and ``scan_out[0]`` to
``scan_out[39]``. The handshakes stand at x = 310.476 to 313.116 um. Their
middle lies 0.54 um, about one pitch, east of the die's middle (311.256 um),
because the group holds 44 pins west of them and 42 east.

The router's pins must face the engine's at the same x. Two targets hold the layout
to the file:

- ``make check-top-pins`` checks the file against its generator and the rule,
  then the routed top's pins against the file. Every pin must be on the south
  edge, listed once, and strictly west to east in the file's order.
- ``make test-pin-order`` runs both checks on a copy with byte lane 3 of
  ``in_data`` and ``out_data`` exchanged, and passes only when both report
  FAIL while the committed file passes.

The partitions' ports face the spine inside the macro and need nothing from
integration.

Clocks and port budgets
-----------------------

==========  ================  ==============  ==========  ========================================
Clock       Period            Setup margin    Pin x       Serves
==========  ================  ==============  ==========  ========================================
clk_core    714 ps (1.4 GHz)  21.5 ps         313.644 um  decoder, staging, distribution, drain,
                                                          the four partitions
clk_fab     1,000 ps          30 ps           309.420 um  fabric side of both stream FIFOs
==========  ================  ==============  ==========  ========================================

Hold carries 8 ps of uncertainty on both clocks. In the shift mode both clocks
run at 10 ns.

The two clocks are asynchronous. Integration needs no phase or frequency
relation between them and must time no path between them. Inside the engine
every crossing goes through two-flop synchronizers or FIFO words that a
synchronized pointer qualifies, and the engine's own constraints bound those
paths to 714 ps.

Both clocks enter at the south centre. The insertion delay of the rising edge
at SS on the routed top, from the ECO stage's clock report (run T30), is the
following. The figures carry the 5% early and late derates, and a
partition's clock pin counts with the insertion delay of its timing view.

==========  ==============  ==============  ==========
Clock       Earliest        Latest          Skew
==========  ==============  ==============  ==========
clk_core    400.6 ps        500.3 ps        99.6 ps
clk_fab     278.7 ps        350.4 ps        71.7 ps
==========  ==============  ==============  ==========

Port budgets are given against the clock as it reaches the engine's registers.
The hand-off SDC names the register nearest the mean arrival as
``-reference_pin``, so the router's side is timed with the two clock trees
balanced at the registers.

.. list-table::
   :header-rows: 1
   :widths: 40 10 15 10 25

   * - Ports
     - Clock
     - Max delay
     - Min delay
     - Notes
   * - ``in_valid``, ``in_last``, ``in_data``, ``out_ready``
     - clk_fab
     - 400 ps input
     - 0
     - 4 ns in shift
   * - ``in_ready``, ``out_valid``, ``out_last``, ``out_data``
     - clk_fab
     - 400 ps output
     - 0
     - 4 ns in shift
   * - ``scan_en``, ``scan_mode``, ``scan_in[37:0]``
     - clk_core
     - 400 ps input
     - 0
     - 4 ns in shift; ``scan_en`` and ``scan_in`` setup timed in shift
       only, ``scan_mode`` static
   * - ``scan_out[37:0]``
     - clk_core
     - 400 ps output
     - 0
     - 4 ns in shift; setup timed in shift only
   * - ``scan_in[39:38]``, ``scan_out[39:38]``
     - clk_fab
     - 400 ps
     - 0
     - as the other scan ports
   * - ``rst_core_n``, ``rst_fab_n``
     - none
     - 714 ps inside
     - no hold check
     - held at 1 in shift and capture

The router therefore has 400 ps from its launching register to the engine's input pin
and 400 ps from the engine's output pin to its capturing register. The constraints
load the outputs with 5 fF and drive the inputs with ``BUFx2_ASAP7_75t_R``.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers inside the engine. Both clocks must run while a reset is low,
and each reset must stay low for at least 8 cycles of the slower of the two
clocks: 8 ns at the rated clocks (8 ``clk_fab`` cycles, 11.2 ``clk_core``
cycles). That covers the synchronizer of ``rst_core_n`` into ``clk_fab`` (up
to 3 ``clk_fab`` edges) and the hold request back into the core (up to 3
``clk_core`` edges), so the core is held before the pulse ends.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What the ports do
   * - ``rst_fab_n`` alone, or both
     - The whole engine is reset. ``in_ready`` and ``out_valid`` are 0 at once
       and stay 0 while the reset is low. Packets in flight in both directions
       are lost, and an open result packet is not closed, because the fabric
       that shares this reset restarts its own packets.
   * - ``rst_core_n`` alone
     - ``in_ready`` falls on a ``clk_fab`` edge within 4 cycles, and beats
       taken in between are discarded. Up to the edge at which the engine
       sees the reset (within 4 cycles, and the edge at which ``in_ready``
       falls if it is still high), up to 4 ordinary result beats may still
       be taken, each correct. The result beat on offer after that edge stays
       on offer until it is taken, and one more ordinary beat, also correct,
       may follow it. If a result packet is then open, one closing beat
       follows (all 512 data bits at 1, ``out_last`` high), and ``out_valid``
       then stays 0. The core stays in reset until these beats are taken,
       even when ``rst_core_n`` has risen.
       An input packet that the reset cut is discarded through its
       ``in_last``. The tile in progress gives no result, nor do tiles that
       ended before the reset and whose result packet has not started.

After either reset the engine clears its accumulator banks, so ``in_ready``
stays 0 for at least 128 ``clk_core`` cycles. At the rated clocks it rises
within 300 ns of the later release, or of the taking of the last beat that
holds the core, whichever is later. A beat offered in the first cycle after release waits. The
first packet that the engine uses must be a CONFIG. The receiver discards a
result packet whose last beat is a closing beat.

Test modes
----------

Scan is mux-D with 40 chains, no compression, and no chain mixes clock
domains. The hand-off SDC has one file for each mode.

=========  =========  ===========  ===============================  ===================
Mode       scan_en    scan_mode    Clocks                           Resets
=========  =========  ===========  ===============================  ===================
func       0          0            714 ps and 1,000 ps              free
shift      timed      1            both 10 ns (100 MHz)             both held at 1
capture    0          1            714 ps and 1,000 ps, launch on   both held at 1
                                   capture
=========  =========  ===========  ===============================  ===================

==============  ======================================  ===========  ==================
Chains          Registers                               Clock        Flops a chain
==============  ======================================  ===========  ==================
0 to 31         partition p on chains 8p to 8p + 7      clk_core     1,745 or 1,746
32 to 37        the top's core registers                clk_core     4,920 or 4,921
38 and 39       the top's fabric registers              clk_fab      2,846 or 2,847
==============  ======================================  ===========  ==================

The longest chain needs 4,921 shift cycles, 49.2 us at 100 MHz. For the shift
set-up, ``scan_mode`` and ``scan_en`` are set to 1 with both resets high and
both clocks at 10 ns. Every clock gate has its test enable on ``scan_en``, so
all gated clocks, the partitions' root gates included, run while the chains
shift. In capture ``scan_en`` is 0 and the gates follow their functional
enables. ``scan_en``, ``scan_in`` and ``scan_out`` get 4 ns of the 10 ns shift
cycle outside the engine, each against the clock of the registers that it
serves. ``scan_en`` serves both, so the tester runs both clocks in phase
while shifting. That budget is what the sign-off's shift mode checks: it
leaves ``scan_en`` free and times it from the port to the test enable of
every scan flop and clock gate, for setup and hold. ``scan_mode`` is static
and is held at its value in every mode.

With ``scan_mode`` at 1 the reset synchronizers are bypassed, so a reset acts
at once. The tester must keep both resets high while the chains shift and
capture, and may release a reset only with the clocks stopped or after
``scan_mode`` is back at 0. The two flops of each reset synchronizer are
outside the chains.

Power connection
----------------

The grid is fed from bumps on a 50 um pitch on M9, and the static drop of each
rail must stay within 3% of 0.63 V (18.9 mV) at 1.25 times full-load power,
with 3.5 mW for each bank SRAM and 5 mW for each staging SRAM. The plan shares it
between the levels because their drops add.

- Bumps are 16 um square in a checkerboard of 13 columns and 7 rows. Bump
  (i, j) is centred at x = 11.256 + 50 i um, y = 20.100 + 50 j um, and is VDD
  where i + j is even. That gives 46 VDD and 45 VSS bumps.
- The top has a mesh of 2.0 um straps, the kit's largest width, at a 6.0 um
  pitch on M8 and M9, with VDD and VSS spread evenly over the pitch. M7
  straps (0.544 um, 8.704 um pitch) take it down to the M6 supply pins of
  the partitions and to the M5 and M6 mesh of the south band.
- Each partition has its own M5 and M6 mesh, with its supply pins on M6.

===========  ===============  ============================  ==================================
Level        Share            Sign-off IR check             Project stand-in, 1.25 x full load
===========  ===============  ============================  ==================================
ope_part     1% (6.3 mV)      0.56% (3.94 mV) at the        0.554% VDD, 1.065% VSS
                              sign-off workload (run P15)   (3.49 and 6.71 mV), run P15
ope_top      2% (12.6 mV)     3.41% VDD, 3.24% VSS with     1.678% VDD, 1.638% VSS
                              each partition's current at   (10.57 and 10.32 mV), run T31
                              its pin centres (run T31)
engine       3% (18.9 mV)     not judged by the command     2.232% VDD, 2.703% VSS
===========  ===============  ============================  ==================================

The stand-in is ``make ir-estimate-final``, with each cell at its full-load
power times 1.25 at 0.63 V. Each partition's current enters the top's grid
at the crossings of its own M5 straps with its M6 pins, binned from its
placement, and M8 and M9 take the sign-off command's resistance. The sign-off
IR check feeds each partition's current at the centres of its pin stripes,
a line down the middle of each partition, which the layout does not, so its
reading at the top is not taken as the top's drop. The top's grid has one
M7 strap of each net over the ends of the partitions' M6 pins at 15 of the
16 edge and net pairs, which took the top's stand-in from 2.11% to 1.67% on
the layout of release 1.0. The partition's stand-in reads over its share on
VSS at one SRAM clock buffer (``clkbuf_macro_5``), which stands at the dead
end of a VSS rail 1.5 um from the rail's first via to the M5 straps, and the
engine keeps 0.3% of margin on VSS. Integration should keep the bump map above.

Standard-cell power at TT, from the gate-level runs ``full_load``, ``idle``
and ``quarter`` of the bench on both final netlists with the sign-off runs'
typical parasitics (``make power-figures``, runs P15 and T31), is the
following. The SRAMs are not included. At full load they add 152 mW by the
figures above (32 bank and 8 staging SRAMs).

============  ============  ===============  ==========
State         Engine        Share of full    Limit
============  ============  ===============  ==========
full load     318.1 mW      100%
idle          32.6 mW       10.25%           15%
quarter       107.3 mW      33.73%           45%
============  ============  ===============  ==========

No SRAM enable rose in the idle window.

SRAM black boxes
----------------

The GDS of each level contains the SRAM cells by name, placed with their
position and orientation but empty. Integration must replace each cell with
the memory's layout of the same name, drawn with its origin at the lower left
of the LEF footprint. The top's GDS contains the partition's GDS, so its
``fakeregfile_128x64`` cells sit inside the four ``ope_part`` cells.

==========================  ===============  ===========  ===============================
Cell                        Footprint        Instances    Where
==========================  ===============  ===========  ===============================
``fakeram_256x128``         16.72 x 84.0 um  8            staging, in ``ope_top``
``fakeregfile_128x64``      8.36 x 33.6 um   32           bank SRAMs, 8 in each ``ope_part``
==========================  ===============  ===========  ===============================

The staging SRAMs of ``ope_top``, with their lower-left corners in the top's
coordinates:

=====================================================================  ====================  ======
Instance                                                               Position (um)         Orient
=====================================================================  ====================  ======
``u_distribution.u_staging.gen_half[0].gen_sram[0].u_sram.u_macro``    (201.096, 25.152)     FN
``u_distribution.u_staging.gen_half[1].gen_sram[0].u_sram.u_macro``    (237.816, 25.152)     N
``u_distribution.u_staging.gen_half[0].gen_sram[1].u_sram.u_macro``    (256.716, 25.152)     FN
``u_distribution.u_staging.gen_half[1].gen_sram[1].u_sram.u_macro``    (293.436, 25.152)     N
``u_distribution.u_staging.gen_half[0].gen_sram[2].u_sram.u_macro``    (312.336, 25.152)     FN
``u_distribution.u_staging.gen_half[1].gen_sram[2].u_sram.u_macro``    (349.056, 25.152)     N
``u_distribution.u_staging.gen_half[0].gen_sram[3].u_sram.u_macro``    (367.902, 25.152)     FN
``u_distribution.u_staging.gen_half[1].gen_sram[3].u_sram.u_macro``    (404.622, 25.152)     N
=====================================================================  ====================  ======

The bank SRAMs of each ``ope_part``, in the partition's coordinates. The
partitions stand unrotated with their lower-left corners at y = 169.290 um and
x = 1.152 (``u_part0``), 159.120 (``u_part1``), 317.088 (``u_part2``) and
475.056 um (``u_part3``), so the 32 instances are ``u_partP/gen_bank[B].u_sram.u_macro``
for P from 0 to 3 and B from 0 to 7.

======================================  ====================  ======
Instance                                Position (um)         Orient
======================================  ====================  ======
``gen_bank[0].u_sram.u_macro``          (1.080, 135.024)      FN
``gen_bank[1].u_sram.u_macro``          (1.080, 101.280)      FN
``gen_bank[2].u_sram.u_macro``          (63.568, 135.024)     N
``gen_bank[3].u_sram.u_macro``          (63.568, 101.280)     N
``gen_bank[4].u_sram.u_macro``          (74.088, 135.024)     FN
``gen_bank[5].u_sram.u_macro``          (74.088, 101.280)     FN
``gen_bank[6].u_sram.u_macro``          (136.576, 135.024)    N
``gen_bank[7].u_sram.u_macro``          (136.576, 101.280)    N
======================================  ====================  ======

The instance names are those of the routed netlists. ``make handoff`` fails
when a GDS cell of these models holds a shape, or when the level's own cell
places a model a different number of times than its netlist does.

Hand-off views
--------------

``make handoff`` collects the views of both levels from their final
databases, the routed partition and the top after its ECO stage, in
``build/handoff/ope_part`` and ``build/handoff/ope_top`` (``HANDOFF`` names
another folder).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``<level>.gds``
     - layout, with the SRAM cells empty
   * - ``<level>.v``
     - routed netlist, with fill and tap cells
   * - ``<level>.lef``
     - abstract of the level
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model at SS, TT and FF
   * - ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the routed level, one file for each corner
   * - ``<level>_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - constraints of each mode in plain SDC
   * - ``pin_order.txt``
     - the top's pin order (top only)

The views are rebuilt only when their inputs change. Each Liberty view is
written in its own session at its own corner, and the SS session also writes
the LEF. The flow extracts every corner with the platform's single rule set,
so the three SPEF files carry the same parasitics and the corner lies in the
Liberty view. The mode SDC files are written by the timer from the routed
database, without the project's helper scripts. Before the files are
collected the routed top's pins are checked against the pin-order file, and
afterwards ``scripts/check_handoff.py`` fails the target on a missing or empty
view, a file that does not open as its format, a pin-order copy that differs
from the committed file, or an SRAM cell that is not an empty black box.

What is open
------------

- Sign-off. The partition is signed off in release 1.0 (release run, SIGNOFF
  PASS with 29 checks passed), and its 1.1 layout (run P15) passed a whole
  recording run with 28 checks, again with the shift mode that times
  ``scan_en`` (commit 97c4ed5). The top is not signed off: the release run
  of 1.0 failed on the IR check alone, on its ``tool:`` row, and release
  1.1's top (run T31) gave SIGNOFF OPEN in its whole recording run, with 28
  checks passed and the IR check open on that row. That run held ``scan_en``
  constant. With the shift mode that times it (the constraints of commit
  789b45d), the partition passed a whole run again, and the top passed a run
  of the nine checks that read the constraints (the timing checks, the
  crossing check and the constraint audits); the top's whole run with those
  constraints was stopped before its IR and routing checks had ended, and
  those two checks, which do not read the constraints, last ended in the
  top's whole recording run. The project's own check times all of the top's
  test enables from the port with positive slack. The top's layout is now
  run T32, T31 with the grid's narrow VSS strap east of ``u_part3`` carried
  over the M8 straps that it ends on, which mends a V7 enclosure fault. On
  T32 the command's placement, grid, macro, routing, LVS, DRC and levels
  checks passed and its IR check read as on T31; its timing and constraint
  checks were not run again, since the netlist, placement and signal wiring
  are T31's.
- IR drop. The sign-off command's IR check at the top stays open in
  ``signoff/pending`` as a ``tool:`` row. The stand-in reads the top within
  its share, and the partition over its share on VSS at one SRAM clock
  buffer (1.065%), which stands at the dead end of a VSS rail; moved onto
  the rail's first via in a probe, it reads 0.552%.
- Clock skew. ``clk_core`` skew at the top after the ECO stage is 103.4 ps at
  SS and 74.4 ps at FF with derates (run T30), over the 71.4 ps that the
  project's clock check allows. That check charges the derates on the whole
  latency, shared trunk included, and the partition's own sinks alone read
  about 84 ps at SS by it, so the bound is out of reach at SS on this
  floorplan (Release 1.1 runs). Setup and hold are met in every mode.
- The top is 1.83 times as wide as high, against about 2 in the
  specification.
- DRC was run by the sign-off command on the windows that it draws, not on
  the whole dies: 206 of the partition's 255 windows in twenty draws (the
  windows never drawn lie mostly over the bank SRAMs and along the north
  edge) and about 600 of the top's 2,205 in two draws on release 1.0's
  layout; on release 1.1's top, 441 windows in one draw on run T31 and in
  each of two draws on run T32. The enclosure of every via cut on two
  opposite sides is measured over both whole dies by the project's check
  (``make check-part-vias check-top-vias``), which passes on runs P15 and
  T32. The deck's other rules were not checked on the whole dies.
- The SRAM timing views are typical only, so slacks through the SRAMs stay
  estimates until the real memories' views replace them.
- The release run of 1.1 on a clean checkout has not been made.
