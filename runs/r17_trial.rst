r17: release 1.2 timed at 8.000 ns
===================================

The routed databases of release 1.2 (run r16, commit 34527f4) were timed by the
flow's own stage report (``flow/report.tcl``, stage ``final``) with the
constraints of release 2.0, which differ only in the period of ``clk``
(8.000 ns in ``func`` and ``bist``, 40 ns in ``shift``). Every mode was timed at
both corners on the extracted parasitics of run r16, setup at the slow corner
and hold at the fast one, with 5% OCV and the specification's uncertainty. The
partition's port budgets are those of release 1.x. ``scripts/path_classes.tcl``
then grouped every endpoint within 0.3 ns of failing by the units of its start
and end (commit 5e2e8bb).

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - SRAM read data (ns)
   * - barito_link
     - func, bist
     - -0.397
     - -223.655
     - +0.054
     - +0.138, +0.076
   * - barito_link
     - shift
     - +22.367
     - 0
     - +0.054
     -
   * - barito_er
     - func, bist
     - +0.039
     - 0
     - +0.084
     - +0.360 to +0.798
   * - barito_er
     - shift
     - +26.142
     - 0
     - +0.086
     -

``bist`` reads the same constraints as ``func`` and gave the same figures. No
hold path fails in any mode. The partition's failing and nearly failing
endpoints in ``func`` at the slow corner fall into these classes::

    worst     tns  count  class
   -0.397  -7.664     32  port time_next -> u_output.data_q
   -0.335  -9.655     43  port time_next -> u_queue.g_entry.u_gate (clock gate enables)
   -0.313 -188.584  1373  port time_next -> u_queue.g_entry.data
   -0.302  -8.670     43  port time_next -> u_queue.late
   -0.297  -7.742     43  port time_next -> u_queue.valid
   -0.235  -0.435      2  port time_next -> u_cfg.late_increment
   -0.216  -0.304      4  port time_next -> u_queue.level_q
   -0.191  -0.526      3  u_translate.insert_half -> u_queue.g_entry.data
   -0.075  -0.075      3  u_cfg.late_increment -> u_cfg.late_drops
   +0.076   0.000     27  u_xlat*.u_macro -> u_translate.capture*_q
   +0.100   0.000     26  u_xlat*.u_macro -> u_translate.table_read*_q
   +0.226   0.000      1  port time_next -> u_output.valid_q

and the top's within 0.3 ns into these::

   +0.039   0.000      1  u_ahb.address -> u_ahb.rdata_out
   +0.186   0.000      7  u_time_base.next -> u_link* (time_next into the partitions)
   +0.225   0.000      2  port ahb_hwdata -> u_input*.ready
   +0.242   0.000      1  port time_sync -> u_time_base.next
   +0.284   0.000      1  port in*_data -> u_input*.port_late

The worst path enters at ``time_next[1]`` 2.6 ns after the mean clock arrival,
spends 1.8 ns in one entry's 12-bit subtract ``deadline - time_next`` and its
late test, and 3.1 ns in the earliest-on-time select and the head mux into
``u_output.data_q``::

    4.09 v input external delay
    4.30 v input4176/X (sg13g2_buf_16)
    6.06 ^ _11256_/Y (sg13g2_nor2_1)          late_update of one entry
    6.94 ^ _14796_/X (sg13g2_or2_1)           first on-time entry
    8.30 ^ _17670_/Y (sg13g2_a221oi_1)        head mux
    9.14 v u_output.data_q[18]/D
    8.74   data required time
   -0.40   slack (VIOLATED)

Diagnosis
---------

- Every failing class of the partition but two starts at ``time_next``. The
  port arrives late by its budget, and each entry's lateness test is a
  subtract of that late input from a register, ahead of the whole removal and
  insertion select. This is the path the specification names, and the RTL can
  take the subtract off it (the time step brought in last).
- ``u_translate.insert_half`` selects the half of the captured translation
  word and drives the broadcast to all 43 entries. It missed by 0.19 ns in a
  layout repaired for 8.680 ns.
- The late-drop counter adds up to three drops a cycle to a 32-bit count after
  terms that come from ``time_next``.
- The SRAM read paths keep +0.076 to +0.138 ns in the partition, too little for
  the difference between the flow's and the sign-off's extraction. Their fix is
  the clock arrival at the macros, not the RTL.
- The top meets 8.000 ns in the flow's timer, but its sign-off read about
  0.1 ns worse than the flow at 8.680 ns, and the AHB read decode and the
  ``PORT_ENABLE`` write data down the west strip are within 0.23 ns.

What followed
-------------

The RTL of release 2.0 takes the step of ``time_next`` out of the lateness
tests of the queue and the link output register, decodes the AHB-Lite address
phase into registers, and the SRAMs get a designed clock arrival. The figures
after these changes are in the record of the first full pass.

Not run: the sign-off command at 8.000 ns on release 1.2's layout, since its
configurations hold the limits of 8.680 ns.
