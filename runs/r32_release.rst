r32: release 2.3
================

Release 2.3 was built from a fresh clone of commit 843aaf9 with an empty
build folder at 8 threads::

    make signoff SIGNOFF_FLAGS=--record      (36 min 2 s)

    SIGNOFF PASS barito_link_lp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS barito_er_lp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    signoff: 7 passed, 0 failed

The RTL, constraints and flow are those of release 2.2 (run r31), and both
levels' GDS equal run r31's::

    9aa3b63c36f51197510c0de1e0cd26cc93f2fcfd  barito_link/final.gds
    21944bfb057766ed81195e8116b0ef0ce3ff093f  barito_er/final.gds

Every recorded figure equals run r31's, and ``runs/signoff.csv`` came out
unchanged. The lock check ran in the project's own checkout (``signoff
lock``: LOCK PASS), since the clone has no lock folder beside it.

Release bars, each level into a folder of its own::

    signoff run signoff/barito_link_lp.toml --release --out .../release_link   (5 min 43 s)
    PASS  mutants      2 of 2 items passed, 271 s
    SIGNOFF PASS barito_link_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff run signoff/barito_er_lp.toml --release --out .../release_er   (7 min 13 s)
    PASS  mutants      2 of 2 items passed, 432 s
    SIGNOFF PASS barito_er_lp: 30 passed; not applicable: lock, frozen, rebuilt, faults

==============================  ==============  ==============  ==============
figure                          partition       top             run r31
==============================  ==============  ==============  ==============
power, workload (mW)            11.250          52.059          same
setup, slow (ns)                +0.549          +0.384          same
hold, fast (ns)                 +0.122          +0.127          same
mutants, all                    29/30           27/30           29/30, 27/30
                                                                (25/30 at the
                                                                release)
mutants, control                20/20           20/20           20/20, 18/20
coverage, lines and branches    100%, 100%      100%, 100%      same
==============================  ==============  ==============  ==============

The cause of release 2.2's failed bar was that the cases of its second bench
did not count at a release. They now stand in the design's own testbench
(``tb/barito_er_port_cases.svh``), and no configuration lists
``[[extra_bench]]``, so both runs count the same bench. Of the top's draw,
mutants 13 and 29 are caught by ``bist_traffic`` and ``expiry``, and control
mutants 96 and 103 by the reset pulse in test mode of run ``reset``. The
survivors are 1, 14 and 28 at the top and 8 at the partition, each backed by a
proof of our own (``make check-survivor-proofs``).

The own checks on the same build: flat timing (func and bist setup +0.254 ns,
hold +0.102 ns; shift setup +22.993 ns), port registers 0.110 ns (slow) and
0.087 ns (fast) from their joint mean, assembly IR drop 0.338% on ``VDD``
and 0.314% on ``VSS``, memory paths with no test cells, ten scan chains (879,
878 and eight of 1,153 flip-flops), the four-state reset, BIST on the
assembled netlist, every testbench run in the RTL simulator, 74 target lines
with no miss, and the timed runs at both corners (BIST 10,259 cycles, scan
with capture equal to the untimed run with 640 unknown bits, the workload's
435 events and 108 counter reads equal to the RTL run).

In the same clone, ``make handoff`` wrote the hand-off views and read them
back (91 lines, no miss) in 88 s, and ``make pictures`` drew both levels'
layout and congestion pictures, which equal the committed ones bit for bit.
The project's mutant checks judged every case to its listed verdict (``make
check-bench-mutants`` 19, ``make check-gate-mutants`` 102, ``make
check-eco-mutants`` 129, in 359 s), and ``make check-survivor-proofs`` and
``make check-sim-verdict-negative`` passed in 43 s::

    older late bit: input_older_late_bit5_low.sed PROVED equal, Found 348 $equiv cells in equiv:
    older late bit: input_older_late_bit11_low.sed NOT PROVED, Of those cells 347 are proven and 1 are unproven
    reset release: reset_sync_first_stage_high.sed PROVED equal to depth 10 in 27 s
    reset release: reset_sync_second_stage_high.sed NOT PROVED in 5 s, failed assertion ... at harness.sv:70.5-70.48
    stream idle: unchanged PROVED by induction of depth 12 in 3 s
    stream idle: link_idle_ignores_heads.sed NOT PROVED in 3 s, basecase: Assert failed in stream_idle_harness ...

Earlier releases, after the last Makefile change, each from an empty folder
in the clone's build: ``make release-2.1`` rebuilt commit 293bbd7 in 81 s with
both levels' DEF and GDS equal to run r26's, and ``make release-1.2`` rebuilt
commit 34527f4 in 77 s with both equal to run r16's.

Before the release
------------------

The merged testbench was judged at commit 5a43d80 on the working build, whose
layout has run r31's sums, with ``signoff run CONFIG --only
design,bench,coverage,mutants,gatesim`` at both levels: every check passed,
with the figures above, and gatesim passed all 24 items at each level from
three random starts and all ones on both netlists. The sign-off refuses
``--only`` together with ``--release``, so the bars themselves were first
judged in this run.

The first proof of the early synchronizer release compared the partition
alone and failed, correctly, because the partition's idle rises one cycle
early. The proof that stands takes the partition with the top's BIST
controller, the only reader of that idle.

The testbench build of ``make sim`` took 37 minutes, compiling one function of
about 60 MB at the default optimization, and takes 3 minutes at -O0 (commit
843aaf9). A CI run from a fresh clone of commit 8a43d3f with an empty HOME
passed all 9 steps in 13 min 4 s, with other runs on the machine, and one
from a fresh clone of commit da89bf7, the release's records and documents
added, passed all 9 in 9 min 46 s.

Not run: the kit's extra DRC rules under ``--release``, which the sign-off
leaves out above 10,000 cells (they ran in the ordinary runs). Scan capture at
speed.
