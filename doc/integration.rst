Barito-ER integration notes
===========================

Barito-ER is delivered as one hard block, ``barito_er``, with its four link
partitions already placed and routed inside it. The die places, powers, clocks
and connects the block through its abstract and timing views alone.

Views
-----

``make handoff`` collects the views in ``build/handoff``. Each file name
starts with the level, ``barito_er`` (the block) or ``barito_link`` (one
partition).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - used for
   * - layout
     - ``LEVEL.gds``
     - the die's GDS merge (``barito_er.gds`` holds the partitions)
   * - abstract
     - ``LEVEL.lef``
     - placement and routing
   * - timing views
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the die's timing in func and bist (written with the func constraints)
   * - shift timing views
     - ``LEVEL_shift_slow.lib``, ``LEVEL_shift_typ.lib``, ``LEVEL_shift_fast.lib``
     - the die's scan connections at 25 MHz (written with the shift constraints)
   * - routed netlists
     - ``LEVEL.v`` (with scan)
     - flat timing, gate-level simulation, scan patterns
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - flat timing with the netlists
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_bist.sdc``, ``LEVEL_shift.sdc``
     - the block's own timing in each mode
   * - pin order
     - ``LEVEL_pins.csv``
     - edge, pin, direction, layer and position of every signal pin

The die uses the ``barito_er`` views. The top was laid out and timed against
the ``barito_link`` abstract and timing views, and they are handed over for
rebuilding or re-timing the top, never for placing a partition in the die.
For flat timing, the partition's netlist and parasitics are read once for
each instance ``u_link0`` to ``u_link3``. The partition's port budgets, derived in
*Barito-ER specification*, section *Port budgets*, are the input and output
delays of ``barito_link_func.sdc``, ``_bist`` and ``_shift``, each counted from the
partition's reference register.

``make handoff`` reads every view back and prints the result, which it also
writes to ``build/handoff/readback.txt``. The layout tool reads each abstract
with the kit's LEFs and links it with the timing views of all three corners in
a one-instance design, and the timer (OpenSTA) does the same with the timing
views. Both check that every port of the routed netlist has a pin of the same
direction and bus width, that every budgeted input has a setup and a hold check
to ``clk`` and every output an arc from ``clk`` at each corner, and that the
clock to output is shorter at fast than at typ and at typ than at slow. In the
shift views the same is required of every ``scan_in`` and ``scan_out`` pin. The
bist mode shares the func constraints (specification, *Clocks and modes*), so
the func views serve it. The
timer then annotates each corner's SPEF on each routed netlist with no
unannotated driver and reads each mode's SDC with no unmatched name. The GDS is
compared with the routed netlist by the sign-off's LVS at each level.
``make readback`` repeats the read-back alone.

The port budgets count from the register nearest the mean clock arrival,
which the project's constraints find with a procedure of the sign-off command.
The hand-off's constraints are written back by the timer from the routed
netlist with both corners' parasitics (``scripts/handoff_sdc.tcl``), so they
name that register as ``-reference_pin`` and read without that procedure.

Mask layers of a change
~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change is meant to alter metal and via layers only, and the
die's mask order needs the exact list. ``make mask-layers`` compares each
level's GDS before the change (the start layout, which is the previous
release) with the release's GDS, cell by cell, and writes
``build/mask_layers/LEVEL.txt`` and ``summary.txt``. Every layer in either
file is listed as equal or changed, with the count of shapes that differ, under
its name in the kit's layer table, and the last line names the changed
layers. The ``barito_er`` list is the one for the die, since its GDS holds the
partitions. The kit's SRAM leaf cells also carry a box on layer 235/4, which
the kit's table does not name. The target lists it as ``unnamed_235_4``,
and any other unnamed layer stops it.

The released layout is new in every layer, so its whole mask set is new. The
target is not in this tree. It stands in the tree of release 1.2's commit
(34527f4), which ``make release-1.2`` builds.

Placement and pins
------------------

The block is a 3:2 landscape rectangle. Its size is the abstract's ``SIZE``,
2500.80 x 1666.98 um (run r33). The abstract obstructs every layer from Metal1
to TopMetal2 over the whole block, so the die routes no signal across it.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``clk``, ``rst_n``, ``in*_valid``, ``in*_data``, ``in*_ready``
     - Metal3
   * - north
     - ``ahb_*``, ``time_sync``
     - Metal2
   * - east
     - ``link*_valid``, ``link*_data``, ``link*_ready``
     - Metal3
   * - south
     - ``bist_start``, ``bist_done``, ``bist_fail``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - Metal2

The ports and their function are in *Barito-ER interface*, section *Top-level
ports*.

The block contains no metal fill, only filler cells in its rows. The die's
fill must cover the block as it covers the rest of the die. The SPEF and the
timing views contain no fill capacitance, so the die's timing with fill
must allow for it.

Power
-----

The supply pins are the TopMetal2 straps of ``VDD`` and ``VSS``, which run
east to west over the core, 2.2 um wide at a 50.4 um pitch (32 of each, run
r33). Each partition's TopMetal1 grid is joined from these straps inside the
block.

The static IR drop of each level is computed with its own straps as ideal
sources, the TopMetal1 pins for a partition and the TopMetal2 pins for the top.
The drops of the two levels add, so the specification's 3% per rail is split
into 1.5% in a partition and 1.5% at the top. The top's figure holds only if
the die's grid feeds every TopMetal2 strap. TopMetal2 is the kit's top metal,
so the straps are joined on TopMetal2 itself. Any drop along them or in the
die's grid comes on top of the block's 3% and is the die's to budget. In the
assembly, a partition's own drop and the top's drop at its pins together come
to 0.405% of the supply on ``VDD`` and 0.406% on ``VSS`` at 8.000 ns (run
r33). Over the west strip the top keeps only the end straps of TopMetal1, to
free its routing tracks.

The block draws 53.490 mW on the sustained workload at 8.000 ns and the
typical corner (run r33), of which each partition draws 11.587 mW. Most
register groups load behind clock gates, so the current falls when the fabric
is idle and steps when traffic starts, which a dynamic analysis of the die's
grid would have to take into account. No dynamic analysis was run here.

Clock
-----

``clk`` is the only clock. Its period is 8.000 ns in func and bist and 40 ns
in scan shift. The port budgets count from the mean arrival of ``clk`` at the
block's registers. The timing views carry the block's clock insertion delay as
clock tree paths at ``clk``, and every arc from ``clk`` includes it. The die's
clock tree must therefore reach the ``clk`` pin earlier, by about the mean
insertion delay, than the die's registers that exchange data with the block.

.. list-table::
   :header-rows: 1

   * - corner
     - earliest register (ns)
     - latest register (ns)
   * - slow
     - 1.767
     - 2.708
   * - typ
     - 1.071
     - 1.675
   * - fast
     - 0.673
     - 1.081

These are the rising-edge figures of the ``barito_er`` timing views at zero
input transition, from the read-back of the hand-off views of run r33. The
SRAM clock pins are clocked about 0.6 ns ahead of the registers by design
(*Barito-ER specification*, section *SRAM clock*), which widens each range.

Reset
-----

``rst_n`` is active low and may be asserted and released at any time. It is
sampled at every rising edge of ``clk`` by a two-stage synchronizer at the top,
followed by a second two-stage synchronizer in each partition and for the
top's own registers. Every register therefore enters reset on the same edge,
the fourth rising edge of ``clk`` counted from the first that samples
``rst_n`` low, and leaves it on the fourth counted from the first that samples
it high (one edge later when ``rst_n`` changes close to an edge). The fabric
is in reset for as many cycles as edges sampled ``rst_n`` low, so a one-edge
pulse resets it for one cycle. The SRAM contents are kept. The clock must run
while ``rst_n`` is low, and a pulse that holds no rising edge of ``clk`` may be
missed. At power-up the outputs are undefined until the fourth rising edge of
``clk`` with ``rst_n`` low. A pulse is either taken whole or not at all, so the
fabric never stays half reset. The
die needs no synchronizer of its own and gives ``rst_n`` no timing in func and
bist. In ``test_mode`` the synchronizers are bypassed, ``rst_n`` reaches every
reset pin at once and is timed like the other test pins.

Between the fall of ``rst_n`` and the fourth edge the fabric works on as
usual. While in reset ``inN_ready`` and ``linkN_valid`` are low and
``ahb_hreadyout`` is low with ``ahb_hresp`` high. An AHB data phase pending at reset ends with
ERROR, as *Barito-ER interface*, section *AHB-Lite slave* gives. After reset
every input port stays disabled until software enables it in ``PORT_ENABLE``.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ns)
     - output delay (ns)
   * - ``in*`` (event inputs and ``in*_ready``)
     - 3.9
     - 3.5
   * - ``link*``
     - 3.9
     - 3.5
   * - ``ahb_*``
     - 4.7
     - 4.3
   * - ``time_sync``, ``bist_start``
     - 3.9
     -
   * - ``bist_done``, ``bist_fail``
     -
     - 3.5
   * - ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - 3.9
     - 3.5
   * - every port in scan shift
     - 10.0
     - 10.0

Every port is timed with an ``sg13g2_buf_2`` driver and a 20 fF load. Minimum
delays are 0 ns, so the die must meet hold with zero external delay. The
reserved event bits ``in*_data[6:2]`` are not read, nor are ``ahb_haddr[0]``
and ``ahb_htrans[0]``, so they carry no budget.
