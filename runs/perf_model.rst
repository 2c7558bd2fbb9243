Performance model of the engine
===============================

The model in ``model/perf_model.py`` simulates the whole engine cycle by
cycle at 1.4 GHz, with the two stream links on the 1.0 GHz fabric clock. It
decides whether the crossbar with two buses a requester and the step-switch
guard (variant B) meets the sustained figure of 68% of peak before the
arbitration RTL is written. Peak is 16L products a core cycle.

What is modelled
----------------

* Input link with one 512-bit beat a fabric cycle, the 8-entry asynchronous
  input FIFO with two-flop pointer synchronizers, and the packets CONFIG, ACT
  (header with bitmap, 32 values a beat), WGT and END.
* The loader, which writes one beat a row into a staging half of 256 rows.
  A half is sealed when the next step might not fit (the weight row is taken
  as 5 rows when the ACT header is decoded), at END, or when it holds a
  complete step while a feeder has no sealed half. The loader waits for the
  other half until all four feeders have released it.
* Four feeders sharing the four read ports of a half by round robin, one word
  a feeder a cycle, in the order ACT bitmap, own activation words, WGT
  bitmap, weight words. A bitmap takes 2 cycles to the first dependent read,
  and a value word takes 3 cycles (read and two prefix-sum stages) to the
  spine. Empty steps are skipped and are not numbered.
* Spine links of 3 cycles each way (two stages and the partition register),
  with credits for the 2 x 32 activation buffer and a weight FIFO of 8
  groups. A feeder starts a step when an activation slot is free and the
  previous step's last weight group has been sent, and it reads at most 16
  weight entries ahead of those sent.
* The array in weight-stationary order, ceil(A/4) x ceil(W/L) cycles a step,
  two multiplier stages, and 4L skid queues of 8 entries. The array stalls
  when any queue holds 8 entries counting those in the multiplier.
* Per-bank round-robin arbiters over the four oldest entries of every queue,
  with the request matrix and the step eligibility taken from the previous
  cycle. Each requester accepts one grant a bus, oldest first, and a grant it
  does not accept is lost. The round-robin pointer moves past a requester
  only when its grant is accepted.
* The step rule (per-bank counters from array issue, at most two steps in
  the crossbar) and the bank pipeline of 7 cycles from grant to write.
* The drain of 8 sums a core cycle from each partition over a credited
  ``res`` link (4 credits), the packer that takes two beats of one partition
  in strict turn 0, 1, 2, 3 after a header beat, and the 8-entry output FIFO
  read at one beat a fabric cycle. A partition starts its next tile after its
  own banks are drained.

The variants differ only at the grant:

========  =======================  ================================================
variant   buses a requester        hazard rule at a bank
========  =======================  ================================================
A         2 (even and odd banks)   same 8-bit address granted 1 to 3 cycles earlier
B         2 (even and odd banks)   a new step only 4 or more cycles after the last grant
C         4 (bank mod 4)           as B
========  =======================  ================================================

The guard of B and C is 4 cycles by default (``--guard``), because a repeat
address at a distance of 3 enters A1 while the older sum is still in A4 (see
the notes at the end). The guard is counted from the bank's last grant,
whatever its step.

Left out
--------

* Configuration handover, the zero pass after reset and scan. The model has
  no reset and starts with empty banks.
* Output backpressure. ``out_ready`` is always high.
* The sums themselves. Only coordinates, step tags and times are carried, and
  every run checks that the number of products issued equals the workload's.
* Read-write conflicts on the staging SRAMs. The loader and the feeders never
  share a half, so there are none.
* Clock gating, which does not change throughput.

Commands and seeds
------------------

Every figure below comes from one of these commands. Seeds 1, 2 and 3 are
used for the sustained run and the isolated partition, seed 1 for the full
load (all bitmap bits set, so the seed has no effect). A seed draws every
bitmap bit independently with p = 0.5, at L < 4 over the first 32L columns
only.

.. code-block:: sh

   python3 model/perf_model.py --csv runs/perf_model.csv      # 50 s, 4 processes
   python3 model/perf_model.py --quick                        # 1 seed, 16-step tiles, about 4 s
   python3 model/perf_model.py --variant B --guard 3
   python3 model/perf_model.py --variant B --overlap-drain
   python3 model/perf_model.py --variant B --queue-depth 12 --request-window 6
   python3 model/perf_model.py --variant B --queue-depth 16 --request-window 8

``runs/perf_model.csv`` is written by the first command, one line a run.

Sustained run
-------------

Two back-to-back tiles of 64 steps (CONFIG, 64 steps, END, CONFIG, 64 steps,
END), from the first ACT beat accepted to the last product of the second tile
written, as a percentage of peak:

========  =============  =============  =============
variant   L = 2          L = 3          L = 4
          (mean / min)   (mean / min)   (mean / min)
========  =============  =============  =============
A         73.7 / 73.4    69.5 / 69.4    67.0 / 66.9
B         72.2 / 72.0    68.3 / 68.1    65.9 / 65.7
C         76.6 / 76.4    72.7 / 72.5    70.9 / 70.9
========  =============  =============  =============

The window is divided by what each partition's array did in each cycle,
averaged over the four partitions and the three seeds (percent of window):

========  ===  =======  ========  ==========  ========  =======  ====  ==========
variant   L    compute  crossbar  turnover    feeder    staging  rest  array fill
                        stall     and drain   wait      wait
========  ===  =======  ========  ==========  ========  =======  ====  ==========
A         2    81.8     9.5       7.5         0.0       0.0      0.3   90.0
A         3    77.6     10.8      10.3        0.0       0.0      0.3   89.7
A         4    75.0     11.2      12.7        0.0       0.0      0.3   89.4
B         2    80.2     11.3      7.4         0.0       0.0      0.3   90.0
B         3    76.2     12.5      10.0        0.0       0.0      0.3   89.7
B         4    73.7     12.7      12.5        0.0       0.0      0.3   89.4
C         2    85.1     5.9       7.8         0.0       0.0      0.3   90.0
C         3    81.1     7.1       10.6        0.0       0.0      0.3   89.7
C         4    79.4     6.2       13.3        0.0       0.0      0.3   89.4
========  ===  =======  ========  ==========  ========  =======  ====  ==========

"Rest" is startup (0.2) and the crossbar tail after the last issue (0.1).
Array fill is the share of the 4L positions that hold a product in an issued
cycle, the loss from ceil(A/4) x ceil(W/L). The sustained figure is the
compute share times the fill (73.7% x 89.4% = 65.9% for B at L = 4).

Isolated partition and full load
--------------------------------

One partition with its buffers always full, 60 steps, from the first issue
to the last write. The plan's queueing estimate is given for comparison.

============  ==========  ==========  ==========  ===============  =====================
crossbar      L = 2       L = 3       L = 4       plan's estimate  full load, L = 2/3/4
============  ==========  ==========  ==========  ===============  =====================
A             80.4        78.6        77.4        79               99.6 / 89.4 / 99.1
B             78.6        76.9        76.0        79               98.8 / 98.8 / 98.8
C             84.0        82.4        82.7        86               98.8 / 97.4 / 98.8
one bus       67.9        66.4        65.1        66               88.7 / 84.5 / 98.1
FIFO heads    58.4        58.5        57.9        57               99.6 / 99.6 / 99.6
============  ==========  ==========  ==========  ===============  =====================

The 50% columns are means over seeds 1 to 3 (the minimum is never more than
0.6 below the mean). "One bus" and "FIFO heads" use the address rule of A,
with one bus a requester and, for FIFO heads, a request window of one entry.
The model agrees with the plan's estimate to within 4 points for every
crossbar, so the two are taken to measure the same thing.

The whole engine at full load (two 64-step tiles, all bits set) reaches 94.6%
for B at L = 4. The rest is the tile turnover (4.1%) and the step-switch
guard, which costs 3 bank cycles at every step change (1.1%). These lines of
the first command show the sustained result and the full load for L = 4:

.. code-block:: text

   variant  lanes    mean     min    fill  compute / crossbar stall / ...
   B        4        65.9    65.7    89.4  73.7 / 12.7 / 0.0 / 0.0 / 12.5 / 0.2 / 0.1
   C        4        70.9    70.9    89.4  79.4 / 6.2 / 0.0 / 0.0 / 13.3 / 0.2 / 0.1
   full load (density 1.0, seed 1)
   B        4        94.6    94.6   100.0  94.6 / 1.1 / 0.0 / 0.0 / 4.1 / 0.1 / 0.0
   A           L=3  mean  78.6  min  78.6  full load  89.4  grants lost at full load 10.3%

Sensitivity of variant B
------------------------

========================================  ======  ======  ======
change (variant B, seeds 1 to 3, mean)    L = 2   L = 3   L = 4
========================================  ======  ======  ======
none                                      72.2    68.3    65.9
guard of 3 cycles (not safe)              72.9    69.0    66.5
queues of 12, six oldest request          74.8    70.7    67.8
queues of 16, eight oldest request        76.2    71.9    68.8
next tile computed during the drain       77.3    75.3    74.8
========================================  ======  ======  ======

The last line is a bank with room for two tiles, so that a partition adds the
next tile's products while the drain reader empties the previous one. It is a
hypothetical and needs bank SRAMs of twice the depth.

Conclusion
----------

Variant B meets 68% at L = 2 (72.2) and, with 0.1 to spare at the minimum,
at L = 3 (68.3). It misses at L = 4 by 2.1 points (65.9, minimum 65.7).

The breakdown gives the cause. The feeders and staging never hold the array
(0.0% in every run), so the staging rules are not the limit. Two losses
remain at L = 4:

* Turnover (12.5% of the window, about 1,550 cycles). The result packet is
  interleaved over the partitions, so every partition drains at the output
  link's rate and all four finish together, 16,384 sums at 16 a fabric cycle
  (1,434 core cycles) after the slowest partition ends. At L = 2 the tile has
  half the sums in the same compute time, which is why L = 2 passes easily.
* Crossbar stalls (12.7%), where the array waits for queue space. B loses
  about 1.5 points to A here, because the guard holds every product of the
  new step at a bank, not only the repeated address.

Variant A does not fix L = 4 (67.0). Variant C does, at 70.9 (minimum 70.9),
and is the fallback already named. Deeper queues with a wider request window
(16 entries, eight oldest) bring B to 68.8 at L = 4, a margin of 0.7, but
double the queue storage and widen the request matrix of every bank. A
change of the drain rule alone cannot help while the packet order is
interleaved and a bank holds one tile, because the link time is the same
whatever the order. Only overlapping the drain with the next tile's compute
removes the turnover (74.8 at L = 4).

The record therefore recommends variant C for the arbitration RTL at L = 4, or B
only if L = 2 or 3 is chosen.

Notes for the specification
---------------------------

* A guard of 3 cycles is not enough with a 7-cycle bank pipeline. Two grants
  of one address 3 cycles apart put the younger op in A1 while the older is
  in A4, so the stall must cover distances 1 to 3 and the guard must be 4.
  The model uses 4. The figures with 3 are given above only for comparison.
* The guard must be counted from the bank's last grant of any older step.
  When a bank has no product of step k, products of steps k - 1 and k + 1 can
  share an address.
* Parity counters alone cannot tell whether the other parity holds the older
  or the newer step. The eligibility also needs the partition's oldest open
  step, which the model keeps.
* At full load and L = 3, variant A settles at 89.4% for one partition
  (86.8% for the engine) because two banks on one bus keep granting the same
  requester, so 10.3% of the grants are lost. B reaches 98.8% at every L. One
  bus shows the same effect at L = 2 and 3 (11.0% and 15.2% of the grants
  lost). The guard of B happens to break the pattern, but the specification
  should not rely on that, and the arbitration bench should include a dense
  run at every accepted L.
* The throughput estimate that left out the turnover assumed a drain of 1,024
  cycles a partition taken one at a time. With 8 sums a ``res`` beat and the
  interleaved packet, the drain of a tile takes 1,434 core cycles for all
  partitions together, bound by the output link.
