Barito-ER integration notes
===========================

Barito-ER is delivered as one hard block, ``barito_er``, with its four link
partitions already placed inside it. Chip integration sees only the top's
pins, its abstract and its timing views. These notes give what the die needs
to place, power, clock and connect the block.

Views
-----

``make handoff`` collects the views in ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``barito_er.gds`` (partitions included as cells), ``barito_link.gds``
   * - netlists
     - ``barito_er.v``, ``barito_link.v`` (routed, with scan)
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
   * - block abstract and timing
     - ``barito_er.lef``, ``barito_er_slow.lib``, ``barito_er_typ.lib``,
       ``barito_er_fast.lib``
   * - partition abstract and timing
     - ``barito_link.lef``, ``barito_link_slow.lib``, ``barito_link_typ.lib``,
       ``barito_link_fast.lib``
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_bist.sdc``, ``LEVEL_shift.sdc`` and the
       shared body ``LEVEL.sdc``
   * - pin order
     - ``LEVEL_pins.csv``: edge, pin, direction, layer and position

Placement and power
-------------------

The block is a 3:2 landscape rectangle, input ports on the west edge, links
on the east edge, AHB-Lite and ``time_sync`` on the north edge, test and BIST
pins on the south edge. The size is given in the specification, section
*Sizes*. It uses signal layers up to Metal5. Its supply pins are the
TopMetal2 straps of ``VDD`` and ``VSS``, which the die's grid must meet from
above along their whole length. The block's own static drop is held to 1.5% of
the supply, so the die's grid may add at most 1.5% at the block's pins to stay
within the specification's 3%.

Clock and reset
---------------

``clk`` runs at 8.680 ns in functional and BIST operation and at up to 40 ns in
scan shift. The block has no other clock. The port budgets count from the mean
arrival of ``clk`` at the block's registers, so the die's clock tree must
deliver ``clk`` to the pin with the insertion delay that the timing views
give. ``rst_n`` is asynchronous and is synchronized inside. The block leaves
reset four clock edges after ``rst_n`` rises.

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
   * - ``scan_in*``, ``scan_out*`` (shift)
     - 10.0
     - 10.0

Every port is timed with an ``sg13g2_buf_2`` driver and a 20 fF load. Minimum
delays are 0 ns, so the die must meet hold with zero external delay.

Software
--------

After power-up the tables are undefined and every input port is disabled.
Software loads the routing tables of the ports it uses and the translation
tables of the links, writes ``TIME_DIV`` and ``TIME_PRESET``, and then enables
the ports in ``PORT_ENABLE``. A BIST run clears every table and disables the
ports again. The register map is in *Barito-ER interface*.
