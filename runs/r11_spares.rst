r11: spare cells at both levels, and a metal-only change on a spare
===================================================================

Release 1.0 held no spare cells, so a metal-only change after tape-in could
only rewire existing logic. Global placement now ends by adding groups of
spare cells at both levels (commits 872a838 and 8085cdf), the stage reports
count them apart from the functional cells (1e86feb), and the ECO stage can
rewire a spare (2cf344b). The RTL, the queue depth of 43 and the outline are
those of release 1.0.

Spare set
---------

Every group holds eight spares with their inputs held low and their outputs
open:

- two ``sg13g2_nand2_1`` and one ``sg13g2_nor2_1``
- two ``sg13g2_inv_2`` and one ``sg13g2_buf_2``
- one ``sg13g2_mux2_1`` and one ``sg13g2_a21o_1``

Their 15 inputs hang on two ``sg13g2_tielo`` cells, which drive 8 and 7 pins,
within the library's fanout limit of 8. A cell is named
``spare_GROUP_KINDn`` (``spare_spread09_inv0``), a tie cell
``spare_GROUP_tien`` and a tie net ``spare_GROUP_lown``. The spares, their tie
cells and the tie nets carry dont_touch, so repair, buffering and the tree
builder leave them alone. There are no flip-flops, since a held flop stops
the clock tree builder, and the stage stops on a kind that is sequential or
missing from the library.

Groups are placed by these rules, in this order:

- one group beside the pin edge of every SRAM, centred on the edge and just
  outside its halo (``edgeNN``)
- at the top, two groups along the west edge of every partition, at a quarter
  and three quarters of its height, where the spine's streams end
  (``edgeNN``)
- the rest spread over the logic (``spreadNN``). The placed cells outside the
  macro halos, the partition column, its channels and the east band are cut in
  turn across the longer side of their box into as many shares of equal count
  as there are groups, and each group goes to the cell nearest the centre of
  its share.

The partition has 2 + 18 groups and the top 4 + 8 + 4. The settings stand in
the SPARES section of each level's settings, which the global placement stamp
covers. Detailed placement puts the groups on rows. The scan stitch takes only
scan flops, and the chains keep 2 x 1,134 and 2 x 871 flops.

Counts and timing
-----------------

``make layout THREADS=4`` reached GDS at both levels, the partition first. At
commit 8085cdf the layout took 2 min 27 s, and its DEF and GDS equal those of
the first spare build at 1e86feb, on which the sign-off ran. Counts come from
the stage reports, areas from the final database without fill cells::

    barito_link 6_place cells 15531, functional 15331, spares 160, spare ties 40
    barito_link final cells 16285, functional 16085, spares 160, spare ties 40
    barito_er 6_place cells 9922, functional 9762, spares 128, spare ties 32
    barito_er final cells 11884, functional 11724, spares 128, spare ties 32

.. list-table::
   :header-rows: 1

   * - figure
     - partition r10
     - partition r11
     - top r10
     - top r11
   * - functional cells at 6_place
     - 15,507
     - 15,331
     - 9,774
     - 9,762
   * - functional cells as placed, final
     - 16,043
     - 16,085
     - 11,818
     - 11,724
   * - spares and tie cells
     - none
     - 160 and 40
     - none
     - 128 and 32
   * - standard-cell area, functional (um2)
     - 273,740
     - 274,034
     - 196,438
     - 197,967
   * - standard-cell area, spares and ties (um2)
     -
     - 1,524 and 290
     -
     - 1,219 and 232
   * - setup WNS, func, slow, sign-off (ns)
     - +0.514
     - +0.531
     - +0.977
     - +0.843
   * - hold WNS, fast, sign-off (ns)
     - +0.118
     - +0.069
     - +0.084
     - +0.095
   * - setup WNS, shift, slow, sign-off (ns)
     - +26.56
     - +26.80
     - +26.38
     - +26.09
   * - global route, gcell edges over adjusted capacity
     - 2
     - 2
     - 2,141
     - 1,975
   * - worst slew, func, slow (ns, limit 0.595)
     - 0.327
     - 0.321
     - not kept
     - 0.529

Over four partitions and the top the design holds 76,064 functional cells as
placed, 768 spares and 192 tie cells. The spares are 1.0% of the partition's
functional cells and 1.1% of the top's.

The sign-off ran with ``--only slack,electrical,structure`` at each level, in
``build/so_quick_link`` and ``build/so_quick_top``, and passed every item::

    PASS  structure    7 of 7 items passed, 7 s
    PASS  electrical   28 of 28 items passed, 45 s
    PASS  slack        63 of 63 items passed, 46 s
    figures: period_ns=8.68 setup_slack_ns=0.53115 hold_slack_ns=0.069162

    PASS  structure    7 of 7 items passed, 4 s
    PASS  electrical   28 of 28 items passed, 28 s
    PASS  slack        72 of 72 items passed, 28 s
    figures: period_ns=8.68 setup_slack_ns=0.84299 hold_slack_ns=0.094793

No pin is over its slew, capacitance or fanout limit. The widest fanout is 8
at both levels, on functional nets (``_11483_``, ``_06783_``), and the tie
nets drive 8 pins at most. The structure check lists no undriven net or pin
and no unread input beyond the event's reserved bits. The placement, routing
and antenna checks passed at both levels as well (``build/so_layout_link`` and
``build/so_layout_top``), with a cell area of 275,850 um2 in the partition and
199,420 um2 at the top, against 275,210 and 196,440 um2 in release 1.0.

The partition's hold margin fell from +0.118 to +0.069 ns. The worst path now
runs from ``u_arbiter.grant_event_q[7]`` through four cells into the address
pin ``A_ADDR[2]`` of ``u_xlat0.u_macro``, where the SRAM's own hold time of
0.32 ns binds, as it did on the BIST address in release 1.0. No spare is on
the path. The spares moved the placement around it, and the routed design then
read +0.056 ns by the flow's measure and +0.076 ns by the routed repair's own,
which is above the repair's margin of 0.07 ns, so the repair added no buffer.
In release 1.0 the routed design read +0.009 ns, and the repair added 88
buffers and reached +0.100 ns. The top's worst setup path moved from
``u_time_base.next[7]`` into ``u_link0`` to ``u_time_base.next[8]`` into
``u_link3/time_next[8]``, with 0.13 ns less slack. The top's worst slew, on an
address pin of ``u_input3.u_route.u_macro``, stands at 89% of the limit. All
are within the limits, and nothing was changed for them.

A metal-only change on a spare
------------------------------

A throw-away change list, not committed, was run on the partition of commit
2cf344b with ``make final-barito_link ECO_LISTS=build/eco_trial``. One spare
inverter reads a functional net next to it, and drives a new net into the
spare buffer of its group::

    disconnect spare_spread09_inv0/A
    connect spare_spread09_inv0/A _08556_
    create_net eco_trial_inverted
    connect spare_spread09_inv0/Y eco_trial_inverted
    disconnect spare_spread09_buf0/A
    connect spare_spread09_buf0/A eco_trial_inverted

::

    barito_link 10_eco line 3 connect spare_spread09_inv0/A to _08556_
    barito_link 10_eco line 5 connect spare_spread09_inv0/Y to eco_trial_inverted
    barito_link 10_eco repaired setup slow wns   0.321 tns    0.000 hold fast wns   0.056 tns    0.000 markers 0
    barito_link 10_eco edited   setup slow wns   0.321 tns    0.000 hold fast wns   0.056 tns    0.000 markers 0
    barito_link 10_eco repair resized 0, added 0, removed 0, moved 0
    barito_link 10_eco edit resized 0, added 0, removed 0, moved 0
    barito_link 10_eco antenna violations 0
    barito_link 10_eco placement legal

A second list held the same six entries followed by the reverse ones, ending
with ``remove_net eco_trial_inverted``. Against the empty list's
``10_eco.def``:

.. list-table::
   :header-rows: 1

   * - figure
     - change
     - change and back-out
   * - components that differ (master, place, orientation)
     - 0
     - 0
   * - nets whose pins differ
     - 4 (``_08556_``, the new net, both tie nets)
     - 0
   * - nets whose wires differ
     - the same 4
     - 0
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

After the back-out only the order in which the two tie nets list their pins
differs. Then the empty list ran again with ``make layout``, and the DEF and
GDS of both levels equalled those from before the trials.

Two things kept the change metal-only. The database refuses to rewire a cell
or net that carries dont_touch (ODB-0370, seen on a spare inverter in a
scratch session), so
``connect`` and ``disconnect`` now lift the hold of the pin's cell and net for
their own edit and set it again. Before commit 2cf344b the stage also ran
detailed placement after any applied entry. With every other cell locked it
moved nothing, but a list that only rewires pins is now not legalized at all.
No antenna diode came, since the antenna check found no violation on the four
rerouted nets, which are a few microns long. A longer connection can take a
diode from the antenna repair. It would show as an ``edit added`` line, and
the change would then not be metal-only.

Checks seen to fail
-------------------

Each of these stopped its stage, in a throw-away list or a scratch copy of the
settings:

- ``remove_net _08556_``: ``line 1: _08556_ still has pins``, and the same for
  a tie net
- ``create_net _08556_``: ``line 1: a net _08556_ exists``
- a kind ``sg13g2_mux2_9``: ``spare kind mux: no library cell sg13g2_mux2_9``
- a kind ``sg13g2_dfrbp_1``: ``spare kind flop: sg13g2_dfrbp_1 is sequential``

The keep-out rule of the target check held for the spares (``make
check-targets``, every item passed), and the stitched netlist with the spares
was proved equal to the RTL (``make prove-barito_link``). The early sign-off
run on the partition's ``5_scan.def`` passed.

Not run
-------

- The whole sign-off at either level, flat timing, the port-register clock
  check, power, IR drop, DRC and LVS, the hand-off and the testbench on the
  netlists. The ``record`` check of a whole run will miss, because hold and
  setup moved by more than 2%, and ``runs/signoff.csv`` was not written again.
- A change on a spare at the top.
