Runs
====

One row a run that decided something. Slacks are at SS with 5% derates and
the setup uncertainty: with ideal clocks from ``reports/place.txt`` up to
placement, and after the tree and repair from ``reports/route_summary.txt``
for routed and global-routed runs (global routes estimated, routed runs
extracted by the flow). The top's runs from T17 on read the ECO stage's
``reports/eco_summary.txt``. Hold before the clock tree is only indicative.
Overflow is the global route's in tracks, DRC the router's violations, and
area the cells and macros over the core as the layout tool reports it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - 2479c37
     - ope_part
     - place
     - -159.2
     - -166,071
     - 0.8
     - n/a
     - n/a
     - 12,863 um2, 52%
     - Placement trials
   * - P2
     - 60c604d
     - ope_part
     - place, with repair
     - -91.6
     - -86,024
     - 0.8
     - n/a
     - n/a
     - 13,083 um2, 53%
     - Placement trials
   * - P3
     - 60c604d
     - ope_part
     - place, FAx1 barred
     - -125.5
     - -87,410
     - 0.9
     - n/a
     - n/a
     - 13,041 um2, 52%
     - Placement trials
   * - T2
     - 60c604d
     - ope_top
     - place, with repair
     - -405.5
     - -1,092,801
     - -4.3
     - n/a
     - n/a
     - 535.7 x 344.8 um core, 70%
     - Placement trials
   * - P4
     - 09d69c8
     - ope_part
     - place
     - +11.0
     - 0
     - 0.8
     - n/a
     - n/a
     - 122.7 x 202.5 um core, 52%
     - Placement trials
   * - T4
     - 09d69c8
     - ope_top
     - place
     - -165.2
     - -6,231
     - -6.0
     - n/a
     - n/a
     - 535.7 x 344.8 um core, 70%
     - Placement trials
   * - P5
     - 84fd04d
     - ope_part
     - place
     - +7.4
     - 0
     - 0.6
     - n/a
     - n/a
     - 149.5 x 179.0 um core, 51%
     - Placement trials
   * - T5
     - 84fd04d
     - ope_top
     - place
     - -82.4
     - -3,152
     - 4.1
     - n/a
     - n/a
     - 642.8 x 321.3 um core, 67%
     - Placement trials
   * - C1
     - 84fd04d
     - ope_part
     - cts, after repair
     - -37.8
     - -10,001
     - +17.0 (SS), +8.0 (FF)
     - n/a
     - n/a
     - 149.5 x 179.0 um core
     - Partition clock tree trial
   * - T6
     - f9b36cd
     - ope_top
     - place
     - +6.1
     - 0
     - -1.6
     - n/a
     - n/a
     - 642.8 x 321.3 um core, 67%
     - Placement trials
   * - T7
     - 492f119
     - ope_top
     - place, clean CI run
     - -67.6
     - -1,292
     - 0.9
     - n/a
     - n/a
     - 639.4 x 319.4 um core, 67%
     - Placement trials
   * - P6
     - 492f119
     - ope_part
     - place, clean CI run
     - +14.9
     - 0
     - n/a
     - n/a
     - n/a
     - 148.6 x 177.1 um core, 51%
     - Placement trials
   * - T8
     - 651316b
     - ope_top
     - place
     - -135.2
     - -7,825
     - -2.8
     - n/a
     - n/a
     - 67%
     - Placement trials
   * - T9
     - 651316b
     - ope_top
     - place, older partition view
     - -34.1
     - -2,876
     - 4.5
     - n/a
     - n/a
     - 67%
     - Placement trials
   * - T10
     - a3ac54d
     - ope_top
     - place, clean CI run
     - +4.8
     - 0
     - n/a
     - n/a
     - n/a
     - 67%
     - Placement trials
   * - P7
     - d0482f5
     - ope_part
     - routed
     - +12.6
     - 0
     - +27.1
     - not kept
     - 0
     - 53%
     - First routing pass
   * - P8
     - a776806
     - ope_part
     - routed
     - +18.1
     - 0
     - +29.4
     - 35
     - 0
     - 13,892 um2, 53%
     - First routing pass
   * - T11
     - d0482f5
     - ope_top
     - global route
     - -465.1
     - -243,749
     - -53.2
     - 29,718
     - n/a
     - n/a
     - First routing pass
   * - T12
     - a776806
     - ope_top
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 62,843
     - n/a
     - n/a
     - First routing pass
   * - T13
     - 412c1b7
     - ope_top
     - global route
     - -188.3
     - -79,082
     - +22.0
     - 4,782
     - n/a
     - n/a
     - First routing pass
   * - T14
     - c1c0dbd
     - ope_top
     - routed
     - -90.7
     - -19,478
     - +16.1
     - 2,760
     - 0
     - 142,210 um2, 64%
     - First routing pass
   * - T15
     - a032b54
     - ope_top
     - routed
     - +0.5
     - 0
     - +21.3
     - 3,027
     - 0
     - 142,984 um2, 64%
     - First routing pass
   * - P9
     - 86ed3eb
     - ope_part
     - routed, rebuilt
     - +18.1
     - 0
     - +29.4
     - 35
     - 0
     - 13,892 um2, 53%
     - Sign-off of the first routed pass
   * - T16
     - d4e76c6
     - ope_top
     - routed, rebuilt
     - +0.5
     - 0
     - +21.3
     - 3,027
     - 0
     - 142,821 um2, 64%
     - Sign-off of the first routed pass
   * - P10
     - 4594b9b
     - ope_part
     - routed, rebuilt
     - +18.1
     - 0
     - +29.4
     - 35
     - 0
     - 13,892 um2, 53%
     - Sign-off of the second pass (the layout of P9)
   * - T17
     - 7528c7c
     - ope_top
     - routed, ECO
     - +2.8
     - 0
     - +21.4
     - 3,027
     - 0
     - 142,115 um2, 64%
     - Sign-off of the second pass
   * - P11
     - 2b87c1a
     - ope_part
     - routed
     - +9.9
     - 0
     - +30.4
     - 306
     - 0
     - 13,872 um2, 58%
     - Closure runs
   * - T18
     - c139f4c, top chains stitched after placement
     - ope_top
     - global route, stopped
     - -197.1
     - -250,184
     - -29.5
     - 5,502
     - n/a
     - 130,695 um2, 62% (placed)
     - Closure runs
   * - T19
     - 2b87c1a
     - ope_top
     - routed, ECO
     - +10.3
     - 0
     - +22.3
     - 2,910
     - 0
     - 133,923 um2, 64%
     - Closure runs
   * - C2
     - 2b87c1a, tree balance judged by skew
     - ope_top
     - cts
     - -61.3
     - n/a
     - +3.2
     - n/a
     - n/a
     - n/a
     - Closure runs
   * - C3
     - 2b87c1a, tree skew bound 15 ps
     - ope_top
     - cts
     - -47.8
     - -4,777
     - +5.1
     - n/a
     - n/a
     - 132,278 um2, 63%
     - Closure runs
   * - C4
     - 2b87c1a, no hold repair at the tree
     - ope_top
     - routed, ECO
     - +10.3
     - 0
     - +20.0
     - 2,926
     - 0
     - 133,794 um2, 64%
     - Closure runs
   * - T20
     - 6f58740
     - ope_top
     - routed, ECO
     - +10.7
     - 0
     - +20.4
     - 2,896
     - 0
     - 134,055 um2, 64%
     - Closure runs; sign-off record
   * - P12
     - ab59d16, release rebuild
     - ope_part
     - routed
     - +9.9
     - 0
     - +30.4
     - 306
     - 0
     - 13,872 um2, 58%
     - Sign-off, release 1.0
   * - T21
     - ab59d16, release rebuild
     - ope_top
     - routed, ECO
     - +10.7
     - 0
     - +20.4
     - 2,896
     - 0
     - 134,055 um2, 64%
     - Sign-off, release 1.0
   * - P13
     - 1f383c8
     - ope_part
     - routed
     - +21.1
     - 0
     - +29.3
     - 123
     - 0
     - 14,030 um2, 57%
     - Release 1.1 runs; sign-off of P13 failed its die goal (25,222 um2)
   * - T22
     - 1f383c8
     - ope_top
     - routed, ECO
     - -33.6
     - -5,161
     - +21.2
     - 3,897
     - 0
     - 134,785 um2, 64%
     - Release 1.1 runs
   * - T23
     - 1f383c8, wider late nets (dropped)
     - ope_top
     - routed, ECO
     - -77.1
     - -18,713
     - +18.7
     - 3,897
     - 0
     - 134,949 um2, 64%
     - Release 1.1 runs
   * - T24
     - 7c039d6, ECO hold margin 2 ps
     - ope_top
     - routed, ECO
     - +11.7
     - 0
     - +17.5
     - 671
     - 0
     - not kept
     - Release 1.1 runs
   * - T25
     - 7c039d6, ECO hold margin 0.5 ps
     - ope_top
     - routed, ECO
     - +11.7
     - 0
     - +17.5
     - 671
     - 0
     - not kept
     - Release 1.1 runs
   * - T26
     - 7c039d6, routed repair pads missed ends only, ECO hold 1 ps
     - ope_top
     - routed, ECO
     - +11.6
     - 0
     - +15.1
     - 671
     - 0
     - 133,727 um2, 63%
     - Release 1.1 runs
   * - T27
     - 7c039d6, both repairs pad missed ends only
     - ope_top
     - routed, ECO
     - +11.3
     - 0
     - +14.3
     - not kept
     - 0
     - not kept
     - Release 1.1 runs
   * - P14
     - b027357
     - ope_part
     - routed
     - +16.8
     - 0
     - +30.0
     - not kept
     - 0
     - 14,028 um2, 58%
     - Release 1.1 runs (own skew 81.0 ps at SS)
   * - T28
     - b027357
     - ope_top
     - routed, ECO
     - +21.4
     - 0
     - +15.4
     - not kept
     - 0
     - 131,869 um2, 63%
     - Release 1.1 runs
   * - P15
     - f740dc3
     - ope_part
     - routed
     - +21.1
     - 0
     - +29.4
     - 139
     - 0
     - 14,026 um2, 58%
     - Release 1.1 runs; sign-off record
   * - T29
     - f740dc3
     - ope_top
     - routed, ECO
     - +12.8
     - 0
     - +11.9
     - not kept
     - 0
     - 131,769 um2, 63%
     - Release 1.1 runs (placement -0.7 ps)
   * - T30
     - 98a8984
     - ope_top
     - routed, ECO
     - +30.0
     - 0
     - +16.0
     - 662
     - 0
     - 132,016 um2, 63%
     - Release 1.1 runs; sign-off record
   * - T31
     - 29f3193
     - ope_top
     - routed, ECO
     - +29.8
     - 0
     - +16.0
     - 662
     - 0
     - 132,023 um2, 63%
     - Release 1.1 runs; sign-off record
   * - T32
     - 238912a
     - ope_top
     - routed, ECO
     - +29.8
     - 0
     - +16.0
     - 662
     - 0
     - 132,023 um2, 63%
     - Sign-off of the routed passes, via enclosure (T31 with the channel strap carried over its M8 straps)
