r21: closure of release 2.0
===========================

Run r20 left three items of the plan open: the partition's mutant bar (25 of
30), the top's global-route overflow (2,435 gcell edges) and the port-register
clocks of the two levels (0.230 ns from their joint mean). This record gives
the layouts and checks that closed or narrowed them, each at its own commit.
Every layout here was built by ``make layout`` at four threads, and the layout
of the last commit was built again at eight threads from an empty build folder
with identical reports.

Port-register clocks
--------------------

Flat timing of run r20 put the top's port registers at 2.154 ns and the
partitions' at 1.941 ns at the slow corner. The partition's clock pins were
clocked at 0.61 ns, and its registers sit 1.32 ns behind the pin. At the clock
tree stage the top registers' mean read 1.968 ns, which is what the tree builder
balanced the pins to with the insertion of the partition's slow view. After
extraction it read 2.155 ns. The estimate at placement is 0.19 ns short on the
top's long tree, and the pins, short of tree, keep their estimate.

The routed top now adds buffers in front of each partition clock pin until the
partition's registers' mean, taken from its slow view session at the pin's
extracted slew, meets the top's (commit d5ae50f, specification, *Partition
clock pins*). On run r20's layout:

::

    barito_er 10_eco round 1 partition clock u_link0/clk through 0 buffers: arrival 0.612 ns, slew 0.065 ns, registers' mean 1.934 against the top's 2.156 ns
    barito_er 10_eco round 2 partition clock u_link0/clk through 1 buffers: arrival 0.781 ns, slew 0.104 ns, registers' mean 2.126 against the top's 2.156 ns
    port clocks slow both      skew  0.115 ns, furthest  0.076 ns from the joint mean  2.134 ns
    port clocks fast both      skew  0.082 ns, furthest  0.042 ns from the joint mean  0.871 ns

Flat setup went from +0.376 to +0.489 ns and hold from +0.058 to +0.070 ns.
The first attempt took the partition's insertion at an ideal clock pin and its
buffer delays unrouted, and overshot to 0.136 ns the other way. The slews and
the rounds with routing came from that.

At the closure's layout the top's tree has less insertion (1.588 ns), the
partitions' registers stand 0.07 to 0.08 ns after the top's, and no buffer is
added, since buffers can only delay a pin. Flat timing reads 0.094 ns at the
slow corner and 0.076 ns at the fast one.

Mutant bar
----------

The second testbench (``tests/extra_bench``, ``[[extra_bench]]`` in both 2.0
configurations, commits 669aac6 to 90a66b8) was written from the
specification and the interface note, and checks every link in every cycle
against a cycle model of the time base, the queue and the link output
register. Its six runs take about 0.25 s in Verilator. ``make
check-extra-bench`` judged 24 mutant cases: every port-visible survivor of
``make check-eco-mutants`` (15) and the sign-off's survivors 17, 19, 22 and 24,
the top's 27 and release 1.2's entry-25 survivor are killed. Three mutants of
the top's draw are listed with the reason that no case shows them (1, 12 and
98), and that reading is not proved. The reset synchronizer's survivors (8 at
the partition, 14 at the top) are listed as no port shows them (review F9).

The sign-off's mutant check with both benches at the closure's RTL (``--only
mutants,coverage``, commit c2fec04)::

    barito_link_125 all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    barito_link_125 control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

By the design's own bench alone the partition scores 83.3%, which is what binds
under ``--release`` (review F6). The pending row of the partition's mutant bar
was removed.

West strip
----------

Each lever was judged on the track budget and then at the top's global route.
Overflow is the router's last count of gcell edges over the adjusted capacity,
and the tracks by which they exceed it.

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - tracks at each row
     - margins, rows 0 to 3
     - overflow
   * - run r20
     - 0f5af47
     - 473
     - +47, +2, -23, +124
     - 2,435 edges, 4,779 tracks
   * - TopMetal1 straps over the strip only near its ends
     - dacb664
     - 491
     - +73, +14, -2, +138
     - 2,028, 3,738
   * - and the answer buses
     - de4a6cf
     - 494
     - +79, +26, -29, +147
     - 1,606, 2,811
   * - and ``time_next`` from the time base's ``next``
     - 65ce036
     - 494
     - +93, +29, +38, +154
     - 1,444, 2,216
   * - and cells left driving nothing removed after repair
     - 44c70f7
     - 494
     - +93, +29, +38, +154
     - 1,254, 1,687
   * - and the answer chains' links held from repair
     - c2fec04
     - 494
     - +111, +58, +62, +156
     - 1,982, 2,278

Two trials on 44c70f7 were not taken: the west pair of the strip's straps
removed as well (500 tracks, margins +86, +38, +58, +168, overflow 1,355 edges,
and the rails beside the SRAMs fed from one end), and a placement density of
0.56 in place of 0.62 (overflow 1,828 edges, row 2 at -4). The SRAMs were not
moved (review F5).

The answer chains are only shared once their links are held. Without that,
placement's repair folded each bit back into one gate that all four answers ran
to (the budget's configuration nets stayed at 192, 174 and 124 in the three
northern rows). Held, the budget gains 18 to 29 tracks a row, and every row
keeps at least 11% of its tracks in hand, but the overflow rose from 1,254 to
1,982 edges. The release keeps the held links, which the specification's
design asks for, and the overflow is open.

The overflow does not follow the budget. Between these layouts it moved
between 1,254 and 2,028 edges while the worst margin moved from -29 to +62,
and every overflowed edge lies within its unadjusted tracks. It sits beside
``u_input1`` and ``u_input2``, in the gap between the SRAM and the partitions,
where the input units' and launch registers' cells take Metal2 for their pins
against the router's reserve of 65% of Metal2. The detailed router cleared it
in every layout (0 markers). The congestion maps before and after are
``r21_congestion_r20.png`` (run r20's layout) and
``r21_congestion_closure.png`` (the closure's layout, drawn by ``make
pictures``).

Timing of the time base
-----------------------

Removing the partitions' copy of ``time_next`` (review F7) was judged at
placement, at the slow corner, with ideal clocks:

::

    with link_next      time base to partitions +2.328 ns   time_sync into next +1.305 ns
    without link_next   time base to partitions +0.770 ns   time_sync into next +0.839 ns

At the closure's layout the top's worst path is ``u_time_base.next[3]`` into
``u_link3/time_next[3]`` at +0.166 ns (flow, slow corner), and flat timing
reads +0.166 ns setup and +0.038 ns hold.

Answer path proof
-----------------

``make check-release-cycles`` passed on the RTL of commit 65ce036 (tree of commit c2fec04): the queue proof as in
run r20, the configuration answer path against release 1.2 (bounded to 16
cycles and induction at depth 4, 117 assertions over 365 output bits, the
mutant that holds an answer after its acknowledge failing on ``ahb_hrdata`` in
cycle 13) and the time base (65 of 65 cells). All twelve locked bench runs
passed at 8.000 ns with the queue-order assertion on the RTL of commit
65ce036. ``make check-eco-mutants`` judged 127 mutants of the lines that
release 2.0 changes on that RTL against the locked bench: 105 killed and 22
survivors, each listed (15 that a port shows, all killed by the second bench,
and 7 that no port shows). Two more cases of the partitions' ``time_next``
connections were added after run r22 (commit ab5c731), and the counters run
killed both.

Not done
--------

- The global-route overflow is not closed (target: none).
- The proof of the answer path assumes AHB-Lite's ``hready`` rule and one
  reset for the slave and the partitions, and its induction closes with
  written lemmas.
- The top's survivors 1, 12 and 98 are listed by reasoning alone.
