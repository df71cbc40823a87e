Barito-ER test access
=====================

Barito-ER has two test features for the die's test team: ten scan chains over
every flip-flop of the fabric, and a memory BIST that runs March C- on all
twelve SRAMs at the functional clock. Both are reached from the fabric's own
pins. The BIST can also be run over AHB-Lite in the system.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - use
   * - ``test_mode``
     - in
     - 1 for scan shift and capture. Bypasses the reset synchronizers,
       opens the clock gates of release 2.1 and holds every SRAM off through
       its BIST port.
   * - ``scan_en``
     - in
     - 1 to shift, 0 to capture. Opens the clock gates of release 2.2.
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - chains 0 and 1 at the top, chains 2k+2 and 2k+3 in partition ``u_link<k>``
   * - ``rst_n``
     - in
     - asynchronous reset, controlled directly in ``test_mode``. Opens the
       clock gates of release 2.2 while low.
   * - ``bist_start``
     - in
     - high for one or more cycles starts a BIST run when none is busy
   * - ``bist_done``, ``bist_fail``
     - out
     - run ended, and any macro failed

Scan
----

Shift runs at up to 25 MHz (40 ns) with ``test_mode`` and ``scan_en`` high and
``rst_n`` high. Every chain starts at its ``scan_in`` bit and ends at the
``scan_out`` bit of the same index. The chains of each level are balanced
within 15% of their mean length.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - flip-flops per chain
   * - 0, 1
     - top
     - 879 and 878
   * - 2k+2, 2k+3
     - partition ``u_link<k>``
     - 1,141

Loading a pattern therefore takes 1,141 shift cycles (45.6 us at 25 MHz), and
the patterns of the two top chains are padded by 262 and 263 cycles. These
lengths are those of the release 2.0 netlists, which release 2.1 keeps (runs r22,
r24 and r26). Release 1.2 had 871
and 1,134. They are the scan stitch's
report of each level (``scan chain`` lines of its log) and were traced again
on both routed netlists by the chain tracer of the scan shift check, which
found every flip-flop on a chain. The SRAMs are not in any chain and are off in
``test_mode``, so scan covers the logic around them up to their pins. Their
contents and sense paths are covered by the BIST.

Release 2.2 keeps the ten chains. It adds the receive buffers' slot
registers, 24 flip-flops in each partition (2,306 at synthesis against
2,282), and keeps the top's 1,757. The chain lengths of release 2.2 have not
been recorded yet, so the table above is release 2.1's.

Clock gates
~~~~~~~~~~~

Many registers are clocked through clock gates, and every flip-flop behind a
gate is on a chain. The gates of release 2.1 (queue entries, SRAM read
registers and the BIST collars' SRAM clocks) take ``test_mode`` as their test
enable. The gates of release 2.2 take ``scan_en | ~rst_n``, so they open while
``scan_en`` is high and while the reset is asserted. In shift ``test_mode``,
``scan_en`` and ``rst_n`` are high, so every gate is open and every flip-flop
shifts.

In a capture cycle (``scan_en`` low, ``test_mode`` and ``rst_n`` high) the
gates of release 2.2 follow their functional enables, so the capture runs the
function. A register whose enable is low keeps the value shifted into it. The
gates of release 2.1 stay open, so the queue entries and the SRAM read
registers load at every capture edge, as in release 2.1. The enables of the
new gates come from ports and registers, and none of these gates serves a
register loaded from SRAM read data.

Unknown captured bits
~~~~~~~~~~~~~~~~~~~~~

In ``test_mode`` every SRAM is held off through its BIST port, so it takes no
read and its read data outputs keep whatever the last read left. After
power-up that value is undefined, and the SRAM models give X. The registers
loaded from the read data are clocked through clock gates that ``test_mode``
opens, so they load this unknown value at every capture edge. The read data
feed no other logic (*Barito-ER specification*, section *Memories*), and no
other captured bit of runs r14, r20, r22, r24 and r26 was unknown. The gates
of release 2.2 add no register that loads read data, and the capture of
release 2.2's netlists has not been run yet.

.. list-table::
   :header-rows: 1

   * - level
     - register
     - read data of
     - chain
     - bits
   * - top
     - ``u_input<n>.capture_word``
     - routing SRAM ``u_input<n>.u_route``
     - 0
     - 16 in each port, 64
   * - top
     - ``u_input<n>.table_data``
     - routing SRAM ``u_input<n>.u_route``
     - 0
     - 16 in each port, 64
   * - partition
     - ``u_link<k>.u_translate.capture0_q``
     - translation SRAM ``u_link<k>.u_xlat0``
     - 2k+2
     - 32 in each partition, 128
   * - partition
     - ``u_link<k>.u_translate.capture1_q``
     - translation SRAM ``u_link<k>.u_xlat1``
     - 2k+2
     - 32 in each partition, 128
   * - partition
     - ``u_link<k>.u_translate.table_read0_q``
     - translation SRAM ``u_link<k>.u_xlat0``
     - 2k+2
     - 32 in each partition, 128
   * - partition
     - ``u_link<k>.u_translate.table_read1_q``
     - translation SRAM ``u_link<k>.u_xlat1``
     - 2k+2
     - 32 in each partition, 128
   * - all
     -
     -
     -
     - 640

Every bit of these 24 registers (n and k from 0 to 3) is unknown after the
capture, and they account for all 640 unknown bits of run r14 (commit
60cd098) and of runs r20, r22, r24 and r26 (releases 2.0 and 2.1, commits
0f5af47, dd9349d, 1885a9f and edf5d6b). We placed each unknown bit of the untimed capture on its flip-flop
by the chain order that the chain tracer reads from the routed netlists, and
counted the flip-flops by register (``scripts/capture_unknowns.tcl``, run by
``make timed-capture-registers``). The capture, repeated on the routed
netlists of run r14, is identical bit for bit to that run's untimed capture,
which the timed captures at both corners equal.

The die's pattern generation must treat the read data outputs of the twelve
SRAMs as unknown in ``test_mode`` and mask these 640 scan cells in the unload
of every pattern. Since no SRAM is ever read in ``test_mode``, the mask is the
same for every pattern. Holding a read enable low does not help, since every
SRAM is already disabled in ``test_mode``, which is what leaves its outputs
undefined. The cells shift
normally, and the values loaded into them drive the logic behind them, so
only their own capture is lost. A pattern with more than one capture cycle
must also let the unknown propagate from these registers into the logic that
they feed. The wires from the read data pins to the capture registers are
tested at speed by the BIST, whose collars compare the capture registers'
contents. Those to the table read registers are exercised only by table reads
over AHB-Lite, not by scan or BIST.

Memory BIST
-----------

A run is started by ``bist_start`` or by writing 1 to ``BIST_CTRL`` bit 0. With
``test_mode`` low, apply the functional clock at 125 MHz and release
``rst_n``. The fabric disables its input ports, waits until no event can still
reach a SRAM, and then runs March C- twice on every SRAM in parallel, first on
the alternating background (``0x5555``) and then on the solid one. The run
takes 10,259 cycles from the request to ``bist_done``, 82.1 us at 125 MHz
(89.0 us at release 1.2's 115.2 MHz). That is the testbench's count on the RTL
and the run from the ``bist_start`` pin on the assembled netlists of releases
2.0 and 2.1, without and with delays (runs r22, r24 and r26).
``bist_done`` then rises and stays high until the next start or reset, and
``bist_fail`` is high if any SRAM failed. Over AHB, ``BIST_STATUS``
(``0xC018``) gives busy, done, fail and one fail bit per SRAM (bits 19:16 the
routing SRAMs of ports 0 to 3, bit 20 + 2k + m translation SRAM m of link k).

After a run every table word is zero and the input ports stay disabled. In the
system, software must reload the routing and translation tables and then
write ``PORT_ENABLE``.

Timed simulation
----------------

Both test features were run on the assembled routed netlists of releases 2.0
and 2.1
with SDF delays written from the routed layout and the sign-off's extracted
parasitics, at the slow corner with the late delays and at the fast corner
with the early ones (``make check-timed``, runs r22, r24 and r26, as run r14 did for release
1.1). Every timing check of the
cell models and of the SRAM models, which repeat the Liberty's checks, was on.
The bench drives the pins 3.9 ns (10 ns in shift) after the mean clock arrival
at the slow corner and at the arrival itself at the fast corner, and reads the
outputs 3.5 ns (10 ns in shift) before the next arrival.

.. list-table::
   :header-rows: 1

   * - run
     - slow corner
     - fast corner
   * - BIST from ``bist_start`` at 125 MHz
     - pass in 10,259 cycles
     - pass in 10,259 cycles
   * - scan shift at 25 MHz through all ten chains
     - pattern out intact
     - pattern out intact
   * - one capture cycle (``scan_en`` low, ``test_mode`` high), shifted out
     - equal to the untimed netlist run, 640 bits unknown in both
     - equal to the untimed netlist run, 640 bits unknown in both

No run reported a timing-check violation. A stuck bit planted in translation
SRAM 1 of link 1 made the timed BIST run fail with ``bist_fail`` high and that
macro's bit alone set in ``BIST_STATUS`` (run r13). The start over
``BIST_CTRL`` was simulated without delays only. The timed runs have not been
run on release 2.2's netlists yet.
