r14: release 1.1
================

Release 1.1 was built and signed off from a clean checkout of commit 60cd098
with an empty build folder: ``make signoff`` (both levels to GDS, the sign-off
command at each level, flat timing with the port-register clocks, the assembly
IR drop, the own checks, the target check and the timed gate-level runs), then
``make handoff``. The RTL (commit 206fb11), the queue depth of 43 and the
outline are those of release 1.0. The layout changes from the power grid on:
Metal5 straps over the partition's core (run r12) and spare cells at both
levels (run r11). The figures were first recorded into ``runs/signoff.csv``
by ``make signoff SIGNOFF_FLAGS=--record`` on the same layout inputs (commit
86b15d8), and this run's record check compares with them.

Result
------

Lines of the run's step logs and reports::

    signoff: barito_link
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS barito_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: barito_er
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS barito_er: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: flat
    port clocks slow both      skew  0.122 ns, furthest  0.072 ns from the joint mean  1.900 ns
    signoff: assembly
    assembly VDD  partition 0.076% (u_link3, +0.009 mV over ideal) + top 0.094% = 0.171% of 1.08 V, bound 3.000%
    assembly VSS  partition 0.054% (u_link2, +0.005 mV over ideal) + top 0.094% = 0.148% of 1.08 V, bound 3.000%
    signoff: own
    barito_link final worst functional setup slack into and out of the SRAMs 0.754 ns (slow corner), 0 pin groups without a path
    barito_er final worst functional setup slack into and out of the SRAMs 1.04 ns (slow corner), 0 pin groups without a path
    signoff: targets
    check pass barito_link 6_place     Metal5 straps across the core: 2 VDD, 2 VSS
    signoff: timed
    signoff: 7 passed, 0 failed

The run took 65 minutes on eight threads, 22 of them in the timed runs. The
DEF and GDS of both levels are bit-identical to those of the working build
whose figures were recorded. Flat timing over both levels::

    flat func  slow setup wns   0.506 tns    0.000 hold wns   0.243 tns    0.000
    flat func  fast setup wns   2.596 tns    0.000 hold wns   0.055 tns    0.000
    flat shift slow setup wns  22.709 tns    0.000 hold wns   0.255 tns    0.000
    flat shift fast setup wns  26.930 tns    0.000 hold wns   0.055 tns    0.000

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (release 1.0)
     - r14 (release 1.1)
   * - partition setup slow / hold fast
     - +0.514 / +0.118 ns
     - +0.427 / +0.067 ns
   * - top setup slow / hold fast
     - +0.977 / +0.084 ns
     - +0.654 / +0.092 ns
   * - flat setup slow / hold fast
     - +0.681 / +0.072 ns
     - +0.506 / +0.055 ns
   * - shift, partition / top / flat setup
     - +26.56 / +26.38 / +22.82 ns
     - +26.73 / +26.16 / +22.71 ns
   * - static IR drop, worst rail, partition / top
     - 0.068% / 0.084%
     - 0.049% / 0.076%
   * - assembly IR drop, VDD / VSS
     - 0.195% / 0.160%
     - 0.171% / 0.148%
   * - port-register clocks, furthest / skew (slow)
     - 0.081 / 0.155 ns
     - 0.072 / 0.122 ns
   * - memory paths, partition / top
     - +0.853 / +1.323 ns
     - +0.754 / +1.040 ns
   * - functional cells as placed, partition / top / all
     - 16,043 / 11,818 / 75,990
     - 16,233 / 11,788 / 76,720
   * - spare cells, partition / top / all
     - none
     - 160 / 128 / 768, with 40 / 32 / 192 tie cells
   * - cell area, partition / top (spares included)
     - 275,210 / 196,438 um2
     - 275,128 / 201,304 um2
   * - power, workload, partition / top with partitions
     - 13.5 / 66.4 mW
     - 13.4 / 65.7 mW
   * - global route, edges over adjusted capacity, partition / top
     - 2 / 2,141 (5,523 tracks)
     - 2 / 2,297 (5,353 tracks)
   * - partition signal wire on Metal5 after detailed routing
     - 286,873 um
     - 288,891 um, beside eight supply straps
   * - partition grid
     - Metal5 over the SRAMs only
     - Metal5 over the whole core
   * - timed gate-level runs
     - none
     - BIST, scan with capture and workload at both corners, passed

The partition's setup and hold slack fell with the new grid, as run r12
explains: the layout differs from global placement on, and the routed repair
added no hold buffers, since its estimate of +0.076 ns stood above its
0.07 ns margin. The top lost setup slack on the path from ``ahb_hwdata[0]``
to the input ports' ready registers, which now binds at +0.654 ns. Every
figure stays inside the specification's limits.

Timed runs
----------

The timed gate-level runs annotate 75,814 cells (every cell of the top and
the four partitions, spares included), 344,449 paths, about 208,400 wires and
192,214 timing checks, with no cell unmatched, no check unapplied and no
wire unresolved::

    bist         slow passed cycles 10259  cells 75814 paths 344449 wires 208426 checks 192214 violations 0 seconds 418
    bist         fast passed cycles 10259  cells 75814 paths 344449 wires 208416 checks 192214 violations 0 seconds 406
    scan         slow passed cycles -      cells 75814 paths 344449 wires 208426 checks 192214 violations 0 seconds 1267
    capture      slow passed, 10 chains equal to the untimed run, 640 bits unknown in both
    scan         fast passed cycles -      cells 75814 paths 344449 wires 208416 checks 192214 violations 0 seconds 1258
    capture      fast passed, 10 chains equal to the untimed run, 640 bits unknown in both
    workload     slow passed cycles -      cells 75814 paths 344449 wires 208426 checks 192214 violations 0 seconds 120
    events       slow passed, 474 outbound events equal to the RTL run, link by link in order
    workload     fast passed cycles -      cells 75814 paths 344449 wires 208416 checks 192214 violations 0 seconds 117
    events       fast passed, 474 outbound events equal to the RTL run, link by link in order

They took 22 minutes with four runs side by side. ``make
check-timed-negative`` (with the fast-corner stuck bit of commit 0a0db75) was
run on the same layout in the working build, and every case failed for its
own reason::

    stuck: BIST_STATUS names u_link1.u_xlat1.u_macro alone and bist_fail is 1
    stuck_fast: BIST_STATUS names u_link1.u_xlat1.u_macro alone and bist_fail is 1
    period: failed as it must (violations): ... violations 61
    window: failed as it must: FAIL scan_out changed at 7312.051 ns, 2.465 ns after the clock arrival, later than 2.000 ns
    scope: failed as it must (cells): ... cells 65308 ...
    missing: failed as it must (sdf_files): ...

Hand-off
--------

``make handoff`` from the same checkout took 4 minutes and read back 91
lines with no miss. The shift views time every scan pin at each corner in
corner order (2 inputs and 2 outputs in the partition, 10 and 10 at the top),
and the SPEF read-back counts the spares' outputs apart::

    barito_link timer SPEF slow: 16553 nets, 0 drivers unannotated, 0 partially, 160 open outputs
    barito_er timer SPEF slow: 11206 nets, 0 drivers unannotated, 0 partially, 128 open outputs
    barito_er timer shift Liberty slow: 10 inputs with setup and hold to clk, 10 outputs with clock to output
    barito_er layout Liberty slow: clock insertion 1.638 to 1.878 ns (rise)

The partition picture (``doc/layout_barito_link.png``) shows the Metal5
straps across the core.

Not checked
-----------

Metal density, dynamic IR drop and the inside of the kit's SRAMs, as in
release 1.0. The timed runs' own limits are in run r13.
