r25: one testbench, and the congestion pictures by band
=======================================================

Release 2.0 counted a second bench of the top (``tests/extra_bench/``) for
mutants and coverage in its ordinary runs. The sign-off leaves such a bench out
under ``--release``, where the design's own bench caught 25 of 30 mutants at
the partition (run r24). We moved the second bench's six cases into the
design's own bench and removed ``[[extra_bench]]`` from both 2.0
configurations, so the ordinary and the release runs now count the same bench.
The RTL, constraints and flow did not change, and ``make layout`` on the
changed tree gave run r24's GDS sums at both levels.

Bench
-----

The bench patch of release 1.2 (``eco/read_to_clear_bench.patch``) was folded
into ``tb/`` and ``model/`` at commit 419b147. The patched copy of run r24 and
the new tree are equal file by file. The moved cases stand in
``tb/barito_er_cases.svh`` (commit 47f53c3) with their own reference model of
the time base, queue and link register, their checks that each case reached
its situation, and their counter reads. The main bench's scoreboards, counter
models and pin checks keep running through the cases. The run names and
plusargs did not change.

.. list-table::
   :header-rows: 1

   * - run
     - checks it held before
     - cases added after its own test, each from a fresh reset
     - cycles before, after
     - time (s)
   * - workload
     - throughput, power activity
     - none
     - 4,988
     - 0.152
   * - latency
     - ten-cycle latency, drain, counters
     - ``take_keys``, ``held``
     - 1,316, 3,115
     - 0.044
   * - bist
     - reset in the March, refusals while busy, tables zero, reload
     - ``bist_refusal``
     - 14,565, 14,697
     - 0.192
   * - bist_fault
     - four faulty macros in ``BIST_STATUS``
     - none
     - 10,967
     - 0.137
   * - bist_traffic
     - start in traffic
     - none
     - 11,487
     - 0.146
   * - random
     - random traffic and reads
     - none
     - 5,386
     - 0.146
   * - reset
     - resets in traffic and in test mode
     - none
     - 2,448
     - 0.045
   * - expiry
     - held events that expire, full queue
     - ``deep``, ``entry_25``
     - 2,477, 5,545
     - 0.102
   * - starve
     - starved low class
     - none
     - 2,982
     - 0.067
   * - timesync
     - time corrections
     - none
     - 8,969
     - 0.261
   * - table
     - registers, errors, halfwords, arbitration, back-pressure
     - ``registers``
     - 4,949, 5,038
     - 0.069
   * - counters
     - read-to-clear boundaries
     - none
     - 7,558
     - 0.183

The twelve runs took 1.54 s together in the sign-off's Verilator build (2.33 s
before the move with the bench of ``make sim``, 2.43 s after), against the
sign-off's 40 s. Before the move the second bench had six runs of its own, one
for each case. The reset is low for 0.08% to 2.7% of a run.

``bist_refusal`` went into the bist run and not into bist_fault, because the
faults armed in bist_fault spoil later writes to some macros. ``entry_25``
writes ``TIME_DIV`` itself, since the bench's own prescaler task reads the
phase two cycles apart and cannot tell it for an even period.

Mutants
-------

``signoff run CONFIG --only design,bench,coverage,mutants`` at both levels with
the one bench, on the files of commit 47f53c3 (the top's run came before a few
tasks of the cases were renamed, and run r26 repeats both levels)::

    barito_link_125  mutants  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
                              95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
                     coverage 3 of 3 items passed
    barito_er_125    mutants  90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
                              95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)
                     coverage 3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - level
     - own bench, run r24 (the release bars)
     - both benches, run r24
     - one bench, this run
   * - partition, all
     - 25 of 30
     - 29 of 30
     - 29 of 30
   * - partition, control
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - top, all
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - top, control
     - 19 of 20
     - 19 of 20
     - 19 of 20

At the partition, mutants 18, 19, 20, 23 and 25 (the queue's key and lateness
compares) are caught only by the moved cases. The survivors are 8 (the reset
synchronizer's first stage) and control 110 (``enable_pin &
memory_enable_pin`` stuck at 1 in ``u_collar0.read_issued``). At the top they
are 1 (a launch unit's idle with one credit bit stuck), 12 (``u_link0.idle_q``
stuck at 1), 14 (a partition's synchronizer's first stage) and control 98
(``read_done`` without reset). Mutant 1 was proved equivalent in run r24's
release run and not in its ordinary run, since the proof gets about a minute.

No port shows any of these survivors, and each has a reason in
``tests/cases/bench_mutants/survivors.txt`` that rests on reading the RTL. For
110 the top's BIST controller raises the read strobe only in the March phase,
where both enables of the same bus are high, and the partition registers all
three in the same cycle. ``make check-bench-mutants`` runs the one bench on a
sed mutant for each, where 1, 12, 98 and 110 must survive and the six queue
mutants must be killed (all by the expiry run). ``make check-eco-mutants``
runs it on the 129 mutants of the lines that release 2.0 changed. The 15 that
the second bench used to show are now killed by the bist, table and latency
runs, and their survivor rows were removed. The 7 rows that no port can show
remain. Both checks passed on commit edf5d6b. The first attempt failed on the
unmutated copy, because the bist_fault run got no fault plusargs, and the
check stopped as it should.

Weaknesses found
----------------

- The bound queue-order assertion (``tb/barito_queue_check.sv``, used only by
  ``make sim``) fired at the first edge when Verilator started from random
  values (seeds 29 and 41), before any reset, because the synchronized reset
  it samples was already high. It now waits until that reset has been low
  once, and the latency run of ``make sim`` then passed from seeds 29 and 41. The
  sign-off's bench, which does not bind it, passed all twelve runs from those
  seeds.
- The queue cases send every event from port 0, so the main scoreboard makes
  no order comparison across ports for them.

Congestion pictures
-------------------

The old pictures drew only gcell edges over capacity, so the release top's was
blank. ``scripts/route_use.tcl`` now writes each routing layer's capacity and
use at every gcell of the route whose guides the detailed router took, and
``scripts/congestion_picture.py`` draws the worst layer of each gcell in bands
of 70, 85 and 100% of the adjusted capacity, with the scale on the picture.
The router keeps the layer's whole track count as capacity and counts the
adjustment and the blockages as used, so a route made again in the same tool
less its own wires gives them. At the top, OpenROAD's route is made again from
the stage's DEF, and its guides must equal those that the detailed router took
(they did). At the partition the layout tool's stored route is read, and 105
gcell layers come out a track or two below the reserve of the route made again.
Those are drawn with no use.

Gcells in each band by layer, release layout (``doc/congestion_*.png``):

.. list-table::
   :header-rows: 1

   * - level, layer
     - under 70%
     - 70 to 85%
     - 85 to 100%
     - over 100%
   * - top, Metal2
     - 9,957
     - 1,510
     - 3,269
     - 0
   * - top, Metal3
     - 11,831
     - 1,195
     - 2,307
     - 0
   * - top, Metal4
     - 10,403
     - 1,935
     - 2,444
     - 0
   * - top, Metal5
     - 16,208
     - 153
     - 100
     - 0
   * - partition, Metal2
     - 10,751
     - 809
     - 800
     - 0
   * - partition, Metal3
     - 10,569
     - 1,140
     - 775
     - 0
   * - partition, Metal4
     - 11,930
     - 285
     - 129
     - 0
   * - partition, Metal5
     - 14,978
     - 501
     - 73
     - 0

Run r20's layout was built again from commit 0f5af47 in a folder of its own.
Its top's global route gave 2,435 gcell edges over by 4,779 tracks, as run r20
recorded, and ``runs/r25_congestion_r20_barito_er.png`` and
``runs/r25_congestion_r20_barito_link.png`` show it. The top then had 1,938
Metal2 and 456 Metal4 gcells over, all in the west strip. The release top keeps
the strip between 85 and 100% on Metal2 to Metal4. The scripts failed as they
should on a grid line that could not be read, a wire line that could not be
read, a stored grid of other gcells, and a guide file that differs.
