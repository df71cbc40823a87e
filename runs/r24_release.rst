r24: release 2.0
================

Release 2.0 was built and signed off again from a fresh clone of commit
1885a9f with an empty build folder, on a new machine whose build folders were
empty: ``make signoff SIGNOFF_FLAGS=--record``. The design, flow and
constraints of commit 1885a9f are those of commit 41260ed (run r23); the
commits between them change only the README, the run records and
``tools/README.rst``. The RTL is that of commit 65ce036 and the testbench is
the locked one with the patch of ``eco/``. The run took 26 minutes on eight
threads. The release bars, the hand-off views and their read-back, the
pictures and ``make release-1.2`` then ran on this layout, in the same build
folder. The clone lies outside the checkout that holds the locked limits, so
the sign-off's lock check read N/A there, as in runs r22 and r23.

Result
------

The ``--record`` run wrote ``runs/signoff.csv`` bit for bit equal to run r23's
(``git status`` in the clone showed no change), so every recorded figure of
both levels repeats. Lines of the run's step logs and reports::

    SIGNOFF PASS barito_link_125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS barito_er_125: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    flat func  slow setup wns   0.192 tns    0.000 hold wns   0.160 tns    0.000
    flat func  fast setup wns   2.017 tns    0.000 hold wns   0.051 tns    0.000
    flat bist  slow setup wns   0.192 tns    0.000 hold wns   0.160 tns    0.000
    flat bist  fast setup wns   2.017 tns    0.000 hold wns   0.051 tns    0.000
    flat shift slow setup wns  23.453 tns    0.000 hold wns   0.160 tns    0.000
    flat shift fast setup wns  27.335 tns    0.000 hold wns   0.051 tns    0.000
    port clocks slow top        1005 registers  mean  1.613  min  1.586  max  1.653 ns
    port clocks slow partition  7884 registers  mean  1.677  min  1.649  max  1.704 ns
    port clocks slow both      skew  0.118 ns, furthest  0.083 ns from the joint mean  1.670 ns
    port clocks fast both      skew  0.097 ns, furthest  0.076 ns from the joint mean  0.713 ns
    assembly VDD  partition 0.118% (u_link2, +0.010 mV over ideal) + top 0.315% = 0.433% of 1.08 V, bound 3.000%
    assembly VSS  partition 0.076% (u_link3, +0.007 mV over ideal) + top 0.315% = 0.391% of 1.08 V, bound 3.000%
    barito_link final func worst setup slack into and out of the SRAMs 0.645 ns (slow corner), 0 pin groups without a path
    barito_link final 0 test cells on the functional memory paths
    barito_er final func worst setup slack into and out of the SRAMs 0.847 ns (slow corner), 0 pin groups without a path
    barito_er final func worst hold slack into and out of the SRAMs 0.106 ns (slow and fast corners)
    barito_er final 0 test cells on the functional memory paths
    ok   barito_er   chains 879 878 within 0.1% of their mean (at most 15%)
    ok   barito_link chains 1141 1141 within 0.0% of their mean (at most 15%)
    chain 0: 879 flops, 1468 bits arrived intact          (and chains 1 to 9)
    final netlists: XPROP PASS: control outputs known from cycle 1 of reset to 64 cycles after release
    run from pin: bist_done after 10259 cycles (limit 20000), bist_fail 0
    sim: 12 runs passed on build/sources: workload latency bist bist_fault bist_traffic random reset expiry starve timesync table counters
    check pass barito_er   8_grt       global route: OpenROAD's global route gave the guides, 0 gcell edges in its congestion report, its last count no overflow (target none)
    target lines: 74, listed misses: 0, faults: 0
    bist         slow passed cycles 10259  cells 76515 paths 355363 wires 213794 checks 193421 violations 0
    bist         fast passed cycles 10259  cells 76515 paths 355363 wires 213784 checks 193421 violations 0
    capture      slow passed, 10 chains equal to the untimed run, 640 bits unknown in both
    capture      fast passed, 10 chains equal to the untimed run, 640 bits unknown in both
    events       slow passed, 435 outbound events and 108 counter reads equal to the RTL run, link by link in order
    events       fast passed, 435 outbound events and 108 counter reads equal to the RTL run, link by link in order
    signoff: 7 passed, 0 failed

Sign-off figures (``runs/signoff.csv``): partition setup +0.472 ns, hold
+0.106 ns, cell area 283,545 um2, 14.96 mW; top setup +0.251 ns, hold
+0.119 ns, cell area 193,872 um2, 73.33 mW with the partitions, wire
1,038,800 um. The mutant items of the sign-off count both benches: the
partition 29 of 30 (96.7%) and 19 of 20 in control logic, the top 27 of 30
(90%) and 19 of 20.

Worst paths after closure
-------------------------

From the sign-off's timing reports (func; bist equal) and flat timing:

.. list-table::
   :header-rows: 1

   * - level, check
     - slack (ns)
     - path
     - what limits it
   * - partition, setup, slow
     - +0.472
     - ``time_next[1]`` into ``u_output.data_q[19]``
     - the queue's head select behind the port's input budget of
       ``time_next``
   * - partition, hold, fast
     - +0.106
     - ``u_cfg.wdata_q[18]`` into ``u_xlat0.u_macro``
     - the SRAM's data hold requirement at its early clock (the SRAMs are
       clocked ahead of the registers by design)
   * - top, setup, slow
     - +0.251
     - ``u_time_base.next[8]`` into ``u_link3``
     - the time base's register driving the four partitions across the
       strip, against the partition pin's budget (review F7)
   * - top, setup, slow, next
     - +0.405
     - ``bist_start`` into ``u_ahb.route_read[2]``
     - the input's budget and the slave's fan-in
   * - top, hold, fast
     - +0.119
     - ``in3_data[0]`` into ``u_input3.port_event[0]``
     - the input's minimum budget at the fast corner
   * - flat, setup, slow
     - +0.192
     - ``u_input2.hold_valid`` into ``u_ahb.rdata_out[3]``, then
       ``u_time_base.next[8]`` into ``u_link3/u_arbiter.grant_late_q``
       (+0.20)
     - the answer bus ORed along the strip, and the time base across it,
       with the partitions' real pins in place of their budgets
   * - flat, hold, fast
     - +0.051
     - ``u_ahb.rdata_out[22]`` into ``ahb_hrdata[22]``
     - the output's minimum budget

Release bars
------------

``signoff run --release`` ran once at each level on this layout, each into a
folder of its own (``build/release/LEVEL``)::

    FAIL  mutants      1 of 2 items passed, 201 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL barito_link_125 (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

::

    PASS  mutants      2 of 2 items passed, 326 s          (27 of 30, 90%, 1 proved equivalent; 19 of 20 in control)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS barito_er_125: 30 passed; not applicable: lock, frozen, rebuilt, faults

The top's own bench leaves survivors 12 (``u_link0.idle_q`` stuck at 1), 14
(a partition's reset synchronizer's first stage) and 27 (a lateness compare
of ``u_link3``'s queue) under ``--release``; its levels check reads the
partition's report in ``build/signoff/barito_link_125``, which is the
ordinary run's PASS, since the partition's release run was written to a
folder of its own. The release runs took 4 and 6 minutes.

Under ``--release`` the sign-off drops the second bench, and the design's own
bench scores 25 of 30 at the partition (survivors 8, 18, 20, 23 and 25: the
reset synchronizer's first stage and four mutants of the queue's lateness
compares), as in runs r20 and r22 (review F6). This is a listed miss until
the second bench's cases move into the design's own bench. Every other item
passed at both levels, and the record item compared all 21 of the
partition's figures with ``runs/signoff.csv``.

Hand-off
--------

``make handoff`` in the same build folder wrote GDS, LEF, Liberty at three
corners (func and shift), netlists, SPEF at three corners, SDC by mode and pin
orders of both levels into ``build/handoff``, and the read-back gave 91 lines
with no miss, among them::

    barito_er layout LEF barito_er: 2511.84 x 1674.54 um
    barito_er layout Liberty slow: clock insertion 0.786 to 1.562 ns (rise)
    barito_er layout Liberty typ: clock insertion 0.483 to 0.995 ns (rise)
    barito_er layout Liberty fast: clock insertion 0.317 to 0.677 ns (rise)
    barito_er timer Liberty slow: clock to output 2.100 to 4.219 ns at 20 fF, clock tree included
    barito_er timer SPEF slow: 10739 nets, 0 drivers unannotated, 0 partially, 128 open outputs
    barito_er timer SDC func: clocks clk, 0 names unmatched, 0 warnings, period 8.000 ns
    barito_link layout Liberty slow: clock insertion 0.465 to 1.058 ns (rise)

GDS sums (``sha1sum``): ``barito_er.gds`` b229435a1412d8fe949a577703eb988e1593296d,
``barito_link.gds`` c01a299a10929ecaca5092c4c2939c14c80bda59.

Pictures
--------

``make pictures`` drew ``doc/layout_barito_er.png`` and
``doc/congestion_barito_er.png`` from this layout, copied here as
``r24_layout_barito_er.png`` and ``r24_congestion_barito_er.png``. The
congestion picture marks no gcell edge over its adjusted capacity (the
script's line: ``0 edges over capacity, 8 blocks drawn``); run r21's pictures
(``r21_congestion_r20.png``, ``r21_congestion_closure.png``) show the edges
before. The partition's pictures did not change.

Release 1.2
-----------

``make release-1.2`` ran in the main checkout at commit 1885a9f, whose Makefile
is that of commit 41260ed, the last change to it, with its folder removed
first. It built commit 34527f4's tree in 72 seconds, and each level's DEF and
GDS matched run r16's sums::

    release 1.2 rebuilt from commit 34527f4: DEF and GDS of both levels equal to run r16's

The target check's route branch on bad input
--------------------------------------------

The route line of the target check (``scripts/check_targets.tcl``, stage
``8_grt``) was run on copies of this layout's top folder with one input
changed each (the database and the partition's views linked, the reports and
log copied):

- a congestion report with one gcell edge and the final table's total at one
  track: ``check FAIL barito_er 8_grt global route: OpenROAD's global route
  gave the guides, 1 gcell edges in its congestion report, its last count
  overflow 1 tracks (target none)``, exit 1;
- the final table's ``Total`` line removed: ``no total overflow in the global
  router's final table``, exit 1;
- one edge in the report and none in the log: ``the congestion report (1
  edges) and the router's log (no overflow) disagree``, exit 1;
- the router summary ``router fast``: ``unread line 'router fast'``, exit 1;
- the copy unchanged: ``check pass``, exit 0.

CI
--

``.ci/run`` under ``env -i`` with an empty HOME, from a fresh clone of commit
9e25ec1 (this record's commit, whose build is that of commit 1885a9f) with an
empty build folder, passed all seven steps in 417 seconds::

    ci: 7 passed, 0 failed

Not checked
-----------

Metal density, dynamic IR drop, the SRAMs' insides and glitch power, as in
release 1.2. The kit's extra DRC rules ran in the ordinary sign-off runs but
not under ``--release``, which leaves them out above 10,000 cells.
