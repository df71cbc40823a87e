r31: release 2.2
================

Release 2.2 was built from a fresh clone of commit d926327 with an empty
build folder at 8 threads::

    make signoff SIGNOFF_FLAGS=--record      (44 min 53 s)

    SIGNOFF PASS barito_link_lp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS barito_er_lp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    signoff: 7 passed, 0 failed

The clone has no lock folder beside it, so the lock check ran in the
project's own checkout (``signoff lock``: LOCK PASS). The recorded figures
equal those of run r30, and ``runs/signoff.csv`` came out unchanged. The GDS
files equal those of the working build that run r30's own checks used::

    9aa3b63c36f51197510c0de1e0cd26cc93f2fcfd  barito_link/final.gds
    21944bfb057766ed81195e8116b0ef0ce3ff093f  barito_er/final.gds

==============================  ==============  ==============
figure                          partition       top
==============================  ==============  ==============
power, workload (mW)            11.250          52.059 (7.057
                                                alone)
goal (mW)                       12.0            58.6
setup, slow (ns)                +0.549          +0.384
hold, fast (ns)                 +0.122          +0.127
static IR drop                  0.060%          0.189%
die (um2)                       808,830         4,149,751
mutants, all and control        29/30, 20/20    27/30, 18/20
coverage, lines and branches    100%, 100%      100%, 100%
==============================  ==============  ==============

At the top the locked testbench alone catches 25 of the 30 mutants of the
draw (83.3%); the second bench's cases ``late_run`` and ``bist_event`` catch
survivors 29 and 13. Survivors 1, 14 and 28 and control survivors 96 and 103
change no output, by reading the RTL: the launch credit's idle term is
masked by the receiving partition's idle in every cycle that it differs, the
synchronizer's first stage shows only in the cycle that the top still holds
every input at its reset value, bit 5 of the lateness subtract is not read by
the compare with 2048, and both registers without their reset load zero at
the first edge of a reset that lasts at least four cycles.

The own checks on the same build: flat timing (func and bist setup +0.254 ns,
hold +0.102 ns; shift setup +22.993 ns), port registers 0.110 ns (slow) and
0.087 ns (fast) from their joint mean, assembly IR drop 0.338% on ``VDD``
and 0.314% on ``VSS``, memory paths with no test cells (worst +0.664 ns),
ten scan chains, four-state reset, BIST on the assembled netlist (10,259
cycles), every testbench run, 74 target lines with no miss, and the timed
runs of BIST, scan with capture and the workload at both corners.

Release bars, each level into a folder of its own::

    signoff run signoff/barito_link_lp.toml --release --out .../release_link   (5 min 38 s)
    SIGNOFF PASS barito_link_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff run signoff/barito_er_lp.toml --release --out .../release_er   (7 min 39 s)
    FAIL  mutants      1 of 2 items passed, 458 s
      fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL barito_er_lp (not signed off): 29 passed; failed: mutants

At a release only the design's own testbench counts, and that is release
2.1's locked bench. Every other check of the top passed. The second bench's
cases that catch survivors 29 and 13 move into ``tb/`` when the lock is
lifted, and the top's release bars stay open until then.

Earlier releases, after the last Makefile change, each from an empty folder
in the project's build: ``make release-2.1`` rebuilt commit 293bbd7 in 84 s
with both levels' DEF and GDS equal to run r26's, and ``make release-1.2``
rebuilt commit 34527f4 with both equal to run r16's.

Power by unit: the README's table, from ``make power-table`` on this run.

``make handoff`` in the same clone wrote the hand-off views and read them back
(91 lines, no miss) in 93 s.

Not run: the kit's
extra DRC rules under ``--release``, which the sign-off leaves out above
10,000 cells (they ran in the ordinary runs).

CI (``.ci/run`` with an empty HOME) from a fresh clone of commit 51fe877
passed its 7 steps in 559 s.
