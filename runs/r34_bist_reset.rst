r34: a reset at the last March read of a BIST run
==================================================

The interface states the outcome of a reset at any cycle of a BIST run: the
run stops, every table word is undefined and ``BIST_STATUS`` reads zero after
release. With ``bist_start`` high in cycle R on an empty fabric and a one-edge
pulse of ``rst_n`` in cycle R + 10,251, the fabric takes the reset at the edge
that ends cycle R + 10,254, the edge of the run's last March read. At the next
edge the SRAM model of all twelve macros reported ``access within one cycle
of A_BIST_EN changing to 0`` and the RTL simulator stopped.

The model exempted a fall of ``A_BIST_EN`` just after an access only while
its March counts were short. At the last read both counts stand at 5,120, so
the reset looked like a controller that drops ``A_BIST_EN`` without its idle
cycle. The same rule let a controller that drops ``A_BIST_EN`` with an access
in the middle of a run pass the model. No RTL, constraint or flow file
changed, and the layout is run r33's.

The mend
--------

The macro has no reset pin, so the model cannot tell the two apart from its
own pins. Each bench now places one ``barito_sram_reset_view`` beside the
design, driven with ``clk``, ``rst_n`` and ``test_mode``, which gives after
each edge whether the fabric is in reset by the integration notes' timing. The
model takes a fall of ``A_BIST_EN`` as a cut when the fabric is in reset after
the last edge, whatever its counts, and drops the count rule. A fall between
two edges stays exempt, as before.

The first form (commit 2de6390) had the model find the view by an upward
name. The sign-off elaborates the RTL and the models without a bench, and its
design, macros and every simulation check failed at the partition::

    the RTL does not elaborate: %Error: tb/models/barito_sram_model.v:207:21: Can't find definition of scope/variable: 'sram_reset_view'

That run was stopped. Since commit 41c3e26 the view sets a flag in a package
of the model's own file, which stays low where no bench places a view.

The case and the mutants
------------------------

Case ``bist_reset_edges`` (run ``bist``) measures a run without reset (10,260
cycles from the ``bist_start`` cycle to the first with ``bist_done`` high),
then takes a one-edge reset at each edge that ends cycles R + 1 to R + 24 and
R + 10,247 to R + 10,261, and after each release checks ``bist_done`` low,
``BIST_STATUS`` zero, a reloaded table and four events. In the simulator
(run ``bist``, seed 1), with the model of commit 737444c and with the mended
one::

    previous model  12 errors "access within one cycle of A_BIST_EN changing to 0" at 931,556 ns, all in the sweep point R + 10,254 (reset from cycle 116,444); run fails
    mended model    case bist_reset_edges: pass (39 resets at R + 1 to R + 24 and R + 10247 to R + 10261, run of 10260 cycles)

No other of the 39 points drew a model error with the previous model.

Two bench mutants of the controller's ``A_BIST_EN`` (``make
check-bench-mutants``), run ``bist``::

    bist_en_without_exit_cycle  previous model: access within one cycle of A_BIST_EN changing to 0
                                mended model:   access within one cycle of A_BIST_EN changing to 0
    bist_en_first_pass_only     previous model: no model error; the bench's table check fails (table read at 0000 gives 00005555)
                                mended model:   access within one cycle of A_BIST_EN changing to 0, then 2560 writes and 2560 reads, then word 0 not zero

On the main build, at commit 41c3e26::

    make -j3 check-bench-mutants check-gate-mutants check-eco-mutants
    bench mutants: 24 of 24 judged
    gate mutants: 102 of 102 judged
    eco mutants: 129 of 129 judged

Every verdict matched its survivor list.

The run ``bist`` now ends in cycle 190,601 (1.5 ms at 8 ns, against 118 us).
In the sign-off's simulator it takes 4.2 s at the partition and 4.8 s at the
top, and the twelve runs 9.7 s and 9.5 s together, within the sign-off's 40 s.

Sign-off
--------

A fresh clone of commit 41c3e26 with an empty build folder, at 8 threads::

    make signoff SIGNOFF_FLAGS=--record      (42 min 30 s)

    SIGNOFF PASS barito_link_lp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS barito_er_lp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    signoff: 7 passed, 0 failed

The layout came out with run r33's sums (``barito_link/final.gds``
586aa3fa..., ``barito_er/final.gds`` bb9873a8..., both DEFs equal), and
``runs/signoff.csv`` was written unchanged. The own checks gave run r33's
lines: flat setup and hold +0.054 ns, the reset assertion +0.065 ns, BIST on
the assembled netlist 10,259 and 10,258 cycles, the four-state reset on the
RTL and the final netlists, the timed BIST, scan, capture and workload runs at
both corners with no violation, and the reset cut sweeps passing at both
corners (1 to 3 points skipped a scenario).

Release bars, each level into a folder of its own::

    signoff run signoff/barito_link_lp.toml --release   (5 min 52 s)
    SIGNOFF PASS barito_link_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff run signoff/barito_er_lp.toml --release   (8 min 1 s)
    SIGNOFF PASS barito_er_lp: 30 passed; not applicable: lock, frozen, rebuilt, faults

Mutants under the release bars were 30 of 30 and 20 of 20 at the partition,
28 of 30 and 20 of 20 at the top, with the top's survivors 1 and 28 of run
r33; coverage 100% of lines and branches at both levels.

CI passed its 9 steps from a fresh clone of 41c3e26 in 709 s, side by side
with the sign-off.

Not run again: the hand-off views, the pictures and the rebuilds of the
earlier releases, whose inputs did not change.
