r28: trial of the power levers
==============================

Release 2.2 has two RTL levers, clock gates on the register groups that load
on an enable and the queue as a ring. We judged them on two trial layouts,
each built with ``make layout`` in an empty folder at 8 threads, against
release 2.1's layout (the fresh clone of run r26). Power is the estimate of
``make power-LEVEL-STAGE``: OpenROAD reads the stage's DEF, the workload run
of the testbench on that stage's netlist gives the activity, and the typical
corner is used. On release 2.1's routed layout the estimate gave 15.014 mW
for the partition and 13.420 mW for the top alone, against the sign-off's
14.957 and 13.505 mW, so we took it as good to about 1% at final. At
placement the clocks are ideal and the tree is missing, so placed figures
only compare designs with each other.

==========================  ==========  ==========  ==========
design                      release     gates       gates and
                            2.1 (r26)   (ccbdf04)   ring
                                                    (6d3e9b3)
==========================  ==========  ==========  ==========
partition, placed (mW)      15.040      10.874      13.125
partition, final (mW)       15.014      11.543      13.435
top alone, placed (mW)      17.191      9.077       not run
west strip (um)             375.84      361.44      358.08
==========================  ==========  ==========  ==========

In both trials the new gates were still opened by ``test_mode``. They take
``scan_en`` since commit 36a3505 and ``scan_en | ~rst_n`` since commit
3145127, and the first full pass (run r30) measures that RTL.

Clock gates
-----------

The gates took 4.1 mW off the partition at placement and 3.5 mW at final,
and 8.1 mW off the top at placement. The partition's placed timing at the
slow corner was +0.454 ns (func, with scan flops, gates, OCV and the
specification's uncertainty) and the top's +0.643 ns, so the gates' enables
cost nothing that the 5% bound of 8.000 ns would see.

Ring queue
----------

The ring made the partition worse by 1.9 mW at final. Its queue flops drew
4.705 mW against 3.545 mW in release 2.1. The gated clocks of the 43 entries
toggled 126,126 times in the workload run against 96,272 in release 2.1, and
the entries' data bits 499,776 times against 368,438::

    entry            0      1      5     20     39     42
    linear, loads  2461   1498   1417   1252    455      0
    ring, loads    1464   1470   1460   1464   1476   1455

A take and an insertion in one cycle are the workload's common step (one
insertion a cycle, one take every two). In the linear queue the entries
behind the slot keep their place in that step, since the take moves them
forward and the insertion back, and only the entries between the head and
the slot move. In the ring the entries behind the slot move. The queue
holds the later deadlines, because the earliest leave first, so a new
event mostly sorts near the head and the ring moves nearly every entry where
the linear queue moves a few. The plan counted only the removal's share.

We left the ring out. The queue of release 2.2 is release 2.1's, and the
ring stays at commit 6d3e9b3, with its proof in run r29.

West strip
----------

With the holds' muxes gone the 53% outline shrank, and the west strip with
it. The spine's wires across the strip did not, and the top's global route
no longer fitted. At a Metal2 adjustment of 0.65 the layout tool's route
ended 2,211 edges over the adjusted capacity, and OpenROAD's route for the
guides (the router of the top since run r23) ran over 100 extra iterations
without ending within the capacity, where run r26 had needed 15. We stopped
both runs. The picture of the layout tool's route showed the strip east of
the routing SRAMs over capacity on Metal2 and Metal4 at every height, with
Metal3 and Metal5 under 70%.

Capacity and use on the vertical layers west of x = 400 um, in the layout
tool's route, were the same share as in run r26 (0.85 of the unadjusted
tracks), so the strip had lost tracks, not gained wires. We cut Metal2's
adjustment on the placement of the second trial and routed it again in
OpenROAD alone:

==========  ===========================  ==========
Metal2      edges over the adjusted       run time
            capacity at the end
==========  ===========================  ==========
0.55        238 (243 tracks, 3 rounds)   1 min 18 s
0.50        1                            1 min 8 s
0.45        0                            41 s
==========  ===========================  ==========

The top takes 0.45 since commit 8822c1b. The utilization target stays at
53%. The die of the first trial, without the ring, is 2500.80 x 1666.98 um
with a strip of 361.44 um, smaller than release 2.x's 2511.84 x 1674.54 um.

Not run: placed timing of the ring, the top's final stages in both trials,
and sign-off on either trial.
