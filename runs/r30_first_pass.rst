r30: first full pass of release 2.2
===================================

The first full pass built both levels with ``make layout`` at 8 threads from
the RTL with the clock gates and release 2.1's queue, and ran the sign-off
with ``barito_link_lp`` and ``barito_er_lp``, flat timing, the port-register
clocks, the own checks, the target check and the timed gate-level runs.

Gated registers from a random start
-----------------------------------

At commit 2442da7 the partition's sign-off failed one check::

    FAIL  gatesim      0 of 24 items passed, 316 s
      fail synth/test=workload,period_ns=8.0: fails from seed3: BENCH FAIL,
      after: ERROR cycle 20:   TIME_NOW reads 1, the bench has 7

Every run failed from the third random start, on both netlists, and the
same runs failed in RTL from five of six random starts in the simulator. The
top, which these runs simulate as RTL, kept TIME_DIV at its random start
value 0xd025 after the reset while TIME_PRESET cleared. The testbench holds
``rst_n`` low from the first instant, so the asynchronous resets see no
falling edge, and release 2.1's registers cleared at the first clock edge in
reset. A register behind a closed gate sees no clock edge, and kept its start
value until its first load. The counters SENT and LATE_DROPS showed the same
from other starts. Commit 3145127 opens the new gates while ``rst_n`` is low
(test enable ``scan_en | ~rst_n``). Afterwards the twelve runs passed from
three further random starts each (36 runs) and the sign-off's gate-level
check passed at both levels.

Sign-off
--------

The partition passed at commit c9f2377 with the fix, and again with
``--record``, which wrote the new configuration's figures to
``runs/signoff.csv``::

    SIGNOFF PASS barito_link_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top, with ``--record`` at the same commit::

    FAIL  mutants      1 of 2 items passed, 444 s
      fail all: 83.333 % (at least 85), 25 of 30 caught
      survivor 1 (all): u_launch3_1.credits[1] stuck at 1 in '&credits' (idle)
      survivor 13 (all): u_link0.idle_q stuck at 1
      survivor 14 (all): u_link1.u_reset_sync.first_stage stuck at 1
      survivor 28 (all): bit 5 of 'older_event[26:15] - time_next' stuck at 0
      survivor 29 (all): u_link3.u_queue.first_on_time[7] stuck at 0 (head_word)
    SIGNOFF FAIL barito_er_lp (not signed off): 29 passed; failed: mutants

The locked testbench catches 25 of the 30 mutants of this draw, one short of
the bar. A port shows survivors 29 and 13, so the second bench of the 2.2
configurations gained cases for them (``late_run`` and ``bist_event``).
Survivor 28 changes a bit that the compare with 2048 does not read, and
survivor 14 a synchronizer stage that no port sees (the reason stands in
``tests/cases/bench_mutants/survivors.txt``).

==========================  ================  ================
figure                      partition         top
==========================  ================  ================
power, workload (mW)        11.250            52.059 with the
                                              partitions, 7.057
                                              alone
setup, slow (ns)            +0.549            +0.384
hold, fast (ns)             +0.122            +0.127
static IR drop              0.060%            0.189%
die (um2)                   808,830           4,149,751
cells after synthesis       13,059            5,715
==========================  ================  ================

Own checks
----------

The own checks and the timed runs ran at commit 3091763, whose change to a
comment of the top's settings made the top's layout run again from scan on.

- Flat timing, both levels: func and bist setup +0.254 ns (slow), hold
  +0.102 ns (fast); shift setup +22.993 ns, hold +0.102 ns.
- Port registers of both levels: furthest 0.110 ns from the joint mean at the
  slow corner (2.287 ns) and 0.087 ns at the fast corner. The gates lie in
  the port registers' trees, and the plan asks for about 0.1 ns.
- Scan shift through all ten chains: 1,153 flops in each partition chain,
  879 and 878 at the top.
- Four-state reset: control outputs known from cycle 1 of reset, in RTL and
  on the final netlists. BIST on the assembled netlist: 10,259 cycles, no
  failing macro.
- Memory paths: no test cells, worst functional slack +0.680 ns in the
  partition (read data of ``u_xlat0``) and +0.664 ns at the top (enables of
  ``u_input0``'s SRAM).
- Targets: 74 lines, no miss. The top's global route for the guides ended
  with no edge over the adjusted capacity, and every SRAM row of the top
  keeps +113, +90, +91 and +192 of its 522 tracks.
- Timed gate-level runs of BIST, scan with capture and the workload at
  8.000 ns passed at both corners with no timing violation; the workload gave
  435 outbound events and 108 counter reads equal to the RTL run.

The assembly IR check was not run on this pass: the top's layout was rebuilt
after its sign-off run, and the check stops on a report older than the
layout, as it should.

Power by kind (mW), sign-off tables of this pass against release 2.1's (run
r27):

================================  =========  =========  =========  =========
kind                              partition  partition  top alone  top alone
                                  2.1        2.2        2.1        2.2
================================  =========  =========  =========  =========
flops                             7.446      5.359      8.500      3.794
clock tree and clock gates        2.957      2.066      3.549      1.878
logic and signal buffers          3.563      2.833      1.103      1.034
SRAMs                             0.992      0.992      0.352      0.352
sum                               14.957     11.250     13.505     7.057
================================  =========  =========  =========  =========

The partition's queue draws 5.977 mW of its 11.250, since its entries were
already gated in release 2.1. The clock tree below the gates is small
(partition: 87 tree cells and 1.184 mW under the root for 298 sinks, 415
cells and 0.64 mW below the 67 gates), so the tree was not rebuilt for power:
both goals hold with 0.75 mW and 6.5 mW in hand.
