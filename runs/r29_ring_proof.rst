r29: proof of the ring queue
============================

The ring queue of commit 49b302f was proved against release 2.1's queue
(commit 293bbd7) at the queue's ports, in the style of the earlier release
proofs: both queues take the same inputs and every output is compared in
every cycle. The ring was then left out of the design on its power (run
r28), so ``make check-ring-queue`` takes it from that commit. The figures
below come from the runs on the ring's branch, and the 5-entry mapping and
the mutant were run again on commit f05f96c.

Ring entry ``(head + j) mod N`` and release 2.1's entry j are different
flops, so plain induction cannot work (review P4). The proof has four tasks:

- compare hints: equal deadlines give equal compare bits in both queues,
  checked with every register free, entry by entry and seen from the head,
- release 2.1's invariants on release 2.1's queue alone (valid entries from
  entry 0, late entries a run from the head, and the sort order),
- the state mapping by induction, with the hints and invariants assumed: a
  one-hot head, ring entry ``(head + j) mod N`` equal to entry j in its valid
  and late bits and, where valid, its data, and equal levels,
- covers from reset at 43 entries of the combined steps, and a bounded check
  of the ports from reset at 43 entries.

The arbiter's room check never lets an insertion reach a queue that holds 43
entries before the cycle, and the proof assumes that. Scan and test inputs
are held low.

==============================  =======  ===================================
task                            entries  result
==============================  =======  ===================================
hints, entry by entry           5, 7     pass, under 1 s each
hints, from the head            5, 7     pass, under 1 s each
state mapping, induction        5        pass in 7 s
state mapping, induction        7        pass in 40 s
release 2.1's invariants        5        pass in 66 s
release 2.1's invariants        7        no answer after 5,400 s, nor
                                         after 2,400 s split in parts:
                                         not a pass
covers of the combined steps    43       all 5 reached in 1,213 s; the
                                         second case of review P1 at cycle
                                         45, after the head's wrap
bounded check of the ports      43       frames 0 to 6 in 1,761 s, frame 7
                                         open at 2,400 s: not a pass
wrap-link mutant                5        fails on ``map_data`` of entry 2
                                         in 2 s, as it must
==============================  =======  ===================================

The proof is complete at 5 entries only. At 7 entries the mapping holds under
release 2.1's invariants, but those invariants were not proved there, and the
bounded check at 43 entries reached 6 cycles of the 45 that wrap the ring and
the 90 that fill it at the wrap. We record both as unfinished.

Combined step. The specification's rule, as the ring implements it: when the
new event turns late at the insertion edge it sorts ahead of the taken entry,
so the head stays, the new event takes its slot and the run entries from the
slot up to the taken entry move one place; otherwise the run moves and the
head advances as for the take, and the new event's slot is counted after the
removal. The case is the insert's own late term, with no OR over the entries.
The covers reached both cases of review P1 and a new event that sorts inside
the late run.

Ring mutants. Fifteen sed mutants of the ring's new terms ran against every
run of the testbench in the simulator, with the bound queue-order check: 12
were killed. ``head_reset_entry_one`` changes nothing at the ports, since the
ring looks the same from every entry. ``joined_run_never`` and
``joined_run_moves_whole_run`` need a take while an event that turns late is
inserted, which no run of the testbench builds. The 5-entry mapping fails on
both.

Size. The partition with the ring had 13,436 cells and 214,947.8 um2 at
synthesis, against release 2.1's 13,159 cells and 215,887.1 um2. The insert
path had 21 cells against 20.

Weakness found: a bound queue-order check that prints an error does not fail
a run of the simulator used for the mutants, which judges a run by its last
line. The Verilator build of ``make sim`` stops at the first such error.
