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

These 32 gates serve 1,081 flip-flops of the synthesized netlist. With the
read registers of the routing SRAMs (``capture_word`` and ``table_data``, 128
flops) that release 2.1 already gated, 1,209 of the top's 1,757 flip-flops sit
under a gate.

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
corner) they arrive 2.74 ns and 1.96 ns after the clock at worst, and every gate
enable of the top has at least 2.2 ns of slack. Placed timing must confirm
them, since the enable is timed against the gate's clock pin, which is earlier
than its flops' by the tree below it.

Some registers stay on the free-running clock:

- ``PORT_ENABLE``, ``TIME_PRESET``, ``TIME_DIV`` and the four ``UNROUTED``
  counters. ``test_mode`` opens every gate, and their values must survive
  functional cycles with ``test_mode`` high, as in release 2.1.
- ``answer``, which loads the answer bus in every cycle and has no load
  enable.
- the time base, whose registers load in every cycle, the BIST controller, and
  the late and valid bits, which load on a mix of conditions.

Test access
~~~~~~~~~~~

Every gate of the top takes ``test_mode`` as its test enable, so it is open in
shift and capture and every flip-flop under it shifts and captures on every
edge.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - test enable
   * - ``u_launch<i>_<p>``
     - ``u_payload_gate``, one a stream, 16
     - ``test_mode``
   * - ``u_input<n>``
     - ``u_port_gate``, ``u_read_event_gate``, ``u_capture_event_gate``,
       ``u_capture_gate``, ``u_table_gate`` and the collar's
       ``u_bist_clock_gate``, 6 a port, 24
     - ``test_mode``
   * - ``u_ahb``
     - ``u_address_gate``, ``u_wdata_gate``, ``u_request_gate``,
       ``u_rdata_gate``, 4
     - ``test_mode``

The gated registers load their inputs in every cycle while ``test_mode`` is
high, also with ``scan_en`` low. Events in flight at the top are therefore not
kept through cycles with ``test_mode`` high, while the registers that stay on
the free-running clock keep their values.
