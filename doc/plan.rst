Barito-ER specification
=======================

Barito-ER is the event-routing fabric of one die of a wafer-scale neuromorphic
system, in IHP SG13G2 at 125 MHz. Four event input ports on the west edge look
up each event's source label in a routing table. A multicast spine copies the
event to the link partitions that the lookup names. Each of the four partitions
(``barito_link``, instances ``u_link0`` to ``u_link3``) arbitrates between its
four spine streams, translates the label to a synapse address, sorts the events
by deadline and sends one event every two cycles on its outbound link at the
east edge. The top (``barito_er``) also holds the wafer time base, the AHB-Lite
slave and the memory BIST controller.

Ports, registers and the outcome of colliding requests are in *Barito-ER
interface*. This note gives the behaviour behind them, the clocking, the
floorplan and the sizes.

Events and lateness
-------------------

An event is 32 bits: a 12-bit deadline in wafer time, an 11-bit source label, a
2-bit priority class and spare bits (formats in *Barito-ER interface*, section
*Event formats*). Wafer time ``now`` is a 12-bit count that wraps.

An event is late in a cycle when ``(deadline - now) mod 4096`` is 2048 or more,
``now`` being the time of that cycle. We call ``(deadline - now) mod 4096`` the
event's key.

- Every register that holds an event keeps a late bit beside it. The bit is
  loaded with the lateness of the event in the next cycle, computed from the
  next cycle's time, and once set it stays set while the event is held and
  travels with it. An event therefore never turns on time again, however long
  it waits.
- Late events are dropped and counted at insertion into the queue at the
  latest. Nothing upstream of the queue drops an event for lateness.
- No event is transferred on a link in a cycle in which it is late.

Wafer time base
---------------

The time base sits at the top. A prescaler counts cycles and gives one tick
every ``TIME_DIV + 1`` cycles. Without a correction, ``now`` advances by one at
each tick. ``now``, the prescaler and the correction reset to zero.

Corrections are slewed, never stepped. When ``time_sync`` is high in cycle t,
the fabric takes ``TIME_PRESET`` as the wafer time of cycle t, so the wafer
time of cycle t+1 is ``TIME_PRESET`` plus the tick of cycle t. The correction
``err`` is loaded with that wafer time less ``now(t+1)``, as a 12-bit two's
complement value (-2048 to 2047), for use from cycle t+1. Without a correction
in progress this is ``TIME_PRESET - now(t)``. Then, in every cycle:

- with ``err`` > 0, ``now`` advances by one more than the tick gives and
  ``err`` falls by one,
- with ``err`` < 0, the tick of a cycle that has one is withheld (``now``
  holds) and ``err`` rises by one, and a cycle without a tick changes neither,
- with ``err`` = 0, ``now`` follows the ticks.

So ``now - wafer time = -err`` from cycle t+1 on, and a die that was behind or
ahead ends on the running wafer time, not on the preset. ``now`` never moves
backward and never by more than two in one cycle. A second ``time_sync`` during
a correction measures the error again and replaces the remainder. The prescaler
phase is not touched by ``time_sync``. The prescaler counts down from
``TIME_DIV`` and reloads it at each tick, so a new ``TIME_DIV`` takes effect
after the next tick. A difference of 2048 or more between die
and wafer is read modulo 4096: a die 2,100 ticks behind is treated as 1,996
ticks ahead and holds for 1,996 ticks.

The partitions receive ``time_next``, the time of the next cycle, from the
time base's register ``next``. A copy of it for the partitions would take
their branches off the ``time_sync`` path but cost twelve nets in every row of
the west strip, so there is none. Registering ``time_next`` again at the
partition's edge would make the partition need the time two
cycles ahead, which depends on ``time_sync`` one cycle earlier, so every
correction would take effect one cycle later at the ports. Each partition
instead keeps ``time_now``, the ``time_next`` of the previous cycle, which is
the time of the current cycle (both reset to 0 with ``time_next`` at 1), and
takes only the step ``time_next - time_now`` from the port. Since ``now``
never moves by more than two, the step is 0, 1 or 2, and its two low bits
give it exactly.

An event whose late bit is clear has a key below 2048 in the current cycle.
It turns late in the next cycle exactly when its key is below the step, that
is, when its deadline equals ``time_now`` and the step is at least one, or
equals ``time_now + 1`` and the step is two. The queue entries, the inserted
event and the event held in the link output register are tested that way. The
deadline compares use registers only, and the step from the port enters at the
last gate, so the removal select, the insert position and the head mux start
from registers. The receive buffers and the translation stage keep the 12-bit
subtract from ``time_next``, which has margin there.

``make check-release-queue`` proves the queue and the link output register,
with ``time_now`` and the step, equal at their outputs in every cycle from
reset to those of the 115.2 MHz design of record (commit 417647b). The proof
assumes only that ``time_next`` is 1 in the first cycle after reset and then
moves by 0, 1 or 2 per cycle, that an event inserted with ``insert_late`` low
has a key below 2048, and that ``test_mode`` is low. It closes by induction at
a queue depth of 4 entries. At 43 entries only the first 4 cycles were checked,
since the induction step did not finish within 900 s.

Pipeline and latency
--------------------

Latency is counted from the cycle of the input transfer (cycle 0) to the cycle
of the link transfer with ``linkN_ready`` high. Each row names the register
that loads at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - register loaded at the end of the cycle
   * - 0
     - input transfer
     - port register
   * - 1
     - routing SRAM read, address ``label[10:2]``
     - (SRAM)
   * - 2
     - read data
     - mask capture register
   * - 3
     - mask select ``word[4*label[1:0] +: 4]``, launch
     - spine launch register of each named partition
   * - 4
     - spine wire
     - partition receive buffer
   * - 5
     - arbitration
     - grant register
   * - 6
     - translation SRAM read, SRAM ``label[10]``, word ``label[9:1]``
     - (SRAM)
   * - 7
     - read data
     - translation capture register of that SRAM
   * - 8
     - half select ``label[0]``, sorted insert
     - queue
   * - 9
     - earliest entry still on time in the next cycle
     - link output register
   * - 10
     - link transfer
     -

That is ten cycles against the specification's bound of eleven, and the
eleventh stays unused. An insert register ahead of the link output register
would test an event's lateness one cycle later, so an event whose deadline
falls on that cycle's tick would be dropped instead of sent. The one-cycle
sorted insert therefore closes at 8.000 ns.

Input units
-----------

Each input port has a two-entry input buffer (the port register and one more),
its routing SRAM, a mask capture register and a one-entry hold register behind
the capture register. ``inN_ready`` comes from a register and is high when the
port is enabled, no BIST run is busy and the input buffer holds at most one
event in the next cycle even if nothing leaves it.

A lookup reads the routing SRAM with the oldest buffered event. It is issued
only when the capture register can load in the next cycle. The capture register
loads the SRAM's read data unconditionally, and an event that cannot launch
moves into the hold register, so the rule is that capture and hold registers
together hold at most one event at the end of the issue cycle. An AHB access to
the same SRAM takes precedence, and the lookup waits for that cycle. The AHB
read data goes into a register of its own on the SRAM output, which lookups
never load.

Launch. The oldest of the held events (hold register first) leaves when every
launch register that its mask names is free or sends its event in this cycle.
All copies leave together. An event with an empty mask leaves at once and is
counted in ``UNROUTED[N]``.

The event registers load behind clock gates, without hold muxes. The port and
older registers load on every transfer, the lookup's register on every issue,
and the capture and hold registers together on every read. A copy that is not
needed is never read, so the ports see the same values as with holds (section
*Clock gates*).

Multicast spine
---------------

The spine has sixteen streams, one for each pair of input port and partition.
Each stream has its own launch register at the top, which sends when it holds
an event and has a credit, and a three-entry receive buffer in the partition.
The launch register's payload loads behind a clock gate of its own, on the
stream's load.
Credits come back over ``inN_credit``, registered on both sides. The round trip
is three cycles (send, pop, credit register at the partition, credit register
at the top), so three entries let one stream carry one event per cycle.

AHB-Lite slave
--------------

The slave decodes each transfer in its address phase. The map hits, the size
checks, the read and write strobes, the refusal term and a select for each top
register are formed from ``ahb_haddr``, ``ahb_hsize`` and ``ahb_hwrite`` and
registered, and each of these registers is high in the first data-phase cycle
only, where it equals a decode of the registered address. The data phase
therefore starts from registers:

- ``ahb_hwdata`` meets no decode. It loads the write-data register,
  ``TIME_PRESET`` and ``TIME_DIV``, each behind a clock gate, and reaches the
  port enables and the BIST request within two gates.
- ``bist_start`` refuses a table access or a ``PORT_ENABLE`` write whose first
  data-phase cycle it meets, and clears the port enables in that cycle.
- Top register reads are an AND-OR of registered selects.

Read answers come back on two shared buses. A partition's answer register
(``cfg_rdata``) is zero except in the cycle of its read acknowledge, and a
routing table's read register is masked by a one-bit
register that follows ``table_capture``, so that it is zero except in the cycle
in which the slave takes it. The top ORs the four answers, the four table words
and the four acknowledges in chains from ``u_link3`` and ``u_input3`` towards
the slave, whose links are kept nets in synthesis and held from repair in
placement. The slave takes no request before the last one is answered, so two
answers never meet, and a write acknowledge does not load ``rdata_out``. The
buses replace 128 answer bits and 64 table bits at the slave's inputs by 32
and 16 (section *West strip*).

``make check-release-cycles`` proves the time base equal at its ports, in every
cycle, to the 115.2 MHz design of record (commit 417647b), and runs ``make
check-release-answers``, which compares a cut of each design from reset: the
slave, the four partitions' configuration ports and the four routing tables'
read registers, wired as that design's own files wire them. The SRAM read
data and the translation read registers are inputs shared by both sides, and
AHB-Lite's rule that ``ahb_hready`` equals the slave's ``ahb_hreadyout`` in its
own data phase is assumed. All 365 output bits of the cut are compared in
every cycle, by a bounded check to 16 cycles and by induction at depth 4 with
117 assertions (6 on the outputs, the rest lemmas). The mutant that holds a
partition's answer after its acknowledge fails on ``ahb_hrdata`` in cycle 13.
The proof models each clock gate as its latch and AND gate, so a flop under a
gate loads only in a cycle in which the gate's enable is high, and it holds
``test_mode`` and ``scan_en`` low.

Link partition
--------------

Receive buffers. Three entries each, first in first out. An event that arrives
at an empty buffer is at its head in the next cycle. The entries form a ring
of three slots. An event stays in the slot that it was
written to, and a one-hot read slot selects the head, so each entry loads once
for each event, behind its own clock gate.

Arbiter. Among the four buffer heads the highest class wins, and within that
class the first input after the last winner in round-robin order. A grant is
given only when the queue has room for every event in flight, that is, when
the queue's entries plus the events in the grant, SRAM read and capture stages
are fewer than ``QUEUE_DEPTH``, and no table access takes the translation
SRAMs in that cycle. The winner's buffer entry is popped and its credit
returned.

Translation. Two 512x32 SRAMs, SRAM ``label[10]``, word ``label[9:1]`` and half
``label[0]``, each with a capture register loaded by lookups and BIST reads and
a separate register loaded by table reads.

Queue. ``QUEUE_DEPTH`` entries of flip-flops, kept sorted by key. Late entries
always form the head of the queue, since the smallest keys turn late first and
a late bit is sticky. In each cycle:

- the translated event is inserted behind every late entry and every entry
  whose key is at most its own, so equal keys keep their arrival order. A late
  event is dropped and counted instead,
- at most one entry leaves: the entry that the link output register takes,
  when it loads; otherwise the late entry at the head, which is counted.

The insertion compares the new deadline with every entry, selects its place and
broadcasts it to every entry in one cycle. Two on-time keys compare as
``(deadline_new - deadline_entry) mod 4096 < 2048``, which equals
``key_entry <= key_new`` for keys below 2048. A ring form of the queue was
built and left out (section *Power*).

Link output register. It loads the earliest entry that is still on time in the
next cycle, in a cycle in which it holds no event and the queue has such an
entry. A register that holds an event in the cycle of its transfer is empty in
the next cycle at the earliest, so the link carries at most one event every two
cycles, and the queue's choice never waits on ``link_ready``. ``link_valid`` is
loaded with the event's lateness in the next cycle, computed from ``time_next``,
so a held event that turns late is withdrawn at the start of that cycle and
counted. Late entries never take the link's slot.

Counters. ``LATE_DROPS`` counts events dropped at insertion, late entries
removed from the queue and withdrawn link events, each once. ``SENT`` counts
link transfers. Both are registered one cycle after their events, and a read or
a write clears them in the cycle in which the register request is served. A
read keeps the increment of that cycle, which its value does not hold, so each
event is returned by exactly one read. The interface note gives the cycles
(section *Counters*).

Throughput. Each input port takes one event per cycle, each queue one insertion
per cycle, and each link sends one event every two cycles. With every queue
supplied with on-time events, every link shows exactly 2.0 cycles per event,
also when some events go late in the queue. Random traffic with head-of-line
blocking gives a little less, and the testbench reports that figure apart.

BIST
----

The controller at the top runs March C- on all twelve macros in parallel, over
each macro's own BIST port, at the functional clock. All macros have 512 words,
so one address counter serves them all. A run is requested by writing
``BIST_CTRL`` bit 0 or by ``bist_start`` high while no run is busy.

Entry:

1. ``PORT_ENABLE`` is cleared and held at zero. Writes to it, and table
   accesses, are answered with ERROR until the run ends.
2. The controller waits until the fabric is empty up to the queues: input
   buffers, capture and hold registers, launch registers, all credits back,
   every partition's ``idle`` high, no routing table access in its SRAM cycle
   and no translation table access before the last cycle of its data phase. The
   condition must hold for eight consecutive cycles, longer than the spine and
   status delay, so that no event can still reach a translation SRAM.
3. One cycle with every enable low, then ``A_BIST_EN`` rises, then one more
   cycle with every enable low. This keeps the macro's rule that no access
   happens one cycle before and after ``A_BIST_EN`` changes.

Test. March C- runs twice, first on the alternating background and then on the
solid one. For a background word P:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - M0
     - up
     - write P
   * - M1
     - up
     - read P, write ~P
   * - M2
     - up
     - read ~P, write P
   * - M3
     - down
     - read P, write ~P
   * - M4
     - down
     - read ~P, write P
   * - M5
     - up
     - read P

The first pass uses a P that alternates over the whole word (``0x5555`` on the
routing SRAMs, ``0x55555555`` on the 32-bit translation SRAMs) so that shorts
between neighbouring bits are found, and the second P = 0, which leaves every
word at zero. Each operation takes one cycle, so the two passes take 10,240
cycles. Every read is compared in the collar beside the macro, and a mismatch
sets that macro's sticky fail bit.

Exit. One cycle with every enable low, ``A_BIST_EN`` falls, one more idle
cycle, and the run ends: ``bist_done`` rises, ``bist_fail`` shows whether any
fail bit is set, and ``BIST_STATUS`` holds the bits of each macro. The ports
stay disabled, since every table now reads zero, until software reloads the
tables and writes ``PORT_ENABLE``. With the fabric empty, ``bist_done`` is
first high in cycle R + 10,260 when ``bist_start`` is high in cycle R, and in
cycle E + 10,259 after a ``BIST_CTRL`` write whose data phase ends in cycle E
(run ``bist``). The specification's bound is 20,000 cycles.

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk`` by a two-stage
synchronizer at the top, in both directions. Its output goes to each
partition's ``rst_n`` and to a second two-stage synchronizer for the top's own
registers. Each partition passes its ``rst_n`` through a two-stage
synchronizer of its own. Every register of the fabric therefore enters reset
just after the fourth rising edge counted from the first that samples
``rst_n`` low, and leaves it after the fourth counted from the first that
samples it high, all on the same edge. An access in the
first cycle after release reaches a partition that is already running.

The reset is taken at a clock edge because the SRAMs sample their functional
pins at the edge. A reset that cleared the registers at once would move the
enable, address, data and mask pins anywhere within a cycle, inside a macro's
setup window too, and a write could then land in an entry that was not
addressed. The enables and addresses of the SRAMs depend on nearly every
register of both levels (the lookup issue on the launch credits, the credits
on the receive buffers), so every register takes the reset at the edge, not
only those that drive the macros. The first stage of the top's synchronizer
is the only flip-flop that samples ``rst_n`` itself.

The reset tree reaches the registers about 2 ns after the edge at the slow
corner, and the lookup issue behind them then settles up to 1.3 ns after the
routing SRAMs' next setup point. Each input unit therefore also holds its
SRAM enables low with a register (``sram_allow``) that samples the
synchronizer's next value and so falls on the same edge as the reset, and
the top does the same for ``bist_done`` and ``bist_fail`` (``status_allow``),
which reached their pins 0.4 ns late. Both are open in ``test_mode``. The
flat timing check times every path from the synchronizers' last stages through
the registers' clears, with these registers low: one period to the SRAM pins
and the control outputs, and two to the registers, which stay in reset through
the next edge.

Until the fourth edge the fabric works on as usual. Reset then clears every
register: events in flight are lost without being counted, counters,
``PORT_ENABLE``, the time base and the BIST status are zero, and links are
idle. SRAM contents are kept, and a table write that the reset cuts either
completes at its own entry or does not happen. While in reset no port accepts
a transfer: ``inN_ready`` and ``linkN_valid`` are low and ``ahb_hreadyout`` is
low. The AHB response around reset is in *Barito-ER interface*, section
*AHB-Lite slave*. In ``test_mode`` the synchronizers are bypassed, so scan
controls the reset pins directly and at once.

The gates whose test enable is ``scan_en | ~rst_n`` are open while the reset
of their unit is asserted, so the flip-flops behind them are clocked during
reset like every other register (section *Clock gates*).

Clocks and modes
----------------

There is one clock, ``clk``, and no other clock or asynchronous input besides
``rst_n``. Clock gates (``sg13g2_slgcp_1`` behind a wrapper) serve the queue
entries, the SRAM capture and table read registers, each macro's
``A_BIST_CLK`` and most other register groups that load on an enable
(section *Clock gates*). Gating the capture registers keeps every load
condition off the read-data path, so the SRAM output goes straight to the
flip-flops. The gates of the queue, the SRAM read registers and the BIST
clocks take ``test_mode`` as their test enable, and the others take
``scan_en | ~rst_n`` (section *Test enable*).

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - macros
     - period
   * - ``func``
     - 0
     - 0
     - functional port
     - 8.000 ns
   * - ``bist``
     - 0
     - 0
     - BIST port
     - 8.000 ns
   * - ``shift``
     - 1
     - 1
     - off through the BIST port
     - 40 ns

In ``test_mode`` every macro is held off through its BIST port
(``A_BIST_EN`` high, ``A_BIST_MEN`` low). The functional enables are not
gated.

Modes ``func`` and ``bist`` read the same constraints and time the same paths.
BIST is a state of the controller's registers, not of a pin, so nothing is
constant in either mode that case analysis could hold. The macros' views give
``A_BIST_EN`` no arc and no condition, and their arcs depend only on the
per-cycle enables (``A_MEN``, ``A_BIST_MEN`` and the read and write enables), so
holding ``A_BIST_EN`` would remove no arc. Both macro ports are therefore timed
in both modes, which is the safe side.

Clock gates
-----------

Every clock gate is the wrapper ``barito_clock_gate`` around
``sg13g2_slgcp_1``. The queue entries, the registers loaded from SRAM read
data and each macro's ``A_BIST_CLK`` are gated, and so is each group of eight
or more flip-flops that loads on one short enable, at both levels, because an
ungated flip-flop draws at least 4.1 uW in the sustained workload whatever its
data does (section *Power*).

A flip-flop under a gate has no hold of its own. It loads its input at every
edge that the gate passes, so the enable alone decides when it loads, and a
wrong enable corrupts data that the testbench checks. Where an enable is wider
than the condition under which the register's value is used, the notes below
give the reason.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - register group
     - flops
     - enable
     - enable from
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
     - ``request``, ``address_q``, ``write_q``, ``read_done`` and ``ack_q``
       registers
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
     - a lookup of that SRAM in the read stage, or the collar's
       ``capture_load``
     - registers of the read stage and the collar
   * - ``u_translate``
     - ``table_read0_q``, ``table_read1_q``
     - 32 each
     - ``table_read_return`` for that SRAM
     - registers of the configuration port
   * - ``u_queue``
     - each entry's data
     - 32 a gate, 1,376 in all
     - the entry's load select
     - the queue
   * - ``u_collar0``, ``u_collar1``
     - the SRAM's ``A_BIST_CLK``
     - none
     - ``enable_pin``
     - collar register

The partition has 67 gates, and 2,010 of its 2,306 flip-flops (as
synthesized) sit behind them. The 18 gates outside the queue, the SRAM read
registers and the collars serve 506 of these, and each of their enables comes
from a port or a register through at most a few gates.

- The receive buffer keeps each event in the slot that it was written to. A
  pop moves only the one-hot read slot, which selects the head from the three
  entries. An entry therefore loads once for each event, on a write alone.
  The pop is the end of the arbiter's decision and is too deep for an enable.
- ``sent`` adds one at every edge that its gate passes, unless it is cleared.
  Up to three drops can fall in one cycle, so ``late_drops`` adds one plus the
  drops beyond the first. A counter thus changes at every gated edge that is
  not a clear, and an enable that opens too often shows in the value read.
- The answer register loads for each answer and again in every acknowledge
  cycle, which returns ``cfg_rdata`` to zero.
- The read and insert stages of the translation hold an event for one cycle,
  so they load only behind a valid event. Their valid bits stay ungated.

Registers that stay on the free-running clock:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - flops
     - reason
   * - ``u_output``
     - ``data_q``
     - 32
     - Its enable is the queue's take, which starts at the ``time_next`` port
       and passes the key compares of all 43 entries and their reduction. That
       is too deep for a gate's enable.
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

Top
~~~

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
   * - ``u_input<n>``
     - ``capture_word``, ``table_data``
     - 16 each, 128 in all
     - ``read_valid`` or the collar's ``capture_load``, and
       ``table_capture``
     - registers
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

The top has 50 gates. The 38 outside the SRAM read registers and the collars
serve 1,237 flip-flops of the synthesized netlist, and with the routing SRAMs'
read registers 1,365 of the top's 1,757 flip-flops sit under a gate.

An ``UNROUTED`` counter loads zero on a clear and otherwise adds one, so it
changes at every edge that its gate passes. The unrouted event is taken from
the valid and mask registers alone, as a held or captured event with an empty
mask. An empty mask always passes the launch's check of the stream credits,
so the event needs no credit state and the enable stays short.

Two enables are wider than the conditions under which their copies are used:

- ``older_event`` loads the port register's event on every transfer. Its copy
  counts only in the cycle in which ``older_valid`` rises, and a transfer
  never meets a full older register, because ``ready`` is low while both
  registers are full.
- ``hold_event`` and ``hold_mask`` load with the capture register on every
  read. ``hold_valid`` is never high while the capture register is empty, so
  the copy counts only when the capture register stays full.

The ``read_event`` and ``payload`` enables come from the launch decision,
which is deeper than the other enables. At synthesis (ideal clocks and wires,
slow corner) they arrive 2.74 ns and 1.96 ns after the clock at worst. Every
gate enable of the top has at least 1.8 ns of slack at synthesis, the least on
``address_phase`` from the AHB-Lite pins, and the counter, ``TIME_PRESET``
and ``TIME_DIV`` enables have at least 5.1 ns. A gate's enable is timed
against the gate's clock pin, which is earlier than its flops' by the tree
below it. The routed top meets setup with +0.038 ns at the slow corner in
``func`` (run r33), gate enables included.

Registers that stay on the free-running clock:

- ``PORT_ENABLE``, which has four flip-flops, fewer than a gate serves
- ``answer``, which loads the answer bus in every cycle and has no load
  enable
- the time base, whose registers load in every cycle
- the BIST controller, which draws too little to pay for a gate that no test
  at the ports could check (review P2)
- the late and valid bits, which load on a mix of conditions

SRAM enables
~~~~~~~~~~~~

Both translation SRAMs take ``A_MEN`` only in a cycle with an access. The
functional enable is the OR of the lookup and the table access, and the read
and write enables together cover the same two terms. ``A_BIST_MEN`` is high
only in the March phase, where every cycle is a BIST read or write. We counted
this in all twelve runs of the testbench on the RTL, for every SRAM of the
fabric. No cycle had ``A_MEN`` or ``A_BIST_MEN`` high without an access, and
no cycle had ``A_MEN`` high with ``A_BIST_EN`` high.

The gates of the configuration port sit on the clocks of ``address_q`` and
``wdata_q``, which drive the SRAM address and data, and the RTL adds no cell
between a register and an SRAM pin. On the routed layout the memory-path
script found no test cell on any functional SRAM path, and a worst functional
slack of +0.792 ns in the partition and +0.502 ns at the top (run r33).

Test enable
~~~~~~~~~~~

The gates fall into two classes by their test enable. The gates of the queue
entries, the SRAM read registers and the collars' ``A_BIST_CLK`` take
``test_mode``, so they stay open through shift and capture. Every other gate
takes ``gate_open = scan_en | ~rst_n``, with the reset of its own unit, so it
opens in scan shift and while that reset is asserted.

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - test enable
   * - partition
     - ``u_rx<n>.u_entry<k>_gate`` (12), ``u_cfg.u_request_gate``,
       ``u_cfg.u_late_drops_gate``, ``u_cfg.u_sent_gate``,
       ``u_cfg.u_answer_gate``, ``u_translate.u_read_gate``,
       ``u_translate.u_insert_gate``
     - ``gate_open``
   * - partition
     - ``u_translate.u_capture0_gate``, ``u_translate.u_capture1_gate``,
       ``u_translate.u_table_read0_gate``, ``u_translate.u_table_read1_gate``,
       ``u_queue.g_entry[i].u_gate`` (43), ``u_collar<m>.u_bist_clock_gate``
       (2)
     - ``test_mode``
   * - top
     - ``u_launch<i>_<p>.u_payload_gate`` (16), ``u_input<n>.u_port_gate``,
       ``u_input<n>.u_read_event_gate``, ``u_input<n>.u_capture_event_gate``
       (12), ``u_ahb.u_address_gate``, ``u_ahb.u_wdata_gate``,
       ``u_ahb.u_request_gate``, ``u_ahb.u_rdata_gate``,
       ``u_ahb.u_preset_gate``, ``u_ahb.u_divider_gate``,
       ``u_ahb.g_unrouted[n].u_count_gate`` (4)
     - ``gate_open``
   * - top
     - ``u_input<n>.u_capture_gate``, ``u_input<n>.u_table_gate`` and the
       collar's ``u_bist_clock_gate`` (12)
     - ``test_mode``

The reset term is there because a reset that is already low when a
simulation starts gives no falling edge. Without it the flip-flops behind a
closed gate keep their random start values until their first load, and
``TIME_DIV``, ``SENT`` and ``LATE_DROPS`` read wrong. The sign-off's
gate-level runs from a random start showed this (run r30).

In scan shift ``test_mode`` and ``scan_en`` are both high, so every gate is
open and every flip-flop behind a gate shifts. With ``test_mode`` high and
``scan_en`` low, as in a capture cycle or the testbench's reset run, the
``gate_open`` gates follow their enables, and those registers work as in
``func``. The testbench's reset run checks that a held link event survives
ten cycles of ``test_mode``. The ``test_mode`` gates stay open. Note that a
queue entry then loads at every edge, and one that keeps its place loads
zero, so the queue does not keep its events in ``test_mode``.

Memories
--------

Every macro sits behind a wrapper. ``A_DLY`` is tied high. The functional
address, data, enable and read-data paths carry no test logic, and the read
data goes straight into its own capture register and into its table read
register.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
   * - routing table
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 4 at the top
     - 236.80 x 191.34
   * - label translation
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2 in each partition
     - 416.64 x 191.34

Read data arrives 6.45 ns after the clock at the slow corner, 6.77 ns with the
5% derate. At 8.000 ns that leaves too little to the capture register after the
260 ps uncertainty and setup, so the clock arrival at each SRAM is designed
(section *SRAM clock*). The capture registers are placed against the macro
pins.

SRAM clock
~~~~~~~~~~

Each SRAM clock pin comes off the clock net before the tree is built and is
hung on the tree afterwards through buffers of its own, so that it arrives
0.60 ns ahead of the registers' mean arrival at the slow corner (about
0.25 ns at the fast corner). The capture and launch registers stay on the
balanced register tree. ``A_BIST_CLK`` takes the same arrival as ``A_CLK``
through its clock gate, because the macro's views time ``A_DOUT`` from
``A_CLK`` alone while BIST reads are clocked by ``A_BIST_CLK``. The clock tree
stage (``flow/cts.tcl``) finds every SRAM and its clock pins by query and picks
the tree net that brings each pin to its target. The lead is a setting of the
CLOCK TREE section of each level (0.6 ns), and must lie between 0.50 and
0.75 ns at every SRAM clock pin.

The lead adds its 0.60 ns to the read path, less the derate on the split
clock path, and the address side pays for it. A larger
lead gains nothing that the read path needs. Figures are at the slow corner
with the 5% derate unless marked fast. The routed figures are those of the
memory-path script on the released layout (run r33).

.. list-table::
   :header-rows: 1

   * - side
     - budget (ns)
     - routed (ns)
   * - read data into the capture register
     - 8.000 - 0.26 uncertainty - 6.77 clock to output - 0.30 buffer and wire
       - 0.39 setup + 0.60 lead - 0.07 derate on the split clock path = +0.81
     - +0.79 to +0.84 partition, +0.57 to +1.14 top
   * - address, data, mask and enables into the SRAM
     - launch 0.40, logic and wire up to 4.4, SRAM setup up to 0.7, 0.26
       uncertainty and the 0.60 lead, within 8.000
     - at least +4.29 partition, +0.50 top (enables of ``u_input3``'s SRAM
       from its ``hold_valid`` register)
   * - BIST port (``bist``)
     - collar register to pin, as above
     - at least +5.31
   * - hold into the SRAM (fast)
     - library hold 0.28 to 0.34 + 0.05 uncertainty - 0.25 lead, met by repair
       with its 0.1 margin
     - at least +0.06 partition (data of ``u_xlat1``), +0.11 top
   * - hold of the read data (fast)
     - 2.2 clock to output - 0.25 lead - 0.05 - capture hold
     - at least +1.79
   * - lead at the SRAM clock pins
     - 0.50 to 0.75
     - 0.59 to 0.68 partition, 0.74 to 0.86 top

``make check-memory-paths`` reports both sides of every SRAM in ``func`` and
``bist``, hold at both corners and each clock pin's lead. It does not hold the
lead to its range, and on the routed top seven of the eight pins lie above
0.75 ns (0.777 to 0.862 ns), all but ``u_input0``'s ``A_CLK`` (0.735 ns). The
top's read paths keep at least +0.57 ns.

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

The port registers of both levels must lie within about 0.1 ns of their joint
mean clock arrival at the slow corner, since the partition's port budgets count
from the mean arrival on both sides. The top's tree builder places each
partition's clock pin by the insertion of the partition's slow timing view and
by wires estimated at placement, and the extracted tree comes out later than
that estimate, which leaves the partitions' registers ahead of the top's.

The routed top therefore brings each partition's clock pin to its place in the
change-list stage (``flow/eco.tcl``), ahead of the routed repair. The
partition's slow view session writes its registers' mean arrival behind the
clock pin for pin slews of 0 to 0.3 ns, and the top adds buffers in front of
each partition clock pin until the partition's mean, at the pin's extracted
arrival and slew, meets the top registers' mean within 0.03 ns. Each round
routes and extracts the new buffers before the next is judged, and a buffer
that overshoots by more than half its delay is taken out. Buffers can only
delay a pin. On the released layout the partitions' means stood 0.29 to
0.31 ns ahead of the top's 2.789 ns, and two buffers a pin brought them to
between 0.045 ns before and 0.017 ns after it. Flat timing reads the port
registers 0.088 ns from their joint mean at the slow corner and 0.054 ns at
the fast one (run r33).

Scan
----

There are ten chains: two in each partition instance and two at the top. The
chains of each level are within 15% of their mean length. ``scan_in[1:0]`` and
``scan_out[1:0]`` are the top's own chains, and ``scan_in[2k+3:2k+2]`` go to
``u_link<k>``. The routed netlists hold 881 and 881 flip-flops on the top's
chains and 1,153 on each partition chain (run r33). Flip-flops are
swapped to scan flip-flops after the floorplan and
stitched by location after the first global placement. No chain ends on a
synchronizer's first stage. The flip-flops behind clock gates are on the
chains like every other, since every gate is open in shift (section *Clock
gates*).

Floorplan
---------

The outline is a 3:2 landscape rectangle. Input ports sit on the west edge,
links on the east edge, AHB-Lite and ``time_sync`` on the north edge, and BIST
and test pins on the south edge. The four partitions stand in one column along
the east edge, all in orientation R0, ``u_link0`` at the north. Inside a
partition data flows from west to east: receive buffers and arbiter at the west
edge, the two translation SRAMs side by side along the north edge with their
pins facing south, the queue below and east of them, and the link output
register at the east edge. The partition's west pins stand in stream order:
``in0_*`` at the north, then ``in1_*``, the configuration, BIST, time and test
pins, ``in2_*`` and ``in3_*`` at the south. A stream from an input unit above
or below a partition's row then enters at the near end, and no two streams
cross in the top's west strip. The top's west strip places each routing SRAM at
the height of its input port with its pins facing its capture register, and the
spine runs north to south along the strip's east side.

West strip
~~~~~~~~~~

Each routing SRAM stands in orientation R90 against the core's west edge,
centred in its band, with its pins facing east towards its input unit and the
spine. Turned, it is 191.34 um wide instead of 236.80 um, which leaves about
171 um of the 361.92 um strip beside it for the north-south wires, against
125 um at R0. Metal5 runs east to west and TopMetal1 carries the grid, so every
north-south wire across an SRAM row uses Metal2 or Metal4, in that gap or in
the 20 um die margin west of the SRAM. The SRAM's Metal4 supply pins then run
east to west, and the core grid's TopMetal1 straps reach them through via
stacks. The grid stage fails if any SRAM supply pin shape has no via.

``make track-budget`` cuts each SRAM row every 7.2 um on the database with the
clock tree. A net is counted at a cut when its pins lie on both sides of it and
one pin lies west of the partitions, and each net is classed by its driver
and sinks. The supply is the free Metal2 and Metal4 tracks on both sides of the
SRAM, less those under the grid's stacks, scaled by the router's layer
adjustments (0.55 of Metal2 and 0.85 of Metal4 remain). At the worst cut of
each row of the released layout (run r33):

.. list-table::
   :header-rows: 1

   * - row
     - nets crossing
     - configuration
     - input units and launch buses
     - spine streams
     - BIST
     - tracks
     - margin
   * - 0 (``u_input0``)
     - 420
     - 203
     - 53
     - 65
     - 36
     - 536
     - +116
   * - 1 (``u_input1``)
     - 452
     - 106
     - 84
     - 159
     - 38
     - 536
     - +84
   * - 2 (``u_input2``)
     - 448
     - 106
     - 124
     - 91
     - 64
     - 536
     - +88
   * - 3 (``u_input3``)
     - 329
     - 90
     - 100
     - 50
     - 28
     - 536
     - +207

The rest of each row's nets (61 to 65) are time, clock and reset, scan and
test wires. Every row keeps at least 15% of its tracks in hand. The
configuration leads in the northern row, because the AHB-Lite slave sits at
the north edge with its pins and its write buses and the partitions' 32-bit
read data run the length of the strip. The spine streams and the input units'
own nets lead in the middle rows. Three features of the design keep the demand
down:

- The configuration answers share one 32-bit and one 16-bit bus, ORed along
  the strip (section *AHB-Lite slave*), which takes 96 answer and table bits
  off the northern rows.
- Over the strip the grid keeps only the TopMetal1 straps near its two ends
  (section *Power grid*), so that via stacks stand on fewer Metal2 and Metal4
  tracks beside the SRAMs.
- The partitions take ``time_next`` from the time base's ``next``, with no
  copy of their own, which keeps twelve nets out of every row (section *Wafer
  time base*).

The SRAMs stay in their bands. Only one SRAM fits outside the busy band at
each end of the strip, and the outer SRAMs already stand there. Two stacked at
one end would put the inner one at about y = 1,148 to 1,385 um or 289 to
526 um, inside the band. Fences that kept each input unit in its own band made
the overflow worse (run r19), because the layout tool closes a region's rows
to every other cell and half of a unit's nets are payload bits broadcast to
the launch registers beside all four partitions.

Both levels take their guides from OpenROAD's global router (``global_router
open`` in each level's settings, ``flow/guide_route.tcl``), and the target
check reads its congestion report and its final table's count. The layout
tool's own global router ends its rounds once every edge is within its
unadjusted tracks, whatever number of rounds it is given, and its overflow
count moves by tens of percent on changes that do not change capacity (run
r23). On the partition of release 2.4 it left five gcell edges one track over
at the queue. On the released layout both guide routes end with no edge over
the adjusted capacity, and the detailed router clears the guides (run r33).

The top takes 0.45 for Metal2's layer adjustment. The gated registers need no
hold muxes, so the outline at 53% is smaller and the strip narrower, while the
spine's wires across it stay. With Metal2 at 0.65 the layout tool's route of a
trial placement ended 2,211 edges over the adjusted capacity, and OpenROAD's
route did not end within it after 100 extra iterations. At 0.45 OpenROAD's
route of the trial placement ended with no edge over, against 238 at 0.55 and
one at 0.50 (run r28).

The guides' wires are longer than those that the routed repair estimates, and
sign-off spreads the extracted capacitance by 12% at the slow corner. The
top's routed repair therefore keeps 0.3 ns of setup and 15% of each
capacitance limit in hand (``routed_setup_margin`` and ``routed_cap_margin``).
Without them the time base's path into ``u_link3`` read -0.11 ns at sign-off
and one BIST output net 0.31 pF (run r23). The partition keeps 0.05 ns and no
capacitance margin.

Partitions route signals on Metal1 to Metal5 with their grid on Metal5 and
TopMetal1. The top routes signals up to Metal5 and power on TopMetal1 and
TopMetal2, and joins each partition's TopMetal1 from TopMetal2.

Power grid
~~~~~~~~~~

At the top the Metal1 rails join TopMetal1 straps (2.2 um at a 50.4 um pitch,
VDD and VSS 25.2 um apart), whose crossings with the TopMetal2 straps are the
block's supply pins. Over the west strip only the straps over the SRAMs and
those at the two ends of the gap between the SRAMs and the partitions run the
full height (VSS and VDD at x = 234 and 260 um, VDD at x = 360 um on the
released layout), so the rails beside an SRAM are fed from both ends of a
100 um span and fewer via stacks stand on the strip's Metal2 and Metal4
tracks.

In a partition the Metal1 rails join the TopMetal1 straps (2.2 um at a
50.4 um pitch) through via stacks, and these straps are the partition's supply
pins. Metal5 carries straps of 2.0 um at a 98.28 um pitch over the whole core,
VDD and VSS 49.14 um apart, joined to TopMetal1 where they cross. Metal5 runs
along the rails, so its straps meet the rails only through TopMetal1 and
spread the current sideways between the TopMetal1 straps. Over the two
translation SRAMs further Metal5 straps (2.0 um at a 20.16 um pitch) cross the
SRAMs' Metal4 supply pins.

Each Metal5 strap lies midway between two rails, 0.67 um from either. The
grid generator drops every via stack of a rail that a strap comes within the
layer's spacing of (0.24 um for a wide wire with a long parallel run). Such a
rail is then fed from nowhere along its whole length, and the generator stops.
A stack's landing on Metal5 is 0.62 um high, 0.09 um beyond the rail on each
side, so the straps keep 0.58 um from it. The offset sets a strap's centre,
and the pitch of 26 rows puts both straps of a pair midway between rails.

IR drop
~~~~~~~

The static IR-drop limit of 3% per rail is shared out as 1.5% in a partition
and 1.5% at the top, since the drops of the two levels add. Each level's
sign-off figure takes every supply strap of that level as an ideal source held
at the supply over its whole length. For the top this assumes that the die's
grid feeds every TopMetal2 strap of the block. For a partition it would assume
that every TopMetal1 strap is held along its length, which the top does only
where its TopMetal2 straps cross. ``make ir-assembly``
(``scripts/partition_ir.tcl``) therefore solves the partition again with the
vias at those crossings as its only sources, one instance at a time, on the
sign-off's workload power drawn at 1.08 V, and adds the top's sign-off figure.
The sum must stay within 3% on each rail. On the released layout the
partition's solution gives 0.060% on ``VDD`` and 0.061% on ``VSS``, the top's
sign-off drop (0.280% of 1.20 V) is 0.345% with the same power at 1.08 V, and
the sum is 0.405% on ``VDD`` and 0.406% on ``VSS`` (run r33).

The sizes are solved from the netlists in section *Sizes*.

Sizes
-----

The outline follows from the 3:2 aspect, the one column of partitions and a
starting utilization of 53% at both levels. Let A_p be a partition's cell and
SRAM area and A_t the top's own. The partition core is A_p / 0.53, and its
height is a quarter of the die's core height less three 20 um channels, so its
width follows from the die height. The top's own logic needs A_t / 0.53 beside
the partitions, in the west strip and the channels. The die is 1.5 times as wide
as it is high, which leaves one unknown, the die height, solved by
``flow/outline.tcl`` from both synthesized netlists.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition cells and SRAMs (A_p)
     - 404,963 um2 (12,991 cells and two SRAMs of 79,720 um2)
   * - top cells and SRAMs (A_t)
     - 328,766 um2 (5,724 cells and four SRAMs of 45,309 um2)
   * - partition core
     - 2063.04 x 370.44 um, 53.0%
   * - partition, with its core margins
     - 2078.40 x 390.18 um, 810,950 um2
   * - die
     - 2500.80 x 1666.98 um, 4,168,784 um2
   * - core of the top
     - 2460.48 x 1621.62 um, 20 um inside the die
   * - channels between partitions
     - 20.16 um (the specification allows 30)
   * - band between partitions and east core edge
     - 20.16 um
   * - west strip
     - 361.92 um
   * - top core beside the partitions and channels
     - 619,589 um2, 53.1%

The figures come from the synthesized netlists of the frozen RTL
(``build/outline.txt``, run r33). Both levels are measured again on
the floorplan with the scan netlist by ``make check-targets``. The die and the
partition lie within the die goals of 4,206,200 and 813,900 um2.

Functional cells are counted as placed: every instance of the routed database
except filler cells, spare cells and their tie cells, summed over the four
partitions and the top. The specification plans about 76,500 cells as placed,
about 16,000 in each partition and 12,500 at the top, and lets the queue depth
move between 40 and 64. ``QUEUE_DEPTH`` is 43, taken from the placed counts at
depths 40, 42, 43 and 48 (run r08). The released layout holds (run r33):

.. list-table::
   :header-rows: 1

   * - level
     - after synthesis
     - functional, as placed
     - spares
     - spare tie cells
   * - partition
     - 12,991
     - 15,968
     - 160
     - 40
   * - top
     - 5,724
     - 9,484
     - 128
     - 32
   * - four partitions and the top
     - 57,688
     - 73,356
     - 768
     - 192

That is 4.1% below the plan's 76,500. Between synthesis and placement a level
gains the clock tree, the hold and timing repair buffers and the tie cells of
its flip-flops, and the top also its antenna diodes beside the partitions'
pins. Nothing was added to reach the plan and no function was cut.

RTL freeze
~~~~~~~~~~

The RTL of release 2.4 is frozen at commit 13fd596. It is release 2.2's RTL,
frozen at commit 3145127 after the first full pass at both levels (run r30),
with the reset taken at a clock edge, the hold registers of the SRAM enables
and BIST pins, and the AHB answer after release (section *Reset*). The queue
is the linear one, and the ring form was left out (section *Power*). Every
later RTL change needs a reason from a report, a review finding or a failing
test, written in its commit.

Port budgets
------------

The partition budgets follow from the top floorplan. A partition input is
driven by a register at the top, and its wire runs through the west strip and
a channel to the partition's west edge, at most about 2.6 mm. The link outputs
run only through the 20 um band at the east edge to the die's pins. The wire
delays do not scale with the period, so the budgets are given in
nanoseconds.

.. list-table::
   :header-rows: 1

   * - partition ports
     - budget
     - derivation
   * - ``in*``, ``time_*``, ``cfg_req`` .. ``cfg_wmask``, ``bist_*`` inputs, ``rst_n``
     - input 2.6 ns
     - clock to output 0.6 ns plus 2.0 ns of buffered wire
   * - ``in*_credit``, ``cfg_ack``, ``cfg_rdata``, ``bist_fail``, ``idle``
     - output 3.0 ns
     - 2.0 ns of wire plus 1.0 ns at the top's register
   * - ``link_valid``, ``link_data``
     - output 3.7 ns
     - the top's 3.5 ns plus 0.2 ns in the east band
   * - ``link_ready``
     - input 4.1 ns
     - the top's 3.9 ns plus 0.2 ns in the east band

A partition's ``cfg_rdata`` and ``cfg_ack`` pass up to three OR gates of the
answer chains within their 2.0 ns of wire. Flat timing over both levels with
extracted parasitics proves these budgets.

Power
-----

Every die of the wafer carries one fabric, so the fabric's power is paid 352
times. The goals hold the sign-off's power figure of each level, at the
typical corner, on the sustained workload. They are a fifth below the 125 MHz
grade without the register gates (release 2.1), whose function at every port
the design keeps cycle for cycle.

.. list-table::
   :header-rows: 1

   * - level
     - release 2.1 (run r26)
     - goal
     - released (run r33)
   * - partition
     - 14.96 mW
     - at most 12.0 mW
     - 11.587 mW
   * - assembly, the top with its four partitions
     - 73.3 mW
     - at most 58.6 mW
     - 53.490 mW, 7.141 mW of it the top's own cells

Four partitions at their limit leave the top 10.6 mW, and the clock tree is
the margin (review P3). ``make power-table`` gives the figures by kind of cell
and by unit.

Run r27 broke release 2.1's figures down by kind of cell and by unit.
Flip-flops drew 7.45 of the partition's 14.96 mW and 8.50 of the top's
13.51 mW. An ungated flip-flop draws at least 4.1 uW in this workload
whatever its data does, because the internal power of its clock pin
dominates. The 1,504 flip-flops under the partition's gates of that release
averaged 2.11 uW.
The queue drew 6.56 mW, and its gated entries fell from 161 uW at entry 0 to
41 uW at entry 39, since a removal moves the entries behind it.

We therefore gate each group of eight or more flip-flops that loads on one
enable short enough for a gate (section *Clock gates*). The 18 such gates of
a partition serve 506 flip-flops, and the 38 of the top serve 1,237. The
flip-flops under them keep no hold of their own, so that a wrong enable
corrupts data that the testbench checks, and the BIST controller stays
ungated (review P2). The queue depth and the workload are those of the
testbench, the ten scan chains stay, and hold buffers are added only where
hold needs them. On a trial layout the gates took the partition's power
estimate at final from 15.014 to 11.543 mW (run r28). These are estimates,
and the SRAMs' share rests on the kit's typical SRAM model.

Ring queue, left out
~~~~~~~~~~~~~~~~~~~~

We built the queue as a ring behind a one-hot head register (commit 49b302f),
so that a removal advances the head instead of moving the entries behind it.
A take and an insertion in one cycle are one step (review P1). A new event
that turns late at the insertion edge keeps the head, and otherwise the head
advances as for the take and the new event's slot is counted after the
removal. In the workload that combined step is the common one, and there the
linear queue moves only the entries between the head and the new event's
slot, while the ring moves those behind the slot. New events mostly sort near
the head, so the ring moves nearly every entry. Its first form (commit
6d3e9b3) raised the partition's estimate at final by 1.9 mW, from 11.543 to
13.435 mW, with 126,126 toggles of the entries' gated clocks against 96,272
(run r28). Run r29 proved the ring of commit 49b302f equal to the linear
queue at the queue's ports by induction at 5 entries. At 7 entries and at the
full 43 the proof did not finish. The design keeps the linear queue.

Engineering changes
-------------------

Changes after release are made on the routed database by two steps of
``flow/eco.tcl``, between detailed routing and finish. The first reads
``9_route``, runs the routed repair and writes ``10_eco_start``, the start of
every change list. The second applies the level's change list
``eco/LEVEL.txt`` to it and legalizes the cells that the list resized or
added, with every other cell locked. A list that only rewires pins is not
legalized. The nets that the list touched are routed again from an
incremental global route, and antenna repair is repeated until the rule is
met, except after a list that only rewires pins, since a diode would change
the base layers. The step writes ``10_eco``, which finish reads. Both change
lists of the released layout are empty. A trial list can be run from another
folder with ``ECO_LISTS=FOLDER`` on make's command line.

The repair runs ahead of the list, so the repaired database is the same
whatever the list holds, and an entry changes only the cells and nets that it
names and the wires that the router moves beside them. A change's own timing
is reported, not repaired, and a fix for it is written as further entries.

Change list
~~~~~~~~~~~

A change list holds one entry a line, with its words separated by spaces. A
``#`` starts a comment, and blank lines are ignored. Names are those of the
repaired database, written exactly, and a pin is written ``INSTANCE/PIN``.

.. list-table::
   :header-rows: 1

   * - entry
     - change
   * - ``resize INSTANCE MASTER``
     - the instance takes another master with the same pins
   * - ``buffer NET MASTER``
     - a buffer after the net's driver, driving all its loads
   * - ``buffer_loads MASTER PIN ...``
     - a buffer ahead of the given load pins, which must lie on one net
   * - ``unbuffer INSTANCE``
     - the buffer is removed and its two nets are joined
   * - ``disconnect PIN``
     - the pin is taken off its signal net
   * - ``connect PIN NET``
     - an unconnected pin joins the net
   * - ``create_net NET``
     - a new signal net without pins
   * - ``remove_net NET``
     - a signal net without pins is removed

For example, ``resize _18320_ sg13g2_nand2_2`` upsizes one gate. New buffers
are named after the line that adds them (``eco_line3_buffer_*``). The stage
stops with the line number on any line that is not an entry, and on an entry
that names nothing, names more than one object or cannot be applied.

Checks
~~~~~~

``reports/10_eco.txt`` lists each entry applied, each cell that the repair
added, removed, resized or moved, and each cell that the entries and the antenna
repair after them changed. For the routed, the repaired and the edited design
it gives the setup WNS and TNS at the slow corner, the hold WNS and TNS at the
fast corner and the count of the router's rule-check markers. The timing uses
the flow constraints with the sign-off's capacitance spread. The stage fails
when any of these remain at its end:

- a marker of the rule check over the whole level
- an antenna violation
- an illegal placement

Timing does not stop the stage. The edited design goes on through finish and
sign-off, which hold it to the specification's limits.

Later changes
~~~~~~~~~~~~~

The frozen database is the one that make rebuilds from the release commit with
empty change lists, since a clean build gives the same DEF and GDS each time. A
later change leaves the frozen RTL and scripts as they are and lands as entries
in the change list, so that only the ECO stage and the stages after it run
again. Release 1.2 was made this way on release 1.1, and the make rules and
configurations for it stand in its commit (34527f4). ``make release-1.2`` takes
that commit's tree into ``build/release_1.2/``, builds its layout there and
holds each level's DEF and GDS to those of run r16, and ``make release-2.1``
does the same for commit 293bbd7 against run r26 (both rebuilt in run r31).

- A functional change also carries its RTL change as a patch in ``eco/``,
  and its testbench and model changes as patches beside it. Make applies
  them in name order to a copy of ``rtl/``, ``model/`` and ``tb/`` in
  ``build/sources/``, for the testbench, the sign-off's function checks and a
  synthesis of the patched RTL (``build/LEVEL/release/1_synth.v``), which the
  sign-off's ``equiv`` compares with the changed netlist. No tool derives the
  entries. The patched RTL is synthesized, and its changed cones are written
  as entries.
- A metal-only change uses only ``disconnect``, ``connect``, ``create_net``
  and ``remove_net`` on cells that are already placed, the spares among them,
  so nothing is legalized. Its edit lines must show no cell added, resized or
  moved, because an antenna diode added to a rerouted net would change the
  base layers.
- Either kind gets its own sign-off configuration with the same limits, a
  ``[frozen]`` table that holds the unchanged design, and its own targets.
  Release 1.2 is signed off by ``signoff/barito_link_eco.toml`` and
  ``signoff/barito_er_eco.toml``. Their ``[frozen]`` table starts from the
  start layout's DEF and keeps ports, pins, pin order, outline, placement,
  base layers, the clock tree and the layers above Metal5 with their vias,
  and their goals hold the cells added, removed, resized and moved at zero.
  In that commit, ``RELEASE=1.1`` on make's command line builds and signs off
  release 1.1 with empty change lists, the frozen sources and
  ``signoff/LEVEL.toml``.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells for metal-only changes. A group holds
two ``sg13g2_nand2_1``, one ``sg13g2_nor2_1``, two ``sg13g2_inv_2``, one
``sg13g2_buf_2``, one ``sg13g2_mux2_1`` and one ``sg13g2_a21o_1``. Their 15
inputs are held low by two ``sg13g2_tielo`` cells of at most 8 pins each, the
library's fanout limit, and their outputs are open. There are no spare
flip-flops, because a flop held from repair stops the clock tree builder.

The groups are added at the end of global placement (``flow/spares.tcl``) and
legalized with the other cells:

- one beside the pin edge of every SRAM, just outside its halo
- at the top, two along the west edge of every partition, where the spine
  enters it
- the others spread over the logic. The placed cells outside the halos and the
  partition column are cut into shares of equal count, one for each group, and
  each group goes to the cell nearest the centre of its share.

The partition holds 20 groups (2 at the SRAMs, 18 spread) and the top 16 (4 at
the SRAMs, 8 at the partitions, 4 spread), which is 160 and 128 spares, about
1% of each level's functional cells. A spare is named ``spare_GROUP_KINDn``
(``spare_spread09_inv0``), its tie cells ``spare_GROUP_tien`` and their nets
``spare_GROUP_lown``, with GROUP ``edgeNN`` or ``spreadNN``. Spares, tie cells
and tie nets carry dont_touch, so repair, buffering and the clock tree builder
leave them alone. The scan stitch takes only flip-flops.

A metal-only change takes a spare near the logic that it changes. Each input
that the change uses is taken off its tie net with ``disconnect`` and joined to
a signal net with ``connect``. The output is joined to the net that it is to
drive, made with ``create_net`` where the net is new. ``connect`` and
``disconnect`` lift the hold on the spare and its tie net for their own edit
and set it again. Such a list adds, resizes and moves no cell, so nothing is
legalized, and only the touched nets are routed again. A change is backed out
by entries that return the pins to their tie nets and remove the new net, or by
the empty list. Run r11 shows one such change and its back-out.

The released layout uses no spare, since both of its change lists are empty.
