First routing pass
==================

Both levels were taken from the placed netlist through the clock tree,
global routing with repair, detailed routing with repair on extracted
parasitics, fill and the GDS merge (``make part-gds`` and ``make top-gds``,
eight threads). Slacks below are the flow's own, read after extraction in
``reports/route_summary.txt``; the sign-off figures are in the sign-off
record.

Partition
---------

The first tree (run P7) left setup at -44.0 ps at SS. The SRAM clock pins,
held off the tree builder, had been hung straight back on their bank gates'
outputs, which slowed every register behind those gates: the gated branches
arrived 150 ps after the free ones, and each bank gate's enable lost that
skew::

    381.5 source latency gen_bank[2].u_pipe.stage_valid[1]$_SDFF_PP0_/CLK ^
   -139.6 target latency gen_bank[2].u_gate.u_icg/CLK ^
    242.8 setup skew

Each SRAM now gets a buffer of its own beside the nearest leaf of its
branch. The route stage also read the port budgets against ideal clocks at
first (hold -254 ps on every input port), because it read the SDC before
declaring the tree built; it now declares it first.

Keeping the flops of one clock gate together in the scan chains (run P8)
took the hold buffers from 2,676 to 1,721.

===  =======  ========  =======  ========  =======  ==========  ============  ===========
Run  Commit   Setup SS  Hold SS  Setup FF  Hold FF  Violations  Hold buffers  Cells
===  =======  ========  =======  ========  =======  ==========  ============  ===========
P7   d0482f5  +12.6     +27.1    +140.6    +12.0    0           2,676         76,298
P8   a776806  +18.1     +29.4    +141.2    +12.1    0           1,721         not counted
===  =======  ========  =======  ========  =======  ==========  ============  ===========

Top
---

The top needed five runs. Each row gives the slack after repair at the last
stage that the run reached.

===  =======  ============  =============  ========  ============  =================================================
Run  Commit   Stage         Setup SS (ps)  Overflow  Hold buffers  Worst path or fault
===  =======  ============  =============  ========  ============  =================================================
T11  d0482f5  global route  -465.1         29,718    23,575 (cap)  feeder through the staging's ready to the decoder
T12  a776806  global route  stopped        62,843    4,063 (tree)  overflow above and below the SRAMs
T13  412c1b7  global route  -188.3         4,782     6,390 (tree)  FIFO read pointer across the band
T14  c1c0dbd  routed        -90.7          2,760     15,337        staging SRAM to the outer feeder
T15  a032b54  routed        +0.5           3,027     15,876        none; hold +21.3 ps SS, +7.3 ps FF
===  =======  ============  =============  ========  ============  =================================================

What each run changed and why:

* T11 repaired hold with a 10 ps margin. Under 5% derates on a tree of over
  300 ps, 18,751 endpoints failed that margin, mostly scan neighbours on
  different gated branches and input ports into the FIFO rows, and repair
  stopped at its buffer limit with hold still at -24.6 ps. Its worst setup
  path ran from a feeder through the staging's ready and all four enables of
  the decoder's 512-bit stages (1,552 ps of arrival against 1,087 ps).
* T12 kept each gate's flops together in the chains and dropped the top's
  hold margin, which met hold after the tree with 4,063 buffers. The decoder
  took the staging's ready through a skid register. The global route
  overflowed by about 60,000 tracks, nearly all horizontal, above and below
  the SRAM group: the partitions block every layer to M6 and the SRAMs block
  M1 to M4, so the top's east-west wires had only a 20 um and a 16 um band.
  A lower placement density (0.45) spread the logic but did not help
  (52,600 tracks), so it was taken back.
* T13 made the feeder band 40 um and the FIFO band 16 um into 24 um, put soft
  blockages over the SRAM channels and eased the layer adjustments above M2
  to 0.15 (4,782 tracks). Its worst path was the input FIFO's read pointer,
  which selected a row in every byte slice and whose data came back to the
  decoder in the same cycle.
* T14 finished the feeder's header row count in two cycles. It routed with
  no violations and no unrouted net; its worst path went from a staging
  SRAM through the read select to partition 0's feeder.
* T15 registers the FIFO read in a stage beside the storage and the staging
  read data beside the SRAMs. It routed clean and met setup and hold at both
  corners by the flow's extraction.

The top's global route still ends with 3,027 tracks of overflow, all of it
taken up by the detailed router without a violation. Hold costs the top
15,876 buffers (4,599 after the tree, 11,277 on the global routes, where
hold at FF read -61 ps before repair), about 16% of its cells. The bands make the top
1.83 times as wide as it is high, against the specification's "about 2:1";
the partition outline still assumes the old 140 um band.

Not done here: the sign-off runs of these layouts (see the sign-off
record), and any ECO.
