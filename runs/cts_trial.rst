Partition clock tree trial
==========================

The clock-tree stage (``make part-cts``) was run once on the placed partition
of run P5 (commit 84fd04d), to see what the tree costs before the routing
work. Figures are from ``reports/cts_clock.txt`` of the stage.

==============================  ==========  ==========  ============  ===========
Step                            Setup SS    Hold SS     Setup FF      Hold FF
==============================  ==========  ==========  ============  ===========
after the tree                  -54.8 ps    -13.0 ps    +100.0 ps     -41.0 ps
after repair                    -37.8 ps    +17.0 ps    +105.1 ps     +8.0 ps
==============================  ==========  ==========  ============  ===========

The tree holds the 16 SRAM clock pins off the tree builder and hangs them on
leaf buffers of the register tree afterwards. The latency at SS runs from
224 ps at a bank's read clock to 357 ps at an adder register, 134 ps of skew.
The worst setup path after the tree runs from a register behind the bank
gate of ``gen_bank[5]`` (clock at 332 ps) to that gate's enable (clock at
130 ps), so the gating check loses 203 ps to skew. The enable of a bank's gate
comes from its own pipeline, which the gate clocks late.

Before routing, the gated branches need balancing (or the bank gates moving
to the leaves), and the setup miss of 38 ps must be closed. Not run: the top's
tree, routing, and any check after the tree at the top.
