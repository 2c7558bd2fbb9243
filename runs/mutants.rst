Mutants
=======

The sign-off command's mutant check (``make mutants-part``, ``make
mutants-top``) draws 30 mutants over all modules and 20 more in control logic,
and runs the testbench on each. The bars are 26 of 30 and 14 of 20.

========  ===============  ============  =====================  ====================
Level     Bench of commit  All modules   Control logic          Verdict
========  ===============  ============  =====================  ====================
ope_top   cea855c          25 of 30      19 of 20               below the bar
ope_top   236449d          26 of 30      19 of 20               passes
ope_part  cea855c          24 of 30      19 of 20               below the bar
ope_part  2e3edb4          25 of 30      20 of 20               below the bar, pending
ope_top   a3ac54d          25 of 30      19 of 20               below the bar, pending
ope_part  3ecd6bc          26 of 30      20 of 20               passes (run P11)
ope_top   3ecd6bc          26 of 30      20 of 20               passes (run T20)
========  ===============  ============  =====================  ====================

Each survivor of the first runs got a directed case, from the interface
specification: products at and beside both overflow and underflow edges, sums
that cancel to every leading-zero count, NaN and infinity at every multiplier
position on both operands, multi-beat steps whose sums depend on step order,
staging halves filled to the seal boundary, long output stalls while results
drain, the test-mode reset bypass, and the first tile after each reset on the
highest bank words with ``in_ready`` held for the bank clear. Commit 3ecd6bc
added the ``dense`` run, a check of the staging rule and an FP32 range tile,
which caught two more: a step-end flag stuck at 1 in the partition (the dense
run falls to 89.4% of peak against its 95% floor) and the fit test's row
count in the top (the ``full_load`` run stalls eight beats late).

Survivors of the final draws
----------------------------

Each survivor below was run on its own copy of the RTL with the dense,
workload, full-load and contention cases. None changes a result or a port
beat within the specification.

=========  ==========================================  ==================================
Survivor   Mutation                                    Why no test shows it
=========  ==========================================  ==================================
part 12    bank 7 gate's test enable inverted          gate always open outside shift; it
                                                       adds clock edges to bank 7 only
                                                       while every valid bit is 0, so
                                                       only power and idle SRAM pins
                                                       differ
part 21    skid queue 0, a hit on bus 0 not counted    the request window is one slot
                                                       short for a cycle; result times
                                                       are the same in every case
part 24    skid queue 5, step tag bit 0 stuck at 0     one request a cycle late; the
                                                       dense result header moves 1 ns on
                                                       a 24 us run
part 29    queue 0 ``slot_request`` without reset      the queue's gate is open in reset,
                                                       so two edges clear it, well
                                                       within the minimum reset of 11
                                                       ``clk_core`` cycles
top 3      adder ``exponent_carry[9]`` stuck at 0      proved equal (below)
top 11     drain link 3 ``pair_valid`` after one       the drain reaches a link only
           settled beat                                cycles after its first beat, by
                                                       when both beats of a pair have
                                                       settled; probes with 32
                                                       back-to-back tiles and 24 empty
                                                       tiles show no difference
top 20     partition 1 arbiter 6 eligibility bit 2     changes only the order of grants
           stuck at 1                                  within a step, which the
                                                       specification leaves free
top 28     bank 0 gate's test enable tied to 0         proved equal with ``scan_en`` at 0
                                                       (below)
=========  ==========================================  ==================================

Exact cycle counts and clock-gate toggling are not checked by the bench, so
survivors 12, 21, 24 and 20 stay as they are. A case that starves one result
link while the drain waits on it would be the better test for survivor 11; it
is not written.

Proofs of equal mutants
-----------------------

Two survivors of the top's draw can be proved equal to the RTL by the
equivalence check, and ``make mutant-proofs`` runs both. Each mutant is a
patch under ``tests/mutants``, applied to a copy of ``rtl/`` in
``build/mutant-proofs``. The reference is written from the patched copy and
the netlist comes from the unchanged RTL. The netlist is proved equal to the
unchanged RTL on its own, so a pass against the patched reference shows that
the mutant acts as the RTL does. Only exit 0 of the check counts as a pass.

.. list-table::
   :header-rows: 1
   :widths: 16 26 20 12 26

   * - Survivor
     - Mutation (patch)
     - Unit proven
     - Inputs held
     - Netlist and its own proof
   * - top 3
     - ``exponent_carry[9]`` stuck at 0 in the adder
       (``adder_exponent_carry9``)
     - ``ope_part_adder`` alone
     - none
     - the adder synthesized alone, proved against the unchanged adder
       (``make equiv-adder``, exit 0, 1 s)
   * - top 28
     - test enable of ``gen_bank[0].u_gate`` tied to 0
       (``bank0_gate_test_enable``)
     - ``ope_part``
     - ``scan_en`` = 0
     - the routed partition that ``make equiv-part`` proves, rerun here
       against the unchanged RTL (exit 0, 22 s)

Both proofs ended equivalent, each with a checked certificate of the claim
that every power-up state of the netlist acts as a power-up state of the
reference, with registers free to differ in number and name. The partition's
pass notes ``scan_en`` held at 0 and the 8 SRAM macros compared at their pins.
The verdict lines are kept with the tool notes (Implementation tools,
Equivalence).

==================  ==========  ======================  ==========  ==========
Proof               Result      Compared                Check time  Peak RSS
==================  ==========  ======================  ==========  ==========
top 3, adder        exit 0      32 outputs              1 s         0.4 GB
top 28, partition   exit 0      263 outputs, 1168 SRAM  21 s        1.8 GB
                                pins
==================  ==========  ======================  ==========  ==========

``make mutant-proofs`` took 34 s of wall time at 4 threads from an empty
folder, with both syntheses that write the hints (the partition's run must
match ``build/ope_part/synth.v`` byte for byte, and did).

The adder is the smallest unit for survivor 3. Its proof has no context,
because the adder's inputs are free and its registers may power up in any
state, so it holds for each instance, u_part1's bank 3 among them.
``exponent_carry`` is the exponent plus one without wrap, so bit 9 is set only
for a negative exponent, and then the underflow branch is taken before
``overflow_carry`` is read. The check confirms this for every state of the
stage-3 registers, reachable or not.

For survivor 28 the patch changes bank 0's gate only. The queue gates and
the other seven banks keep ``scan_en``. With ``scan_en`` held at 0, as the
top's sign-off configuration holds it for the inserted scan logic, the
mutated gate sees the same test enable as before. The partition's
``scan_en`` is the top's port, so the proof covers u_part0.

Self-tests
~~~~~~~~~~

``make test-mutant-proofs`` first proves the adder netlist against the
unchanged adder and then checks a patch that changes the sum, which must end
as a difference (exit 1). No answer (exit 2) fails it.

============================  ===========================  ================  ==========
Patch                         Changes                      Result            Wall time
============================  ===========================  ================  ==========
``adder_exponent0``           ``exponent[0]`` stuck at 0   exit 1, PASS      3 s
``adder_exponent_carry8``     ``exponent_carry[8]`` stuck  exit 2, FAIL      258 s
                              at 0
============================  ===========================  ================  ==========

``exponent_carry[8]`` stuck at 0 turns the overflow of a sum that rounds up
at exponent 254 with no leading zero into a finite sum. The check found the
differing point but no input sequence that reaches it. With free registers it
cannot rule out a power-up state of the reference that gives the same sum, so
it ended with no answer after 256 s of its 1800 s budget. This case stays in
as ``make test-mutant-carry8``, which fails, and is a listed miss. A mutant
proof cannot pass on such a case, because only exit 0 passes, but the check
does not show every difference either. A difference that needs a rare operand
pair can end as no answer.

Not proven:

- Survivor 28 with ``scan_en`` at 1. In shift the mutated gate stays closed
  unless its enable is high, so bank 0's flip-flops stop shifting and the
  partition's chains break. The mutant is equal in mission mode only, and no
  RTL bench drives ``scan_en``.
- Two-way equality from every start state. The claim is one-way from the
  netlist's power-up states. For the adder, every register is loaded from the
  inputs at each edge, so any two start states agree after four edges.
- Glitches on the gated clock of bank 0. The checker's guard for clocks is
  best effort in this build.
- Survivor 28's base proof relies on the routed netlist of the current RTL.
  A new layout needs ``make equiv-part`` before the mutant proof means
  anything.
