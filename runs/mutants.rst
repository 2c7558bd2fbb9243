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
========  ===============  ============  =====================  ====================

Each survivor of the first runs got a directed case, from the interface
specification: products at and beside both overflow and underflow edges, sums
that cancel to every leading-zero count, NaN and infinity at every multiplier
position on both operands, multi-beat steps whose sums depend on step order,
staging halves filled to the seal boundary, long output stalls while results
drain, the test-mode reset bypass, and the first tile after each reset on the
highest bank words with ``in_ready`` held for the bank clear.

The survivors that remain were each run by hand on a copy of the RTL with the
mutant and without assertions:

* Partition, a step-end flag stuck at 1: every beat of a step's last weight
  group becomes a step of its own. The products and their order at each sum
  stay the same, and throughput falls from 76.4% to 68.1% of peak.
* Partition, two skid-queue request terms: an entry requests a cycle late or
  the request window shrinks for a cycle, 76.1% to 76.2% of peak.
* Partition, the reset of the request registers: a stale request clears
  itself within two cycles, long before the reset and the bank clear end.
* Both levels, a clock gate's test enable: the gate stays open, which costs
  power only, or opens only while ``scan_en`` is 1, which the functional bench
  never drives.
* Top, the adder's exponent carry bit 9: it counts only when a result with a
  negative exponent rounds up, which cannot carry.
* Top, a round-robin pointer bit: it changes only the order of grants, which
  the specification leaves free.
* Top, the staging fit test rounding by one row less: at two lanes the row it
  loses holds columns 96 to 127, which do not exist.
* Top, the decoder's advance as the condition of the tile-id register: the
  register's only load is already guarded by the same condition.

No test within the specification shows these, so the partition's check stays
one mutant short and is listed as pending.

Commit a3ac54d registered the head pair of each result link, and the new draw
at the top brought one more survivor: ``pair_valid`` with a threshold of one
settled beat instead of two. It would hand the drain a pair whose second beat
has not yet reached the head register. No case has shown it, because the
drain reaches a link only some cycles after the link reports its first beat,
by when both beats of a pair have settled. A case that starves one link while
the drain waits on it would be the better test; it is not written yet, so the
top's check is one short and listed as pending.
