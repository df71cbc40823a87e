Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it. They worked concrete cases through the plan and reported only
faults that they could show. A second review of the plan, also by reading
alone, added cases S1 to S5. Every fault below is fixed in the specification
(*Barito-ER specification* and *Barito-ER interface*), and each row names the
testbench run or flow check that covers it. Runs are named by their plusargs
(``+test=NAME``), and flow checks by their make target.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An event waits in a link output register with ``link_ready`` low. The
       time base advances at the edge that starts the next cycle, the event is
       late in that cycle, and the neighbour still takes it.
     - high
     - The partition receives ``time_next`` and loads ``link_valid`` with the
       lateness of the next cycle, so a held event is withdrawn and counted.
     - ``expiry``: held events expire at ``TIME_DIV`` 0 and 6, in every phase
       of the tick
   * - R2
     - A low-class event starved in a receive buffer for more than 2,048 ticks
       reads as on time again and is sent long after its deadline.
     - high
     - Every event register keeps a sticky late bit. Late events are dropped
       at insertion at the latest.
     - ``starve``: a starved event behind class-3 floods for over 2,048 ticks
       is dropped and counted
   * - R3
     - BIST started while an event is in an input unit reads the routing SRAM
       in the guard cycle, lookups read March data, and AHB table writes are
       lost while answered OKAY.
     - high
     - Ports disabled at the start, pipelines drained, guard cycles kept,
       table accesses answered with ERROR, ports left disabled after the run.
     - ``bist_traffic`` and ``bist_fault``: starts in mid-traffic with table
       accesses in flight; the macro models assert the guard cycles
   * - R4
     - A ``time_sync`` load moves ``now`` back, so a late entry sits at the
       tail and the next insert overwrites it.
     - high
     - The time base never steps. Corrections are slewed by one tick per
       cycle.
     - ``timesync``: corrections of 1, 10, 1,800 and 2,100 ticks both ways in
       mid-traffic
   * - R5
     - With the partitions re-timing the reset later than the top, an AHB read
       in the first cycle after reset reaches a partition still in reset and
       the bus hangs.
     - medium
     - Every register of the fabric leaves reset on the same edge, through the
       same number of synchronizer stages.
     - ``reset``: AHB access to each partition in the first cycle after reset
   * - R6
     - Late entries at the head of a full queue take the link's slots, and the
       link sends almost nothing.
     - high
     - The link output register always loads the earliest on-time entry. Late
       entries leave separately without taking the link's slot.
     - ``workload``: ``link_cycles_per_event`` 2.0 with events going late in
       the queue
   * - R7
     - An AHB table read while a lookup is stalled either overwrites the
       stalled lookup's data or waits for the spine.
     - medium
     - Each SRAM has its own AHB read register, and a lookup is issued only
       when its capture register can load.
     - ``table``: table reads and writes under back-pressure, wait states
       bounded by an assertion
   * - R8
     - One launch register per input, released only when every copy is taken,
       makes links reach only 2.03 cycles per event under random traffic.
     - medium
     - Sixteen streams with their own launch registers. Random traffic is
       reported apart.
     - ``workload`` and ``random`` (``random_cycles_per_event``)
   * - R9
     - Two-entry receive buffers against a three-cycle ready loop lose an
       event when the arbiter stalls.
     - high
     - Three-entry receive buffers with credits.
     - ``table``: one stream at one event per cycle with arbiter stalls of
       one and two cycles
   * - R10
     - The planned outline leaves the top at 45.7% utilization.
     - medium
     - The partition shape is solved with both utilizations from each
       synthesis.
     - ``make check-targets``: both levels at 53% within one point
   * - S1
     - A correction slews to a fixed preset, so a die that was behind stays
       behind and a die that was ahead stops its time.
     - high
     - ``time_sync`` stores the signed error from the preset and slews it
       away, so the die ends on the running wafer time. A second
       ``time_sync`` replaces the remainder.
     - ``timesync``: ``TIME_NOW`` checked against the testbench's wafer time
       after each correction, and a second mark during a correction
   * - S2
     - A solid background cannot find a short between two bits of one word.
     - medium
     - March C- runs first on the alternating background, then on the solid
       one. The run takes 10,259 cycles.
     - ``bist_fault``: two shorted bits of one translation SRAM are reported
       for that macro
   * - S3
     - BIST can start while an event is still on the spine, because only the
       lookup and translation pipelines are checked.
     - high
     - The drain condition covers input buffers, launch registers, credits,
       receive buffers and table accesses, and must hold for eight cycles.
     - ``bist_traffic``: an event accepted in the cycle before the start is
       delivered intact
   * - S4
     - Software can enable the ports during a run, and events are then routed
       by March data.
     - high
     - ``PORT_ENABLE`` is held at zero during a run and writes to it get
       ERROR.
     - ``bist_traffic``: start from ``bist_start``, then a ``PORT_ENABLE``
       write
   * - S5
     - An AHB write taken during reset is lost and answered with OKAY.
     - medium
     - ``ahb_hreadyout`` is low in reset and the pending data phase ends with
       ERROR after release.
     - ``reset``: a second slave owns the data phase while the fabric is in
       reset

Closure review
--------------

The signed-off design of run r06 was read again as a block owner's hand-off,
against the requirements and the hand-off that they ask for. Cases C1 to C6
came from that reading. Each is fixed or answered in the specification, and
each row names the run or check that covers it. The runs are described in
*Runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - As placed, the fabric held 94,473 cells against the specification's
       76,500, because the queue depth had been set against the synthesized
       count.
     - medium
     - ``QUEUE_DEPTH`` is 43, the depth whose placed total came nearest
       76,500 in clean layouts at 40, 42, 43 and 48. The RTL freeze moves to
       that commit.
     - runs r08 (placed counts) and r09 (the signed-off layout), and ``table``,
       ``expiry`` and ``reset``, which fill each queue to exactly 43
   * - C2
     - The worst paths of the signed-off run are not in the run records, so
       the margins cannot be judged without a rerun.
     - low
     - The sign-off record lists the five worst setup paths at the slow corner
       and the worst hold paths at the fast corner of each level.
     - run r09
   * - C3
     - The top's global route exceeds the adjusted capacity on about 2,800
       gcell edges in the west strip.
     - medium
     - The partition's west pins stand in stream order, input 0 to the north.
       The overflow left sits beside the two middle routing SRAMs, where the
       streams that cross the middle of the column pass.
     - runs r08 and r09, and ``doc/congestion_barito_er.png`` (``make pictures``);
       at release 2.0 the top's guides come from OpenROAD's global route,
       with no overflow (runs r23 and r24)
   * - C4
     - Modes ``func`` and ``bist`` read the same constraints and time the same
       paths.
     - low
     - No pin is constant in either mode, and the macros' views give
       ``A_BIST_EN`` no arc, so no case analysis applies. The specification
       says so in *Clocks and modes*.
     - sign-off slack in both modes (run r09)
   * - C5
     - The partition's grid joins Metal1 straight to TopMetal1 and has Metal5
       straps only over the SRAMs, where the requirements place it on Metal5
       and TopMetal1.
     - low
     - Kept as built, with the reason and the failed trial of Metal5 straps
       over the core in *Power grid* of the specification.
     - the Metal5 trial (run r08), sign-off grid and IR checks and ``make ir-assembly`` (run r09)
   * - C6
     - Each level's IR drop takes all of its straps as ideal sources, which
       the top provides to a partition only where its TopMetal2 straps cross.
     - medium
     - ``make ir-assembly`` solves each partition instance fed only at those
       crossings and adds the top's drop, against 3%.
     - ``make ir-assembly`` in ``make signoff`` (run r09)

Release 1.1 review
------------------

The release 1.0 hand-off was read again as a die team would take it into the
die and keep it there. Cases D1 to D7 came from that reading and from the work
on them. Each row names the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The requirements place the partition's grid on Metal5 and TopMetal1,
       and Metal5 carried straps only over the SRAMs after two trials had
       stopped in the grid generator.
     - high
     - The cause was found (a strap within Metal5's spacing of a rail takes
       all its via stacks), and the straps now lie midway between rails over
       the whole core (*Power grid*).
     - ``make check-targets`` (Metal5 straps of both nets across the core,
       seen failing on the 1.0 database), the sign-off's grid and IR checks
       (runs r12, r14)
   * - D2
     - The design held no spare cells, so a metal-only fix after tape-in
       could only rewire existing logic.
     - medium
     - Groups of eight spares with tied inputs at both levels, placed by rule
       and held by dont_touch, and change-list entries that make and remove
       nets (*Spare cells*).
     - stage reports count spares apart, ECO trial with back-out showing no
       cell added, moved or resized (run r11)
   * - D3
     - BIST and scan were never simulated with delays, so nothing showed that
       the constraints say what the hardware does across the floorplan.
     - high
     - SDF of each level and corner from the routed databases and the
       sign-off's parasitics, and timed runs of the assembled netlists with
       every timing check of the cell and SRAM models (*Barito-ER test
       access*).
     - ``make check-timed`` in ``make signoff`` and ``make
       check-timed-negative`` (runs r13, r14)
   * - D4
     - The die had timing views in func mode only, so its scan connections
       at 25 MHz could not be timed against the block.
     - low
     - Shift-mode views of both levels, one corner a session.
     - ``make handoff`` read-back of the shift views (run r14)
   * - D5
     - With several corners loaded, a view's fast corner takes the slow
       clock to output and hides hold misses at the top.
     - medium
     - Each timing view is written in a session that holds its corner alone
       (already so at release 1.0).
     - read-back's corner-order check, seen failing on a fast view copied
       from the slow one (run r10, and for the shift views r14)
   * - D6
     - The spares' outputs have no net, and flat timing counted them as
       drivers without parasitics and stopped.
     - low
     - Open outputs are counted apart, and a driver on a net without its
       wire still fails.
     - ``make flat-timing``, seen failing with one partition's parasitics
       left out (run r14)
   * - D7
     - The README called release 1.0 tagged, and the landed repository holds
       no tag.
     - low
     - Each release is named by its commit.
     - README

Release 1.2 review
------------------

Release 1.2 changes the register interface (read-to-clear counters) in metal
only. Cases E1 to E10 came from working the change through the interface
note, the frozen layout and the hand-off. Each row names the run or check
that covers it. The bench runs are those of release 1.2, from
``build/sources``. The change's own targets (``make check-start``, ``make
mask-layers``, ``make eco-report``) stand in the tree of release 1.2's commit,
which ``make release-1.2`` builds.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A poll takes a read and a clearing write, and every event counted
       between the two is lost.
     - high
     - Every read clears its counter (interface note, *Counters*).
     - run ``counters``: reads in traffic add up exactly to the bench's
       count after the drain, at every link and port
   * - E2
     - A read in the cycle of a counted event, or of up to three late drops
       in one cycle, loses the event or returns it twice.
     - high
     - A link read keeps the increment of its serving cycle, and the top's
       read returns the count with the event of its own cycle before the
       clear. The note gives the boundary cycles.
     - run ``counters``: 24 boundary cases at E−5/E−4 and E−1/E, back-to-back
       reads, one cycle with three drops at ``u_link0``; ``make
       check-eco-mutants``, 15 of 15 mutants killed
   * - E3
     - A clearing write beside a read, or during traffic, discards the wrong
       events.
     - medium
     - Write boundaries and the read-then-write and write-then-read outcomes
       in *Where requests meet*.
     - runs ``counters`` and ``table``
   * - E4
     - The search for the first on-time entry and the drop at the head rely on
       the late entries forming one run at the queue's head, and nothing
       asserted it.
     - medium
     - An assertion on the queue's state, bound into every partition.
     - every run of ``make sim`` (in ``make signoff``), seen failing on a
       queue copy with one term swapped; the sign-off's bench may not look
       inside the design, so it does not carry the assertion
   * - E5
     - A change list at the partition rebuilds the partition's views, and
       the top would be laid out again from its floorplan against them and
       lose its frozen start.
     - high
     - The top is laid out up to its change list against the views of the
       partition's start layout, and signed off against the changed
       partition's views.
     - ``make check-start``: both start layouts bit-identical to release 1.1
       (run r14), the changed partition's abstract equal to the start's
   * - E6
     - Antenna repair after a rerouted net adds a diode, which changes the
       base layers of a metal-only change.
     - medium
     - A list that only rewires pins gets no antenna repair, and an antenna
       violation stops the stage.
     - ECO stage report (0 antenna violations), the sign-off's ``frozen``
       (base layers unchanged) and ``antenna``
   * - E7
     - The sign-off's layout tool cannot read the flow's databases, so a
       ``[frozen]`` table could not start from the repaired database.
     - low
     - The start is the start database taken through finish, read as DEF,
       which ``make check-start`` holds to release 1.1.
     - the sign-off's ``frozen`` at both levels (runs r15, r16)
   * - E8
     - Chip integration needs the mask layers that a change alters, and a
       comparison that lists nothing on a bad file would look like no change.
     - medium
     - ``make mask-layers`` compares each level's GDS with its start layout
       layer by layer, and fails on an unreadable file or an unnamed layer.
     - ``make mask-layers`` in ``make signoff``, seen failing on bad files and
       finding planted changes; list in the integration notes
   * - E9
     - The timed workload never read a counter, so the timed runs would not
       exercise the changed logic.
     - low
     - The workload reads every counter during and after its traffic, and its
       reads are compared with the RTL run.
     - ``make check-timed`` (108 counter reads equal at both corners, a
       changed value fails the line)
   * - E10
     - The die's pattern generation did not know which scan cells capture
       unknown SRAM data.
     - medium
     - The test-access note names the 640 scan cells by register, and how to
       mask them.
     - ``make timed-capture-registers`` (run r14 capture, and the capture of
       run r30 on run r31's netlists: 640 bits in 24 registers)

Release 2.0 review
------------------

Release 2.0 runs the fabric at 8.000 ns. The plan's section on the 125 MHz
grade was reviewed against the requirements in one pass, by reading alone,
and cases F1 to F4 came from it. Each row names the run or check that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A speed change loads a queue entry's late bit one cycle late, so an
       entry with key 0 and a step of 1 is sent in the cycle after it turned
       late. The bench fails, but a pending row that covers the whole bench
       lets the function checks, and CI, pass.
     - high
     - Every pending row names one failing item of a 2.0 configuration with
       its figure, or one of the project's own checks, and release 2.0 needs
       SIGNOFF PASS with no row.
     - ``make check-pending`` in CI, seen failing on each row of
       ``tests/cases/pending/bad.txt`` (a star row, a whole check, a row
       without a figure, a star item, a release 1.2 name); SIGNOFF PASS at
       both levels with an empty pending list (runs r24, r26 and r31)
   * - F2
     - The bench's clock defaults to 8.680 ns, so the workload gives the power
       run 92% of the 125 MHz toggle rate, and the timed runs never run at
       8.000 ns.
     - medium
     - The 2.0 design descriptions give every bench run ``+period_ns=8.0``,
       and the timed runs pass the same period.
     - the sign-off's ``design`` check and its power figure at
       ``period_ns=8``; every timed log names its period (``clock period
       8.000 ns``)
   * - F3
     - An insert register ahead of the link output register tests an event's
       lateness one cycle later, so an event whose deadline falls on that
       cycle's tick is dropped where release 1.2 sends it.
     - medium
     - No reserve cycle in 2.0. The sorted insert stays in one cycle, with
       the step of ``time_next`` brought in last, and the reference model is
       unchanged.
     - the locked runs ``latency``, ``expiry`` and ``counters`` on the 2.0
       RTL (``make sim``, the sign-off's ``bench``) and netlists (the
       sign-off's ``gatesim``); latency stays 10 cycles
   * - F4
     - Metal5 runs east to west and TopMetal1 carries the top's grid, so no
       north-south wire crosses a routing SRAM over the macro, and a Metal5
       lever frees none of the overflowed edges.
     - medium
     - A track budget of every SRAM row, and the SRAMs turned to R90, which
       leaves 187 um beside each instead of 142 um. Fences for the input
       units were tried and made it worse.
     - ``make track-budget``; runs r19 and r20 with the congestion pictures
       before and after. The overflow closed at run r23, when the top's
       guides came from OpenROAD's global route (run r24: no overflow)

Release 2.0 closure
-------------------

The plan's section on the closure of release 2.0 was reviewed against the
requirements and run r20 in one pass, by reading alone, and cases F5 to F9
came from it. Each row names the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F5
     - Two routing SRAMs stacked at each end of the strip put the inner ones
       at about y = 1,148 to 1,385 um and 289 to 526 um, inside the busy band,
       where the budget's margin is no better than that of the middle rows.
     - high
     - The answer buses, the strip's grid and the time base's copy came
       first. The SRAMs were not moved, since the outer ones already stand
       outside the band at both ends and no other place showed a gain. The
       budget names each row by the SRAM that it cuts.
     - ``make track-budget`` on each candidate and the global route after
       it (run r21); margins +111, +58, +62 and +156 of 494 tracks at the
       closure's layout and at the release layout (run r24). The global-route
       overflow closed at run r23 (``runs/r24_congestion_barito_er.png``)
   * - F6
     - Cases outside the design's testbench do not count under the release
       bars, where the testbench alone scores 25 of 30 at the partition, so
       a release that claimed the bars would rest on cases they exclude.
     - high
     - Every case is in the design's testbench, and no sign-off
       configuration lists ``[[extra_bench]]``, so the ordinary run and the
       release bars judge the same testbench. Release 2.0's bars failed at
       the partition on the testbench's mutant figure (run r24).
     - the one bench (run r25) and ``signoff run --release`` of each level on
       the release layout (run r26): SIGNOFF PASS at both, with 29 of 30 and
       19 of 20 at the partition and 27 of 30 and 19 of 20 at the top. At
       release 2.3 the cases of release 2.2's second bench moved into the
       testbench, and ``signoff run --release`` gave SIGNOFF PASS at both
       levels with 29 of 30 and 20 of 20 at the partition and 27 of 30 and 20
       of 20 at the top (run r32), and at release 2.4 with 30 of 30 and 20 of
       20 and 28 of 30 and 20 of 20 (run r33)
   * - F7
     - Removing ``link_next`` gives back about 0.5 ns on the ``time_sync``
       path into ``next`` as well as 0.15 ns into the partitions.
     - high
     - ``link_next`` was removed last, after placed timing of both paths at
       the slow corner showed them positive.
     - placed timing of both paths (run r21): time base into the partitions
       +0.770 ns against +2.328 ns with the copy, ``time_sync`` into ``next``
       +0.839 ns against +1.305 ns; the routed top's worst path is
       ``u_time_base.next`` into ``u_link3/time_next``
   * - F8
     - With shared answer buses the slave's inputs shrink and a partition's
       answer is zero outside its read answer, so the proof of the slave at
       its own ports against release 1.2's has no ports to match.
     - medium
     - A proof at the top's AHB-Lite pins with the slave, the partitions'
       configuration ports and the routing tables' read registers inside the
       cut and the SRAMs' read data as shared inputs.
     - ``make check-release-answers`` (bounded to 16 cycles and induction at
       depth 4, 117 assertions, seen failing on a held answer), and the bench's
       ``table``, ``counters``, ``reset`` and ``bist_traffic`` runs
   * - F9
     - Survivor 8 (the partition's reset synchronizer released one cycle
       early) is no key case. In that cycle the partition's inputs still carry
       the top's reset values, and no port shows it.
     - low
     - Listed as a survivor that no port can show, by reading the RTL, as are
       the other survivors of both draws: the partition's control 110 (the
       BIST collar's read without its enables, which the top's controller
       never drives) and the top's 1, 12, 14 and control 98. The queue cases
       went into the design's own bench.
     - the reasons in ``tests/cases/bench_mutants/survivors.txt``, ``make
       check-bench-mutants`` (a sed mutant of each held to its verdict), and
       the sign-off's mutant report (runs r26 and r32). Since release 2.3 the
       synchronizer released one cycle early (partition 8, top 14), the
       launch stream's idle with one credit left (top 1) and bit 5 of the
       input unit's lateness difference (top 28) rest on proofs of our own
       (``make check-survivor-proofs``, each seen failing on a change that
       shows), the first in func mode from one reset, and survivor 1 also on
       a bound check over every testbench run. At release 2.4 the
       synchronizer takes the reset at an edge, and the testbench's reset run
       kills the early release (run r33), so its proof was removed

Release 2.2: power recovery
---------------------------

Release 2.2 cuts the power of the sustained workload by a fifth. The plan's
section on it was reviewed against the requirements in one pass, by reading
alone, and found four faults, cases P1 to P4. Each row names the run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - In the ring queue, head at entry 5 and entries 5, 6 and 7 with keys
       10, 20 and 30. The link register takes entry 5 while key 7 is
       inserted. By separate rules the head advances to 6, the insertion
       moves 5, 6 and 7 into 6, 7 and 8, and key 7 goes into entry 5, so the
       new head holds key 10, which is sent twice. With head 41, entries 41
       and 42 late, and entry 0 (key 6) taken while key 4 is inserted, the
       run and the insertion both write entry 0, and entry 1 receives key 6
       again.
     - high
     - A take and an insertion are one step, defined in the specification
       (section *Power*). A new event that turns late at the insertion edge
       keeps the head. Otherwise the head advances as for the take, and the
       new event's slot is counted after the removal.
     - both cases in the ring proof of run r29, and the specification's
       definition. The ring was left out for its power (run r28).
   * - P2
     - A gated group whose flops still hold through ``if (load)`` is
       unchanged by a mutant that widens the gate's enable (``write &
       select`` to ``write | select``), so no test can kill it.
     - medium
     - Flops under a gate load at every gated edge and keep no hold of their
       own, and the counters change at every gated edge. The BIST controller
       stays ungated.
     - ``make check-gate-mutants`` (102 cases, survivors with their reasons
       in ``tests/cases/gate_mutants/survivors.txt``), ``make
       check-bench-mutants``, the sign-off's mutant draw at both levels, and
       the testbench's cases for the survivors that a port shows:
       ``preset_kept`` (TIME_PRESET reloaded by other writes),
       ``bist_drain`` (the BIST drain with a translation read), ``late_run``
       (entry 7 of the head mux, sign-off survivor 29) and ``bist_event``
       (link 0's idle, survivor 13), which the release bars count since
       release 2.3 (run r32)
   * - P3
     - Four partitions at 12.0 mW leave 58.0 - 48.0 = 10.0 mW for the top, a
       3.5 mW cut from 13.5 mW, where the top's levers gave 3 mW.
     - medium
     - Goals of 12.0 mW for the partition and 58.6 mW for the assembly, a
       fifth below release 2.1 at each level. The top keeps 10.6 mW, and the
       clock tree is the margin.
     - the sign-off's power figure at both levels with the breakdown by unit
       (``make power-table``), run r27 for release 2.1 and run r31 for
       release 2.2 (11.250 mW and 52.059 mW)
   * - P4
     - Ring entry (head + j) mod depth and release 2.1's entry j are
       different flops, so release 2.1's miter does not close by plain
       induction. The head first wraps after 43 advances, so a short bounded
       check never reaches the wrap.
     - medium
     - The induction takes the ring's state mapping as its invariant at
       small depths, the bounded check runs at the full depth from reset,
       and the proof must fail on a mutant that breaks the wrap.
     - the ring proof of run r29: complete at 5 entries; at 7 entries the
       mapping holds under release 2.1's invariants, whose own proof did
       not finish in 5,400 s; the bounded check at 43 entries reached 6
       cycles, short of the wrap, so neither is a pass; the wrap mutant
       fails. The ring was left out (run r28).

Release 2.4: reset at a clock edge
----------------------------------

Release 2.4 takes the reset at a clock edge in func and bist, so that no SRAM
input moves between edges, and answers an IDLE or BUSY in the first cycle
after release with a zero-wait OKAY. The changed sections of the
specification, the interface and the integration notes were reviewed against
the requirements in one pass, by reading alone, and found cases Q1 to Q11.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - A master parks an IDLE on the fabric (``ahb_hsel`` high) when the
       fabric enters reset. The reset holds the bus with ``ahb_hreadyout`` low
       for its whole length, and after release the IDLE's data phase ends with
       ERROR, although IDLE gets a zero-wait OKAY.
     - medium
     - None in this release, which keeps the reset outputs of release 2.3.
       The interface states the outcome (section *AHB-Lite slave*).
     - the interface's *Reset* paragraph; listed as a weakness in the README
   * - Q2
     - The first ERROR cycle (``ahb_hreadyout`` low, ``ahb_hresp`` high) lasts
       from reset entry through the first cycle after release, two cycles or
       more, where AHB-Lite's ERROR has one.
     - medium
     - None in this release, as for Q1. The interface states it.
     - the interface's *Reset* paragraph; listed as a weakness in the README
   * - Q3
     - The paths from the synchronizers' last stages through the registers'
       clears are not timed, since the timer leaves clear arcs out. The
       lookup issue behind the cleared registers reached ``A_MEN`` of
       ``u_input1`` 1.28 ns after the next setup point, and ``bist_done`` its
       pin 0.41 ns late.
     - high
     - Registers that sample the synchronizer's next value hold the SRAM
       enables and the BIST pins low from the reset edge on, and flat timing
       times the reset assertion.
     - ``make flat-timing`` (reset assertion lines, seen failing at -1.283 ns
       without the hold registers) and ``make check-reset-cut`` (run r33)
   * - Q4
     - The partition's ``rst_n`` has no budget in the plan, so "every register
       on the same edge" rests on an untimed path.
     - medium
     - ``rst_n`` is listed with the partition inputs of 2.6 ns, which its
       constraints already give.
     - the sign-off's slack and sdc checks at the partition
   * - Q5
     - A pulse low at two edges has no "fourth edge at which rst_n is low",
       yet resets the fabric for two cycles.
     - medium
     - The documents count the fourth edge from the first that samples
       ``rst_n`` low, and give the reset's length in cycles.
     - the testbench's ``reset_entry_one_edge`` and ``reset_entry_long``
       cases (run ``reset``)
   * - Q6
     - A reset during a BIST run drops ``A_BIST_EN`` just after an access, and
       the documents do not give the tables' state.
     - medium
     - The interface states that the run stops, every table word is
       undefined and ``BIST_STATUS`` reads zero.
     - the interface's *Where requests meet*; the testbench's
       ``bist_reset_edges`` case (run ``bist``): ``bist_start`` in cycle R
       and a reset taken at each edge that ends cycles R + 1 to R + 24 and
       R + 10,247 to R + 10,261 (``bist_done`` first high in R + 10,260),
       under the SRAM model's March checks
   * - Q7
     - After scan shift the synchronizers hold pattern bits, and a fall of
       ``test_mode`` with ``rst_n`` high can leave the units in and out of
       reset on different edges.
     - medium
     - The test-access note asks for a reset across two edges before
       ``test_mode`` falls.
     - the test-access note alone; no run leaves scan without such a reset
       and checks the outcome
   * - Q8
     - "Every access ends within 16 cycles" fails for an access cut by a long
       reset.
     - low
     - The bound is for accesses that no reset cuts.
     - the interface
   * - Q9
     - The row "first cycle after reset release" says address phases are
       taken, which holds only with ``ahb_hready`` high.
     - low
     - The row says so.
     - the testbench's first-cycle cases (run ``reset``)
   * - Q10
     - The outcome of a table write cut by a reset rests on an "SRAM cycle"
       that the interface does not give.
     - low
     - The row gives the old or the new value, and no other entry changed.
     - the testbench's cut-write sweeps (run ``reset``) and ``make
       check-reset-cut``
   * - Q11
     - At power-up the outputs are undefined until the fourth edge with
       ``rst_n`` low, where an asynchronous reset defined them at once.
     - low
     - The integration notes state it.
     - the four-state check, which judges from that cycle
