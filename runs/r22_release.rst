r22: release 2.0
================

Release 2.0 was built and signed off from a fresh clone of commit dd9349d with
an empty build folder: ``make signoff SIGNOFF_FLAGS=--record`` (both levels to
GDS, the sign-off command at each level, flat timing with the port-register
clocks, the assembly IR drop, the own checks with every testbench run, the
target check and the timed gate-level runs). The RTL is that of commit 65ce036
and the testbench is the locked one with the patch of ``eco/``. The run took 67
minutes on eight threads, and ``runs/signoff.csv`` holds its figures (commit
d52242f). The clone lies outside the checkout that holds the locked limits, so
the sign-off's lock check read N/A there. ``signoff lock`` in the checkout at
the same tree gave LOCK PASS (11 locked files unchanged, no pending row).

Result
------

Lines of the run's step logs and reports::

    SIGNOFF PASS barito_link_125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS barito_er_125: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    flat func  slow setup wns   0.166 tns    0.000 hold wns   0.160 tns    0.000
    flat func  fast setup wns   2.058 tns    0.000 hold wns   0.038 tns    0.000
    flat shift slow setup wns  23.642 tns    0.000 hold wns   0.160 tns    0.000
    port clocks slow both      skew  0.133 ns, furthest  0.094 ns from the joint mean  1.655 ns
    port clocks fast both      skew  0.098 ns, furthest  0.076 ns from the joint mean  0.714 ns
    assembly VDD  partition 0.118% (u_link2, +0.010 mV over ideal) + top 0.303% = 0.421% of 1.08 V, bound 3.000%
    assembly VSS  partition 0.076% (u_link3, +0.007 mV over ideal) + top 0.303% = 0.379% of 1.08 V, bound 3.000%
    barito_link final func worst setup slack into and out of the SRAMs 0.645 ns (slow corner), 0 pin groups without a path
    barito_er final func worst setup slack into and out of the SRAMs 0.903 ns (slow corner), 0 pin groups without a path
    barito_er final 0 test cells on the functional memory paths
    chain 0: 879 flops, 1468 bits arrived intact          (and chains 1 to 9)
    final netlists: XPROP PASS: control outputs known from cycle 1 of reset to 64 cycles after release
    run from pin: bist_done after 10259 cycles (limit 20000), bist_fail 0
    sim: 12 runs passed on build/sources: workload latency bist bist_fault bist_traffic random reset expiry starve timesync table counters
    listed miss: check FAIL barito_er   8_grt       global route: 1711 gcell edges in the congestion report, the router's last count 1982 edges over by 2278 tracks (target none)
    target lines: 74, listed misses: 1, faults: 0
    bist         slow passed cycles 10259  cells 76471 ... violations 0
    capture      fast passed, 10 chains equal to the untimed run, 640 bits unknown in both
    events       slow passed, 435 outbound events and 108 counter reads equal to the RTL run, link by link in order
    signoff: 7 passed, 0 failed

The mutant items of the sign-off count both benches: the partition 29 of 30
(96.7%) and 19 of 20 in control logic, the top 27 of 30 (90%) and 19 of 20.
The worst setup paths are ``time_next[1]`` into ``u_output.data_q`` in the
partition (+0.472 ns, the queue's head select behind the port's 2.6 ns
budget) and ``u_time_base.next[3]`` into ``u_link3/time_next[3]`` at the top
(+0.290 ns, the time base's register driving the four partitions across the
strip, which review F7 foresaw). Flat timing has the same top path at
+0.166 ns, since there the partition's real input pins take the place of the
budget, and hold at +0.038 ns at the fast corner.

The global-route overflow of the top is the one target missed (run r21). The
target check passes it only as the listed miss of
``tests/cases/targets/misses.txt``.

Release bars
------------

``signoff run --release`` ran once at each level on this layout, each into
its own folder::

    FAIL  mutants      1 of 2 items passed, 466 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL barito_link_125 (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 618 s          (barito_er_125: 26 of 30, 86.7%; 19 of 20 in control)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS barito_er_125: 30 passed; not applicable: lock, frozen, rebuilt, faults

Under ``--release`` the sign-off drops the second bench, and the design's own
bench scores 25 of 30 at the partition, as in run r20 (review F6). This is a
listed miss until the second bench's cases move into the design's own bench.
The top's own bench scores 26 of 30 there. Its levels check reads the
partition's report in ``build/signoff/barito_link_125``, which is the ordinary
run's PASS, since the partition's release run was written to a folder of its
own. Each release run took 11 minutes.

Hand-off
--------

``make handoff`` ran in the same build folder at commit d9353bd, whose only
change to the build is that the top's timing views no longer stop on a setting
that only the partition has. It rebuilt the partition's views, and the DEF,
GDS, netlist and SPEF of both levels and the partition's LEF and Liberty
stayed bit-identical to run r22's (``sha1sum``). It then wrote GDS, LEF,
Liberty at three corners (func and shift), netlists, SPEF at three corners,
SDC by mode and pin orders of both levels into ``build/handoff``, and the
read-back gave 91 lines with no miss, among them::

    barito_er layout Liberty slow: clock insertion 0.782 to 1.554 ns (rise)
    barito_er timer SPEF slow: 10695 nets, 0 drivers unannotated, 0 partially, 128 open outputs
    barito_er timer SDC func: clocks clk, 0 names unmatched, 0 warnings, period 8.000 ns

Release 1.2
-----------

``make release-1.2`` ran at commit 6ea00c5, after the last change to the
Makefile, with its folder removed first. It built commit 34527f4's tree in two
minutes, and each level's DEF and GDS matched run r16's sums::

    release 1.2 rebuilt from commit 34527f4: DEF and GDS of both levels equal to run r16's

Not checked
-----------

Metal density, dynamic IR drop, the SRAMs' insides and glitch power, as in
release 1.2. The kit's extra DRC rules ran in the ordinary sign-off runs but
not under ``--release``, which leaves them out above 10,000 cells.
