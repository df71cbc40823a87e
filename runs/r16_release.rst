r16: release 1.2
================

Release 1.2 was built and signed off from a clean checkout of commit 34527f4
with an empty build folder: ``make signoff`` (both levels to GDS with their
change lists, the sign-off command at each level with the configurations of
release 1.2, flat timing with the port-register clocks, the assembly IR drop,
the own checks with every testbench run, the target check, the timed
gate-level runs and the change step), then ``make handoff``. The layout up to
the change lists is that of release 1.1 (run r14). The RTL, model and
testbench are the frozen ones with the patches of ``eco/``. The figures were
recorded into ``runs/signoff.csv`` by the rehearsal of run r15, and this run's
record check compares with them.

An earlier attempt from commit 7d113fd stopped at the top's finish, which
read the changed partition's views before a clean build had made them, and
one from commit 1b974c2 failed the top's frozen check, whose start DEF a
clean build had not made yet. Both were make ordering faults, fixed in
1b974c2 and 34527f4.

Result
------

Lines of the run's step logs and reports::

    signoff: barito_link
    PASS  frozen       9 of 9 items passed, 194 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS barito_link_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: barito_er
    PASS  frozen       11 of 11 items passed, 110 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS barito_er_eco: 32 passed; not applicable: rebuilt, faults
    signoff: flat
    port clocks slow both      skew  0.118 ns, furthest  0.069 ns from the joint mean  1.899 ns
    signoff: assembly
    assembly VDD  partition 0.076% (u_link3, +0.009 mV over ideal) + top 0.094% = 0.171% of 1.08 V, bound 3.000%
    assembly VSS  partition 0.054% (u_link2, +0.005 mV over ideal) + top 0.094% = 0.148% of 1.08 V, bound 3.000%
    signoff: own
    barito_link final worst functional setup slack into and out of the SRAMs 0.756 ns (slow corner), 0 pin groups without a path
    barito_er final worst functional setup slack into and out of the SRAMs 1.04 ns (slow corner), 0 pin groups without a path
    sim: 12 runs passed on build/sources: workload latency bist bist_fault bist_traffic random reset expiry starve timesync table counters
    signoff: targets
    check pass barito_link 6_place     Metal5 straps across the core: 2 VDD, 2 VSS
    signoff: timed
    bist         slow passed cycles 10259  cells 75814 paths 344449 wires 208426 checks 192214 violations 0 seconds 358 (some negative check windows infeasible)
    scan         fast passed cycles -      cells 75814 paths 344449 wires 208416 checks 192214 violations 0 seconds 1022
    capture      fast passed, 10 chains equal to the untimed run, 640 bits unknown in both
    events       slow passed, 435 outbound events and 108 counter reads equal to the RTL run, link by link in order
    events       fast passed, 435 outbound events and 108 counter reads equal to the RTL run, link by link in order
    signoff: change
    barito_er changed layers: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing
    signoff: 8 passed, 0 failed

The run took 59 minutes on eight threads, with the timed runs all passing at
both corners (BIST 10,259 cycles, scan and capture equal to the untimed run,
no timing violation). ``make handoff`` then took 3 minutes, and its read-back
gave 91 lines with no miss. The DEF and GDS of both levels are bit-identical
to those of the rehearsal whose figures were recorded, and ``make pictures``
drew the committed pictures unchanged.

The frozen figures were ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0`` at both levels, with 20 nets rerouted in the partition and 2
at the top. Flat timing over both levels::

    flat func  slow setup wns   0.489 tns    0.000 hold wns   0.242 tns    0.000
    flat func  fast setup wns   2.606 tns    0.000 hold wns   0.054 tns    0.000
    flat shift slow setup wns  22.727 tns    0.000 hold wns   0.254 tns    0.000
    flat shift fast setup wns  26.940 tns    0.000 hold wns   0.054 tns    0.000

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (release 1.1)
     - r16 (release 1.2)
   * - partition setup slow / hold fast
     - +0.427 / +0.067 ns
     - +0.429 / +0.068 ns
   * - top setup slow / hold fast
     - +0.654 / +0.092 ns
     - +0.654 / +0.092 ns
   * - flat setup slow / hold fast
     - +0.506 / +0.055 ns
     - +0.489 / +0.054 ns
   * - shift, flat setup
     - +22.71 ns
     - +22.73 ns
   * - static IR drop, worst rail, partition / top
     - 0.049% / 0.076%
     - 0.049% / 0.076%
   * - assembly IR drop, VDD / VSS
     - 0.171% / 0.148%
     - 0.171% / 0.148%
   * - port-register clocks, furthest / skew (slow)
     - 0.072 / 0.122 ns
     - 0.069 / 0.118 ns
   * - memory paths, partition / top
     - +0.754 / +1.040 ns
     - +0.756 / +1.040 ns
   * - cells as placed, partition / top
     - 16,233 / 11,788
     - 16,233 / 11,788 (none added, removed, resized or moved)
   * - spares in use, partition / top
     - 0 / 0
     - 5 / 0
   * - synthesis of the design of record, partition / top
     - 13,342 / 8,181
     - 13,359 / 8,184 (patched RTL, not laid out)
   * - power, sustained workload, partition / top
     - 13.4 / 65.7 mW
     - 13.4 / 65.7 mW
   * - bench runs
     - 11
     - 12 (``counters`` added)

The flat setup path moved by 17 ps and the port clocks by a few ps, from the
rerouted neighbours of the changed nets. The partition's own setup and hold
moved by 2 and 1 ps.

Change against release 1.1
--------------------------

``make check-start`` found both levels' start layouts bit-identical to
release 1.1 and the changed partition's abstract equal to the start's.
``make eco-report``::

    20 nets changed, 1390.8 um of wire added over the nets that grew
    5 spares used, 155 left: 18 sg13g2_a21o_1, 20 sg13g2_buf_2, 40 sg13g2_inv_2, 18 sg13g2_mux2_1, 40 sg13g2_nand2_1, 19 sg13g2_nor2_1
    2 nets changed, 84.7 um of wire added over the nets that grew
    0 spares used, 128 left: 16 sg13g2_a21o_1, 16 sg13g2_buf_2, 32 sg13g2_inv_2, 16 sg13g2_mux2_1, 32 sg13g2_nand2_1, 16 sg13g2_nor2_1

``make mask-layers`` found Metal1 to Metal5 and Via1 to Via4 changed at both
levels, and every other layer equal.

Open
----

The sign-off's mutant draw over the patched RTL differs from release 1.1's.
Both levels pass the check, and two of the partition's survivors are new:

- 30: ``u_queue.g_compare[25].deadline[0]`` inverted in the lateness compare.
  An event with an odd deadline that stands in entry 25 when that deadline
  is reached is marked late one tick early. With a slow time base it could
  reach the head within the tick and be dropped where the RTL sends it, so a
  port can show it, but no bench run provokes that case yet. The mutant also
  breaks the run of late entries at the queue's head, which the queue-order
  assertion of ``make sim`` checks. That was not run on this mutant.
- 111: ``u_collar1.memory_enable_pin`` stuck at 1, which keeps one SRAM's
  enable high in idle cycles and shows at no port.

Not checked: metal density, dynamic IR drop and the inside of the kit's
SRAMs, as for release 1.1.
