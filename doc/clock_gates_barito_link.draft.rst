Clock gates of the link partition
=================================

Every gate of the partition is the clock-gate wrapper (``barito_clock_gate``
around ``sg13g2_slgcp_1``). A gate serves a group of at least eight flip-flops
that load on one enable. The flip-flops under a gate have no hold of their own:
they load their next value at every edge that the gate passes, so a wrong
enable corrupts the group. Each flip-flop keeps the reset value of release 2.1.

Gated groups
------------

.. list-table::
   :header-rows: 1

   * - unit
     - register group
     - flops
     - enable
     - source of the enable
   * - ``u_rx0`` .. ``u_rx3``
     - ``entry0``, ``entry1``, ``entry2``, one gate each
     - 27 a gate, 324 in all
     - ``write`` and ``write_slot[k]``
     - ``inN_valid`` port and the one-hot write slot register
   * - ``u_cfg``
     - ``write_q``, ``address_q``, ``wdata_q``, ``wmask_q``
     - 46
     - ``cfg_req``
     - port
   * - ``u_cfg``
     - ``late_drops``
     - 32
     - ``clear_late_drops`` or a nonzero ``late_increment``
     - ``request``, ``address_q`` and ``late_increment`` registers
   * - ``u_cfg``
     - ``sent``
     - 32
     - ``clear_sent`` or ``sent_increment``
     - ``request``, ``address_q`` and ``sent_increment`` registers
   * - ``u_cfg``
     - ``rdata_q``
     - 32
     - a register read, ``read_done`` or ``ack_q``
     - ``request``, ``address_q``, ``write_q``, ``read_done`` and ``ack_q`` registers
   * - ``u_translate``
     - ``read_deadline``, ``read_half``, ``read_sram``, ``read_class``,
       ``read_spare``, ``read_late``
     - 19
     - ``grant_valid``
     - the arbiter's grant register
   * - ``u_translate``
     - ``insert_deadline``, ``insert_select``, ``insert_class``,
       ``insert_spare``, ``insert_late_q``
     - 21
     - ``read_valid_q``
     - register of the read stage
   * - ``u_translate``
     - ``capture0_q``, ``capture1_q``
     - 32 each
     - a lookup of that SRAM in the read stage, or the collar's ``capture_load``
     - registers of the read stage and the collar (release 2.1)
   * - ``u_translate``
     - ``table_read0_q``, ``table_read1_q``
     - 32 each
     - ``table_read_return`` for that SRAM
     - registers of the configuration port (release 2.1)
   * - ``u_queue``
     - each entry's data
     - 32 a gate, 1,376 in all
     - the entry's load select
     - the queue (release 2.1)
   * - ``u_collar0``, ``u_collar1``
     - the SRAM's ``A_BIST_CLK``
     - none
     - ``enable_pin``
     - collar register (release 2.1)

The partition has 67 gates, and 2,010 of its 2,306 flip-flops sit behind them.
The 18 gates of release 2.2 take ``scan_en`` as their test enable and serve 506
flip-flops. The 49 gates of release 2.1 keep ``test_mode``. Every new enable
comes from a port or a register through at most a few gates.

Notes on the groups:

- The receive buffer keeps each event in the slot that it was written to. A
  pop moves only the one-hot read slot, and the head is selected from the
  three entries by it. An entry therefore loads once for each event, on a
  write alone. The pop is the end of the arbiter's decision and is not used
  as an enable.
- ``sent`` adds one at every edge that its gate passes, unless it is cleared.
  Up to three drops can fall in one cycle, so ``late_drops`` adds one plus
  the drops beyond the first. A counter therefore changes at every gated
  edge without a clear, and an enable that opens too often shows in the
  value read.
- The answer register loads for each answer and again in every acknowledge
  cycle, which returns ``cfg_rdata`` to zero.
- The read and insert stages of the translation hold an event for one cycle,
  so they load only behind a valid event. Their valid bits stay ungated.

Ungated registers
-----------------

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - flops
     - reason
   * - ``u_output``
     - ``data_q``
     - 32
     - Its load enable is the queue's take. It starts at the ``time_next``
       port and passes the key compares of all 43 entries and their
       reduction, which is too deep for a gate's enable.
   * - ``u_arbiter``
     - ``grant_event_q``
     - 27
     - Loads in every cycle (zero without a grant), and a grant is the end of
       the arbiter's decision.
   * - ``u_collar0``, ``u_collar1``, partition edge
     - BIST pin and command registers
     - 15 a collar, 16 at the edge
     - Load in every cycle. The BIST path draws little outside a run.
   * - partition
     - ``time_now``
     - 12
     - Loads in every cycle.
   * - all units
     - valid and late bits, slots, pointers, counters' increments, state
     - under 8 a group
     - Load on a mix of conditions.

SRAM enables
------------

Both translation SRAMs take ``A_MEN`` only in a cycle with an access. The
functional enable is the OR of the lookup and the table access, and the read
and write enables together cover the same two terms. ``A_BIST_MEN`` is high
only in the March phase, where every cycle is a BIST read or write. We counted
this in all twelve runs of the testbench on the RTL, for every SRAM of the
fabric: no cycle had ``A_MEN`` or ``A_BIST_MEN`` high without an access, and
no cycle had ``A_MEN`` high with ``A_BIST_EN`` high.

The gates of the configuration port sit on the clocks of ``address_q`` and
``wdata_q``, which drive the SRAM address and data, and the RTL adds no cell
between a register and an SRAM pin. The memory-path script runs on a layout
and has not been run on these gates yet.

Test access
-----------

Each gate of release 2.2 takes ``scan_en`` as its test enable, and each gate of
release 2.1 keeps ``test_mode``.

.. list-table::
   :header-rows: 1

   * - gates
     - test enable
   * - ``u_rx<n>.u_entry<k>_gate`` (12)
     - ``scan_en``
   * - ``u_cfg.u_request_gate``, ``u_cfg.u_late_drops_gate``,
       ``u_cfg.u_sent_gate``, ``u_cfg.u_answer_gate``
     - ``scan_en``
   * - ``u_translate.u_read_gate``, ``u_translate.u_insert_gate``
     - ``scan_en``
   * - ``u_translate.u_capture0_gate``, ``u_translate.u_capture1_gate``,
       ``u_translate.u_table_read0_gate``, ``u_translate.u_table_read1_gate``
     - ``test_mode``
   * - ``u_queue.g_entry[i].u_gate`` (43)
     - ``test_mode``
   * - ``u_collar0.u_bist_clock_gate``, ``u_collar1.u_bist_clock_gate``
     - ``test_mode``

In scan shift both ``test_mode`` and ``scan_en`` are high, so every gate is
open and every flip-flop behind a gate shifts. With ``test_mode`` high and
``scan_en`` low, as in a capture cycle or the testbench's reset run, the new
gates follow their functional enables and the partition keeps its function.
The receive buffers, the translation stages and the configuration port with
its counters behave as in release 2.1. The gates of release 2.1 are open in
``test_mode`` as before. The new gates add no unknown captured bit,
because none of them serves a register loaded from SRAM read data. The receive
buffers' slot registers add 24 flip-flops to each partition's chains.
