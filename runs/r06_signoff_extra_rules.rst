r06: clean sign-off with the kit's extra DRC rules
==================================================

Runs r04 and r05 left out the kit's extra DRC rules, which the sign-off
command allows above 10,000 cells, because a first top-level run with them had
taken 75 minutes and reported Metal1 pin off-grid markers inside the SRAM
cells of the partitions (run r03). A DRC-only run with the extra rules on the
current GDS then passed at both levels, the partition in 726 s and the top in
435 s, with each SRAM checked as the kit's black box and the partitions as
blocks signed off at their own level. The configuration no longer leaves
them out (commit 8513a06).

``make signoff`` from a clean checkout of that commit took 21 minutes::

    PASS  drc          3 of 3 items passed, 700 s        (barito_link)
    PASS  drc          3 of 3 items passed, 452 s        (barito_er)
    SIGNOFF PASS barito_link: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS barito_er: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: 5 passed, 0 failed

Every other figure equals that of run r05. Metal density is still not checked.

Sign-off checks of the partition in this run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 16 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 35 s
    PASS  crossings    4 of 4 items passed, 51 s
    PASS  macros       7 of 7 items passed, 54 s
    PASS  parasitics   3 of 3 items passed, 85 s
    PASS  electrical   28 of 28 items passed, 87 s
    PASS  corners      15 of 15 items passed, 87 s
    PASS  slack        63 of 63 items passed, 88 s
    PASS  rtl          6 of 6 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  bench        14 of 14 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  routing      6 of 6 items passed, 178 s
    PASS  exceptions   3 of 3 items passed, 208 s
    PASS  clocks       15 of 15 items passed, 208 s
    PASS  constrained  26 of 26 items passed, 208 s
    PASS  sdc          29 of 29 items passed, 209 s
    PASS  gatesim      22 of 22 items passed, 257 s
    PASS  power        3 of 3 items passed, 291 s
    PASS  lvs          10 of 10 items passed, 296 s
    PASS  ir           2 of 2 items passed, 317 s
    PASS  mutants      2 of 2 items passed, 344 s
    PASS  drc          3 of 3 items passed, 700 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
