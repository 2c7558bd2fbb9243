Standard-cell power
===================

The specification holds the engine's standard-cell power while idle
(configured, no operands) to 15% of its full-load power, and with one row
quarter active to 45%. No SRAM may be enabled while idle. The
three states are measured on the netlists of both levels, each with the
activity of its own gate-level simulation of the bench, and the top and the
four partition copies are added. SRAM macros are not standard cells and are left out of
the figures, as are the four partition instances at the top, whose cells
are counted in the partition figures.

Final figures (runs P11 and T20)
--------------------------------

``make power-figures`` on the final netlists of the routed partition (run
P11) and the top after its ECO stage (run T20), with the typical-corner SPEF
of each level's whole sign-off run, at TT (0.7 V, 25 C). Both clocks run at
their periods, 714 ps for ``clk_core`` and 1,000 ps for ``clk_fab``. The
activity is that of the bench runs ``full_load``, ``idle`` and ``quarter`` on
those netlists, which all passed::

    full_load: window 201.705 to 915.705 ns, passed
    idle: window 890.66 to 2890.66 ns, passed
    quarter: window 202.419 to 916.419 ns, passed
    level       full_load mW   idle mW  quarter mW   idle %  quarter %
    ope_top           58.107    32.149      41.661    55.33      71.70
    ope_part         256.156     0.692      64.681     0.27      25.25
    engine           314.262    32.840     106.343    10.45      33.84
    SRAM enables in the idle window: 40 SRAM instances, 80 enables over 2000000.0 ps, 0 ever high
    power figures: PASS

Every pin of both levels had activity from the SAIF files (100.00%). Idle is
10.45% and one row quarter 33.84% of the engine's full-load standard-cell
power, against 15% and 45%. ``ope_part`` is the four copies together. No
SRAM enable rose in the idle window, so the idle SRAM power is zero.

The SRAMs are not standard cells. At full load, as the specification
assumes them, the 32 bank SRAMs draw 3.5 mW each (112 mW) and the eight
staging SRAMs 5 mW each (40 mW), 152 mW in all, beside the 314.3 mW of
standard cells.

``full_load`` is the bench's own run with every multiplier and bank busy on
conflict-free coordinates, and it passes in Verilator, on both netlists and
in the gate-level power bench. The figures rest on the SRAMs' typical-only
models only through the pins that the cells drive.

Method
------

Activity
~~~~~~~~

The bench runs ``full_load``, ``idle`` and ``quarter`` are run in a wrapper,
``tb/power/ope_power_tb.sv``, that instantiates the unchanged bench and marks
a window in which the activity is recorded. The design is the top netlist with
the partition netlist in all four partition instances, built in Verilator. A
run counts only when the bench passes it as in ``tb/run.sh``, with
``BENCH PASS`` as its last line, so every figure rests on a netlist that
gave the expected results bit for bit.

=============  =========================================================  =======
Run            Window                                                     Length
=============  =========================================================  =======
``full_load``  from 120 clk_core cycles after the first input beat is      714 ns
               taken, for 1,000 cycles
``quarter``    as ``full_load``                                           714 ns
``idle``       the bench's pause, from ``idle_start_ns`` to               2000 ns
               ``idle_end_ns``
=============  =========================================================  =======

A compute window that does not end at least 120 cycles before the first
result beat fails the run, because the drain has started there. In both
compute runs the window falls in the first tile's dense steps. A probe of
the RTL array's issue signal, which was not kept, counted 991 issue cycles
of the window's 1,000 in every partition in ``full_load``. In ``quarter``
it counted 991 in partition 0 and none in the other three, which have no
work and their root gates off.

Notes on the simulation:

* The partition is verilated once as a block of its own (``--hierarchical``)
  and used four times, and the top netlist is a block of its own as well.
  The whole engine verilated as one model needed more than 10 GB. The build
  takes about 18 minutes and 3.6 GB. The wrapper can therefore watch only
  the engine's ports, so the compute window is found from the input and
  output beats.
* Combinational cells use the platform's models, renamed at run time for
  the LVT and SLVT cells, since the platform has models of its RVT cells
  only. Flip-flops, latches and clock gates use the behavioural models in
  ``tb/models`` and ``tb/power/cell_models.sv``. The platform's scan flop
  model is mis-scheduled in Verilator as its set-reset flop and clock gate
  are: of two SDFHx1 in series, both took the new value at the same edge.
* The wrapper's file is kept out of the trace in ``tb/power/verilator.vlt``,
  which leaves out the bench below it as well, while the two blocks keep
  traces of their own. Tracing the bench stops Verilator 5.046 with an
  internal error on its forked reset task.
* The harness ``tb/power/ope_power_main.cpp`` opens the SAIF file when the
  window opens and closes it when the window closes, with times counted from
  the opening, so its ``DURATION`` is the window.

Power
~~~~~

``scripts/power_figures.tcl`` runs in the layout tool, one session a level,
and reads each run's SAIF file with ``read_saif -scope``. At the top the
scope is the engine instance, and in the partition session it is each
partition instance in turn, so that every copy gets its own activity.

* The corner is TT (0.7 V, 25 C). The ratios describe typical operation,
  and the sign-off power check uses the typical corner by default. SS and FF
  remain the timing corners.
* Parasitics come from the SPEF of the typical corner where one is given,
  and otherwise from ``estimate_parasitics -placement`` on the stage's
  database. The report header states which (``parasitics``).
* The constraints are ``func.sdc`` of each level, so ``scan_en`` and
  ``scan_mode`` are 0.
* The power of a clock pin comes from the SDC's clock, not from the SAIF
  file. Each clock is therefore defined anew for every run at the rate that
  its port toggled in the window (``<run>.clocks`` beside the SAIF file). A
  partition's port carries the clock of its root gate, which is stopped
  while the partition is idle. Without this, the 4,134 flip-flops of a
  partition that hang on the port directly drew 7.4 mW while idle.
* Before the clock tree is built the clocks stay ideal. The untreed clock
  nets give the clock pins slews of 4.5 ns to 13.7 ns, and with the clocks
  removed the internal power of one partition's flip-flops at full load came
  to 197 mW instead of 29 mW. With a tree or a SPEF the clocks are
  propagated.

The report of a level (``build/power/<level>.txt``) has one line a run and
copy with the pin count, the share of pins with activity, internal,
switching, leakage and total standard-cell power, the macros' power and the
clock periods used. ``unit`` lines split the total by the first part of the
instance name. The full-load run's power of every cell, from the copy of
highest power, goes to ``build/power/<level>_full_load.tsv`` for the IR
estimate.

Checks
~~~~~~

``scripts/power_figures.py check`` fails when:

* a run is missing or did not pass, or its compute window reached the drain,
* a figure is missing for a run, a level or a partition copy,
* the database of a level does not hold as many instances as the simulated
  netlist,
* fewer than 95% of a level's pins have activity from the SAIF file,
* idle exceeds 15% or quarter load 45% of full load for the engine, that is
  the top and the four copies together (``--per-level`` holds each level to
  the same bars),
* an enable of any SRAM is high at any time in the idle window, or is not
  found in the activity file. These are ``ce_in`` and ``we_in`` of the eight
  staging SRAMs and ``ren_in`` and ``wen_in`` of the eight bank SRAMs of each
  partition copy, 80 pins in all.

Running
-------

``make power-figures`` simulates the three runs on the netlists of
``POWER_STAGE`` (default ``place``), runs the power sessions of both levels
and the check. ``POWER_TOP_STAGE`` and ``POWER_PART_STAGE`` set the levels
apart, and ``POWER_TOP_SPEF`` and ``POWER_PART_SPEF`` name SPEF files of the
typical corner, with the netlists then given by ``POWER_TOP_NETLIST`` and
``POWER_PART_NETLIST``. ``make ir-estimate-power`` runs the IR estimate with
these figures (below).

``scripts/power_figures.py simulate`` without ``--netlist`` runs the same
runs on the RTL in a minute. Its names do not match a netlist, so it serves
to check the bench and the windows, not to give figures.

======================================  ===============
Step (PW1)                              Wall time
======================================  ===============
Build of the gate-level bench           1,065 s
``full_load``, ``idle``, ``quarter``    85 s, 44 s, 34 s
Partition power, 12 jobs                48 s
Top power, 3 jobs                       27 s
Check                                   5 s
======================================  ===============

Development runs
----------------

These runs used the placed databases of commit 0d750b2 and were made
before the clock tree, with placement-estimated parasitics, the partition's
timing view at the top and SRAM pins from typical-only models. Every figure
below is an estimate.

* PW1: both levels placed.
* PW2: the partition after its clock tree (``cts``), the top placed.

PW1
~~~

All three runs passed in the gate-level bench with the windows of the RTL.
Every pin of both levels had activity from the SAIF files.

===================  ============  ==========  ===========  ======  =========
Level                Full load     Idle        Quarter      Idle    Quarter
===================  ============  ==========  ===========  ======  =========
ope_top              42.69 mW      19.24 mW    25.50 mW     45.1%   59.7%
ope_part, 4 copies   218.68 mW     0.57 mW     55.21 mW     0.3%    25.2%
engine               261.37 mW     19.81 mW    80.72 mW     7.6%    30.9%
===================  ============  ==========  ===========  ======  =========

The engine meets both bars, and no SRAM enable rose in the idle window::

    SRAM enables in the idle window: 40 SRAM instances, 80 enables over 2000000.0 ps, 0 ever high
    power figures: PASS

=================  ==========  ===========  =========  =========
Full load          Internal    Switching    Leakage    Total
=================  ==========  ===========  =========  =========
ope_top            31.01 mW    11.50 mW     0.19 mW    42.69 mW
ope_part, a copy   35.05 mW    19.50 mW     0.10 mW    54.64 mW
=================  ==========  ===========  =========  =========

An idle partition draws 0.14 mW, nearly all leakage, because its root gate
stops its clock. The engine's idle power is the top's. Of its 33,081
flip-flops, 10,959 hang on an ungated clock and draw their clock power in
every state:

===============  =====================  =========  =========  =========
Unit             Flip-flops on an       Full load  Idle       Quarter
                 ungated clock
===============  =====================  =========  =========  =========
u_drain          4,725                  8.42 mW    8.41 mW    8.41 mW
u_decoder        3,387                  6.51 mW    6.02 mW    5.90 mW
u_stream         1,626                  3.15 mW    2.43 mW    2.45 mW
u_distribution   1,221                  19.84 mW   2.18 mW    8.06 mW
===============  =====================  =========  =========  =========

These are the drain's result links (``g_link``, 4,196) and its data
register (512), the decoder's slot and data registers (``a_slot_q`` and
``b_data_q`` to ``s_data_q``), the stream unit's fabric side (1,037) and
staging beat (513), and the distribution's spine links (``gen_link``,
1,216). The top alone is at 45% idle and 60% quarter load, which the
engine's bars do not judge.

PW2
~~~

PW2 repeats PW1 with the partition netlist after its clock tree (77,805
instances against 76,127), on the same stimulus and windows, with the
partition's clocks propagated through the tree. The top is PW1's.

===================  ============  ==========  ===========  ======  =========
Level                Full load     Idle        Quarter      Idle    Quarter
===================  ============  ==========  ===========  ======  =========
ope_top              42.69 mW      19.24 mW    25.50 mW     45.1%   59.7%
ope_part, 4 copies   261.46 mW     0.67 mW     65.98 mW     0.3%    25.2%
engine               304.15 mW     19.91 mW    91.48 mW     6.5%    30.1%
===================  ============  ==========  ===========  ======  =========

The tree adds 10.7 mW to a busy partition (65.34 mW, of which 41.08 mW
internal, 24.14 mW switching and 0.12 mW leakage) and nothing measurable to
an idle one. The top's tree will add power in every state on its ungated
clocks, which raises the idle share. With the other PW2 figures as they
are, the engine stays within 15% while the top's idle power stays under
45.0 mW, 25.7 mW above PW1.

IR estimate at full-load power
------------------------------

``scripts/ir_estimate.tcl`` takes ``IR_POWER_FILE``, a table of each cell's
full-load power from the figures above, in place of the flat activity
``IR_ACTIVITY``. Each cell then draws its figure times ``IR_LOAD_FACTOR``
(1.25). The figures are taken at TT, which draws more than SS, so the
estimate errs high. The file must come from the same stage as the estimate,
and a cell without a figure stops the run. ``make ir-estimate`` is unchanged
and still uses the flat activity, and ``make ir-estimate-power`` writes
``ir_estimate_power.txt`` beside ``ir_estimate.txt``.

On the PW1 databases:

===========  =================  ================  ================  =================
Level        Cells, activity    Cells, PW1        Drop, activity    Drop, PW1
             0.2                full load
===========  =================  ================  ================  =================
ope_part     51.1 mW            68.5 mW           1.90 / 1.97 mV    1.90 / 1.97 mV
ope_top      96.9 mW            46.4 mW           6.17 / 7.22 mV    7.43 / 8.70 mV
engine                                            1.28% / 1.46%     1.48% / 1.69%
===========  =================  ================  ================  =================

Drops are VDD / VSS at the worst pin, the engine's in shares of 0.63 V
against its 3%. The partition's worst pins are at the bank SRAMs, whose own
3.5 mW sets them, so its drop did not move. The top drops more although its
cells draw less, because the partitions it feeds now draw 103.5 mW each
instead of 86.1 mW.

On the PW2 partition (``IR_STAGE=cts``), whose tree now carries the clock
power that the placed stage moves to the sinks, the partition drops
3.51 / 3.14 mV (0.56%) at the flat activity and 4.54 / 4.15 mV (0.72%) at
its full-load power, 81.9 mW of cells, within its 1%.

Checks on bad inputs
--------------------

Each check was seen to fail once:

* Idle figures of 20 mW a copy written into a copy of the partition report::

      FAIL engine: idle is 37.97% of full load, over 15%

* The real PW1 figures held to the bars level by level (``--per-level``)::

      FAIL ope_top: idle is 45.07% of full load, over 15%
      FAIL ope_top: quarter is 59.75% of full load, over 45%

* The ``quarter`` run taken out of the simulation record and of the
  partition report, and a top report that does not exist::

      FAIL run quarter is missing
      FAIL no ope_part figure for run quarter, copy u_part0
      FAIL no power report build/demo/missing.txt for ope_top

* One expected word changed in a copy of ``full_load.out`` (``+cases``)::

      FAIL full_load       1.3 s  window 201.705 to 915.705 ns
           BENCH PASS is not the bench's last line
           BENCH FAIL
      FAIL run full_load did not pass: BENCH PASS is not the bench's last line; BENCH FAIL

* A compute window of 2,000 cycles (``+window_cycles=2000``)::

      compute window ends at cycle 2281, within 120 cycles of the first result beat at cycle 1540

* ``ce_in`` of one staging SRAM and ``ren_in`` of one bank SRAM of
  partition 2 set high for 5 ns in a copy of the idle SAIF file::

      SRAM enables in the idle window: 40 SRAM instances, 80 enables over 2000000.0 ps, 2 ever high
        .../dut/u_distribution.u_staging.gen_half[0].gen_sram[0].u_sram.u_macro/ce_in: high for 5000.0 ps, 2 toggles
        .../dut/u_part2/gen_bank[5].u_sram.u_macro/ren_in: high for 5000.0 ps, 2 toggles
      FAIL an SRAM enable is high in the idle window, or was not found

* PW1 reports checked against the simulation record of PW2, whose partition
  netlist has the clock tree::

      FAIL ope_part: the power run has 76127 instances, the simulated netlist 77805

* In the first trial the top was not traced, and its pins had activity only
  by propagation::

      FAIL ope_top full_load -: activity on 0.4% of the pins, under 95%

* A power session given an activity file that does not exist, and an IR
  estimate given a table of 1,000 cells::

      Error: power_figures.tcl, 180 power: no activity file build/demo/none.saif
      Error: ir_estimate.tcl, 140 ir: gen_bank\[0\].u_gate.u_icg has no figure in build/demo/part_partial.tsv, which must come from the place stage

Not checked
-----------

* The final netlists and their SPEF files, which do not exist yet. The
  netlist and SPEF path of the power session ran once, on the PW1 partition
  with a SPEF that ``estimate_parasitics -spef_file`` wrote from its
  placement. With the clocks then propagated over untreed nets, that run is
  not a figure. The session does not check how many nets the SPEF covers
  (1,534 nets had none there).
* The top's clock tree. The top figures have no tree buffers, which will
  draw power in every state on the ungated clocks and raise the idle share.
* Glitches. The simulation has no delays.
* Other seeds and clock phases of the bench than its defaults.
* The power of the SRAMs, which the figures leave out. Their enables are
  checked in the idle window only.
