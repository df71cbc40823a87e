r19: the top's west strip at release 2.0
========================================

Release 1.x's top global route exceeded the adjusted capacity on 2,297 gcell
edges beside the two middle routing SRAMs (``u_input1``, ``u_input2``), in the
20 um margin west of each SRAM and in the 142 um east of it. The detailed
router cleared them, but at 8.000 ns detours cost time. We counted the demand
with a track budget, turned the SRAMs, and tried to keep the input units in
their own bands. All runs took the top from floorplan to global route on the
2.0 netlists, at eight threads unless noted.

Track budget
------------

``make track-budget`` (``scripts/track_budget.tcl``) cuts each SRAM row every
7.2 um on the database with the clock tree and counts the nets whose pins lie
on both sides of a cut, with one pin west of the partitions, by kind. Against
them stand the Metal2 and Metal4 tracks on both sides of the SRAM, less those
under the grid's via stacks, scaled by the router's layer adjustments. It
stopped on a missing database and on a database without a grid. At the worst
cut of each row, on the layout of commit 2b41b1f with the 2.0 partition
views::

    row 0 u_input0.u_route.u_macro R90: cut at y 1337.9 um, 421 nets cross, 485 tracks, margin +64
    row 1 u_input1.u_route.u_macro R90: cut at y 1121.2 um, 467 nets cross, 485 tracks, margin +18
    row 2 u_input2.u_route.u_macro R90: cut at y 724.4 um, 476 nets cross, 485 tracks, margin +9
    row 3 u_input3.u_route.u_macro R90: cut at y 334.8 um, 330 nets cross, 485 tracks, margin +155

At row 2 the nets are configuration 131, input units 145, spine streams 80,
BIST 42, scan and test 14, time 13, clock and reset 13, others 48. With the
SRAMs at R0 the same netlist gave 348, 416, 451 and 320 nets against 383
tracks, so the middle rows were short by 33 and 68 tracks.

Runs
----

.. list-table::
   :header-rows: 1

   * - top layout
     - commit
     - partition views
     - edges over capacity
     - tracks over capacity
   * - release 1.2 as built (run r16)
     - 34527f4
     - release 1.2
     - 2,297
     - 5,353
   * - 2.0 netlists, SRAMs at R0
     - 48f69ea
     - release 1.2
     - 1,999
     - 5,160
   * - 2.0 netlists, SRAMs at R90 (four threads)
     - 62e6fae
     - release 1.2
     - 1,823
     - 2,942
   * - 2.0 netlists, SRAMs at R90, routed
     - 2b41b1f
     - 2.0
     - 1,268
     - 1,808
   * - each input unit fenced below its SRAM's halo (four threads)
     - 2b41b1f and a trial patch
     - 2.0
     - 2,254
     - 4,180
   * - only ``u_input1`` and ``u_input2`` fenced (four threads)
     - 2b41b1f and a trial patch
     - 2.0
     - 1,783
     - 2,702
   * - units and their launch registers fenced (four threads)
     - 2b41b1f and a trial patch
     - 2.0
     - 4,424
     - 10,822

The layout of commit 2b41b1f routed with no marker of the router's rule
check at the top, setup +0.571 ns and hold +0.070 ns in the flow's report.

Cause and what was kept
-----------------------

- Turned to R90 the SRAM is 191.34 um wide instead of 236.80 um, which leaves
  187 um beside it, and its pins face east towards the input unit and the
  spine. Its Metal4 supply pins then run east to west, and the core grid's
  TopMetal1 straps reach them through via stacks. The grid stage fails on any
  SRAM supply pin shape without a via, which it did with the SRAMs moved
  40.32 um east. The turn removed most of the overflow west of ``u_input1``
  and about half of the tracks over capacity beside it. Kept.
- Fences for the input units made every run worse. The layout tool closes a
  placement region to every cell outside its group, whatever the region's
  type, so a region takes its rows from the spine, the shared units and the
  repair and clock buffers (``GPL-9040``; four whole-band regions left the rest
  of the top 31,208 um2 of rows for 163,407 um2 of cells). Of the 145
  input-unit nets across row 2, about 71 reach three or more bands: they are
  payload bits that each unit broadcasts to the launch registers beside all
  four partitions, and they cross the row wherever the unit is placed. Not
  kept.
- An inclusive region for the AHB slave and the time base, and a 50% partial
  blockage over the east half of the middle rows' gap, also made it worse
  (the latter 3,017 edges, on release 1.2's partition views). Not kept.

The overflow is not closed. Demand is about 450 nets along the whole strip
from y = 400 to 1,350 um, wherever the SRAMs stand, and the middle rows keep
under 4% of their tracks in hand, less than the global router needs. The
largest kind is the configuration: the AHB-Lite write buses to every unit
and partition and each partition's 32-bit read data run the length of the
strip, because the slave sits at the north edge with its pins. Fewer
crossings need fewer configuration nets across the middle rows, which the
locked cycles leave to a later RTL change (for example one read-data bus
that the partitions share). The detailed router clears the overflow.

Pictures: ``runs/r19_congestion_r16.png`` (release 1.2) and
``runs/r19_congestion_r90.png`` (commit 2b41b1f), drawn by
``scripts/congestion_picture.py`` from the global router's congestion report.

Not run: shifting the SRAMs north or south, and a wider TopMetal1 pitch in
the strip.
