Barito-ER interface
===================

This note gives everything that is seen at the ports of ``barito_er`` and of its
partition ``barito_link``: port lists, transfer rules, the AHB-Lite address map,
the registers, and the outcome wherever two requests meet on one address or
resource. The behaviour behind the ports (pipeline, queue order, time base, BIST
sequence) is in the specification, *Barito-ER specification*.

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.
Every output of ``barito_er`` comes from a register.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - west
     - fabric clock, 8.000 ns (func, bist), 40 ns (shift)
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, sampled at every rising edge of ``clk`` and taken
       at the fourth edge counted from the first that samples it low
       (*Barito-ER integration notes*, section *Reset*)
   * - ``in0_valid`` .. ``in3_valid``
     - in
     - 1
     - west
     - input event valid
   * - ``in0_data`` .. ``in3_data``
     - in
     - 32
     - west
     - input event
   * - ``in0_ready`` .. ``in3_ready``
     - out
     - 1
     - west
     - input port can take an event
   * - ``link0_valid`` .. ``link3_valid``
     - out
     - 1
     - east
     - link event valid
   * - ``link0_data`` .. ``link3_data``
     - out
     - 32
     - east
     - link event
   * - ``link0_ready`` .. ``link3_ready``
     - in
     - 1
     - east
     - link neighbour takes the event
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - north
     - AHB-Lite slave outputs
   * - ``time_sync``
     - in
     - 1
     - north
     - wafer time mark, one cycle high
   * - ``bist_start``
     - in
     - 1
     - south
     - starts a BIST run when high and no run is busy
   * - ``bist_done``
     - out
     - 1
     - south
     - high from the end of a run until the next start or reset
   * - ``bist_fail``
     - out
     - 1
     - south
     - high with ``bist_done`` when any macro failed
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 in scan shift and capture, 0 in func and bist
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - 10
     - south
     - scan chains: bits 1:0 at the top, bits 2k+3:2k+2 in ``u_link<k>``

Event formats
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - input event
     - bits
     - link event
   * - 31:20
     - deadline, 12-bit wafer time
     - 31:20
     - deadline, copied
   * - 19:9
     - source label
     - 19:4
     - synapse address from the translation table
   * - 8:7
     - priority class, 3 is highest
     - 3:2
     - priority class, copied
   * - 6:2
     - reserved, not carried
     -
     -
   * - 1:0
     - spare
     - 1:0
     - spare, copied

Input ports
-----------

A transfer happens in a cycle in which ``inN_valid`` and ``inN_ready`` are both
high. ``inN_ready`` is low from reset until software sets the port's bit in
``PORT_ENABLE``. It can be high from cycle E, the last data-phase cycle of the
write that sets bit N, and is low while a BIST run is busy. A producer may
raise ``inN_valid`` at any time and need not hold it. The port is registered, so
``inN_ready`` high means that an event is taken in that cycle whatever happens
elsewhere. Each port takes one event per cycle while the fabric is not
back-pressured.

An event whose routing mask is zero is dropped at the top and counted in
``UNROUTED[N]``. A port whose next event names a link partition whose spine
stream is full waits with that event, and the events behind it wait too
(head-of-line blocking). The copies of one multicast event leave the port
together and then travel independently.

Link ports
----------

A transfer happens in a cycle in which ``linkN_valid`` and ``linkN_ready`` are
both high. A link carries at most one event every two cycles: after a transfer,
``linkN_valid`` is low for at least one cycle. ``linkN_data`` is stable while
``linkN_valid`` is high.

A held event that becomes late is withdrawn: ``linkN_valid`` falls without a
transfer at the first cycle in which the event is late, and the event is counted
in that link's ``LATE_DROPS``. No event is ever transferred in a cycle in which
it is late. Latency from the input transfer cycle to the link transfer cycle is
10 cycles without contention.

Within one link, events leave in order of increasing distance to their
deadline, whichever input port took them. Distances are counted modulo 4096, so
the order holds across the wrap of wafer time (a deadline of 0x001 leaves after
one of 0xFFE). Events with equal deadlines leave in the order in which they were
inserted in the queue, which is the order in which the link's arbiter granted
them.

The arbiter grants at most one event per cycle, and the highest class waiting
goes first. Within one class it serves the input ports in ascending order, with
port 0 after port 3, starting from the first port after the one that it granted
last, whatever the class of that grant. Every event that reaches the link is
granted once, also one that is then dropped as late, and a port with several
events waiting gets one grant in each turn. Events that the input ports take for
one link in the same cycle wait at the arbiter together, unless a table access
delays one of their lookups or a spine stream is full.

After a reset the arbiter has granted nothing, and the first grant is free.
When events of one class from several ports wait together for that grant, any
of these ports may be granted first. Every later grant follows from the rules
above.

AHB-Lite slave
--------------

The slave is AHB-Lite, 32-bit, little-endian, clocked by ``clk``. An address
phase is taken whenever ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
high. IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_hburst`` and
``ahb_hprot`` are not ports. Every access that no reset cuts ends within 16
cycles of its address phase, and never waits on event traffic. Wait states otherwise follow from the
path to the table or partition and are not specified. A write to a read-only
register (``TIME_NOW``, ``TIME_ERROR``, ``BIST_STATUS``, ``QUEUE_LEVEL``) is
answered OKAY and has no effect.

An access is answered with the two-cycle ERROR response when:

- the address names no table word or register of the map below, also inside a
  listed range (for example ``0xC01C``, ``0xC030`` to ``0xC03C`` and link
  offsets ``0x0C`` to ``0xFC``),
- the size is not a word, or a halfword where the map allows one,
- it is a table access (routing or translation) while a BIST run is busy,
- it is a write of ``PORT_ENABLE`` while a BIST run is busy,
- it is the data phase that was pending when the fabric left reset (see below).

Reset. ``ahb_hreadyout`` is low and ``ahb_hresp`` is high while the fabric is
in reset. In the first cycle after release ``ahb_hreadyout`` is still low with
``ahb_hresp`` high. When ``ahb_hready`` is low in that cycle, a data phase
addressed to the fabric before or during reset is pending, and in the second
cycle both are high, so that phase ends with ERROR and is never taken as done.
Otherwise the second cycle answers the phase taken in the first cycle as
usual: an IDLE or BUSY gets a zero-wait OKAY, and an address phase gets wait
states or its answer. A master that has no data phase with the fabric does not
see the ERROR. Note that the data phase of an IDLE or BUSY that selects the
fabric is also held by the reset and ends with the ERROR, and that the first
ERROR cycle lasts from reset entry to the first cycle after release.

Address map
~~~~~~~~~~~

Addresses are byte addresses on ``ahb_haddr[15:0]``.

.. list-table::
   :header-rows: 1

   * - range
     - contents
     - sizes
   * - ``0x0000``–``0x1FFF``
     - routing table of input port p = addr[12:11], entry addr[10:2]
     - word
   * - ``0x4000``–``0x7FFF``
     - translation table of link k = addr[13:12], label addr[11:1]
     - word, halfword
   * - ``0x8000``–``0x83FF``
     - registers of link k = addr[9:8]
     - word
   * - ``0xC000``–``0xC03F``
     - top registers
     - word

Routing table. Entry w of port p holds the link masks of labels 4w to 4w+3:
bits 4j+3:4j of the 16-bit entry are the mask of label 4w+j, and bit p of a
mask names link p. Reads return the entry in bits 15:0 and zero in 31:16.
Writes store bits 15:0.

Translation table. The synapse address of label L at link k is the halfword at
``0x4000 + 0x1000*k + 2*L``. A word access at ``0x4000 + 0x1000*k + 4*w``
covers labels 2w (bits 15:0) and 2w+1 (bits 31:16). Labels 0 to 1023 lie in
the link's first SRAM and 1024 to 2047 in its second.

Table contents are undefined after power-up and kept through reset in func and
bist. A BIST run leaves every table word at zero.

Registers of link k (base ``0x8000 + 0x100*k``):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - ``0x00``
     - ``LATE_DROPS``
     - read clears, write clears
     - 0
     - events dropped as late at this link, 32-bit, wraps
   * - ``0x04``
     - ``SENT``
     - read clears, write clears
     - 0
     - events transferred on the link, 32-bit, wraps
   * - ``0x08``
     - ``QUEUE_LEVEL``
     - read
     - 0
     - entries in the queue, late ones included, at most ``QUEUE_DEPTH`` (43)

Top registers (base ``0xC000``):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - ``0x00``
     - ``PORT_ENABLE``
     - read, write
     - 0
     - bit N enables input port N; cleared at a BIST start
   * - ``0x04``
     - ``TIME_NOW``
     - read
     - 0
     - wafer time, bits 11:0
   * - ``0x08``
     - ``TIME_PRESET``
     - read, write
     - 0
     - wafer time at the next ``time_sync``, bits 11:0
   * - ``0x0C``
     - ``TIME_DIV``
     - read, write
     - 0
     - one tick every ``TIME_DIV + 1`` cycles, bits 15:0
   * - ``0x10``
     - ``TIME_ERROR``
     - read
     - 0
     - correction still to slew, signed, bits 11:0
   * - ``0x14``
     - ``BIST_CTRL``
     - write
     -
     - writing bit 0 as 1 starts a run; reads return 0
   * - ``0x18``
     - ``BIST_STATUS``
     - read
     - 0
     - bit 0 busy, bit 1 done, bit 2 fail, bits 27:16 fail of each macro
   * - ``0x20`` + 4N
     - ``UNROUTED[N]``
     - read clears, write clears
     - 0
     - events of port N dropped for an empty mask, 32-bit, wraps

``BIST_STATUS`` bits 19:16 are the routing SRAMs of ports 0 to 3, and bit
20 + 2k + m is translation SRAM m of link k. Register bits that the tables do
not name read as zero, ``TIME_ERROR`` bits 31:12 included. ``TIME_NOW`` and
``TIME_ERROR`` read the value of the cycle in which the data phase ends, and
``QUEUE_LEVEL`` the value of the third cycle before it.

Counters
~~~~~~~~

``LATE_DROPS``, ``SENT`` and ``UNROUTED[N]`` are cleared by every read and by
every write. A read returns the events counted since the previous access to
that counter, or since reset, and the count starts again at once. An access
answered with ERROR clears nothing. Every counted
event is therefore returned by exactly one read, whatever the cycle of the
read, and the reads of a counter add up to all of its events while no write
intervenes. A write discards the count, and the data written is ignored.

An event is counted in one cycle. A link counts a transfer in the cycle in
which ``linkN_valid`` and ``linkN_ready`` are high, and a late drop in the cycle
in which the queue drops or withdraws the event. Up to three late drops can be
counted in one cycle. A withdrawn link event is counted in the last cycle in
which ``linkN_valid`` is high with it, one cycle before the cycle in which the
event is late. The top counts an event with an empty routing mask in the
cycle in which it leaves the input unit, which is three cycles after its input
transfer when the port is not stalled.

With cycle E the one in which the data phase of the access ends
(``ahb_hreadyout`` high), the boundaries are:

.. list-table::
   :header-rows: 1

   * - counter
     - a read returns the events counted up to cycle
     - after a read, counting starts again with cycle
     - a write discards the events counted up to cycle
   * - ``LATE_DROPS``, ``SENT``
     - E − 5
     - E − 4
     - E − 4
   * - ``UNROUTED[N]``
     - E − 1
     - E
     - E − 1

A link register access always ends six cycles after its address phase, and a
top register access two cycles after it. The partition samples its registers
in the cycle after ``cfg_req``, which is cycle E − 3, and its counters take an
event into the count one cycle after the event.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AHB access and a lookup at one table SRAM in one cycle
     - the AHB access takes the SRAM; the lookup is issued in a later cycle
   * - AHB write to the entry that a lookup reads
     - a lookup issued before the SRAM write reads the old entry, one issued
       after it the new one. An event taken at an input port after the write's
       data phase has ended always uses the new entry in both tables
   * - AHB read of a table while lookups are stalled by back-pressure
     - served from the SRAM with no effect on the stalled lookup
   * - multicast event with one named stream full
     - the event waits at its input port until every named stream can take it,
       then all copies leave together
   * - equal deadlines at one queue
     - insertion order, which for events of different input ports is the
       arbiter's grant order
   * - two input ports with events for one link in one cycle
     - the higher class first, then the ports of one class in ascending order
       from the port after the last grant, as described under *Link ports*
   * - BIST start during traffic and AHB accesses
     - ports disabled at once, accepted events are delivered or dropped as late
       as usual, table accesses and ``PORT_ENABLE`` writes get ERROR until the
       run ends, other registers are served
   * - ``bist_start`` and a ``BIST_CTRL`` write in one cycle, or either while busy
     - one run; a start while busy is ignored
   * - second ``time_sync`` during a correction
     - the correction is measured again and replaces the remainder
   * - ``time_sync`` during an AHB write of ``TIME_PRESET``
     - a write of ``TIME_PRESET`` or ``TIME_DIV`` takes effect at the end of
       its first data-phase cycle (E − 1), so a ``time_sync`` in cycle E − 1
       uses the old preset and one in cycle E the new
   * - read of a counter in the cycle in which an event is counted
     - the event is returned by this read if it was counted by the cycle that
       the *Counters* table gives, and otherwise by the next read
   * - reads of a counter in consecutive transfers
     - each returns the events since the one before, none twice, none lost
   * - clearing write of a counter during traffic
     - events counted up to the write's cycle in the *Counters* table are
       discarded, later ones are counted
   * - read of a counter, then a write of it in the next transfer (read
       data phase ends in cycle E)
     - the read returns its events, and the write discards those counted in
       cycles E − 4 to E + 2 (link) or E to E + 1 (top)
   * - write of a counter, then a read of it in the next transfer
     - the read returns the events counted after the write's boundary
   * - transfers after ``rst_n`` falls, before the fabric enters reset at the
       fourth edge
     - served as usual, and events accepted then are lost with the reset
   * - table write whose data phase is pending when the fabric enters reset
     - the addressed entry holds either its old or its new value, and no other
       entry changes. The data phase ends with ERROR after release
   * - reset during a BIST run
     - the run stops, every table word is undefined, and ``BIST_STATUS`` reads
       zero after release
   * - first cycle after reset release
     - ``inN_ready`` low (ports disabled), links idle, AHB address phases taken
       when ``ahb_hready`` is high, every partition already out of reset
   * - ``rst_n`` pulsed low in ``test_mode`` with no rising edge of ``clk``
       inside the pulse
     - every register is cleared as by a longer reset, a table read answer
       and a spine credit in flight included. The next link register access
       ends six cycles after its address phase
   * - held link event that goes late
     - withdrawn as described under *Link ports* and counted in ``LATE_DROPS``

Partition ports (``barito_link``)
---------------------------------

A partition serves one outbound link. Its port budgets are derived in the
specification, section *Port budgets*.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - west
     - clock; reset from the top's synchronizer, active low
   * - ``time_next``
     - in
     - 12
     - west
     - wafer time of the next cycle
   * - ``in0_valid`` .. ``in3_valid``
     - in
     - 1
     - west
     - spine stream from input port N carries an event this cycle
   * - ``in0_data`` .. ``in3_data``
     - in
     - 32
     - west
     - the event, in input format
   * - ``in0_late`` .. ``in3_late``
     - in
     - 1
     - west
     - the event is already late in this cycle
   * - ``in0_credit`` .. ``in3_credit``
     - out
     - 1
     - west
     - one receive buffer entry of stream N freed
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[10:0]``, ``cfg_wdata[31:0]``,
       ``cfg_wmask[1:0]``
     - in
     -
     - west
     - configuration request, one cycle per request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     -
     - west
     - configuration answer, one cycle
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``,
       ``bist_pattern[1:0]``, ``bist_clear``
     - in
     -
     - west
     - BIST command bus
   * - ``bist_fail[1:0]``
     - out
     - 2
     - west
     - sticky fail of translation SRAM 1 and 0
   * - ``idle``
     - out
     - 1
     - west
     - receive buffers and translation pipeline empty and no table access in
       the previous cycle (registered), low in reset and in the first cycle
       after it
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - west
     - test controls
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2
     - west
     - the partition's two scan chains
   * - ``link_valid``, ``link_data[31:0]``
     - out
     -
     - east
     - outbound link
   * - ``link_ready``
     - in
     - 1
     - east
     - outbound link

Spine streams use credits. Each stream has a receive buffer of three entries.
The top holds three credits per stream after reset, spends one for each event it
sends and regains one for each cycle in which ``inN_credit`` is high. An event
is sent only with a credit in hand, so a receive buffer never overflows.

Configuration requests. ``cfg_req`` is high for one cycle with the other request
signals valid. The partition answers with ``cfg_ack`` high for one cycle, with
``cfg_rdata`` valid for a read. ``cfg_rdata`` is zero in every other cycle, and
after a write acknowledge, since the top ORs the four partitions' answers onto
one bus. Only one request is
outstanding at a time. ``cfg_addr[10]`` = 0 selects the translation table
(``cfg_addr[9]`` the SRAM, ``cfg_addr[8:0]`` the word, ``cfg_wmask`` the
halfwords written); ``cfg_addr[10]`` = 1 selects the link registers by
``cfg_addr[1:0]`` (0 ``LATE_DROPS``, 1 ``SENT``, 2 ``QUEUE_LEVEL``). Index 3
reads zero and ignores writes. A register request is served in the cycle after
``cfg_req``, and ``cfg_ack`` follows one cycle later. A table access takes its
SRAM in the second cycle after ``cfg_req``, and ``cfg_ack`` follows one cycle
later for a write and three cycles later for a read. A read or write request of
a counter clears it in the serving cycle. A read answers with the count held in
that cycle and keeps the events that reach the count at its end. A write
discards both.

BIST commands. The command bus is registered at the partition edge and at the
collar, and the collar drives the macros' BIST ports from its registers.
``bist_pattern`` gives the data written and expected: bit 1 selects the
alternating background, which alternates over the whole word (``0x55555555``
for bit 0 = 0, ``0xAAAAAAAA`` for bit 0 = 1), and with bit 1 = 0 the data is
solid zeros or ones by bit 0. Every BIST read is compared, and a mismatch sets
that macro's sticky fail bit. ``bist_clear`` clears the fail bits.
