r33: release 2.4, reset at a clock edge
=======================================

Release 2.3 had two faults that need a change of the RTL.

- An IDLE or BUSY that selected the fabric in the first cycle after release
  was answered with a one-cycle ERROR in the second, since the response
  stepped from the first ERROR cycle to the second whether or not a data phase
  was pending.
- The asynchronous reset cleared every register at once, so the registers
  that drive the SRAMs' enable, address, data and mask pins moved anywhere
  within a cycle. A write cut by the reset could land in another entry of its
  table, and a lookup read saw its address move inside the setup window.

The AHB slave now steps straight to OKAY when ``ahb_hready`` is high in the
first ERROR cycle. The reset synchronizers sample ``rst_n`` at every edge in
both directions, so that in func and bist every register takes the reset just
after the fourth edge counted from the first that samples ``rst_n`` low. The
enables and addresses of the SRAMs depend on nearly every register of both
levels, so a scheme that cleared only the registers at the macros at an edge
would leave their inputs moving as the others cleared.

The timed test
--------------

``make check-reset-cut`` drops ``rst_n`` at 181 points, 50 ps apart, from 8 ns
before to 1 ns after the edge at which each of four accesses reaches its SRAM
(a routing write, a lookup, a translation write to the second SRAM of a link,
a translation lookup), at both corners, and judges every SRAM's timing checks
and all 6,144 words after each cut. On the release 2.3 layout (a clean build
of 939b637) it fails at both corners::

    reset_cut_a    slow FAILED points 181  skipped 0   failed 100  changed 16   sram 48   window 50
    reset_cut_c    slow FAILED points 181  skipped 0   failed 106  changed 11   sram 72   window 116
    reset_cut_a    fast FAILED points 181  skipped 0   failed 37   changed 6    sram 38   window 36

Word 5 of the routing table took neither its old nor its new value (``a5c3``
became ``00c3``), and SRAM 0 of link 1 saw a pulse on ``A_MEN`` during a write
to SRAM 1. The excerpt is ``tools/excerpts/reset_cut_poppy.txt``.

Layout
------

Five layouts decided the release, each judged by the sign-off's timing checks
and flat timing before the full run.

1. The first layout failed the flow's constraint check: the synchronizer's
   first stage now samples ``rst_n`` at its D pin, which had no arrival
   (``u_reset_sync.first_stage$_DFF_P_/D`` unconstrained). ``rst_n`` takes a
   zero input delay in func and bist, with its 4.0 ns bound.
2. The partition's global route left five gcell edges one track over the
   adjusted capacity at the queue (``5 edges over by 5 tracks``), with the
   layout tool's own router, which ends its rounds once every edge is within
   its unadjusted tracks. The partition's guides now come from OpenROAD's
   route, as the top's have since run r23 (``0 gcell edges over the adjusted
   capacity``).
3. With the zero input delay also in the flow's constraints, whose
   ``test_mode`` is free, the 4.0 ns bound held every reset pin behind the
   synchronizers' bypass, and the top's final slack in the flow's report fell
   from +0.296 to -0.027 ns. The flow's constraints give ``rst_n`` no late
   arrival again.
4. Flat timing now times the reset assertion with the registers' clear arcs
   in. On the third layout the lookup issue behind the cleared registers
   reached the routing SRAMs late, and ``bist_done`` and ``bist_fail`` their
   pins::

       flat func  slow reset assertion to SRAMs and controls within 1 period(s) slack  -1.283 over  1252 endpoints, worst at u_input1.u_route.u_macro/A_MEN
       slow  -0.409 bist_done
       slow  -0.288 bist_fail

   Registers that sample the synchronizer's next value (``sram_allow`` in each
   input unit, ``status_allow`` at the top) now hold the SRAM enables and the
   BIST pins low from the reset edge on, and the check passed (+0.550 ns).
5. That layout's partition failed the electrical check, since the tree
   stage's repair had removed the only buffer of ``time_next[7]``
   (``ports meet logic with no buffer or pad between: time_next[7]``).
   Placement now holds the nets at the ports after buffering them.

The signed-off run
------------------

Release 2.4 was built from a fresh clone of commit 05d72e9 with an empty
build folder at 8 threads::

    make signoff SIGNOFF_FLAGS=--record      (42 min 54 s)

    SIGNOFF PASS barito_link_lp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS barito_er_lp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    signoff: 7 passed, 0 failed

An earlier clone of the same flow but for the placement step failed the
partition's grid check (``54538 supply pins are on no net of their kind``),
since the placement held the supply nets at the ports with the signal nets.
Commit 05d72e9 holds only the signal nets, and the run was started again.

Sums of the release layout (sha1sum)::

    b8678eb979c090d77c344e9f86d671b743bf957e  barito_link/final.def
    586aa3fa4523bbe293044b012a04d77670b04f03  barito_link/final.gds
    0b2857ab86118171a8cc173d22131da4e7672a23  barito_er/final.def
    bb9873a84f4e0742ccf5f1e20db91d712ef1dfa3  barito_er/final.gds

Release bars, each level into a folder of its own::

    signoff run signoff/barito_link_lp.toml --release   (6 min 42 s)
    SIGNOFF PASS barito_link_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff run signoff/barito_er_lp.toml --release   (6 min 46 s)
    SIGNOFF PASS barito_er_lp: 30 passed; not applicable: lock, frozen, rebuilt, faults

The own checks on the same build::

    flat func  slow setup wns   0.054 tns    0.000 hold wns   0.238 tns    0.000
    flat func  fast setup wns   1.904 tns    0.000 hold wns   0.054 tns    0.000
    flat func  slow reset assertion to SRAMs and controls within 1 period(s) slack   0.065 over  1074 endpoints, worst at ahb_hresp
    flat func  slow reset assertion to registers          within 2 period(s) slack   5.399 over 21403 endpoints
    port clocks slow both      skew  0.175 ns, furthest  0.088 ns from the joint mean  2.787 ns
    assembly VDD  partition 0.060% (u_link1, +0.004 mV over ideal) + top 0.345% = 0.405% of 1.08 V, bound 3.000%
    reset_cut_a    slow passed points 181  skipped 2   failed 0    changed 0    sram 0    window 0    flop 0     sync 0
    reset_cut_c    fast passed points 181  skipped 1   failed 0    changed 0    sram 0    window 0    flop 0     sync 0

==================================  ==============  ==============  ==================
figure                              partition       top             run r32 (2.3)
==================================  ==============  ==============  ==================
setup, slow (ns)                    +0.531          +0.038          +0.549, +0.384
hold, fast (ns)                     +0.083          +0.130          +0.122, +0.127
flat setup, hold (ns)               +0.054, +0.054                  +0.254, +0.102
power, workload (mW)                11.587          53.490          11.250, 52.059
mutants, all                        30/30           28/30           29/30, 27/30
mutants, control                    20/20           20/20           20/20, 20/20
coverage, lines and branches        100%, 100%      100%, 100%      same
cells, functional                   15,968          9,484           16,383, 9,557
top chains                                          881, 881        879, 878
reset cut sweeps                    passed          passed          failed
==================================  ==============  ==============  ==================

Every other own check passed: memory paths (+0.792 ns and +0.502 ns, no test
cells), ten scan chains, the four-state reset, BIST on the assembled netlist
(10,259 cycles), every testbench run in the RTL simulator, 74 target lines
with no miss, and the timed BIST, scan and capture (640 unknown bits, as
before) and workload runs at both corners. The top's two survivors, 1 and 28,
are those of run r32 and keep their proofs. The partition's earlier survivor
8 (its synchronizer released one cycle early) is now killed by the reset run,
and its proof was removed. The hand-off views were built and read back (91
lines, no miss), and ``make release-2.3``, ``make release-2.1`` and ``make
release-1.2`` gave their runs' sums. CI passed its 9 steps from a fresh clone
of 05d72e9 in 842 s, side by side with this run.

The top's setup slack fell from +0.384 to +0.038 ns and the flat hold slack
from +0.102 to +0.054 ns with the new placement, whose top slack moved
between +0.04 and +0.35 ns over the layouts of this run, and the power rose by
2.7% (the queue 6.059 against 5.977 mW, the clock tree 1.936 against
1.826 mW). Seven of the top's eight SRAM clock leads lie above the plan's
0.75 ns (0.735 to 0.862 ns), against two in run r32. Both stay open.

Not run: the kit's extra DRC rules under ``--release`` (left out by the
sign-off above 10,000 cells), a sweep of the release of ``rst_n``, and a
reset cut in ``test_mode``.
