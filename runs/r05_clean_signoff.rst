r05: make signoff from a clean checkout
=======================================

``make signoff`` was run in a fresh clone of commit 31bd1c5 with an empty build
folder and an empty home folder. It synthesized and laid out both levels to
GDS, ran the sign-off command at the partition and then at the top, flat
timing and the port-register clock check, the own checks on the routed
netlists and the floorplan and scan target check. It took 16 minutes, and the
partition's GDS came out byte for byte equal to that of the working build.

::

    SIGNOFF PASS barito_link: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS barito_er: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: 5 passed, 0 failed

The record check now compares each level's figures with ``runs/signoff.csv``
and passes. Flat timing and the port-register clocks::

    flat func  slow setup wns   0.582 tns    0.000 hold wns   0.268 tns    0.000
    flat func  fast setup wns   2.689 tns    0.000 hold wns   0.058 tns    0.000
    flat shift fast setup wns  27.177 tns    0.000 hold wns   0.058 tns    0.000
    port clocks slow both      skew  0.149 ns, furthest  0.083 ns from the joint mean  1.741 ns
    port clocks fast both      skew  0.131 ns, furthest  0.090 ns from the joint mean  0.736 ns

An earlier attempt at the same target ran no sign-off at all and still
reported its steps as passed: the steps were named ``signoff-signoff-LEVEL``,
and make does nothing, and succeeds, for a phony goal without a rule. The steps
now carry their own names, and a step whose log says that nothing was done
counts as failed.

Sign-off checks of the top in this run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  placement    3 of 3 items passed, 5 s
    PASS  grid         7 of 7 items passed, 8 s
    PASS  structure    7 of 7 items passed, 9 s
    PASS  antenna      1 of 1 items passed, 24 s
    PASS  parasitics   3 of 3 items passed, 49 s
    PASS  corners      15 of 15 items passed, 53 s
    PASS  electrical   28 of 28 items passed, 54 s
    PASS  slack        72 of 72 items passed, 55 s
    PASS  crossings    5 of 5 items passed, 58 s
    PASS  clocks       15 of 15 items passed, 90 s
    PASS  constrained  26 of 26 items passed, 90 s
    PASS  exceptions   3 of 3 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  rtl          6 of 6 items passed, 127 s
    PASS  sdc          29 of 29 items passed, 133 s
    PASS  bench        14 of 14 items passed, 146 s
    PASS  macros       11 of 11 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  routing      6 of 6 items passed, 176 s
    PASS  gatesim      22 of 22 items passed, 259 s
    PASS  power        3 of 3 items passed, 290 s
    PASS  ir           2 of 2 items passed, 318 s
    PASS  drc          3 of 3 items passed, 386 s
    PASS  lvs          11 of 11 items passed, 386 s
    PASS  mutants      2 of 2 items passed, 507 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
