# Barito-ER

Barito-ER is the event-routing fabric of one die of a wafer-scale neuromorphic
system, in IHP SG13G2 at 115.2 MHz. Four input ports on the west edge look up
each 32-bit event's source label in a routing SRAM, a sixteen-stream multicast
spine copies the event to the link partitions that the lookup names, and each
of the four hardened partitions (`barito_link`) arbitrates its four streams,
translates the label to a synapse address, sorts the events by deadline in a
57-entry queue and sends one event every two cycles on its outbound link at the
east edge. The top (`barito_er`) also holds the wafer time base, an AHB-Lite
slave and the memory BIST controller for all twelve SRAMs.

![Barito-ER layout](doc/layout_barito_er.png)

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and sizes
- `doc/interface.rst`: ports, registers, address map and colliding requests
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/test_access.rst`: scan and BIST access for the die's test team
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the run table and a record of each run that decided something

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage) at both levels, the partition's flow through scan stitching
with its rule checks and the equivalence proof, the floorplan and scan target
check, and the early sign-off run at both levels. Its last line counts the
steps that passed and failed.

    make layout        # both levels to GDS, and the partition's views
    make signoff       # the above, the sign-off command at both levels, flat timing and the own checks
    make handoff       # GDS, LEF, Liberty, netlists, SPEF, SDC and pin order in build/handoff
    make sim           # every testbench run in the RTL simulator

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes.

The project needs the `signoff` command, which is the sign-off of both levels,
the IHP SG13G2 kit under `$PDK_ROOT`, the flow platform under `$FLOW_HOME`,
Verilator, OpenROAD and KLayout. The synthesis, layout, simulation and
equivalence tools and the steps that each runs are listed in `tools/README.rst`.
