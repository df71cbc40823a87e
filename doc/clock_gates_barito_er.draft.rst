Clock gates of the top
----------------------

Most registers of the top hold events or bus data that change only on a load.
Release 2.2 clocks each such group of eight or more flip-flops through the
clock-gate wrapper (``barito_clock_gate`` around ``sg13g2_slgcp_1``). A flop
under a gate loads its input on every gated edge and has no hold of its own,
so the gate's enable alone decides when it loads. Each enable below is the
group's load condition of release 2.1 or a wider one that we show to give the
same values at every port.

.. list-table::
   :header-rows: 1

   * - unit
     - register group
     - flops
     - enable
     - enable from
   * - ``u_launch<i>_<p>``, 16 streams
     - ``payload``
     - 27 each, 432
     - ``load``, the stream's bit of ``launch_load``
     - the launch decision of input unit i (capture, hold and mask registers
       and the credit registers of its four streams)
   * - ``u_input<n>``, 4 ports
     - ``port_event``, ``older_event``
     - 54 each, 216
     - ``transfer`` (``in<n>_valid`` and ``ready``)
     - the input pin and the ``ready`` register
   * - ``u_input<n>``
     - ``read_event``
     - 27 each, 108
     - ``issue``, the lookup issue
     - ``port_valid``, the slave's table access registers and the launch
       decision
   * - ``u_input<n>``
     - ``capture_event``, ``hold_event``, ``hold_mask``
     - 58 each, 232
     - ``read_valid``
     - a register
   * - ``u_ahb``
     - ``address``, ``writing``, ``half``
     - 15 (``address[15:14]`` have no reader)
     - ``address_phase`` (``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``)
     - the AHB-Lite pins
   * - ``u_ahb``
     - ``wdata``
     - 32
     - ``decode``
     - a register
   * - ``u_ahb``
     - ``request_write``, ``request_addr``, ``request_mask``
     - 14
     - ``cfg_access``
     - the decode registers, ``bist_busy`` and the ``bist_start`` pin
   * - ``u_ahb``
     - ``rdata_out``
     - 32
     - ``top_read``, ``route_return``, or ``answered`` of a read
     - registers
   * - ``u_ahb``
     - ``preset`` (``TIME_PRESET``)
     - 12
     - ``top_write`` and ``time_preset_select``
     - registers
   * - ``u_ahb``
     - ``divider`` (``TIME_DIV``)
     - 16
     - ``top_write`` and ``time_div_select``
     - registers
   * - ``u_ahb.g_unrouted[n]``, 4 counters
     - ``count`` (``UNROUTED``)
     - 32 each, 128
     - ``clear`` or ``unrouted[n]``
     - the slave's select registers, and the valid bits, hold mask and
       capture word of input unit n

These 38 gates serve 1,237 flip-flops of the synthesized netlist. With the
read registers of the routing SRAMs (``capture_word`` and ``table_data``, 128
flops) that release 2.1 already gated, 1,365 of the top's 1,757 flip-flops sit
under a gate.

An ``UNROUTED`` counter loads zero on a clear and otherwise adds one, so it
changes at every edge that its gate passes. The unrouted event is taken as a
held event with an empty mask. An empty mask always passes the launch's check
of the stream credits, so the event needs no credit state and its enable stays
short.

Two enables are wider than release 2.1's load conditions:

- ``older_event`` loads the port register's event on every transfer. Its copy
  counts only in the cycle in which ``older_valid`` rises, and a transfer never
  meets a full older register, because ``ready`` is low while both registers
  are full.
- ``hold_event`` and ``hold_mask`` load with the capture register on every
  read. ``hold_valid`` is never high while the capture register is empty, so the
  copy counts only when the capture register stays full.

The ``read_event`` and ``payload`` enables come from the launch decision, which
is deeper than the other enables. At synthesis (ideal clocks and wires, slow
corner) they arrive 2.74 ns and 1.96 ns after the clock at worst. Every gate
enable of the top has at least 1.8 ns of slack at synthesis, the least on
``address_phase`` from the AHB-Lite pins. The counter, ``TIME_PRESET`` and
``TIME_DIV`` enables have at least 5.1 ns. Placed timing must confirm them,
since the enable is timed against the gate's clock pin, which is earlier than
its flops' by the tree below it.

Some registers stay on the free-running clock:

- ``PORT_ENABLE``, which has four flip-flops, fewer than the eight that a gate
  serves at least.
- ``answer``, which loads the answer bus in every cycle and has no load
  enable.
- the time base, whose registers load in every cycle, the BIST controller, and
  the late and valid bits, which load on a mix of conditions.

Test access
~~~~~~~~~~~

Each gate of release 2.2 takes ``scan_en`` as its test enable, and each gate of
release 2.1 keeps ``test_mode``.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - test enable
   * - ``u_launch<i>_<p>``
     - ``u_payload_gate``, one a stream, 16
     - ``scan_en``
   * - ``u_input<n>``
     - ``u_port_gate``, ``u_read_event_gate``, ``u_capture_event_gate``,
       3 a port, 12
     - ``scan_en``
   * - ``u_input<n>``
     - ``u_capture_gate``, ``u_table_gate`` and the collar's
       ``u_bist_clock_gate``, 3 a port, 12
     - ``test_mode``
   * - ``u_ahb``
     - ``u_address_gate``, ``u_wdata_gate``, ``u_request_gate``,
       ``u_rdata_gate``, ``u_preset_gate``, ``u_divider_gate``, 6
     - ``scan_en``
   * - ``u_ahb.g_unrouted[n]``
     - ``u_count_gate``, one a counter, 4
     - ``scan_en``

In scan shift both ``test_mode`` and ``scan_en`` are high, so every gate is
open and every flip-flop behind a gate shifts. With ``test_mode`` high and
``scan_en`` low, as in a capture cycle or the testbench's reset run, the new
gates follow their functional enables. Events in flight, bus state, the time
base settings and the counters then behave as in release 2.1. The gates of
release 2.1 are open in ``test_mode`` as before.
