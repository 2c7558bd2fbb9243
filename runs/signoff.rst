Sign-off of the routed passes
=============================

Both levels were run whole by the sign-off command four times, and the top
a fifth time on release 1.1's layout. The release run of 1.0 (runs P12 and
T21 of the runs table, which rebuilt the closure layouts P11 and T20 from a
clean checkout) is the one that stands; the earlier passes follow below as
they were recorded. The lines are copied from the command's summaries, and
the main figures of each level stand in
``runs/signoff.csv``, which ``signoff run --record`` writes.

Release 1.1, the top's whole run on T31 (checkout 04ad741)
----------------------------------------------------------

Top, ``signoff run signoff/ope_top.toml --record -j 8`` on the layout of run
T31 (design commit 29f3193), from the checkout of 04ad741, started at 05:16
UTC, 3 hours 16 minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    6 of 6 items passed, 91 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  bench        16 of 16 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 218 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 291 s
    PASS  rtl          6 of 6 items passed, 380 s
    PASS  crossings    11 of 11 items passed, 519 s
    PASS  gatesim      24 of 24 items passed, 681 s
    PASS  mutants      2 of 2 items passed, 810 s
    PASS  placement    4 of 4 items passed, 1517 s
    PASS  grid         7 of 7 items passed, 3716 s
    PASS  parasitics   3 of 3 items passed, 4424 s
    PASS  electrical   19 of 19 items passed, 4424 s
    PASS  slack        57 of 57 items passed, 4430 s
    PASS  corners      14 of 14 items passed, 4430 s
    PASS  power        4 of 4 items passed, 4716 s
    OPEN  ir           0 of 2 items passed, 7192 s
        fail drop/VDD: 3.4059 % (at most 2), 23.8 mV at u_part2 (390.096, 253.347) [open: tool: ...]
        fail drop/VSS: 3.2447 % (at most 2), 22.7 mV at u_part2 (390.096, 252.963) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 7293 s
    PASS  lvs          7 of 7 items passed, 7367 s
    PASS  macros       11 of 11 items passed, 7449 s
    PASS  exceptions   3 of 3 items passed, 10482 s
    PASS  clocks       18 of 18 items passed, 10484 s
    PASS  constrained  26 of 26 items passed, 10484 s
    PASS  sdc          33 of 33 items passed, 10484 s
    PASS  routing      6 of 6 items passed, 11765 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ope_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The command wrote the run's 17 main figures to ``runs/signoff.csv`` (the
top's rows of release 1.0 replaced). Setup is +15.0 ps at SS (capture mode;
func +36.6 ps) and hold +0.2 ps at FF in every mode, 57 of 57 slack items.
Against run T20's record, the top's own cell area fell from 23,216 to
21,184 um2 (-8.7%), its routed wire from 2,019 to 1,456 mm (-27.9%), and
its synthesized cells from 90,178 to 88,735; the sign-off power at the
command's workload rose from 525.0 to 527.4 mW, with the partitions counted
at their own run's 111.8 mW each. The deck check ran on 441 of the die's
2,205 windows with no marker outside the 17 rules that stock blocks break.
The mutant check caught 26 of 30, with the survivors of run T30 (3, 11, 20
and 28). The IR check stays open on its ``tool:`` row, with the same
readings as the run apart below.

Before it, the same layout was run with ``--only ir -j 4`` (44 minutes),
which read 3.4059% on VDD and 3.2447% on VSS at the same terminals of
``u_part2`` and left the row open. A run with ``--only
size,placement,routing,power,slack,constrained,exceptions --record`` was
stopped after 90 minutes, with size, placement, power and slack passed, in
favour of the whole run, since the routing check's strips run one after
another and it would have taken nearly as long.

The own checks on T31, with the whole run's parasitics (``make run-checks``
and ``make handoff test-pin-order``, four threads):

* ``make power-figures``: top cells 56.624 mW at full load and 31.874 mW at
  idle; engine 318.078 mW at full load, idle 10.25% and quarter load
  33.73%; no SRAM enable high in the idle window; PASS.
* ``make flat-timing``: setup +25.7 ps (func), +278.2 ps (shift), +10.1 ps
  (capture) at SS; hold +0.4 ps at FF in every mode; every mode and corner
  PASS.
* ``make ir-estimate-final``: the partition's stand-in fails on VSS, 6.71 mV
  (1.065%) at ``clkbuf_macro_5`` (Release 1.1 runs gives the cause); the
  top's stand-in, run apart on the partition's map, reads 10.57 mV (1.678%)
  on VDD and 10.32 mV (1.638%) on VSS, and the engine 2.232% and 2.703%,
  within their shares.
* ``make handoff``: ``hand-off: PASS, 27 of 27 items in build/handoff``, the
  top's views written again from T31; ``make test-pin-order`` fails the
  swapped lane in both checks, as it must.
* ``make equiv-part equiv-top`` (in two steps since 7f8cc6b): exit 0 at both
  steps of both levels.

The release run of 1.1 on a clean checkout was not made in this pass. With
the top's whole run at 3 hours 16 minutes, after the rebuild and the
partition's run, it needs over four hours from a clean build.

Release 1.1 candidate (commit 98a8984)
--------------------------------------

``make signoff SIGNOFF_JOBS=8`` (recording run) on the layouts of runs P15
and T30 at commit 98a8984, started at 23:50 UTC.

Partition, ``signoff run signoff/ope_part.toml --record -j 8``, 23 minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  crossings    4 of 4 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  lvs          7 of 7 items passed, 314 s
    PASS  coverage     3 of 3 items passed, 481 s
    PASS  macros       7 of 7 items passed, 593 s
    PASS  parasitics   3 of 3 items passed, 634 s
    PASS  electrical   19 of 19 items passed, 635 s
    PASS  slack        54 of 54 items passed, 637 s
    PASS  corners      14 of 14 items passed, 637 s
    PASS  rtl          6 of 6 items passed, 697 s
    PASS  bench        15 of 15 items passed, 891 s
    PASS  drc          3 of 3 items passed, 1166 s
    PASS  routing      6 of 6 items passed, 1199 s
    PASS  gatesim      24 of 24 items passed, 1233 s
    PASS  power        3 of 3 items passed, 1252 s
    PASS  exceptions   3 of 3 items passed, 1355 s
    PASS  clocks       15 of 15 items passed, 1355 s
    PASS  constrained  26 of 26 items passed, 1356 s
    PASS  sdc          29 of 29 items passed, 1356 s
    PASS  ir           2 of 2 items passed, 1364 s
    PASS  mutants      2 of 2 items passed, 1381 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ope_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +25.1 ps at SS (func and capture, ``res_ready`` into the drain's
result register) and hold +11.7 ps at FF, every mode met. The deck check ran
on 51 of the die's 255 windows with no marker outside the 11 rules that stock
blocks break (45,376 such markers). The mutant check caught 26 of 30, with
the survivors of run P11 (12, 21, 24 and 29), and 20 of 20 in control logic.
The IR check read 1.84 mV (0.26%) on VDD and 3.94 mV (0.56%) on VSS, at the
SRAMs' clock buffers. Power at the sign-off workload is 111.8 mW. The run of
P13 before it, on the outline that synthesis under the mode file gave,
passed every check but the die goal (25,222 um2 against 24,900 um2).

The top's run in the same call stopped after 70 minutes when the disk ran
full (``OSError: [Errno 28] No space left on device`` in its power check),
with these checks passed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  structure    6 of 6 items passed, 82 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  bench        16 of 16 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 163 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 243 s
    PASS  rtl          6 of 6 items passed, 254 s
    PASS  gatesim      24 of 24 items passed, 707 s
    PASS  mutants      2 of 2 items passed, 808 s
    PASS  lvs          7 of 7 items passed, 2048 s
    PASS  grid         7 of 7 items passed, 2640 s
    PASS  drc          3 of 3 items passed, 2867 s

The top's remaining checks were then run apart with ``--only``. On T30
``signoff run signoff/ope_top.toml --only ... -j 8`` passed the lock (3 of 3)
and placement (4 of 4) checks, and ``make flat-timing`` on its parasitics read
hold at -0.5 ps in every mode at FF at a staging SRAM's address input, so the
run was stopped and the ECO round changed (run T31). On T31, ``make
flat-timing`` on the command's parasitics reads, for the func, shift and
capture modes::

    PASS flat func ss setup: 25.7 ps
    PASS flat func ff hold: 0.4 ps
    PASS flat shift ss setup: 278.2 ps
    PASS flat shift ff hold: 0.4 ps
    PASS flat capture ss setup: 10.1 ps
    PASS flat capture ss hold: 17.3 ps
    PASS flat capture ff hold: 0.4 ps

On T31, ``signoff run signoff/ope_top.toml --only parasitics,slack,electrical,corners -j 8``, 52 minutes::

    PASS  parasitics   3 of 3 items passed, 3115 s
    PASS  electrical   19 of 19 items passed, 3116 s
    PASS  slack        57 of 57 items passed, 3120 s
    PASS  corners      14 of 14 items passed, 3120 s
    SIGNOFF PARTIAL ope_top (not signed off): 4 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, 

Setup is +15.0 ps at SS (capture mode; func +36.6 ps, shift +288.5 ps) and
hold +0.2 ps at FF in every mode; every one of the 57 slack items passed.

The own checks of the call that had finished passed: the routed and cell checks
of both levels, the partition's clock check (69.7 ps at SS, 50.6 ps at FF),
the scan shift simulation through every chain (8 chains in 487 s at the
partition, 40 in 2,648 s at the top, on the restitched order) and the
four-state checks. The top's clock check stays open on its listed row
(103.4 ps at SS, 74.4 ps at FF).

Release 1.0 (commit ab59d16)
----------------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a clean clone of
ab59d16, with an empty build folder, an empty home folder and only the
platform and kit paths set, on a newly installed machine. The clone stood
beside the lock's reference copy, so the lock check ran at both levels. The
make call rebuilt both levels from the RTL to GDS in 9 minutes (11:02 to
11:11 UTC) at 8 threads. The rebuilt layouts are those of runs P11 and T20:
every figure that the partition's run shares with run P11 in
``runs/signoff.csv`` came out the same (setup +19.841 ps, hold +12.007 ps,
66,747 synthesized cells, 577,080 um of wire, 110.808 mW), and the flow's
own reports of the top read as for T20 (setup +10.7 ps at SS, hold +8.2 ps at
FF, 139,838 cells).

Partition, ``signoff run signoff/ope_part.toml --release -j 8``, 35 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  crossings    4 of 4 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 319 s
    PASS  macros       7 of 7 items passed, 446 s
    PASS  lvs          7 of 7 items passed, 451 s
    PASS  parasitics   3 of 3 items passed, 853 s
    PASS  electrical   19 of 19 items passed, 853 s
    PASS  slack        54 of 54 items passed, 858 s
    PASS  corners      14 of 14 items passed, 858 s
    PASS  bench        15 of 15 items passed, 907 s
    PASS  rtl          6 of 6 items passed, 1127 s
    PASS  routing      6 of 6 items passed, 1443 s
    PASS  gatesim      24 of 24 items passed, 1580 s
    PASS  drc          3 of 3 items passed, 1621 s
    PASS  power        3 of 3 items passed, 1650 s
    PASS  ir           2 of 2 items passed, 1816 s
    PASS  mutants      2 of 2 items passed, 1828 s
    PASS  exceptions   3 of 3 items passed, 2105 s
    PASS  clocks       15 of 15 items passed, 2106 s
    PASS  constrained  26 of 26 items passed, 2106 s
    PASS  sdc          29 of 29 items passed, 2106 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ope_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The deck check ran on 51 of the die's 255 windows and found no marker outside
the 12 rules that stock blocks break (46,764 such markers); the mutant check
caught 26 of 30 with the same survivors as run P11 (12, 21, 24 and 29); the
IR check read 1.84 mV (0.26%).

Top, ``signoff run signoff/ope_top.toml --release -j 8``, 3 hours 38 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    6 of 6 items passed, 128 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  bench        16 of 16 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  coverage     3 of 3 items passed, 336 s
    PASS  rtl          6 of 6 items passed, 414 s
    PASS  gatesim      24 of 24 items passed, 718 s
    PASS  mutants      2 of 2 items passed, 863 s
    PASS  placement    4 of 4 items passed, 1761 s
    PASS  grid         7 of 7 items passed, 2482 s
    PASS  crossings    11 of 11 items passed, 3434 s
    PASS  power        4 of 4 items passed, 4568 s
    PASS  parasitics   3 of 3 items passed, 6207 s
    PASS  electrical   19 of 19 items passed, 6208 s
    PASS  corners      14 of 14 items passed, 6219 s
    PASS  slack        57 of 57 items passed, 6227 s
    PASS  lvs          7 of 7 items passed, 6589 s
    PASS  drc          3 of 3 items passed, 6855 s
    FAIL  ir           0 of 2 items passed, 7099 s
    PASS  exceptions   3 of 3 items passed, 11631 s
    PASS  constrained  26 of 26 items passed, 11632 s
    PASS  clocks       18 of 18 items passed, 11632 s
    PASS  sdc          33 of 33 items passed, 11633 s
    PASS  macros       11 of 11 items passed, 11729 s
    PASS  routing      6 of 6 items passed, 13077 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL ope_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

A release run does not accept an open row of ``signoff/pending``, so the IR
check, open on its ``tool:`` row in the whole run on T20, failed here with
the same readings, tried again on the same layout::

    fail drop/VDD: 3.3784 % (at most 2), 23.6 mV at u_part2 (390.096, 253.347) [open: tool: ...]
    fail drop/VSS: 3.2406 % (at most 2), 22.7 mV at u_part2 (390.096, 252.963) [open: tool: ...]

Every other check passed, the lock, level and record checks among them. The
figures match run T20: setup +9.6 ps (func and capture at SS), hold +8.2 ps
(FF), 524.96 mW, 211,779 um2 of die, 2,019,029 um of wire, 90,178
synthesized and 139,838 placed cells, 26 of 30 mutants caught (survivors 3,
11, 20 and 28), and no deck marker outside the 17 rules that stock blocks
break on 441 of the 2,205 windows, with the staging SRAMs as black boxes.

The own checks of ``make signoff`` in the same call:

* ``make check-part-route check-top-route``: no router violation and no
  unrouted net; setup +9.9 ps and +10.7 ps at SS, hold +12.3 ps and +8.2 ps
  at FF by the flow's extraction.
* ``make check-part-cells check-top-cells``: SLVT 10.4% of 74,717 cells and
  12.0% of 139,838; partition utilization 57.6%.
* ``make check-part-clocks``: skew 69.7 ps at SS and 46.7 ps at FF.
  ``make check-top-clocks``: ``clk_core`` 122.1 ps at SS and 83.7 ps at FF,
  open on its listed row; ``clk_fab`` 71.8 and 51.5 ps.
* ``make scan-part`` and ``make scan-top``: 8 and 40 chains shift (512 s and
  2,385 s). ``make xcheck-part`` and ``make xcheck-top`` pass.
* ``make power-simulation`` and ``make power-figures``: the runs
  ``full_load``, ``idle`` and ``quarter`` pass on the final netlists; full
  load 314.262 mW, idle 10.45%, quarter 33.84%, no SRAM enabled while idle.
* ``make ir-estimate-final``: partition 0.542% and 0.457%, top 1.054% and
  1.118%, both together 1.596% and 1.576% at 1.25 times full load.
* ``make flat-timing``: setup +9.7 ps (func and capture at SS), +144.1 ps in
  shift, hold +19.9 ps at SS and +8.2 ps at FF; every mode and corner met.

``make handoff test-pin-order THREADS=4`` in the same clone, while the top's
run went on, printed ``hand-off: PASS, 27 of 27 items in build/handoff``, and the
pin-order self-test failed the swapped lane in both checks as it must.

A rehearsal of the continuous integration, ``.ci/run`` on a clean clone of
8477ebd with an empty home folder and only the system paths, passed in 21
minutes on the same machine, after its Python set-up learnt to take Debian's
pytest package where the system Python refuses pip.

Nineteen more draws of the partition's deck check on the release layout,
``signoff run signoff/ope_part.toml --only drc --seed N -j 4`` for N = 1 to
19, each passed on 51 windows, with 43,310 to 47,706 markers in the stock
rules and none outside them; a twentieth (seed 20) was stopped unfinished.
With the release run's draw they drew 206 of the 255 windows, counted by
the place of each window's clipped layout (a reading of the window files,
not a check of the project). The 49 windows never drawn lie mostly over the
bank SRAMs' black boxes and along the die's north edge; they were not
checked.

Closure pass: partition (run P11)
---------------------------------

Whole run ``signoff run signoff/ope_part.toml --record -j 4`` on the layout of
commit 2b87c1a (the RTL of c7aacb7, the outline from the measured growth and
the chains stitched after placement), 64 minutes. The verdict was::

    SIGNOFF PASS ope_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures from ``report.json``:

====================  ==========================================
Figure                Value
====================  ==========================================
Setup                 +19.8 ps (func and capture at SS)
Hold                  +12.0 ps (FF)
Die                   146.02 x 169.83 um, 24,798 um2 (goal 24,900)
Utilization           57.5%
Mutants               26 of 30 (86.7%), control 20 of 20
IR drop               1.84 mV (0.26%) at the sign-off workload
Power                 110.8 mW (55.6 mW of it in the bank SRAMs)
Router violations     0
DRC                   no marker outside the stock rules on 51 of 255 windows
====================  ==========================================

The deck check took the bank SRAM models, whose GDS cells are now empty, as
black boxes with their LEF pins::

    PASS  drc          3 of 3 items passed
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: the deck ran on 51 of the die's 255 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            note: survivor 12 (all): ... gen_bank[7].u_gate.u_icg SE
            note: survivor 21, 24 (all): skid-queue request terms
            note: survivor 29 (all): slot_request without reset

The release run, ``signoff run signoff/ope_part.toml --release -j 3``, on the
same layout and the bench of 3ecd6bc, took 73 minutes. Its verdict was::

    SIGNOFF PASS ope_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, the record check among them (18 items). The timing
audits and the goal read::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       15 of 15 items passed
    PASS  sdc          29 of 29 items passed
    PASS  goals        1 of 1 items passed

Closure pass: top (run T20)
---------------------------

Whole run ``signoff run signoff/ope_top.toml --record -j 8`` on the layout
of run T20 (commit 6f58740: the smaller partition of P11, M8 and M9 straps
of 2.0 um and ten bump feed points a strap), started at 05:50 and took 3 hours
15 minutes. Its verdict was::

    SIGNOFF OPEN ope_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The only open item is the IR check, on its ``tool:`` row. The level check
passed on the partition's release run.

Two earlier starts did not count. The first, at 00:37, was stopped at the
end of a working session after three hours. The second, at 04:10, gave the
partitions no power in its power and IR checks (the top's own 81.7 mW only,
0.47% on VDD). The partition's GDS had been written again after run P11 with
a new date in its header, so the partition's sign-off run no longer matched
its GDS by content and the top took the partition as a bare Liberty view.
That run was stopped, the partition's release run (same layout, the
rewritten GDS) was put in the partition's sign-off folder, and the top's run
was started again; the
GDS is now written without dates (ddb2d99). In the run that counts, the
power check notes that each ope_part counts with the 110.8 mW of its own run.

The checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  structure    6 of 6 items passed, 107 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  bench        16 of 16 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  coverage     3 of 3 items passed, 310 s
    PASS  rtl          6 of 6 items passed, 408 s
    PASS  gatesim      24 of 24 items passed, 763 s
    PASS  mutants      2 of 2 items passed, 912 s
    PASS  crossings    11 of 11 items passed, 2704 s
    PASS  drc          3 of 3 items passed, 3028 s
    PASS  placement    4 of 4 items passed, 3488 s
    PASS  lvs          7 of 7 items passed, 4559 s
    PASS  power        4 of 4 items passed, 4850 s
    PASS  grid         7 of 7 items passed, 5369 s
    PASS  electrical   19 of 19 items passed, 6091 s
    PASS  parasitics   3 of 3 items passed, 6094 s
    PASS  slack        57 of 57 items passed, 6101 s
    PASS  corners      14 of 14 items passed, 6101 s
    OPEN  ir           0 of 2 items passed, 6468 s
    PASS  exceptions   3 of 3 items passed, 10192 s
    PASS  constrained  26 of 26 items passed, 10193 s
    PASS  clocks       18 of 18 items passed, 10194 s
    PASS  sdc          33 of 33 items passed, 10195 s
    PASS  macros       11 of 11 items passed, 10512 s
    PASS  routing      6 of 6 items passed, 11726 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s

The IR check is open on its ``tool:`` row. It reads 23.6 mV (3.38%) on VDD
and 22.7 mV (3.24%) on VSS, each at the centre terminal of u_part2
(390.096, 252.963 to 253.347 um), where the command ties the partition's
current. A probe of T20 with each partition's current placed where its
layout draws it read 1.72% and 1.58% (``runs/closure.rst``).

Timing from the run's reports, worst over its endpoints:

=======  ======  ===========  ==========
Mode     Corner  Setup        Hold
=======  ======  ===========  ==========
func     SS      +9.6 ps      +19.9 ps
func     FF      +159.9 ps    +8.2 ps
capture  SS      +9.6 ps      +19.9 ps
capture  FF      +159.9 ps    +8.2 ps
shift    SS      +144.8 ps    +19.9 ps
shift    FF      +423.1 ps    +8.2 ps
=======  ======  ===========  ==========

The deck check found no marker outside the rules that stock blocks break,
on 441 of the die's 2,205 windows, with the staging SRAMs taken as black
boxes with their LEF pins. The mutant check caught 26 of 30 (survivors 3,
11, 20 and 28; 3 and 28 are proved equal to the RTL, ``runs/mutants.rst``).

Ten more draws of the partition's deck check, ``signoff run
signoff/ope_part.toml --only drc --seed N`` for N = 1 to 10, each passed on
51 windows with no marker outside the stock rules. Together with the release
run's draw they covered 190 of the partition's 255 windows, counted by the
place of each window's clipped layout. The other 65 were not checked.
One more draw of the top's deck check (``--seed 1``) passed on 441 windows
as well, about 600 of the top's 2,205 windows together with the whole run's
draw. A second draw was stopped unfinished for lack of time.

Own checks on P11 and T20:

* ``make flat-timing``: setup +9.7 ps (func and capture at SS), +144.1 ps in
  shift, hold +19.9 ps at SS and +8.2 ps at FF; every mode and corner met.
* ``make power-figures``: full load 314.3 mW, idle 10.45%, quarter 33.84%,
  with the sign-off runs' typical SPEF (``runs/power.rst``).
* ``make ir-estimate-final``: partition 0.542% / 0.457%, top 1.054% /
  1.118%, both together 1.596% / 1.576% at 1.25 times full load.
* ``make scan-part`` and ``make scan-top``: 8 and 40 chains shift
  (228 s and 1,185 s). ``make xcheck-part`` and ``make xcheck-top`` pass.
* ``make check-part-cells check-top-cells``: SLVT 10.4% and 12.0%, partition
  utilization 57.6%. ``make check-part-clocks``: skew 69.7 ps at SS and
  46.7 ps at FF. ``make check-top-clocks``: clk_core 122.1 ps at SS and
  83.7 ps at FF (listed), clk_fab 71.8 and 51.5 ps.
* ``make check-part-route check-top-route``: no router violation, no
  unrouted net, no negative slack by the flow's extraction.
* ``make check`` (floorplan and scan) and ``make test-pin-order`` pass, the
  latter failing the swapped lane as it must.
* A rehearsal of the continuous integration on a clean clone of b2058ed
  passed in 24 minutes.

Second pass: partition (run P10)
--------------------------------

Whole run ``signoff run signoff/ope_part.toml --record -j 4`` at commit
4594b9b, on the layout of run P9 (the RTL of c7aacb7), 63 minutes. The
verdict was ``SIGNOFF OPEN ope_part (not signed off): 26 passed; open:
mutants``. Every check that the first pass had not rerun at c7aacb7 passed::

    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 58 of the die's 288 windows
    PASS  routing, clocks, sdc, constrained, exceptions, electrical, corners
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The partition's figures are those of run P9. Its deck check passed on the
windows that it drew, but the top's run found the same M4 spacing markers at
the bank SRAM models inside three partition copies (see below), so the
partition holds them too.

Second pass: top (run T17)
--------------------------

The layout and constraints changed in three ways before this run (commits f90fd73 and
7528c7c):

* Hold is repaired only on the extracted routed layout. On global routes the
  fast corner had read hold up to 61 ps short and taken 11,277 buffers, which
  left the stream inputs with up to 98 ps of hold slack and too little setup.
  The top now holds 4,876 hold buffers and 128,726 cells in all.
* An ECO stage repairs the routed top once more against the functional mode,
  aiming 10 ps of setup and 5 ps of hold past the flow's extraction. It read
  +2.8 ps of setup at SS and +3.7 ps of hold at FF.
* The shift and capture modes hold both reset ports released, as the tester
  does, so the paths from the reset ports through the test-mode bypass and to
  the stream outputs, which missed by up to 3.49 ns, are no longer timed.

Whole run ``signoff run signoff/ope_top.toml --record -j 8`` at commit
7528c7c, with the pending list of 9dff8c9::

    PASS  lock, size, design, structure, bench, equiv, coverage, rtl,
          gatesim, lvs, electrical, parasitics, corners, grid, exceptions,
          constrained, clocks, sdc, placement, power, macros
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    OPEN  drc          3 of 4 items passed
            fail rule/M4.S.2: 436 of 'Min. horizontal spacing between M4 : 40nm'
            note: the deck ran on 455 of the die's 2275 windows
    FAIL  slack        57 of 58 items passed
            fail pending/*: nothing fails under the pending row ope_top:slack: remove the row
    FAIL  crossings    8 of 11 items passed
    PASS  routing      6 of 6 items passed
    OPEN  levels       0 of 1 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.9859 % (at most 2), 27.9 mV at u_part1 (239.256, 257.667)
            fail drop/VSS: 4.652 % (at most 2), 32.6 mV at u_part0 (76.536, 257.283)

Every timing item passed: setup +4.9 ps (func and capture at SS), +180.6 ps
in shift, hold +3.2 ps at FF. The slack check failed only on the pending
row of the first pass's misses, which is now removed.

The crossing check failed on two things that the constraints of this pass
brought: the scan inputs into the partitions' chains count as asynchronous
in the functional and capture modes, whose constraints leave their setup
untimed (d88d58e), and the capture-mode entry for the resets matched nothing
once that mode held them. Commit 52d755b lists the scan inputs with their
reason and drops the reset entry; ``signoff run --only crossings`` then
passed, 11 of 11 items.

All 436 deck markers lie between a pin of an SRAM model and that model's own
M4 supply strip, 24 nm apart in the platform's LEFs: the eight staging
SRAMs at the top, and the bank SRAMs of three partition copies. These
models have no layout, so the GDS keeps their LEF pins, and no wire of the
design is involved. The cure would be an SRAM model of the project's own.

The IR check carried the four partitions' power this time (528 mW in all),
since the partition's run was complete; in run T16 it carried only the top's
own 81.7 mW. Its worst points lie inside partitions 0 and 1, at 3.99% on VDD
and 4.65% on VSS against the top's 2% share. The project's estimate, which
spreads the partitions' power over their area, reads the top at 1.31% and
1.80% at 1.25 times full load. Where the partitions' current enters the
top's grid in each model is not yet examined.

The router's own check (``routing``) passed, 6 of 6 items. Its reports of
single strips in the run's folder hold 272 markers, and its verdict counts
none of them; the command leaves out the false markers that the router's
checker gives at its tiles' edges, and which of the 272 are of that kind was
not examined. The verdict was ``SIGNOFF FAIL ope_top (not signed off): 23
passed; failed: crossings, ir, slack; open: mutants, drc, levels``. The level
check is open because the partition's run is open on its mutants, and the
figures went to ``runs/signoff.csv``.

Flat timing
~~~~~~~~~~~

``make flat-timing`` read both routed netlists and the sign-off parasitics of
runs P10 and T17, one mode and corner a session. Every mode and corner met::

    PASS flat func ss setup: 4.9 ps
    PASS flat func ff hold: 3.2 ps
    PASS flat shift ss setup: 180.7 ps
    PASS flat shift ff setup: 447.3 ps
    PASS flat capture ss setup: 4.9 ps
    PASS flat capture ff hold: 3.2 ps

Own checks on these layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make check-top-route``: 0 router violations, 0 unrouted nets, setup
  +2.8 ps at SS and hold +3.7 ps at FF in the ECO stage's summary.
* ``make check-top-cells``: SLVT 11.7% of 128,726 cells; utilization 63.9%.
* ``make check-top-clocks``: clk_core skew 124.7 ps at SS and 94.9 ps at FF,
  over the 71.4 ps bound and listed; clk_fab 81.4 and 61.6 ps, within 100 ps.
* ``make scan-top``: the 40 chains traced and shifted, PASS in 876 s.
* ``make xcheck-top``: PASS.
* ``make power-figures``: full load 317.7 mW (top 58.0, four partitions
  259.7), idle 32.6 mW (10.25%), quarter load 106.9 mW (33.64%), no SRAM
  enabled in the idle window.
* ``make ir-estimate-final``: at 1.25 times full load the two levels together
  drop 2.36% on VDD and 2.71% on VSS, within 3%; the partition's VDD reads
  1.054% against its 1% share, which is noted and not failed.

First pass (runs P9 and T16)
----------------------------


Both levels were run whole by the sign-off command on the layouts of the
first routing pass (runs P9 and T16 of the runs table, which equal runs P8
and T15 to the tenth of a picosecond). The lines below are copied from the
command's summaries. The main figures of each level stand in
``runs/signoff.csv``, which ``signoff run --record`` writes.

Partition (run P9)
~~~~~~~~~~~~~~~~~~

Whole run ``signoff run signoff/ope_part.toml --record -j 4`` at commit
86ed3eb, 58 minutes. The verdict was ``SIGNOFF FAIL ope_part (not signed
off): 26 passed; failed: record; open: mutants``. The record check failed
only because the pending list still held its row from before
``runs/signoff.csv`` existed ("nothing fails under the pending row
ope_part:record: remove the row"); the row is gone, and the figures were
written::

    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    OPEN  mutants      1 of 2 items passed
    FAIL  record       0 of 1 items passed
            note: 15 figures were written to runs/signoff.csv, not compared

===========================  ==========================================
Figure                       Value
===========================  ==========================================
Setup slack, worst           +24.7 ps (func and capture, SS)
Hold slack, worst            +11.7 ps (FF)
Clock latency and skew       250 ps at SS, 13.4 ps skew at the registers
Power (workload, TT)         111.6 mW, of which 55.6 mW in the bank SRAMs
IR drop                      0.56% (3.9 mV), against its share of 1%
Router violations, DRC       0 and 0 (49,159 stock markers, not judged)
Utilization                  52.8% of a 148.6 x 177.1 um core
Cells                        66,609 synthesized, 75,490 placed
Lines and branches covered   100% and 100%
Mutants                      25 of 30 (bar 26), 20 of 20 in control logic
===========================  ==========================================

Commit c7aacb7 then changed the RTL's assertions, which synthesis does not
read: both synthesized netlists, and so both layouts, stayed the same. Three
whole runs of the partition at c7aacb7 were stopped by a memory guard while
the top's run was going, after these checks had passed: lock, size,
structure, placement, design, crossings, lvs, equiv, grid, rtl, macros,
bench, power and ir. The function checks that the assertions touch were run
again alone at c7aacb7 (``--only gatesim,coverage,bench,mutants``): bench
14 of 14, coverage 3 of 3 and gatesim 22 of 22 passed, and mutants stayed
open at 25 of 30. Not rerun at c7aacb7, on the same layout: drc, routing,
parasitics, electrical, slack, corners, clocks, sdc, constrained and
exceptions, which all passed at 86ed3eb.

Top (run T16)
~~~~~~~~~~~~~

Whole run ``signoff run signoff/ope_top.toml --record -j 2`` at commit
d4e76c6 (the RTL of c7aacb7, with the bump feed points). It was stopped
after 3 hours 10 minutes, so that the session could end with a landed
result: the deck check had run on 235 of its 455 windows, and routing,
clocks, sdc, constrained, exceptions, levels, goals, faults and record had
not finished. Every check that finished::

    PASS  lock, size, structure, design, equiv, rtl, bench, coverage,
          placement, lvs, crossings, gatesim, grid, power, parasitics,
          electrical, corners, macros, ir
    FAIL  slack        53 of 63 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

The slack misses were of three kinds::

    fail setup/func/SS: -0.32737 ns, scan_in[38] to u_stream.u_input_fifo.g_row[0].row_q[7]$_DFF_P_/SI
    fail output_setup/shift/SS: -3.4887 ns, rst_fab_n to out_valid
    fail setup/capture/SS: -0.32737 ns, scan_in[38] to ...; 468 of 72166 endpoints miss

* Scan inputs to SI pins in the functional and capture modes, where
  ``scan_en`` is held at 0 and no SI is taken. Commit d88d58e leaves their
  setup out of those modes, on the equivalence proofs with ``scan_en`` at 0.
* The reset ports held to 714 ps in shift mode, against output budgets of
  4 ns. Commit d88d58e bounded them by the mode's core period, which the
  sign-off command's sdc check refused (``set_max_delay: 10 (at most
  0.714)``); 63cf573 restores 714 ps, and the miss stays listed.
* ``rst_fab_n`` through the test-mode reset bypass to 453 registers in
  capture mode, by up to 62 ps, and one stream input, ``in_data[166]`` into
  the input FIFO, by 2.4 ps at SS in func and capture. These stay as misses
  (see below).

===========================  ==========================================
Figure                       Value
===========================  ==========================================
Setup, worst outside scan    -2.4 ps func SS, -61.9 ps capture SS
Hold slack, worst            +5.3 ps (FF)
IR drop, top's cells         0.74% VDD, 0.63% VSS (81.7 mW), fed at the
                             bumps' 117 and 111 points on M9
Mutants                      25 of 30 (bar 26), 20 of 20 in control logic
Gate-level runs              22 of 22, both netlists, four starts each
===========================  ==========================================

A rerun of the unfinished checks with the new constraints was stopped when
the sdc check refused the shift-mode bound; routing, clocks, sdc,
constrained, exceptions, levels and record of the top are therefore not
judged on this layout.

Flat timing of the first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` read both routed netlists and the sign-off parasitics
of runs P9 and T16 (each partition copy with ``read_spef -path``), one mode
and corner a session, with the top's mode constraints of 63cf573::

    OPEN flat func ss setup: -3.0 ps, listed as flat_func_ss_setup
    PASS flat func ss hold: 20.9 ps
    PASS flat func ff setup: 132.5 ps
    PASS flat func ff hold: 5.3 ps
    OPEN flat shift ss setup: -3491.6 ps, listed as flat_shift_ss_setup
    PASS flat shift ss hold: 20.9 ps
    OPEN flat shift ff setup: -3399.0 ps, listed as flat_shift_ff_setup
    PASS flat shift ff hold: 5.3 ps
    OPEN flat capture ss setup: -61.9 ps, listed as flat_capture_ss_setup
    PASS flat capture ss hold: 20.9 ps
    PASS flat capture ff setup: 132.5 ps
    PASS flat capture ff hold: 5.3 ps

The setup misses are the top's own (in_data[166] into the input FIFO,
0.6 ps worse flat than in the top's run, rst_fab_n through the test-mode
reset bypass, and rst_fab_n to the stream outputs in shift mode). With the
shift-mode bound of d88d58e, which the sdc check refused, shift setup read
+174.3 ps at SS and +448.0 ps at FF. Inside the partitions, flat hold is no worse than
the top's +5.3 ps. With the constraints before d88d58e, flat setup read
-1,035.7 ps in func at SS, on scan_in paths to SI pins.

Other own checks of the first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make power-figures``: full load 318.3 mW (top 58.6, four partitions
  259.7), idle 32.6 mW (10.2%), quarter load 106.9 mW (33.6%), standard
  cells at TT with the sign-off TT parasitics; the top alone idles at 54%
  of its full load, since its clock trees run in every state.
* ``make ir-estimate-final``: at 1.25 times full load, the partition drops
  6.64 / 5.75 mV (1.05% / 0.91%, over its 1% share on VDD) and the top
  8.25 / 11.33 mV (1.31% / 1.80%), together 2.36% on VDD and 2.71% on VSS
  of the 3% that the requirement allows.
* ``make scan-part`` and ``make scan-top``: 8 and 40 chains shift
  (185 s and 773 s). ``make xcheck-part`` and ``make xcheck-top`` pass.
* ``make check-part-cells`` and ``check-top-cells``: SLVT 12.0% and 10.8%;
  partition utilization 52.8% (listed). ``make check-part-clocks``: skew
  69.6 ps at SS, 45.7 ps at FF; ``check-top-clocks``: clk_core 120.3 ps at
  SS and 90.7 ps at FF (listed), clk_fab 83.5 and 65.9 ps.
* ``make check-part-route`` and ``check-top-route``: no router violation,
  no unrouted net, no negative slack by the flow's extraction.
