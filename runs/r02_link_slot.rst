r02: link slot lost to an entry expiring at its load
====================================================

The workload run reported 2.004 cycles per event, against the specification's
2.0. The testbench found link 3 idle for a cycle with on-time events queued::

    link3 transfers 647b0e50 in cycle 935 (now 922) and 632b0e5f in cycle 938
    link3_valid is low in cycle 937 although link3_ready is high
    event 39b8f087 (deadline 923) on time in cycle 936, late in cycle 937

The link register loaded the earliest entry that was on time in the load
cycle, and then found it late in the transfer cycle, so it withdrew the event
and the slot was lost. The queue now chooses the first entry that is still on
time in the next cycle, from ``time_next``, and an entry that expires at that
edge leaves later as a late head (commit 24924f7).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - link_cycles_per_event (workload)
     - 2.004
     - 2.000
   * - partition placed setup WNS (ns)
     - +1.201
     - +0.404
   * - partition logic cells at synthesis
     - 14,755
     - 15,988

The choice now depends on ``time_next`` through a compare in every entry,
which made the insert cycle the partition's worst path. It still meets 8.68 ns
with margin at placement.
