Sign-off of the first routed pass
=================================

Both levels were run whole by the sign-off command on the layouts of the
first routing pass: the partition of run P8 (``signoff run
signoff/ope_part.toml -j 4``, 58 minutes) and the top of run T15 (``signoff run
signoff/ope_top.toml --record -j 2``). The lines below are copied from the
command's summary; ``build/signoff/NAME/report.json`` holds every item.

Partition (run P8)
------------------

The verdict was ``SIGNOFF FAIL ope_part (not signed off): 26 passed; failed:
record; open: mutants``. Every check of function, logic, layout, decks and
timing passed but the mutants, which stay one short of the bar::

    PASS  slack        54 of 54 items passed, 1411 s
    PASS  drc          3 of 3 items passed, 2986 s
    PASS  lvs          7 of 7 items passed, 366 s
    PASS  ir           2 of 2 items passed, 2494 s
    PASS  gatesim      22 of 22 items passed, 2818 s
    OPEN  mutants      1 of 2 items passed, 3222 s
    FAIL  record       (no runs/signoff.csv)

===========================  ==========================================
Figure                       Value
===========================  ==========================================
Setup slack, worst           +24.7 ps (func and capture, SS)
Hold slack, worst            +11.7 ps (FF)
Clock latency and skew       250 ps at SS, 13.4 ps skew at the registers
Power (workload, TT)         111.6 mW, of which 55.6 mW in the bank SRAMs
IR drop                      0.56% (3.9 mV), against its share of 1%
Router violations, DRC       0 and 0 (49,159 stock markers)
Utilization                  52.8% of a 148.6 x 177.1 um core
Cells                        66,609 synthesized, 75,490 placed
Lines and branches covered   100% and 100%
===========================  ==========================================

The record check failed because ``runs/signoff.csv`` did not exist yet: the
run was made before ``make signoff-part`` passed ``--record``. The mutant
survivors are those of the pending list. Timing of the partition's SRAMs
rests on their typical-only views (an estimate, as the command notes).
