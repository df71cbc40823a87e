r13: timed gate-level simulation
================================

We simulated the release 1.0 routed netlists (commit faa8b72's layout) with
SDF delays for the first time: BIST from the pin, scan shift with one capture
cycle, and a short functional workload, each at the slow and the fast corner.
The target is ``make check-timed``, and ``make check-timed-negative`` shows
its checks failing.

Set-up
------

- ``scripts/write_sdf.tcl`` writes one SDF for each level and corner from the
  routed netlist, the sign-off's extracted parasitics (``final_slow.spef``,
  ``final_fast.spef``) and the func constraints with propagated clocks. Each
  session takes 9 to 15 seconds.
- The top's file loses the four ``barito_link`` CELL entries of the timing
  view, since each partition instance gets the partition's own SDF. The top's
  wires into a partition are written as ``PORT`` delays at its input pins,
  because the simulator leaves an ``INTERCONNECT`` to a pin of a module
  unresolved (872 entries). The 80 input bits that no partition cell reads
  (the reserved event bits) are left out.
- The slow corner takes the late values of the SDF, the fast corner the early
  ones. The bench drives inputs 3.9 ns after the mean clock arrival at the
  slow corner (10 ns in shift) and at the arrival itself at the fast corner,
  and samples outputs 3.5 ns (10 ns in shift) before the next arrival. Every
  output that changes later than its own output delay allows fails the run.
  The mean arrival is the timer's (1.722 ns slow, 0.685 ns fast, at the top).

SRAM models
-----------

We first used the kit's SRAM models in place. Their checks carry other
conditions than the Liberty's (``A_BM`` under write access only, ``A_MEN``
conditioned on itself), so 1,376 checks at the top and 1,200 in each
partition kept the models' 1 ns placeholder limits, and one BIST run reported
8,195 hold violations at a routing SRAM against that placeholder. The kit's
model also has no SDF delay on its BIST read path, which would read data 1 ns
after ``A_BIST_CLK`` instead of about 6.3 ns.

The timed runs therefore use the project's SRAM model behind wrappers in
``tests/models/`` whose specify blocks repeat the Liberty's checks with its
conditions. Every check in the SDF is then applied, and the planted faults of
the untimed bench work unchanged. The Liberty gives the read access only from
``A_CLK``, so the SDF writer gives ``A_BIST_CLK`` the same delay. With
delayed clocks the model counted some cycles twice in its BIST access check
(5,326 instead of 5,120 writes), so it now counts BIST accesses at the BIST
clock alone.

Results
-------

Each run annotates 74,316 cells (every cell of the top and the four
partitions), 341,652 paths, 206,312 wires and 192,214 timing checks, with no
cell unmatched, no check unapplied and no wire unresolved::

    bist         slow passed cycles 10259  ... violations 0 seconds 378
    bist         fast passed cycles 10259  ... violations 0 seconds 327
    capture      slow passed, 10 chains equal to the untimed run, 640 bits unknown in both
    events       fast passed, 474 outbound events equal to the RTL run, link by link in order

.. list-table::
   :header-rows: 1

   * - run
     - slow corner
     - fast corner
   * - BIST from ``bist_start``, 115.2 MHz
     - pass, 10,259 cycles, 0 violations, 378 s
     - pass, 10,259 cycles, 0 violations, 327 s
   * - scan shift through 10 chains, 25 MHz
     - pass, 0 violations, 1,065 s
     - pass, 0 violations, 1,050 s
   * - one capture cycle, shifted out
     - equal to the untimed run
     - equal to the untimed run
   * - workload, 115.2 MHz
     - 474 events equal to the RTL run, 113 s
     - 474 events equal to the RTL run, 134 s

The whole set took about 52 minutes one run after another on four threads,
most of it in the two scan runs, so it cannot run in CI. The runs now go four
at a time, and the set took 22 minutes on the release 1.1 layout (run r14).

Negative cases
--------------

``make check-timed-negative`` ran every case, and each failed for its own
reason:

- A stuck bit in translation SRAM 1 of link 1 fails the slow BIST run, with
  ``bist_fail`` high and that macro alone in ``BIST_STATUS`` (``00800006``).
- A 6.5 ns clock at the slow corner gives 79 setup violations in 20 us, the
  first at the capture registers of input port 0.
- A 5.5 ns clock fails the output window check (``scan_out changed ... 2.110
  ns after the clock arrival, later than 2.000 ns``).
- The partition's fast SDF on the top scope matches 510 of its 15,977 cells.
- A missing SDF file stops the simulator before the run.

Not checked
-----------

- The BIST runs used the bench one edit before commit 48a7df8 (the clock
  period was a constant), the scan runs commit 48a7df8 and the workload runs
  commit dea5ee4. The benches are otherwise the same.
- The simulator reports a few negative-limit windows at the slow corner that
  it cannot meet (4 at the top and 2 in each partition, in SRAM checks).
- The wires from a level's output drivers to its own output pins are not
  applied (75 in the partition, 12 at the top, at most 0.6 ps each).
- The start from ``BIST_CTRL`` and the scan capture with SRAM read data were
  not run with delays. 640 captured bits come from SRAM outputs that no read
  has set, and are unknown in both runs.
