r04: first whole sign-off runs
==============================

The first whole run at the partition failed three checks::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 20 unread inputs not listed under [[allow]] ...: in0_data[2], ...
    FAIL  gatesim      0 of 22 items passed
            fail synth/test=workload: fails from seed1, seed3, ones: %Error: barito_sram_model.v:195:
            ... access within one cycle of A_BIST_EN ...
    ERROR record       0 of 1 items passed

- Bits 6:2 of every input event are reserved and never read. They are now
  listed as unread inputs with that reason, as are ``ahb_haddr[0]`` and
  ``ahb_htrans[0]`` at the top.
- Gate-level runs start from random register states, and the testbench's SRAM
  model checked the BIST enable guard before reset had acted. The model now
  waits for two quiet edges with the BIST port off (commit b000e9a).
- The record check needs ``runs/signoff.csv``, which a run with ``--record``
  writes.

Then both levels passed, the partition at commit b000e9a and the top at
a580bcb, whose levels check reads the partition's passing run::

    SIGNOFF PASS barito_link: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS barito_er: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - barito_link
     - barito_er
   * - setup slack, slow (ns)
     - +0.452
     - +0.753
   * - hold slack, fast (ns)
     - +0.088
     - +0.100
   * - clock skew, port skew (ns)
     - 0.078, 0.044
     - 0.107, 0.058
   * - IR drop (%)
     - 0.059
     - 0.127
   * - power (mW)
     - 17.1
     - 80.7, partitions included
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

Not checked: the kit's extra DRC rules (left out above 10,000 cells, as at a
release), metal density, and gate-level simulation with delays. The IR drop is
static, with ideal supplies at each level's own supply pins.

The own checks on the same routed netlists all passed: ten scan chains
(871 flops at the top, 1,372 in each partition, 0% from their mean), no unknown
control output after reset, BIST on the assembled netlist in 10,259 cycles with
no failing macro, and memory-path slack of +0.791 ns (partition) and +0.891 ns
(top) with no test cell on any functional SRAM path.
