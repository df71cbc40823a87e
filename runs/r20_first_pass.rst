r20: first full pass of release 2.0
===================================

Both levels were laid out at 8.000 ns from the RTL frozen at commit 240d099,
and ``make signoff SIGNOFF_FLAGS=--record`` ran on the layout of commit
0f5af47: the sign-off command with ``barito_link_125`` and ``barito_er_125``,
flat timing with the port-register clocks, the assembly IR drop, the own
checks with every testbench run, the target check and the timed gate-level
runs. The build folder held earlier stages, and every stage whose inputs had
changed was built again. The layout took about three minutes at eight threads,
the partition's sign-off 24 minutes and the top's 22.

Verdicts
--------

::

    SIGNOFF FAIL barito_link_125 (not signed off): 27 passed; failed: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record
    FAIL  mutants      1 of 2 items passed, 744 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL barito_er_125 (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail barito_link: build/signoff/barito_link_125/report.json says FAIL

Every other check passed at both levels: slack in every mode at the three
corners, clocks, electrical, SDC, exceptions, parasitics, equivalence and RTL,
gate-level simulation, coverage, power, IR drop, routing, antennas, DRC with
the extra rules, and LVS. The partition's mutant item is the only failing item
of the pass. Its pending row was written while the partition's run was under
way, and the sign-off reads the pending list at the start of a run, so the
partition's verdict is FAIL and not OPEN, and the top's levels check failed on
it. The record check wrote the figures of both levels into
``runs/signoff.csv``.

The mutant survivors of the draw that count against the bar::

    survivor 8:  rtl/barito_reset_sync.v:12: u_reset_sync.first_stage stuck at 1
    survivor 17: rtl/barito_link_queue.v:53: time_now[6] stuck at 1 in 'deadline == time_now'
    survivor 19: rtl/barito_link_queue.v:53: u_queue.g_compare[36].deadline[0] inverted in 'deadline == time_now'
    survivor 22: rtl/barito_link_queue.v:55: 'key_one[i] & step_two' stuck at 0
    survivor 24: rtl/barito_link_queue.v:54: u_queue.time_plus_one[8] inverted in 'deadline == time_plus_one'

Survivors 17 to 24 leave an entry of key 0 (or key 1 at a step of two) on time
at a tick. A port shows it when such an entry is the one that the link output
register takes at the tick: the event then goes out one cycle late, when it is
late. No locked run provokes that case, as none provoked release 1.2's survivor
in entry 25's lateness compare. The case is listed for the testbench after
release 2.0 (``tests/cases/eco_mutants/survivors.txt``), and the design is not
changed for it.

Own checks
----------

::

    flat func  slow setup wns   0.376 tns    0.000 hold wns   0.147 tns    0.000
    flat func  fast setup wns   2.064 tns    0.000 hold wns   0.058 tns    0.000
    flat shift slow setup wns  22.471 tns    0.000 hold wns   0.147 tns    0.000
    port clocks slow both      skew  0.291 ns, furthest  0.230 ns from the joint mean  1.965 ns
    port clocks fast both      skew  0.098 ns, furthest  0.055 ns from the joint mean  0.805 ns
    assembly VDD  partition 0.109% (u_link0, +0.010 mV over ideal) + top 0.108% = 0.218% of 1.08 V, bound 3.000%
    assembly VSS  partition 0.082% (u_link0, +0.003 mV over ideal) + top 0.108% = 0.191% of 1.08 V, bound 3.000%
    chain 0: 885 flops, 1462 bits arrived intact          (and chains 1 to 9)
    final netlists: XPROP PASS: control outputs known from cycle 1 of reset to 64 cycles after release
    run from pin: bist_done after 10259 cycles (limit 20000), bist_fail 0
    barito_link final func worst setup slack into and out of the SRAMs 0.699 ns (slow corner), 0 pin groups without a path
    barito_link final func worst hold slack into and out of the SRAMs 0.07 ns (slow and fast corners)
    barito_er final func worst setup slack into and out of the SRAMs 0.885 ns (slow corner), 0 pin groups without a path
    barito_er final func worst hold slack into and out of the SRAMs 0.099 ns (slow and fast corners)
    sim: 12 runs passed on build/sources: workload latency bist bist_fault bist_traffic random reset expiry starve timesync table counters
    check pass: 72 of 72 target lines at both levels

The SRAM clock pins arrive 0.59 to 0.68 ns ahead of the registers' mean in
the partition and 0.62 to 0.74 ns at the top (the specification allows 0.50 to
0.75 ns). The port registers of the two levels lie 0.21 ns apart at the slow
corner (means 2.154 ns at the top and 1.941 ns in the partition), which leaves
0.070 ns of the 0.300 ns bound, against 0.231 ns at release 1.2.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r16, 8.680 ns
     - r17, r16's layout at 8.000 ns (flow)
     - r20, 8.000 ns
   * - partition setup, sign-off
     - +0.429 ns
     - -0.397 ns
     - +0.614 ns (``time_next[1]`` to ``u_output.data_q``)
   * - top setup, sign-off
     - +0.654 ns
     - +0.039 ns
     - +0.363 ns (``u_time_base.link_next`` to ``u_link0/time_next``)
   * - flat setup, hold
     - +0.489 ns, +0.054 ns
     -
     - +0.376 ns, +0.058 ns
   * - SRAM read paths, partition and top
     - +0.756 ns, +1.040 ns
     - +0.076 ns, +0.360 ns
     - +0.699 ns, +0.885 ns
   * - top global route, edges over capacity
     - 2,297
     -
     - 2,435 (3,332 before the routed repair)
   * - functional cells as placed
     - 76,720
     -
     - 78,123
   * - power with the partitions
     - 65.7 mW
     -
     - 73.5 mW
   * - assembly IR drop, VDD
     - 0.171%
     -
     - 0.218%

The placed timing before routing was positive at both levels at the slow
corner with scan flops, clock gates, OCV and uncertainty (``make place``):
partition +0.452 ns (the SRAM read data, before its clock is designed), top
+0.652 ns. The flow's routed figures were +0.437 ns and +0.376 ns.

Global-route overflow
---------------------

The top's global route ended at 2,435 gcell edges over the adjusted capacity
(4,779 tracks), beside ``u_input1`` and ``u_input2``, against 1,268 in run r19
on the function of release 1.2. The partition's route ended without overflow.
The track budget of this layout gives 426, 471, 496 and 349 nets at the worst
cuts of the four SRAM rows against 473 tracks (specification, *West strip*).
The strip is 4.3 um narrower than in run r19, since the partitions grew more
than the top.

A comparison net by net with the top netlist of commit 2b41b1f, both placed on
this outline with five seeds of the placer, traced the rise to the time nets:
from 19.0 to 32.4 per cut across the strip, while every other kind stayed within
a few nets. The partitions now take ``time_next`` from ``link_next``, a register
of their own, whose 12 nets cross every middle row to the partitions' west
pins at y = 207, 619, 1,031 and 1,443 um, beside ``next``, which still feeds the
input units, the launch registers and the ``TIME_NOW`` read. Over the five
seeds the mean overflow rose from 1,894 to 2,199 edges, and one seed alone moves
it by several hundred. The AHB-Lite slave's new registers are placed under the
north pins and add no crossing. Holding the time base at the north edge and a
routability aim of 0.9 in global placement were both worse (means of 2,461 and
2,406 edges). ``link_next`` gives the top's worst path, into the partitions'
``time_next``, about 0.15 ns, so dropping it trades that margin for about 12
tracks a row. That and one read-data bus that the partitions share are the
levers left for closure.

Timed runs
----------

``make check-timed`` ran BIST from the pin, scan shift with one capture cycle
and the workload on the assembled routed netlists with SDF delays and every
timing check of the cell and SRAM models, at the slow and the fast corner, at
8.000 ns (40 ns in shift). Its summary names the working tree of the run
(``86a4795-dirty``, the same flow, RTL and layout as 0f5af47)::

    bist         slow passed cycles 10259  cells 77219 paths 357615 wires 215377 checks 193625 violations 0 seconds 567
    bist         fast passed cycles 10259  cells 77219 paths 357615 wires 215376 checks 193625 violations 0 seconds 540
    scan         slow passed cycles -      cells 77219 paths 357615 wires 215377 checks 193625 violations 0 seconds 1118
    capture      slow passed, 10 chains equal to the untimed run, 640 bits unknown in both
    scan         fast passed cycles -      cells 77219 paths 357615 wires 215376 checks 193625 violations 0 seconds 1151
    capture      fast passed, 10 chains equal to the untimed run, 640 bits unknown in both
    workload     slow passed cycles -      cells 77219 paths 357615 wires 215377 checks 193625 violations 0 seconds 139
    events       slow passed, 435 outbound events and 108 counter reads equal to the RTL run, link by link in order
    workload     fast passed cycles -      cells 77219 paths 357615 wires 215376 checks 193625 violations 0 seconds 134
    events       fast passed, 435 outbound events and 108 counter reads equal to the RTL run, link by link in order

Every log names its period (``clock period 8.000 ns``). The whole ``make
signoff`` took 61 minutes and ended with 5 steps passed and 2 failed, the two
sign-off steps.

After the pass
--------------

``make handoff`` built the hand-off views of this layout, and their read-back
gave 91 lines with no miss. ``make timed-capture-registers`` placed the 640
unknown bits of the capture on the same 24 SRAM read-data registers as in run
r14. ``make check-eco-mutants`` judged all 116 mutants of the lines that
release 2.0 changes in 4 minutes: 94 killed, 15 survivors that a port could
show and 7 that no port can show, each listed with its case or reason. The
global-route stage was then changed to remove an earlier congestion report,
since the partition's picture had been drawn from a report of an earlier
layout. ``make layout`` then gave the same DEF, GDS and netlists, bit for bit.

With the pending row in place, the sign-off command ran again at both levels on
that layout (``make signoff-barito_link signoff-barito_er``, commit 5b39193)::

    SIGNOFF OPEN barito_link_125 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN barito_er_125 (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults
            fail barito_link: build/signoff/barito_link_125/report.json says OPEN [open: listed at the block's level]
    PASS  record       22 of 22 items passed, 0 s

Every figure equalled the first pass's, and the record check compared both
levels with the figures that the first pass wrote.

Not run or not met
------------------

- The partition's mutant bar (pending row ``barito_link_125:mutants:all``).
- The global-route overflow at the top (target: none).
- The release bars (``signoff run --release``), which need SIGNOFF PASS with
  nothing pending.
