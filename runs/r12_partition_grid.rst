r12: the partition's Metal5 straps, third attempt
=================================================

The requirements place the partition's grid on Metal5 and TopMetal1. Release
1.0 had Metal5 straps only over the two translation SRAMs, after two trials in
run r08 stopped in the grid generator. This run found the cause and built the
grid with Metal5 straps over the whole core (commit 9489096).

Cause of the two failures
-------------------------

Both trials were built again from the release 1.0 floorplan with 2.0 um
straps at a 98.28 um pitch, joined to TopMetal1. The generator reported one
rail-wide channel for each strap and stopped::

    [WARNING PDN-0178] Remaining channel (7.6800, 26.2400) - (2048.1600, 41.8000) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (7.6800, 75.3800) - (2048.1600, 90.9400) on Metal1 for nets: VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

A channel names the one rail that lost every via stack to TopMetal1, and it
spans from the nearest connected rail of the same net below to the one above
(15.56 um). No stack is listed in ``-failed_via_report``, so the stacks were
never placed rather than placed and rejected. The grid generator takes about
0.1 s on this floorplan, so the strap's width and position were varied one at
a time to find the rule (rails at y = 30.24 um, VSS, and 34.02 um, VDD; edges
of their 0.44 um width at 30.46 and 33.80 um):

.. list-table::
   :header-rows: 1

   * - strap (VSS)
     - centre (um)
     - gap to the nearer rail (um)
     - result
   * - 2.0 um, trial 1 of r08
     - 33.02
     - overlaps the VDD rail
     - VDD rail unconnected
   * - 2.0 um, trial 2 of r08
     - 31.13
     - overlaps the VSS rail
     - VSS rail unconnected
   * - 1.0 um
     - 31.05 / 31.15 / 31.25
     - 0.09 / 0.19 / 0.29
     - fail / fail / pass
   * - 1.4 um
     - 31.35 / 31.45
     - 0.19 / 0.29
     - fail / pass
   * - 1.42 um and 1.44 um, centred at 31.42
     - 31.42 / 31.41
     - 0.25 / 0.23
     - pass / fail
   * - 2.0 um, midway
     - 32.13
     - 0.67
     - pass
   * - 2.8 um and 2.9 um, midway
     - 32.13
     - 0.27 / 0.22
     - pass / fail

The rule is the same for either net and any width: a rail keeps its stacks
only where no strap comes within 0.24 um of it, Metal5's spacing for a wire
wider than 0.39 um over a parallel run of more than 1 um. The via options of
the rail connection (``-max_rows``, ``-max_columns``, ``-cut_pitch``,
``-min_width_layers``, ``-ongrid``, ``-split_cuts``) and leaving out the
strap's own connection to TopMetal1 changed nothing. The earlier trials had
taken the stripe offset for a strap's lower edge, but it sets the centre, so
trial 1 put a VSS strap across a VDD rail and trial 2 a VSS strap across a VSS
rail. The order of the connections, the size of the via arrays and the
strap's width were not the cause.

Fix
---

The straps (2.0 um, pitch 98.28 um, first centre 13.23 um above the core) lie
midway between two rails, 0.67 um from either. The pitch of 26 rows puts the
VDD strap of each pair, 49.14 um above its VSS strap, midway between rails
too. A stack's Metal5 landing (0.62 um, the TopMetal1 via's enclosure) comes
0.09 um beyond its rail, so the straps keep 0.58 um from every landing. The
generator builds the grid with no channel. Two straps of each net cross the
whole core, and the other four are cut by the SRAMs' own grid. The target check
now requires Metal5 straps of both nets across the core; it fails on the
release 1.0 database (``0 VDD, 0 VSS``).

Effect
------

Layout of commit 9489096 (no spares yet), against run r09. The partition
figures are from ``signoff run --only`` on grid, routing, power, IR drop,
slack, parasitics, corners, electrical and placement, all passed:

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - 9489096
   * - static IR drop, partition, VDD / VSS
     - 0.068% / 0.084% (worst rail)
     - 0.047% / 0.051%
   * - partition setup slow / hold fast
     - +0.514 / +0.118 ns
     - +0.383 / +0.062 ns
   * - partition signal wire on Metal5
     - 286,873 um
     - 284,129 um
   * - partition global route, edges over adjusted capacity
     - 2
     - 5
   * - top global route, edges over adjusted capacity
     - 2,141 (5,523 tracks)
     - 2,160 (5,278 tracks)
   * - partition cells after routing
     - 16,043
     - 16,479

The eight straps take about 48 of the 882 Metal5 tracks across the core. The layout
differs from global placement on, whose routability pass counts those tracks
as taken: the partition holds 15,050 cells after global placement (r09:
15,024), 16,148 after the clock tree (15,901) and 16,479 after global routing
(15,956). The global-route repair started from +0.18 ns in place of -0.17 ns,
then resized and rebuffered 807 cells (421 buffers in, 179 out) where r09's
resized 569, and the routed repair found nothing to do where r09's added 87
hold buffers. Hold at the partition is thinner for that reason, but positive
at both corners. The release run (r14) gives the figures of the final layout
with the spares.

Not checked here: the whole sign-off and the kit's DRC deck, which ran in the
release run r14.
