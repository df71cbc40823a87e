r01: first trial netlist through placement
==========================================

Both levels were synthesized at full size and placed with scan flip-flops,
clock gates and the five per cent derates at the slow corner (commit 12e0b74).
The outline was solved from both netlists.

QUEUE_DEPTH was set from the synthesized partition. Each queue entry costs
about 200 cells, and synthesis moves the count by a few per cent between
neighbouring depths:

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - cells
     - logic cells (no buffers, ties)
   * - 56
     - 15,574
     - 14,099
   * - 57
     - 15,687
     - 14,755
   * - 58
     - 16,361
     - 14,339

We took 57, the depth nearest 16,000 synthesized cells. The top's own logic came
to 8,470 cells (7,858 logic cells), a third below the planned 12,500, because
the plan's estimate included more than the top needs. Nothing was added to
reach it.

Placed slack at the slow corner, from ``build/LEVEL/reports``::

    barito_link func setup wns 1.201 ns tns 0.000 ns (slow corner)
    barito_link func read data u_xlat1.u_macro                  slack 1.220 ns
    barito_er func setup wns 0.955 ns tns 0.000 ns (slow corner)
    barito_er func read data u_input3.u_route.u_macro         slack 0.955 ns

The solved outline was a die of 2614 x 1743 um with partitions of
2193 x 409 um and a west strip of 360 um. Utilization on the floorplan with the
scan netlist was 53.0% in the partition and 53.7% at the top. The target check
passed. Hold was not repaired at this stage.
