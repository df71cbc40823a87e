r26: release 2.1
================

Release 2.1 is release 2.0's design and layout with one testbench (run r25).
We cloned commit edf5d6b into a fresh folder with an empty build folder and
ran ``make signoff SIGNOFF_FLAGS=--record``. The run took 44 minutes at eight
threads. Both GDS files came out equal to run r24's, and the sign-off wrote
``runs/signoff.csv`` unchanged, so every recorded figure equals run r24's.

Sign-off
--------

::

    SIGNOFF PASS barito_link_125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS barito_er_125: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    signoff: 7 passed, 0 failed

``lock`` has nothing to compare in a clone outside the project's folder.
``signoff lock`` in the working checkout gave LOCK PASS (0 of 4 locked files
missing or changed). Nothing is pending in ``signoff/pending``.

The function checks counted the one bench:

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - mutants, control
     - coverage, lines and branches
     - survivors
   * - partition
     - 29 of 30 (1 proved equivalent)
     - 19 of 20 (1 set aside)
     - 100%, 100%
     - 8, control 110
   * - top
     - 27 of 30 (1 set aside)
     - 19 of 20 (2 set aside)
     - 100%, 100%
     - 1, 12, 14, control 98

The own checks gave run r24's results:

- flat timing: func and bist setup +0.192 ns (slow), hold +0.051 ns (fast),
  shift setup +23.453 ns;
- port-register clocks: furthest 0.083 ns from the joint mean at the slow
  corner and 0.076 ns at the fast;
- assembly IR drop: 0.433% on ``VDD``, 0.391% on ``VSS``;
- memory paths: +0.645 ns and +0.847 ns, no test cells;
- the ten scan chains (2 x 1,141 flops in each partition, 879 and 878 at
  the top), the four-state reset simulation on the RTL and the netlists,
  BIST from the pin in 10,259 cycles and from ``BIST_CTRL`` in 10,258;
- every ``make sim`` run, with the queue-order assertion bound in;
- the target check: 74 lines, 0 listed misses;
- the timed runs at both corners: BIST in 10,259 cycles, scan capture equal to
  the untimed run with 640 unknown bits, and the workload's 435 outbound
  events and 108 counter reads equal to the RTL run.

Release bars
------------

``signoff run --release`` ran once at each level on this layout, each into a
folder of its own (``build/release/LEVEL``), in 5 and 7 minutes::

    PASS  mutants      2 of 2 items passed, 220 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS barito_link_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

::

    PASS  mutants      2 of 2 items passed, 429 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS barito_er_125: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release runs drew the same mutants with the same verdicts as the ordinary
runs. The top's levels check read the partition's ordinary run in
``build/signoff/barito_link_125``, which passed on the same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - level
     - release bars, run r24
     - release bars, this run
   * - partition
     - SIGNOFF FAIL, 25 of 30 by its own bench
     - SIGNOFF PASS, 29 of 30 and 19 of 20
   * - top
     - SIGNOFF PASS, 27 of 30 and 19 of 20
     - SIGNOFF PASS, 27 of 30 and 19 of 20

Hand-off and release 1.2
------------------------

``make handoff`` in the same build folder wrote and read back the views. The
read-back gave 91 lines with no miss, the same as run r24's. GDS sums
(``sha1sum``), equal to run r24's and to the hand-off copies:
``barito_er.gds`` b229435a1412d8fe949a577703eb988e1593296d,
``barito_link.gds`` c01a299a10929ecaca5092c4c2939c14c80bda59.

``make release-1.2`` after this release's last Makefile change rebuilt commit
34527f4 and printed ``DEF and GDS of both levels equal to run r16's`` (82 s).

CI
--

``.ci/run`` under ``env -i PATH="$PATH" HOME=`` from a fresh clone of commit
2c36c30 (this release's documents on edf5d6b) passed its seven steps in 464 s::

    ci: 7 passed, 0 failed

Not checked
-----------

- The items listed as not checked in the README: metal density, dynamic IR
  drop, the SRAMs' insides, glitch power, and the kit's extra DRC rules under
  ``--release`` (they ran in the ordinary runs).
- The survivors' reasons rest on reading the RTL, with no proof of our own.
