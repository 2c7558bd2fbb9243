Denizli-OPE plan
================

Denizli-OPE is the dual-sparse outer-product engine of the training
accelerator, built in ASAP7 for 1.4 GHz at the slow corner (SS, 0.63 V, 100 C)
with hold also met at the fast corner. It is one top level, ``ope_top``, with
four instances of one hardened partition, ``ope_part``. The ports, packets,
number format and resets seen from outside are given in the interface
specification (Denizli-OPE interface). This note gives the structure behind
them, the floorplan, the clocking, power and scan plans, and the sizes and
margins that follow.

Sizes
-----

One package constant sets the size: ``WEIGHT_LANES`` (L) in ``ope_pkg``,
accepted from 2 to 4. It is a package constant because a hardened block is
instantiated without parameter overrides. The first synthesis set L = 2, the
lane count whose partition comes nearest the estimate of 70,000 cells (run
record Sizing of the weight lanes).

========================================  ===============  =====================
Item                                      per partition    engine at L = 2
========================================  ===============  =====================
tile rows                                 32               128
tile columns                              32 L             64
multipliers                               4 L              32
requesters (skid queues) and banks        4 L              32
bank SRAMs (fakeregfile_128x64)           4 L              32
staging SRAMs (fakeram_256x128)                            8
peak products a core cycle                4 L              32
sustained goal, 50% random operands                        20 (62.5% of peak)
========================================  ===============  =====================

Levels, clocks and modes
------------------------

=========  ============  ==============================  ===========  ===================
Level      Module        Instances                       Signal       Supply
=========  ============  ==============================  ===========  ===================
top        ``ope_top``   1                               M2 to M7     grid to M9
partition  ``ope_part``  ``u_part0`` to ``u_part3``      M2 to M6     grid and pins to M6
=========  ============  ==============================  ===========  ===================

===========  ========  =================  ============================================
Clock        Port      Period             Domain
===========  ========  =================  ============================================
clk_core     clk_core  714 ps (1.4 GHz)   decoder, staging, distribution, partitions, drain
clk_fab      clk_fab   1000 ps            fabric side of both stream FIFOs
===========  ========  =================  ============================================

=========  ===========  =============  ==============================================
Mode       scan_en      scan_mode      Clocks
=========  ===========  =============  ==============================================
func       0            0              as above
shift      timed        1              both clock ports at 10 ns
capture    0            1              functional periods (launch on capture)
=========  ===========  =============  ==============================================

``scan_en`` is 1 while the chains shift and changes to 0 and back around
every capture, so the shift mode leaves it free and times it from the port
to the test enable of every scan flop and clock gate within its budget of
the 10 ns cycle. ``scan_mode`` is static: it is set before a test and held
for all of it.

SDC clock names equal the port names in every mode.

Top-level units
---------------

Input FIFO
  Asynchronous, 8 entries of 513 bits (data and ``in_last``), written on
  ``clk_fab`` and read on ``clk_core``. Gray pointers cross through two-flop
  synchronizers. The storage is bit-sliced along the south edge, each byte slice
  above its own pins, and the pointer logic is at the centre with the
  handshakes. The row that the read pointer selects moves into a read stage
  beside the storage, and is offered from there, so the pointer's select and
  the read data never cross the band in one cycle. The pointer moves when a
  row enters the stage, which frees the row for writing.

Fabric-side stream control
  The fabric side keeps the input in-packet bit and the output in-packet bit,
  both reset by ``rst_fab_n`` alone, and the reset sequence below. It drops the
  rest of an input packet that a core reset cut.

Configuration decoder
  Reads the input FIFO and applies the packet rules of the interface
  specification. It passes the beats of taken ACT and WGT packets to the staging
  loader and writes a tile descriptor (``tile_id``, ``negate``, ``relu``, step
  count) for the result drain at each END. Its four 512-bit stages advance on
  the ready of a one-beat skid register at its output, not on the staging's
  ready, which comes from the staging's gated clock. A beat that the staging
  refuses waits in the skid and is offered first.

Operand staging
  Eight 256 x 128 single-port SRAMs form two halves of four. Each beat of a
  taken packet is written to one row of the half being loaded, bits
  [128 k + 127 : 128 k] to SRAM k. A half holds the steps of one tile and
  records the tile's configuration, whether it starts the tile and whether it
  ends it. A half is sealed and handed to the distribution when the next step
  might not fit (a WGT of 5 rows is assumed at the ACT header), when the tile
  ends, or when it holds at least one step and a feeder waits with no sealed
  half. The loader takes the other half once all four feeders have released it.
  Each partition's read word is selected and registered beside the SRAMs and
  reaches its feeder three cycles after the grant.

Distribution
  Four feeders, one per partition, each with its own read pointers into the
  sealed half. They share the four SRAM read ports by round robin. Each feeder
  has one two-stage count unit, used in turn by the step's activation slice
  (its 32 bits of the bitmap) and its weight bitmap. It keeps the popcount at
  the end of every 8-bit chunk, and a two-level select (chunk, then bit) turns
  the rank of each entry into its coordinate when a beat is formed, so no
  register holds the rank of every bitmap bit. The header's row count (its
  ones, rounded up to whole value rows) is added in carry-save form in one
  cycle and finished in the next, so the feeder waits one cycle longer for it
  than for the other counts. A step with no product for the partition is
  skipped, so a partition's step numbers count only steps with work. A feeder
  sends ``cfg_*`` before the first step of a half that starts a tile and
  ``act_end`` after the last step of a half that ends one.

Spine
  Two register stages from each feeder to its partition's ports and two back,
  the same for all four partitions, plus the registers inside the partition.
  Each feeder forms a beat over two cycles (the chunk, then the bit within it)
  and holds it in its own output register ahead of the spine.

Root clock gates
  One ``ope_clock_gate`` a partition, placed at the partition's clock pin. Its
  enable is computed one cycle ahead and registered beside the gate. It is high
  while the core reset is asserted at any spine stage, until the partition's
  ``sts_ready`` has been seen, while the feeder will send in the next cycle, for
  8 cycles after the last beat sent (the round trip of the spine), while any
  credit is outstanding and while the partition's ``sts_busy`` is high. A
  credit pulse under a stopped clock would be counted again in every cycle, so
  the clock runs until every credit is back.

Result drain
  Takes the tile descriptors in END order. The header is sent once all four
  partitions offer their first result beat. Each data beat is two result beats
  of one partition, partitions in turn 0, 1, 2, 3. A small buffer at the top
  end of each partition's result link covers the spine's round trip.

Output FIFO
  Asynchronous, 8 entries of 513 bits, ``clk_core`` to ``clk_fab``, bit-sliced
  like the input FIFO.

Partition units
---------------

Loop order is weight-stationary. The array holds one weight group (one weight
beat, up to L weights) while the activation beats of the step (up to four
entries each) pass, so every weight crosses the spine once a step.

1. Operand buffers. The activation buffer holds 16 beats (two steps of up to
   eight) and replays the current step's beats for every weight group. Its beats
   are freed, and their credits returned, after the step's last weight group.
   The weight FIFO holds 12 beats.
2. Multiplier array. 4 x L BF16 multipliers, two stages, with the products
   exact in FP32 and the ``negate`` of the tile applied. The bank, address and
   step tag of each product are computed beside them.
3. Skid queues. One for each array position (4 L requesters), 8 entries deep.
   The four oldest entries of a queue may request. The array stalls when a queue
   could overflow, counting the products in the multiplier stages.
4. Arbiters. Each bank grants one requester a cycle, round robin. A requester
   drives four buses into the crossbar, one for each bank group (bank mod 4),
   and accepts at most one grant on each, oldest entry first. The request
   matrix and the eligibility are registered one cycle ahead, so the loop that
   closes in one cycle is only grant, accept and window update. An accepted
   entry stays in its slot for one cycle as a hole that no longer requests,
   and the slots close up a cycle later, so the wide slot moves come from
   registers. The request window reaches past the holes, so it always holds
   the four oldest live entries. A bank serves
   one step at a time: it may grant products of a step only after it has
   granted every product of the older steps (counted per bank and step from
   array issue), and no earlier than the fourth cycle after its last grant of
   an older step. Products carry a 2-bit step tag, and the partition keeps its
   oldest open step, because with a bank that has no product of step k the
   products of steps k - 1 and k + 1 meet at that bank and one parity bit
   cannot order them. At most two steps are in the crossbar, so the array does
   not issue step k + 2 while any bank still has products of step k.
5. Scatter crossbar. A 4 L : 1 multiplexer a bank, carrying the product, its
   8-bit bank address and the step tag.
6. Bank pipeline, one a bank: grant (G), crossbar transfer that drives the SRAM
   read address (XR), read data (D), four adder stages (A1 to A4) and write
   (W). That is 7 cycles from grant to write.
7. Drain reader. After the tile's last product has been written it reads word
   w of every bank, sends the L result beats of that word and writes zeros
   behind itself. After every reset it writes zeros over all 128 words of every
   bank in parallel before ``sts_ready`` rises.

Bank mapping
~~~~~~~~~~~~

For partition row i (0 to 31) and column j (0 to 32 L - 1), with i = 4 iq + ir
and j = L jq + jr, the bank is (ir xor (jq mod 4)) L + ((jr + iq) mod L) and the
address is 32 iq + jq. The mapping is a bijection, and a dense step hits 4 L
different banks in every array cycle. The 64-bit SRAM word w holds the sums at
addresses 2 w (bits [31:0]) and 2 w + 1 (bits [63:32]).

Bank hazards
~~~~~~~~~~~~

Hazards are checked on the 7-bit word, because the two sums of a word are
written together. Every operation carries the whole word through the pipeline:
its own sum, which goes through the adder, and the neighbouring sum, which is
refreshed from every write to the same word while the operation is in flight.
An operation is said to be at distance d from an earlier one on the same word
when it was granted d cycles later.

==========  ================================  ===========================================
d           same address                      neighbouring address
==========  ================================  ===========================================
1 to 3      never granted (step rule)         no stall, neighbour refreshed at each write
4           sum forwarded from W into A1      neighbour refreshed
5           word forwarded from W into D      word forwarded from W into D
6           last written word into D          last written word into D
7 or more   read from the SRAM                read from the SRAM
==========  ================================  ===========================================

At d = 6 the read and the write meet at one clock edge, where the macro gives
undefined data, so the word written in the previous cycle is kept in a register
and replaces the read data. Within one step every address at a bank is
different, and the step rule keeps products of the next step at least four
cycles behind, so a repeat address waits at most three cycles, less than the
adder's latency.

Resets
------

Each domain has a reset synchronizer (``ope_reset_sync``) that asserts
asynchronously and releases after two edges. All other flip-flops take the
synchronized reset synchronously, because ASAP7's scan flip-flops have no
asynchronous reset.

* ``rst_fab_n`` feeds the fabric synchronizer, and the AND of both reset ports
  feeds the core synchronizer, so either port resets the core at once.
  ``in_ready`` and ``out_valid`` are gated by the fabric synchronizer's output,
  so they are 0 while ``rst_fab_n`` is low.
* The fabric side sees a lone core reset through a two-flop synchronizer on
  ``rst_core_n``. It then lowers ``in_ready`` on its next edge and reads the
  output FIFO no more after it. On that edge it drops the beat that waits
  behind the offered result beat, but a slot that the same edge refills keeps
  its beat, because the refill takes priority, so one more ordinary beat may
  follow the offered one. It waits until both output slots are empty, sends
  the closing beat if a result packet is open, and clears its FIFO pointers.
  The core clears its own pointers only
  while it sees the hold request, never by its reset alone, because the fabric
  side would otherwise see the output FIFO's write pointer jump and read stale
  entries.
* The fabric side raises a hold request to the core as soon as it sees the
  core reset, which takes about 5 ns, within the minimum reset length of 8 ns,
  so the core cannot leave reset before the request holds it. The core, which is in
  reset, clears its own FIFO pointers while it sees the request and returns it
  as an acknowledge. The fabric side waits for the acknowledge and for
  ``rst_core_n`` to be high, and drops the request. Only then is the core's
  reset released. The FIFO pointers are never cleared on one side while the
  other side uses them, so no stale entry is read.
* The core reset passes the spine stages to the partitions, and the root gate
  enables include it, so a gated partition always sees its reset.
* Each partition clears its banks (128 cycles) and raises ``sts_ready``. When
  all four are ready, the top tells the fabric side through a synchronizer, and
  ``in_ready`` may rise.

Clocking
--------

* ``clk_core`` enters at the south centre. The top's tree runs along the spine
  to the four root gates and the top's registers, and it is balanced to the
  insertion delay that the partition's timing view gives, so that the spine
  registers on both sides of a partition pin see one clock edge.
* ``clk_fab`` enters at the south centre and serves only the fabric side of
  both FIFOs along the south edge.
* Clock gates: a root gate a partition at the top, one gate a bank pipeline
  and one a skid queue in the partition, one a FIFO row, and gates on the
  feeders, staging control and drain buffers. Every gate is an ICG cell behind
  ``ope_clock_gate`` with its test enable on ``scan_en``.
* The SRAM clock pins hang on the register tree, not on a tree of their own,
  because the tree builder would otherwise clock them well before the flops
  that read them. Each SRAM gets a buffer of its own, fed from the net above
  the nearest leaf buffer of its branch (behind its bank gate in the
  partition), so that it stands at the level of the leaves.
* Hold is repaired with a 10 ps margin in the partition, for the few
  picoseconds by which flat timing reads hold inside it worse, and with none at
  the top. The top repairs hold on the tree and on the extracted routed
  layout, never on global routes, where its fast corner read hold up to 61 ps
  short. Each of these repairs pads only the ends that miss its margin. Padded
  by default, ends that already met hold narrowly took a buffer each: one
  routed round put in 3,175 buffers for a single end that missed.
* Measured at FF without derates, every gated branch of the top lies within
  about 16 ps of the root's registers. The top's hold buffers pay for the
  derates on the part of the tree that launch and capture do not share, and
  for the 8 ps hold uncertainty, on paths with little logic. Most lie on the
  stream inputs into the input FIFO's rows. Their minimum input delay is 0
  from the mean clock arrival of the ``clk_fab`` registers, while each row
  flop captures on its own late-derated latency of about 150 to 200 ps at FF,
  so a port wire and its input buffer alone do not meet hold. The rest lie
  between the drain links' rows and their head registers.
* The project's clock check takes the earliest early-derated and the latest
  late-derated latency of all sinks, with each partition's insertion delay
  from its view and no credit for a shared trunk, against a tenth of the
  period. The partition's own sinks span about 40 ps in its slow view, and
  the derates add a tenth of a latency of about 500 ps at SS, so the top
  misses that bound at SS and stays listed in the pending list (Release 1.1
  runs). Sign-off's own skew check at the port registers is separate.
* The routed top gets one more round of repair against the functional mode,
  aiming 10 ps of setup and 3 ps of hold beyond the flow's extraction, which
  reads a few picoseconds more setup slack than sign-off's and, at the
  staging SRAMs' address inputs, 1.5 ps more hold slack (run T30). The earlier repairs run in the flow mode, which leaves
  ``scan_en`` free and so times the scan and functional paths of all modes
  together; sign-off reads hold in each mode.

Scan plan
---------

* Mux-D scan, swapped in after the floorplan and stitched by location after the
  first global placement, with chains by clock domain and never mixed. Within
  each half of a chain's strip the flops behind one clock gate stay together,
  because scan neighbours on different gated branches need hold buffers.
* The chains of both levels are taken apart again for the timing-driven
  placement and stitched anew in the order of the final places, so that no
  scan wire draws a register out of its place. No placement follows this
  restitch, so at the top each clock group (the flops on one clock net
  before the tree, behind one gate or on the root) is taken in rows of
  4.32 um (16 placement rows), east and west in turn. The restitch keeps the
  rule on chain ends below. Ordered by height alone, the
  restitched top had four times the east-west scan wire in the band under
  the partitions, where the result buses run, and lost 176 ps at global route
  (Release 1.1 runs). The partition keeps the order by height.
* Each partition has eight chains on its own ports (``scan_in``,
  ``scan_out`` bits 0 to 7), about 1,660 flops each at two lanes. The top
  passes them to chains 8 p to 8 p + 7 of its ports and adds six chains on
  ``clk_core`` (32 to 37) and two on ``clk_fab`` (38 and 39).
* A chain never ends on a synchronizer's first stage, and the two flops of
  each reset synchronizer stay outside the chains, because they have an
  asynchronous reset, which no scan flop of the kit has.
* ``scan_mode`` bypasses the reset synchronizers so that the tester controls
  the resets, and ``scan_en`` gets a buffer tree.

Power plan
----------

* The grid is fed from bumps on a 50 um pitch on M9. The static drop per rail
  must stay within 3% of 0.63 V (18.9 mV) at 1.25 times full-load power, with
  3.5 mW a bank SRAM and 5 mW a staging SRAM. The plan shares it as 2% (12.6 mV) for
  the top and 1% (6.3 mV) for the partition, and the sign-off limits of both
  levels carry those shares.
* The top has a dense M8 and M9 mesh and M7 straps over the partitions. Each
  partition has an M5 and M6 mesh with its supply pins on M6, and straps over
  its banks.
* The M8 and M9 straps are 2.0 um wide, the kit's largest width, at a 6.0 um
  pitch, with VDD and VSS spread evenly, so each net has a third of both
  layers. With 1.6 um straps at 6.4 um the mesh alone took 14 to 21 mV at the
  worst points of the top in the sign-off command's model, more than the
  top's share (Closure runs). M7 straps are 0.544 um at an 8.704 um pitch.
* Where the nearest M7 strap of a net over a partition's M6 pins stands more
  than 2 um inside the ends of the pins, one strap of that net is added over
  the ends, clear of the regular straps. The regular straps fall at another
  place on each partition, because the partition pitch is no multiple of
  their 8.704 um pitch, and a strap just outside the pins, which start 1.08 um
  inside the partition edge, feeds none of them. Fifteen of the sixteen edge
  and net pairs needed one, where the outer bank columns drew their current
  along 5.0 to 9.7 um of M6 from the edge.
* The east partition ends 0.36 um short of the core's edge, and the grid
  adds a 32 nm M7 strap of VSS in that channel beside the partition, where
  the channel's M5 strap of VSS meets no M6 strap. Each of its ends that lies on an M8 strap of
  VSS is carried to that strap's far edge, as the regular M7 straps are, so
  that its end cuts keep the kit's V7 enclosure (V7.M7.EN.1, 11 nm on two
  opposite sides); the floorplan log prints it as a ``channel strap`` line.
* The project's IR estimate places each partition's current where its own
  layout draws it, at the crossings of its M5 straps with its M6 pins, takes
  the sign-off command's resistance for M8 and M9, and states the drop
  against 0.63 V at 1.25 times full load.
* A 16 um bump lands on every strap of its net that passes under it, and
  each such strap is fed along the whole 16 um. The IR models of the project
  take ten feed points a strap.
* Idle must stay within 15% and quarter load within 45% of full-load
  standard-cell power. The root gates stop an idle partition, the gates of the
  bank pipelines, queues and FIFO rows stop idle logic inside, and every SRAM
  enable is low without an access.

Reset lengths
-------------

* The shortest reset pulse is 8 cycles of the slower clock, 8 ns at the
  rated clocks (8 ``clk_fab`` cycles, 11.2 ``clk_core`` cycles). It must cover
  the two-flop synchronizer of ``rst_core_n`` into ``clk_fab`` (up to 3
  ``clk_fab`` edges, 3 ns at the rated clock) and the hold request back into
  the core (up to 3 ``clk_core`` edges, about 2 ns), at most 6 cycles of the
  slower clock, so that the core is held before the port pulse ends. The rest
  of the sequence is held by the handshake itself.
* From the later release to ``in_ready``: the reset synchronizer (2 core
  cycles), the spine's reset stages (2), the partition's own reset register and
  the bank clear (128 writes and a few cycles of control), the ready status back
  through the spine (2), and the synchronizer into ``clk_fab`` (3 fabric
  cycles). That is about 140 core cycles and 3 fabric cycles, or 103 ns at
  the rated clocks. The specification allows 300 ns at the rated clocks,
  counted from the later release or from the taking of the last beat that
  holds the core, whichever is later. The bench takes the held result beats
  by the release and checks it from the release after every reset.

Timing budget
-------------

At 714 ps, less 21.5 ps of setup uncertainty, 5% OCV, flop clock-to-output
(about 97 ps for an RVT scan flop) and setup, about 540 ps remain for logic. The
plan budgets 30 ps a gate level in LVT at SS, so a stage holds about 18 levels. The
loops that must close in one cycle are grant, accept and window update. The
adder has four stages and the prefix sums two. The bank SRAM's read data
(218 ps typical, 10% derated as a typical-only view) is registered before use.

Every partition port is registered inside the partition, and the partition's
constraints give 55% of the period (393 ps) to the outside on every port, which
leaves 321 ps from a pin to its first register or from the last register to the
pin.

Timing exceptions
-----------------

Every exception of the constraints is listed here with the argument that makes
it safe.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Exception
     - Reason
   * - ``set_max_delay 714`` and ``set_false_path -hold`` between ``clk_core``
       and ``clk_fab``
     - The two stream FIFOs, the reset handshake and the engine-ready flag
       cross through two-flop synchronizers or FIFO words that a synchronized
       pointer qualifies. One core period bounds the skew between the bits of
       a Gray pointer and the age of a word against its pointer.
   * - ``set_max_delay 714`` and ``set_false_path -hold`` from ``rst_core_n``
       and ``rst_fab_n``
     - Both reset ports are asynchronous. They reach only the reset
       synchronizers, the synchronizer of the core reset into ``clk_fab`` and
       the gates that hold ``in_ready`` and ``out_valid`` low.
   * - ``set_false_path -setup`` to ``scan_out`` outside the shift mode
     - A scan output carries the last flop of a chain. The tester samples it
       only while shifting, which the shift mode times at 10 ns. The hold
       check stays in every mode.
   * - ``set_case_analysis`` on ``scan_mode`` in every mode, and on
       ``scan_en`` in the functional and capture modes
     - ``scan_mode`` is a static test control, held at its mode value.
       ``scan_en`` is 0 in the functional mode and while the capture mode
       clocks; it changes between shift and capture, which the shift mode
       times with ``scan_en`` free. The flow holds only ``scan_mode``.
   * - ``set_case_analysis 1`` on ``rst_core_n`` and ``rst_fab_n`` in the
       shift and capture modes, at the top
     - The tester keeps both resets released while the chains shift and
       capture. A reset in test mode acts through the bypass at once and is
       released only with the clocks stopped or with ``scan_mode`` back at 0,
       so no clocked path starts at a reset port in those modes.
   * - ``set_false_path -setup`` from ``scan_en`` and ``scan_in``, in the
       flow only
     - The flow times them at the functional period, while their only budget
       is the shift mode's (4 ns of the 10 ns cycle outside the top's ports,
       4.5 ns inside a partition's). The shift mode, in which ``scan_en`` is free,
       times their setup and hold at both levels; the flow still builds the
       enable tree and repairs hold. The timing views are written without
       this exception, so that they carry setup arcs on these pins.
   * - In the shift mode, at the top, the crossings' ``set_max_delay 714``
       and ``set_false_path -hold`` start at the registers of each clock
       instead of at the clock
     - ``scan_en``, given against ``clk_core``, serves the registers of both
       clocks. The tester runs both clocks in phase at 10 ns while shifting
       and gives ``scan_en`` its budget against that one cycle, so its paths
       to the ``clk_fab`` registers are timed as within one cycle, setup and
       hold, and not held to the crossings' 714 ps, which is meant for the
       registers that cross between the clocks and would otherwise time the
       port after its 4 ns outside budget.
   * - ``set_false_path -setup`` from ``scan_in``, in the functional and
       capture modes, at the top
     - With ``scan_en`` at 0 no scan input reaches a register through an SI
       pin; the partitions' views keep a setup arc on their chain inputs,
       which no register behind them uses in these modes. The equivalence
       proofs of both routed netlists with ``scan_en`` at 0 show that no
       register depends on a scan input. The hold check stays.

Top-level structure
-------------------

``ope_top`` holds the stream side and the distribution side as separate
modules, joined by the load stream and the partitions' links.

====================  ======================  ====================================================
Instance              Module                  Contents
====================  ======================  ====================================================
``u_stream``          ``ope_stream``          both asynchronous FIFOs, fabric-side control, reset
                                              synchronizers and sequencing, test-mode control
``u_decoder``         ``ope_decoder``         packet rules, tile descriptors
``u_distribution``    ``ope_distribution``    staging (``u_staging``), feeders, spine, root gates
``u_drain``           ``ope_drain``           result links from the partitions, result packets
``u_part0`` to 3      ``ope_part``            the partitions
====================  ======================  ====================================================

The load stream from the decoder to the staging loader carries one beat a
cycle with valid and ready:

================  =====  ===================================================
Signal            Width  Meaning
================  =====  ===================================================
``load_valid``    1      a beat is offered
``load_ready``    1      the loader takes it
``load_op``       3      1 CONFIG, 2 ACT, 3 WGT, 4 END
``load_first``    1      header beat of the packet
``load_last``     1      last beat of the packet
``load_abort``    1      with ``load_last``: the packet is malformed, drop it
``load_data``     512    the beat as received
================  =====  ===================================================

CONFIG and END are single beats, with the configuration fields in
``load_data`` as in the packet header. Only ACT and WGT packets that the
decoder takes are sent, and a step is committed in the staging only by the
last beat of its WGT packet. A packet that ends early carries ``load_abort``
on its ``in_last`` beat. A packet that runs long carries it on the beat where
``in_last`` was due, and its remaining beats are dropped by the decoder. The
rows of an aborted packet are given back. An aborted WGT leaves its ACT
pending, and the rows of an ACT that an END leaves pending are given back
too.

Arbitration choice
------------------

The cycle-level performance model of the whole engine (run record
Performance model) gave these sustained figures, in percent of peak, for two
back-to-back 64-step tiles at 50% random density:

===================================================  =====  =====  =====
Crossbar                                             L = 2  L = 3  L = 4
===================================================  =====  =====  =====
two buses a requester, stall by address              73.7   69.5   67.0
two buses a requester, step-switch guard             72.2   68.3   65.9
four bank-group buses a requester, step guard        76.6   72.7   70.9
===================================================  =====  =====  =====

The plan asks for at least 68% before the arbitration is built, so the design uses four
bank-group buses. The tile turnover takes about 12% of the window at L = 4,
because the output stream needs 1,434 core cycles for one tile's sums whatever
the order of the result packet.

Floorplan
---------

The partition outline is computed by the floorplan step from the netlist that
it reads, so that it follows every new synthesis. The factors live in
``flow/ope_part/outline.tcl`` and the arithmetic in
``flow/ope_part/floorplan.tcl``. The final utilization counts standard
cells, taps and macros over the core, and must be 57%.

===============================  ===========  =============================================
Quantity                         Value        Source
===============================  ===========  =============================================
Synthesized cell area            *A*          the netlist, macros excluded
Scan swap growth                 1.12         SDFH flops replace DFFHQN flops
Tree, repair and hold growth     1.054        measured from scan netlist to routing (run P10)
Tap share of the core            0.6%         TAPCELL every 25 um and at row ends
Bank SRAMs (8)                   2,247 um2    8 x 8.36 x 33.6 um
Aim                              57.7%        the specification's 57%, within the die goal
===============================  ===========  =============================================

The core area is then

    core = (1.12 x 1.054 x A + 2,247 um2) / (0.577 - 0.006)

Until the freeze the tree, repair and hold growth was an allowance of 1.15.
The routed partition of run P10 took 1.054 (1.18 times *A* in all, against the
1.29 allowed), and routed at 52.8%. The frozen RTL gives *A* = 9,755 um2, so
the core is 143.86 x 167.67 um (24,120 um2) and the die 146.02 x 169.83 um
(24,798 um2). The locked die goal of 24,900 um2 holds at the routed area only
from about 57.3% up, so the aim lies at 57.7%, taps included. The routed
partition of run P11 is at 57.6% (Closure runs).

The eight banks stand in two rows of four along the north edge. Columns 0 and
2 are mirrored, so that each pair of columns has its pins on a shared channel,
and that channel holds the pipelines of its four banks. The registers of each
bank are held in their channel during the first placement, so that no
pipeline ends up behind the backs of the middle columns. The
queues, arbiters and crossbar lie in the centre below the channels, the
drain reader just below the bank field that it reads, and the array, operand
buffers and weight FIFO along the south edge by the ports.

Four banks a column would stack to 134.85 um, and with the bank field over the
north two thirds the core would be 202.5 um high and 122.7 um wide. The eight
banks would then fill only two columns with one channel, and four such
partitions make a top only about 1.55 times as wide as it is high. With two rows
the bank field is 67.35 um high, so the height is set by the top instead. The
top core is four partition dies and three channels wide and one partition die
and the south band high. With a die margin *m* of 1.08 um, channels *c* of
12 um, a south band *B* of 140 um and a top twice as wide as it is high, the
partition core height *h* is the positive root of

    2 h^2 + (2 (2 m + B) - 8 m - 3 c) h - 4 core = 0

At the frozen RTL's core area that is h = 167.67 um (621 rows), and the width
is the core area over that height, rounded up to 0.432 um, 143.86 um. The bank
rows then fill the north 40% of the core and the two pipeline channels are
54.1 um wide. The width is never less than the four columns, two channels of
20 um and the 2.16 um gap between the middle columns (75.6 um). The die adds
1.08 um on every side (146.02 x 169.83 um).

The top follows from the partition row. Its core is four partition widths
plus three channels of 12 um, and its height is the partition, the spine band
(20 um), a feeder band (40 um), the staging SRAMs (84 um) and the FIFO band
along the south edge (24 um). The partitions use every layer up to M6 and the
staging SRAMs block M1 to M4, so the top's east-west wires have only the
bands and M6 over the SRAMs. With feeder and FIFO bands of 20 and 16 um the
global route of the top overflowed by some 30,000 tracks, nearly all
horizontal, at both bands on either side of the SRAM group; with 40 and 24 um
it came to 4,800 (run T13). The partition outline still follows from a band
of 140 um, so the top core is 620.4 x 338.0 um, 1.83 times as wide as high, with
channels of 11.95 um between the partitions. The partition pitch is rounded
down to the 0.144 um grid on which macros are placed, so that no channel grows
beyond 12 um. The staging SRAMs stand at the centre in four mirrored pairs,
each pair's pins on a 20 um channel between them. A soft blockage over each
channel keeps the placer's logic out of it, and leaves room for repair
buffers, because logic packed into the channels overflowed the routes at
their mouths.

Pins of the top follow ``flow/ope_top/pin_order.txt``, which
``scripts/pin_order.py`` writes from the rule in the interface
specification. The 1,116 pins are spread evenly along the south edge on M5
at a pitch of 0.528 um. The registers of both stream FIFOs are cut into 64
byte slices, each placed in the FIFO band over its sixteen pins, where the
input and output bytes stand side by side, and the last-beat bits over
``in_last`` and ``out_last``. A slice's region covers 70% of its pins' span,
because the placer keeps all other cells out of a region and the port
buffers and read multiplexers need the gaps. The regions are kept through
timing-driven placement, where the decoder and the drain pull hardest on the
storage, and are removed before repair.

The runs table in ``runs/`` gives the placed figures of each floorplan. The
first run of this floorplan missed at the top mainly on test paths across half
the die, now left to the shift mode, and on paths between the byte slices and
the logic in the middle (the drain's writes into the output FIFO, the decoder's
reads from the input FIFO). A register stage on each of those paths takes the
wire out of the cycle.
