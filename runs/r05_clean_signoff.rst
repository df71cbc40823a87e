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

