Runs
====

One row for each run that decided something. Slack is setup WNS and TNS at
the slow corner in ``func`` (``bist`` equal unless noted) and hold WNS at the
fast corner, all with scan, clock gates, 5% OCV and the specification's
uncertainty. Area is standard-cell area (SRAMs and partitions aside). The
figures come from the flow's stage reports unless the row says sign-off.
``runs/signoff.csv`` is written by the sign-off command's ``--record`` option
and holds the figures that later runs are compared with.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `r01 <r01_first_placement.rst>`_
     - 12e0b74
     - barito_link
     - detailed placement
     - +1.201
     - 0
     - not repaired
     - not routed
     - not routed
     - 250,205 (synthesis)
   * - r01
     - 12e0b74
     - barito_er
     - detailed placement
     - +0.955
     - 0
     - not repaired
     - not routed
     - not routed
     - 140,010 (synthesis)
   * - `r02 <r02_link_slot.rst>`_
     - 24924f7
     - barito_link
     - detailed placement
     - +0.404
     - 0
     - not repaired
     - not routed
     - not routed
     - 257,253 (synthesis)
   * - `r03 <r03_first_route.rst>`_
     - 299d9aa
     - barito_link
     - GDS
     - +0.261
     - 0
     - +0.083
     - 2 gcell edges, cleared by the router
     - 0
     - 340,675
   * - r03
     - 299d9aa
     - barito_er
     - GDS
     - +0.829
     - 0
     - +0.093
     - 2,794 edges over adjusted capacity, cleared
     - 0
     - 198,864
   * - `r04 <r04_signoff.rst>`_
     - b000e9a
     - barito_link
     - sign-off, PASS
     - +0.452
     - 0
     - +0.088
     - none
     - 0
     - 340,675
   * - r04
     - a580bcb
     - barito_er
     - sign-off, PASS
     - +0.753
     - 0
     - +0.100
     - none
     - 0
     - 198,864
   * - `r05 <r05_clean_signoff.rst>`_
     - 31bd1c5
     - both
     - ``make signoff`` from a clean checkout, PASS
     - +0.452, +0.753
     - 0
     - +0.088, +0.100
     - none
     - 0
     - 340,675, 198,864
   * - `r06 <r06_signoff_extra_rules.rst>`_
     - 8513a06
     - both
     - ``make signoff`` from a clean checkout, with the kit's extra DRC rules, PASS
     - +0.452, +0.753
     - 0
     - +0.088, +0.100
     - none
     - 0
     - 340,675, 198,864
   * - `r07 <r07_eco_stage.rst>`_
     - f669065
     - both
     - GDS through the new ECO stage, empty change lists
     - +0.180, +0.831
     - 0
     - +0.098, +0.094
     - 5 and 2,709 gcell edges over adjusted capacity, cleared
     - 0
     - 276,720, 198,258
   * - `r08 <r08_queue_depth.rst>`_
     - 6b7bb7e, 960cd5f
     - both
     - GDS at depths 40, 42, 43 and 48, and with the west pins in stream order
     - +0.333, +0.935
     - 0
     - +0.101, +0.086
     - 2,089 edges at the top, cleared
     - 0
     - placed cells 16,058, 11,762
   * - `r09 <r09_closure.rst>`_
     - 614cf85
     - both
     - ``make signoff`` from a clean checkout at depth 43, PASS, figures recorded
     - +0.514, +0.977
     - 0
     - +0.118, +0.084
     - 2 and 2,141 edges, cleared
     - 0
     - 275,210, 196,440
   * - `r10 <r10_release.rst>`_
     - faa8b72
     - both
     - release 1.0, ``make signoff`` and ``make handoff`` from a clean checkout, PASS
     - +0.514, +0.977
     - 0
     - +0.118, +0.084
     - 2 and 2,141 edges, cleared
     - 0
     - 275,210, 196,440
   * - `r11 <r11_spares.rst>`_
     - 8085cdf
     - both
     - GDS with spare cells, sign-off slack, electrical and structure PASS, a metal-only change on a spare
     - +0.531, +0.843
     - 0
     - +0.069, +0.095
     - 2 and 1,975 edges, cleared
     - 0
     - 275,850, 199,420 (sign-off), spares and ties included
   * - `r12 <r12_partition_grid.rst>`_
     - 9489096
     - barito_link
     - GDS with Metal5 straps over the core, sign-off grid, IR, slack and routing PASS
     - +0.383
     - 0
     - +0.062
     - 5 edges, cleared
     - 0
     - not recorded
   * - `r13 <r13_timed_simulation.rst>`_
     - faa8b72 layout
     - both
     - timed gate-level runs of BIST, scan and workload at both corners, all passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r14 <r14_release.rst>`_
     - 60cd098
     - both
     - release 1.1, ``make signoff`` with the timed runs and ``make handoff`` from a clean checkout, PASS
     - +0.427, +0.654
     - 0
     - +0.067, +0.092
     - 2 and 2,297 edges, cleared
     - 0
     - 275,128, 201,304 (sign-off), spares and ties included
   * - `r15 <r15_read_to_clear.rst>`_
     - 450e570 to 6f2346f
     - both
     - release 1.2 change lists on the spares, frozen, equiv and rtl PASS, partition sign-off PASS, rehearsal PASS at both levels
     - +0.429, +0.654
     - 0
     - +0.068, +0.092
     - 2 and 2,297 edges, cleared
     - 0
     - 275,128, 201,304 (sign-off), no cell changed
   * - `r16 <r16_release.rst>`_
     - 34527f4
     - both
     - release 1.2, ``make signoff`` with the frozen checks, the timed runs and the change step, and ``make handoff`` from a clean checkout, PASS
     - +0.429, +0.654
     - 0
     - +0.068, +0.092
     - 2 and 2,297 edges, cleared
     - 0
     - 275,128, 201,304 (sign-off), no cell changed
   * - `r17 <r17_trial.rst>`_
     - 5e2e8bb on the r16 layout
     - both
     - release 1.2's routed layout timed at 8.000 ns by the flow
     - -0.397, +0.039
     - -223.655, 0
     - +0.054, +0.084
     - n/a
     - n/a
     - n/a
   * - `r18 <r18_release_1.2_rebuild.rst>`_
     - 77901c9, building 34527f4
     - both
     - release 1.2 rebuilt from its commit, DEF and GDS equal to r16's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r19 <r19_west_strip.rst>`_
     - 2b41b1f
     - barito_er
     - routing SRAMs at R90, detailed route on the function of release 1.2
     - +0.571
     - 0
     - +0.070
     - 1,268 edges, cleared
     - 0
     - not recorded
   * - `r20 <r20_first_pass.rst>`_
     - 0f5af47
     - both
     - release 2.0 at 8.000 ns, ``make signoff``: FAIL on the partition's mutant bar and the top's levels check alone, every own check and the timed runs passing
     - +0.614, +0.363
     - 0
     - +0.091, +0.110
     - none and 2,435 edges, cleared
     - 0
     - 280,450, 198,027 (sign-off)
   * - `r21 <r21_closure.rst>`_
     - c2fec04
     - both
     - closure's layouts: answer buses, strip grid, ``time_next`` without its copy, partition clock pins; second bench
     - +0.332, +0.166
     - 0
     - +0.057, +0.091
     - none and 1,982 edges, cleared
     - 0
     - not recorded
   * - `r22 <r22_release.rst>`_
     - dd9349d
     - both
     - release 2.0, ``make signoff`` from a fresh clone: SIGNOFF PASS at both levels, every own check passing, the overflow a listed miss; release bars FAIL at the partition on its own bench's mutant figure
     - +0.472, +0.290 (sign-off)
     - 0
     - +0.106, +0.101
     - none and 1,982 edges, cleared
     - 0
     - 283,545, 193,546 (sign-off)
   * - `r23 <r23_global_route.rst>`_
     - 41260ed
     - both
     - the top's guides from OpenROAD's global route, ``make signoff`` from a fresh clone: SIGNOFF PASS at both levels, every own check passing, no target miss; release bars and hand-off not run on it
     - +0.472, +0.251 (sign-off)
     - 0
     - +0.106, +0.119
     - none and none
     - 0
     - 283,545, 193,872 (sign-off)
   * - `r24 <r24_release.rst>`_
     - 1885a9f
     - both
     - release 2.0, ``make signoff`` from a fresh clone on an empty machine: SIGNOFF PASS at both levels, every own check passing, no target miss, ``runs/signoff.csv`` equal to run r23's; release bars FAIL at the partition on its own bench's mutant figure alone, PASS at the top; hand-off read back with no miss
     - +0.472, +0.251 (sign-off)
     - 0
     - +0.106, +0.119
     - none and none
     - 0
     - 283,545, 193,872 (sign-off)
   * - `r25 <r25_one_bench.rst>`_
     - 47f53c3, edf5d6b
     - both
     - one testbench: function checks of the sign-off at both levels (29 of 30 and 27 of 30 mutants, coverage 100%), the bench mutant checks, and the congestion pictures by band with run r20's layout rebuilt; layout equal to run r24's
     - +0.472, +0.251 (layout of r24)
     - 0
     - +0.106, +0.119
     - none and none
     - 0
     - 283,545, 193,872 (r24)
   * - `r26 <r26_release.rst>`_
     - edf5d6b
     - both
     - release 2.1, ``make signoff`` from a fresh clone: SIGNOFF PASS at both levels, every own check passing, no target miss, GDS and ``runs/signoff.csv`` equal to run r24's; release bars SIGNOFF PASS at both levels with the one bench; hand-off read back with no miss
     - +0.472, +0.251 (sign-off)
     - 0
     - +0.106, +0.119
     - none and none
     - 0
     - 283,545, 193,872 (sign-off)
   * - `r27 <r27_power_baseline.rst>`_
     - c34a71a on run r26's outputs (edf5d6b)
     - both
     - release 2.1's sign-off power by kind and by unit: partition 14.957 mW, top alone 13.505 mW, assembly 73.332 mW, each sum equal to the sign-off's ``power_mw``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r28 <r28_trial.rst>`_
     - ccbdf04, 6d3e9b3
     - both
     - trial of the clock gates and the ring queue on the power estimate: partition 11.54 mW with the gates and 13.44 mW with the ring as well, against 15.01 mW; the ring left out; the top's Metal2 adjustment cut to 0.45 for the narrower west strip
     - +0.454, +0.643 (placed, gates)
     - 0
     - not repaired
     - 2,211 edges at Metal2 0.65, none at 0.45 (top)
     - not routed
     - n/a
   * - `r29 <r29_ring_proof.rst>`_
     - 49b302f, f05f96c
     - barito_link
     - ring queue against release 2.1's queue: complete at 5 entries; invariants at 7 entries and the bounded check at 43 entries unfinished (not a pass); both review P1 cases covered after the wrap
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r30 <r30_first_pass.rst>`_
     - 2442da7, c9f2377, 3091763
     - both
     - first full pass of release 2.2: gated registers kept random start values until the gates opened in reset; partition SIGNOFF PASS at 11.250 mW; top 52.059 mW with every check but mutants (25 of 30); own checks, targets and timed runs passing
     - +0.549, +0.384 (sign-off)
     - 0
     - +0.122, +0.127
     - none and none
     - 0
     - 281,321, 182,149 (sign-off)
   * - `r31 <r31_release.rst>`_
     - d926327
     - both
     - release 2.2, ``make signoff`` from a fresh clone: SIGNOFF PASS at both levels with the power goals met (11.250 and 52.059 mW), every own check passing, no target miss; release bars PASS at the partition, FAIL at the top on the mutants alone (25 of 30 by the locked testbench); hand-off read back with no miss; releases 2.1 and 1.2 rebuilt to their sums
     - +0.549, +0.384 (sign-off)
     - 0
     - +0.122, +0.127
     - none and none
     - 0
     - 281,321, 182,149 (sign-off)
   * - `r32 <r32_release.rst>`_
     - 843aaf9
     - both
     - release 2.3, ``make signoff`` from a fresh clone: SIGNOFF PASS at both levels with every own check passing and the GDS of run r31; ``signoff run --release`` SIGNOFF PASS at both levels with one testbench (mutants 29/30 and 20/20, 27/30 and 20/20); hand-off read back with no miss; releases 2.1 and 1.2 rebuilt to their sums
     - +0.549, +0.384 (sign-off)
     - 0
     - +0.122, +0.127
     - none and none
     - 0
     - 281,321, 182,149 (sign-off)
   * - `r33 <r33_release.rst>`_
     - 05d72e9
     - both
     - release 2.4, reset at a clock edge and OKAY after release: ``make signoff`` from a fresh clone, SIGNOFF PASS at both levels with every own check passing, the reset cut sweeps passing where release 2.3 fails them; ``signoff run --release`` SIGNOFF PASS at both levels (mutants 30/30 and 20/20, 28/30 and 20/20); hand-off read back with no miss; releases 2.3, 2.1 and 1.2 rebuilt to their sums
     - +0.531, +0.038 (sign-off)
     - 0
     - +0.083, +0.130
     - none and none
     - 0
     - 277,350, 181,950 (sign-off)
   * - `r34 <r34_bist_reset.rst>`_
     - 41c3e26
     - both
     - release 2.4 with the SRAM model mended for a reset at the last March read of a BIST run and the testbench's reset at each edge of a run's start and end: ``make signoff`` from a fresh clone, SIGNOFF PASS at both levels with every own check passing and run r33's GDS and figures; ``signoff run --release`` SIGNOFF PASS at both levels (mutants 30/30 and 20/20, 28/30 and 20/20)
     - +0.531, +0.038 (sign-off)
     - 0
     - +0.083, +0.130
     - none and none
     - 0
     - 277,350, 181,950 (sign-off)
