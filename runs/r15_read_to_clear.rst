r15: read-to-clear counters in metal only
==========================================

Release 1.2 makes ``LATE_DROPS``, ``SENT`` and ``UNROUTED[N]`` read-to-clear
(interface note, *Counters*) on the layout of release 1.1. The RTL change is
``eco/read_to_clear_rtl.patch`` on the frozen RTL of commit 206fb11, and the
testbench change ``eco/read_to_clear_bench.patch``. This run derived the
change lists, applied them in the working build and ran the checks of the
change. The release run from a clean checkout is r16.

Start and views
---------------

The ECO stage was split into the routed repair, which writes the start
database ``10_eco_start``, and the change list. Each level's start is also
taken through finish with no list into ``build/LEVEL/start/``, and the top is
laid out up to its change list against the views written from the
partition's start. With empty lists the new flow rebuilt both levels from the
floorplan on, and both the start and the final layouts were bit-identical to
release 1.1::

    cd build && sha1sum --check --strict eco/release_1.1/layout.sha1
    barito_link/start/final.def: OK
    barito_link/start/final.gds: OK
    barito_er/start/final.def: OK
    barito_er/start/final.gds: OK

With one sum changed, ``make check-start`` stopped with ``1 computed checksum
did NOT match``.

Derivation
----------

The patched RTL was synthesized (``build/LEVEL/release/1_synth.v``) and the
counters' next-state cones were traced in the routed netlists of release 1.1.

- Partition. ``write_q`` enters the counters only through the three gates that
  form the clear terms (``_15391_`` AND3 and ``_15385_`` NAND3 for
  ``LATE_DROPS``, ``_15194_`` AND4 for ``SENT``). Their ``write_q`` pin takes
  the term's first input (``_04167_``, request and ``address_q[10]``), so any
  register access of the offset clears. An increment can set only bits 1:0 of
  ``LATE_DROPS`` and bit 0 of ``SENT``. Their flip-flops now take the
  increment while a read clears, through an A21O and two MUX2 spares, and a
  NOR2 and an A21O spare form the two read clears (clear term and not
  ``write_q``).
- Top. The read data of ``UNROUTED[N]`` already comes from the count before
  its clear (``_04145_`` and its like feed the read multiplexer), so only the
  clear changes. Each counter's clear enable is a NAND2 of the index decode
  and the top write (``_04443_``), and takes ``top_access`` (``_01440_``)
  instead. Four rewires, no spare.

Before the layout, the edited netlists were simulated on 4,096 random states
(address bits biased to the register blocks) against the patched RTL's next
state::

    barito_link: 11582 sequential inputs and outputs, 64 counter inputs (64 changed), 0 mismatches
    barito_er: 9076 sequential inputs and outputs, 128 counter inputs (128 changed), 0 mismatches

The first list took ``SENT``'s increment from ``u_cfg.sent_increment`` and
added 536 um to that net, since its flip-flop stands 640 um from the counter.
The list now takes ``net268``, the increment's buffered copy beside the
counter.

Result
------

ECO stage reports::

    barito_link 10_eco change list eco/barito_link.txt, 48 entries
    barito_link 10_eco rewiring only, no antenna repair
    barito_link 10_eco repaired setup slow wns   0.265 tns    0.000 hold fast wns   0.055 tns    0.000 markers 0
    barito_link 10_eco edited   setup slow wns   0.283 tns    0.000 hold fast wns   0.054 tns    0.000 markers 0
    barito_link 10_eco edit resized 0, added 0, removed 0, moved 0
    barito_link 10_eco antenna violations 0
    barito_er 10_eco change list eco/barito_er.txt, 8 entries
    barito_er 10_eco edited   setup slow wns   0.343 tns    0.000 hold fast wns   0.084 tns    0.000 markers 0
    barito_er 10_eco edit resized 0, added 0, removed 0, moved 0

``make eco-report``: 20 nets changed in the partition with 1,391 um of wire
added, 5 spares used (155 left), and 2 nets at the top with 85 um, no spare
used. The specification lists the spares (section *Spare cells*).

The sign-off's checks of the change, run with ``--only`` on the working build::

    PASS  frozen       9 of 9 items passed      (barito_link_eco)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=20
    PASS  frozen       11 of 11 items passed    (barito_er_eco)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2
    PASS  equiv        6 of 6 items passed      (both levels, against the patched RTL's synthesis)
    PASS  rtl          6 of 6 items passed      (both levels, against the patched RTL)

The partition's logic, layout, deck and timing checks passed the same way
(23 checks, setup +0.429 ns, hold +0.068 ns). ``make mask-layers`` found
Metal1 to Metal5 and Via1 to Via4 changed at both levels and every other
layer equal. Flat timing gave setup +0.489 ns and hold +0.054 ns.

The first timed run failed its two ``events`` lines: the outbound events and
the counter reads were equal, but the simulators wrote the two processes'
lines of one time step in a different order. The comparison now takes the
two apart, and a changed counter value fails it. All ten timed lines then
passed, with 435 outbound events and 108 counter reads equal to the RTL run
at both corners.

The first frozen run could not read the start database
(``incompatible database schema revision 0.139 > 0.129``): the sign-off's
layout tool is older than the flow's. The tables now start from the start
layout's DEF.

Testbench
---------

The bench of release 1.2 (``eco/read_to_clear_bench.patch``) judges every
counter read of every run against the *Counters* boundaries, and adds the run
``counters``: reads during traffic with every link at its full rate, whose sums
must equal the bench's own counts after the drain, one cycle with three late
drops at ``u_link0``, 24 boundary cases, back-to-back reads and clearing
writes in traffic. All twelve runs passed on release 1.2 in the RTL
simulator, and ``counters``, ``random`` and ``table`` also with seeds 2 to 11.
On the unpatched RTL ``counters``, ``table``, ``random`` and ``bist_traffic``
failed, for example::

    ERROR cycle 662: SENT[0] reads 171, expected 3 (data phase ended in cycle 662)
    ERROR cycle 2998: SENT[0] reads 168, expected 1

The queue-order assertion stopped ``expiry``, ``counters`` and ``workload`` on
a copy of the queue with one term swapped (``late entries 0111…110 leave an
on-time or empty entry ahead of a late one``). ``make check-eco-mutants``
killed all 15 mutants of the changed RTL lines (at commit 72aca34), every one
by ``counters``, and failed with a comment-only mutant planted as a survivor.
The sign-off's ``design`` and ``bench`` passed at both levels with twelve runs.

The bench accepts either of two cycles for a withdrawal, and checks reads of
``LATE_DROPS`` and ``UNROUTED`` during traffic against ranges, since head drops
and stalls are not seen at the ports. They are exact after a drain.

Release 1.1 from the same commit
--------------------------------

``make layout RELEASE=1.1`` in a copy of the build, with the empty lists of
``eco/release_1.1/``, gave the DEF and GDS of release 1.1 at both levels
(the sums of ``eco/release_1.1/layout.sha1``).

Make
----

A sign-off rehearsal (``make signoff SIGNOFF_FLAGS=--record``, which wrote the
figures of ``barito_link_eco`` and ``barito_er_eco`` to ``runs/signoff.csv``)
gave SIGNOFF PASS at both levels::

    SIGNOFF PASS barito_link_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS barito_er_eco: 31 passed; not applicable: rebuilt, faults, record

Its assembly step then failed: ``report.json is older than
build/barito_er/final.odb``. Make had laid out the top again from its
floorplan in the flat step, with identical results, because the start layout
was a pattern rule, which make remade at every run although its inputs were
older. The start layouts are now explicit rules, and a second ``make layout``
runs nothing. The rehearsal was stopped during its timed step. CI at commit
bcae61b had failed its target check for a like reason: the top's placed
report read the changed partition's views, which CI does not build. Reports
ahead of the change list now read the start views.

Not done here: the whole sign-off, which is run r16.
