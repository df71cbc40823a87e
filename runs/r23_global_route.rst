r23: the top's global route by OpenROAD's global router
======================================================

Run r22 released 2.0 with one target of the plan missed: the top's global
route ended with 1,982 gcell edges over the adjusted capacity. This run
found the cause in the router, changed the flow at commit 41260ed, and built
and signed off both levels again from a fresh clone.

Cause
-----

On the 7_cts database of r22's layout (rebuilt here, the same 1,982 edges),
the layout tool's global router ends its rounds after the third or fourth
extra round whatever ``-congestion_iterations`` (50, 200) or ``-early_end 0``
asks, once every edge is within its unadjusted tracks. Its count moves by
tens of percent on changes that do not change capacity. Trials on that
database, global route alone:

- as in the flow: 1,154 edges, 1,226 tracks (Metal2 711, Metal4 509);
- region cuts on Metal2 over the SRAMs' halos: 1,417 to 2,541 edges (the
  command cuts capacity further and cannot give a halo back its Metal2);
- TopMetal1 opened to signals: 1,702 edges, Metal2 1,257 tracks.

OpenROAD's global router, given the same DEF, layers and adjustments,
routed the 7_cts and the repaired 8_grt placements with no overflow on any
layer. The detailed router cleared its guides with no marker in 10 s.

Change
------

``global_router open`` at the top (``flow/guide_route.tcl``): after the
layout tool's global route and repair, OpenROAD routes the repaired
placement again and its guides go to the detailed router; the target check
reads that route's report and count. The partition keeps the layout tool's
own route (no overflow there). The guides' wires are longer, and the top's
routed repair then read +0.11 ns where sign-off's capacitance spread gives
-0.11 ns (``u_time_base.next[3]`` into ``u_link3``), so the top's repair keeps
0.3 ns of setup and 15% of each capacitance limit in hand.

Result
------

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 41260ed
with an empty build folder, 60 minutes on eight threads::

    SIGNOFF PASS barito_link_125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS barito_er_125: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    port clocks slow both      skew  0.118 ns, furthest  0.083 ns from the joint mean  1.670 ns
    port clocks fast both      skew  0.097 ns, furthest  0.076 ns from the joint mean  0.713 ns
    assembly VSS  partition 0.076% (u_link3, +0.007 mV over ideal) + top 0.315% = 0.391% of 1.08 V, bound 3.000%
    sim: 12 runs passed on build/sources: workload latency bist bist_fault bist_traffic random reset expiry starve timesync table counters
    check pass barito_er   8_grt       global route: OpenROAD's global route gave the guides, 0 gcell edges in its congestion report, its last count no overflow (target none)
    target lines: 74, listed misses: 0, faults: 0
    events       slow passed, 435 outbound events and 108 counter reads equal to the RTL run, link by link in order
    events       fast passed, 435 outbound events and 108 counter reads equal to the RTL run, link by link in order
    signoff: 7 passed, 0 failed

``runs/signoff.csv`` holds its figures. The lock check read N/A in the clone,
as in run r22.

CI (``.ci/run`` with an empty HOME, fresh clone of commit 41260ed) passed in
11.5 minutes, beside the sign-off run.

Not done at this layout
-----------------------

- The release bars (``signoff run --release``), the hand-off views and their
  read-back, the pictures and ``make release-1.2`` were not run on this
  layout; they stand at run r22's layout (commit dd9349d).
- The new open-router branch of the target check was not yet seen to fail on
  a bad report.
- Figures of the step logs other than those above (flat timing, memory paths,
  scan, BIST, timed runs) are in ``runs/signoff.csv`` and were not read into
  this record.
