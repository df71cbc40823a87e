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

The pictures in `doc/` are drawn from the routed databases by `make pictures`
(`flow/picture.tcl`).

## Targets and results

Figures of run r06, `make signoff` from a clean checkout of commit 8513a06:
the sign-off command at both levels and the project's own checks on the same
routed netlists. Slack is at the slow corner for setup and the fast
corner for hold, with extracted parasitics, 5% OCV and the specification's
uncertainty.

| target | specification | partition | top | flat, both levels |
|---|---|---|---|---|
| clock, func and bist | 8.680 ns | setup +0.452 ns, hold +0.088 ns | setup +0.753 ns, hold +0.100 ns | setup +0.582 ns, hold +0.058 ns |
| clock, shift | 40 ns | setup +23.04 ns, hold +0.088 ns | setup +25.67 ns, hold +0.106 ns | setup +23.19 ns, hold +0.058 ns |
| latency, west input to east output | at most 11 cycles | | 10 cycles | |
| link throughput, sustained workload | one event every 2 cycles | | 2.000 cycles per event | |
| late events forwarded | none | | 0 | |
| BIST, all 12 macros | under 20,000 cycles | | 10,259 (RTL and assembled netlist), pass | |
| static IR drop per rail | 1.5% at each level | 0.059% | 0.127% | |
| utilization at the floorplan | 53% | 53.0% | 53.6% | |
| channels between partitions | at most 30 um | | 20.16 um | |
| scan chains within 15% of their mean | 10 chains | 2 x 1,372 flops, 0% | 2 x 871 flops, 0% | |
| port-register clock arrival, both levels together | within 300 ps of the mean (the sign-off's bound for one level) | | | furthest 0.090 ns, skew 0.149 ns |
| memory paths: slack, test cells | positive, none | +0.791 ns, none | +0.891 ns, none | |
| DRC, LVS, router, antennas | clean | clean | clean | |
| cells (synthesized, placed) | about 16,000 and 12,500 | 16,703, 20,625 | 8,181, 11,957 | |
| die | 3:2 | 2207.52 x 410.76 um | 2625.60 x 1750.14 um (4.595 mm2) | |
| power, sustained workload | | 17.1 mW | 80.7 mW with the partitions | |

The kit's DRC deck runs with its extra rules at both levels. Each SRAM is
checked as the kit's black box, and the partitions as blocks signed off at
their own level. Metal density was not checked, since the flow places no metal
fill. The IR drop is static, fed at each level's own supply pins. SRAM timing
uses the kit's Liberty views of the macros.

## Status

`signoff run` gives SIGNOFF PASS at `barito_link` and at `barito_er`, and the
project's own checks pass: flat timing over both levels in every mode and
corner, the scan shift simulation through all ten chains, the four-state reset
simulation, BIST on the assembled netlist, the memory-path report and the
floorplan and scan target check. Nothing is pending in `signoff/pending`.

The RTL is frozen at commit 24924f7. Every later RTL change needs a reason from
a report, a review finding or a failing test, stated in its commit.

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
check on both placed levels, and the early sign-off run at both levels (the
top's against the views of the routed partition). Its last line counts the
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
