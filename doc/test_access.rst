Barito-ER test access
=====================

Barito-ER is tested through ten scan chains, which hold every flip-flop of the
fabric, and a memory BIST that runs March C- on all twelve SRAMs at the
functional clock. The figures below come from the routed netlists of release
2.4 (run r33) unless a run is named.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - edge
     - use
   * - ``clk``
     - in
     - west
     - 40 ns in shift and capture, 8.000 ns for BIST
   * - ``rst_n``
     - in
     - west
     - reset, active low, reaches every register directly while ``test_mode``
       is high. Scan leaves the synchronizers in any state, so ``test_mode``
       must fall only after a reset held across two rising edges of ``clk``
   * - ``test_mode``
     - in
     - south
     - 1 in shift and capture, 0 for BIST. After ``rst_n`` rises in
       ``test_mode``, it must stay high for two rising edges of ``clk``, since
       a fall after one edge resets the fabric again until the synchronizers
       release it
   * - ``scan_en``
     - in
     - south
     - 1 to shift, 0 to capture
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - south
     - chains 0 and 1 at the top, chains 2k+2 and 2k+3 in ``u_link<k>``
   * - ``bist_start``
     - in
     - south
     - starts a BIST run when high for a cycle and no run is busy
   * - ``bist_done``, ``bist_fail``
     - out
     - south
     - end of a run, and a failing SRAM

While ``test_mode`` is high the reset synchronizers are bypassed and every
SRAM is held off through its BIST port (``A_BIST_EN`` high, ``A_BIST_MEN``
low). Every test pin is timed with 10 ns of the 40 ns period outside the
block, both for inputs and for ``scan_out``.

Scan chains
-----------

Shift runs with ``test_mode``, ``scan_en`` and ``rst_n`` high. Each chain
starts at its ``scan_in`` bit and ends at the ``scan_out`` bit of the same
index.

.. list-table::
   :header-rows: 1

   * - chain
     - level
     - flip-flops
   * - 0
     - top
     - 881
   * - 1
     - top
     - 881
   * - 2k+2, 2k+3
     - partition ``u_link<k>``
     - 1,153 each

The scan shift check found all 1,762 flip-flops of the top and all 2,306 of
each partition on a chain, and a pattern shifted through every chain arrived
intact (run r33). A pattern therefore takes 1,153 shift cycles
(46.1 us at 25 MHz), and the top chains are padded with 272 leading
bits. The SRAMs are on no chain, and the BIST covers them.

Clock gates
-----------

Every gate is ``sg13g2_slgcp_1``, and the gates fall into two classes by
their test enable.

.. list-table::
   :header-rows: 1

   * - test enable
     - gates
     - partition
     - top
   * - ``test_mode``
     - queue entries, SRAM read registers, the collars' ``A_BIST_CLK``
     - 49
     - 12
   * - ``scan_en | ~rst_n``
     - every other gate (receive buffers, configuration port, translation
       stages, launch registers, input units, AHB-Lite slave)
     - 18
     - 38

In the second class ``rst_n`` is the reset of the gate's unit, which is the
``rst_n`` pin while ``test_mode`` is high. These gates open during reset
because a reset that is already low at power-up gives no falling edge, and
the registers behind a closed gate would keep their power-up values (found
by the sign-off's gate-level runs from random starts, run r30).

Capture
-------

A capture cycle is one clock with ``scan_en`` low and ``test_mode`` and
``rst_n`` high. Every flip-flop then takes its functional input:

- The ``test_mode`` gates stay open, so the queue entries and the SRAM read
  registers load at the capture edge. A queue entry that keeps its place
  loads zero.
- The ``scan_en | ~rst_n`` gates follow their functional enables. A register
  whose enable is low keeps the value shifted into it.
- The SRAMs stay off, so their read data outputs hold whatever the last read
  left, which is undefined after power-up.

The capture was simulated at 40 ns only, with and without delays.

Unknown captured bits
~~~~~~~~~~~~~~~~~~~~~

The timed captures at both corners equal the untimed one, with 640 unknown
bits in each (run r30, repeated in runs r31 to r33). ``make timed-capture-registers``
placed each unknown bit on its flip-flop. It was run after run r31 on that
run's netlists, and its untimed capture equals run r30's bit for bit. The
unknown bits are exactly those of the 24 registers loaded from SRAM read data
(n and k from 0 to 3).

.. list-table::
   :header-rows: 1

   * - register
     - read data of
     - bits
     - chain 0 or 2k+2
     - chain 2k+3
   * - ``u_input<n>.capture_word``
     - ``u_input<n>.u_route``
     - 16
     - 16
     - none
   * - ``u_input<n>.table_data``
     - ``u_input<n>.u_route``
     - 16
     - 16
     - none
   * - ``u_link<k>.u_translate.capture0_q``
     - ``u_link<k>.u_xlat0``
     - 32
     - 18
     - 14
   * - ``u_link<k>.u_translate.capture1_q``
     - ``u_link<k>.u_xlat1``
     - 32
     - 12
     - 20
   * - ``u_link<k>.u_translate.table_read0_q``
     - ``u_link<k>.u_xlat0``
     - 32
     - 19
     - 13
   * - ``u_link<k>.u_translate.table_read1_q``
     - ``u_link<k>.u_xlat1``
     - 32
     - 10
     - 22

Chain 0 thus holds 128 unknown bits, and each partition 59 on chain 2k+2 and
69 on chain 2k+3. Pattern generation must mask these cells in every unload,
and the mask is the same for every pattern because no SRAM is read in
``test_mode``. A pattern with more than one capture cycle must also let the
unknown spread into the logic behind these registers. The BIST compares the
capture registers at speed, while the table read registers are reached only
by table reads over AHB-Lite.

Memory BIST
-----------

A run needs ``test_mode`` and ``scan_en`` low, ``clk`` at 8.000 ns and
``rst_n`` released. It is started by ``bist_start`` or by an AHB-Lite write of
1 to ``BIST_CTRL`` bit 0 (``0xC014``). The fabric disables its input ports,
waits until no event can still reach an SRAM, and runs March C- on every SRAM
in parallel, first on a background that alternates over the whole word
(``0x5555``, and ``0x55555555`` on the translation SRAMs) and then on the solid
one.
``bist_done`` rises at the end and stays high until the next start or reset,
and ``bist_fail`` is high with it when any SRAM failed. ``BIST_STATUS``
(``0xC018``) gives the detail.

.. list-table::
   :header-rows: 1

   * - ``BIST_STATUS`` bits
     - meaning
   * - 0
     - busy
   * - 1
     - done
   * - 2
     - fail, as on ``bist_fail``
   * - 19:16
     - routing SRAM ``u_input<n>.u_route`` failed, bit 16 + n
   * - 27:20
     - translation SRAM ``u_link<k>.u_xlat<m>`` failed, bit 20 + 2k + m

After a run every table word is zero and ``PORT_ENABLE`` is zero, so software
must reload the tables and then enable the ports.

.. list-table::
   :header-rows: 1

   * - BIST run on the assembled routed netlists
     - result
   * - from ``bist_start``, without delays
     - ``bist_done`` after 10,259 cycles, no failing SRAM (runs r30 to r33)
   * - from a ``BIST_CTRL`` write, without delays
     - ``bist_done`` after 10,258 cycles, no failing SRAM (runs r30 to r33)
   * - from ``bist_start``, slow and fast corner delays
     - 10,259 cycles, no failing SRAM, no timing-check violation (runs r30 to
       r33)
   * - as above, with a stuck bit planted in ``u_link1.u_xlat1``
     - ``bist_fail`` high and ``BIST_STATUS`` ``0x00800006``, bit 23 alone
       of the SRAM bits (``make check-timed-negative`` on run r31's netlists,
       after that run)

A run from ``bist_start`` takes 82.1 us at 8.000 ns, against the
specification's bound of 20,000 cycles.
