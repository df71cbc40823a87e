# Barito-ER

Barito-ER is the event-routing fabric of one die of a wafer-scale neuromorphic
system, in IHP SG13G2 at 115.2 MHz. Four input ports on the west edge look up
each 32-bit event's source label in a routing SRAM, a sixteen-stream multicast
spine copies the event to the link partitions that the lookup names, and each
of the four hardened partitions (`barito_link`) arbitrates its four streams,
translates the label to a synapse address, sorts the events by deadline in a
43-entry queue and sends one event every two cycles on its outbound link at the
east edge. The top (`barito_er`) also holds the wafer time base, an AHB-Lite
slave and the memory BIST controller for all twelve SRAMs.

![Barito-ER layout](doc/layout_barito_er.png)

The pictures in `doc/` are drawn from the routed databases by `make pictures`
(`flow/picture.tcl`, and `scripts/congestion_picture.py` for the top's
global-route congestion).

This is release 1.2. Its layout is that of commit 34527f4, which was rebuilt
from a clean checkout and signed off as run r16. Later commits change
documents and run records only. Release 1.2 makes the
drop, transfer and unrouted counters read-to-clear (`doc/interface.rst`,
section *Counters*) as a metal-only change of release 1.1: change lists at
both levels rewire placed cells and five spare cells of each partition, with
no cell added, removed, resized or moved, and the base layers, the clock tree
and the layers above Metal5 unchanged. Release 1.1 is the layout of commit
60cd098 (run r14), and release 1.0 that of commit faa8b72 (run r10). No
release is tagged in this repository.

The design of record of release 1.2 is the frozen RTL of `rtl/` (commit
206fb11) with the patches of `eco/` applied: `make sources` copies `rtl/`,
`model/` and `tb/` to `build/sources/` and applies `eco/*.patch` in name
order, and every function check, the sign-off and CI take that copy. The
layout is synthesized from `rtl/` and laid out as release 1.1, and the change
lists `eco/barito_link.txt` and `eco/barito_er.txt` carry the patch into it
(specification, sections *Engineering changes* and *Later changes*). Release
1.1 stays buildable: `make layout RELEASE=1.1` (and `make signoff RELEASE=1.1`)
builds it with empty change lists, the frozen sources and the configurations
`signoff/barito_link.toml` and `signoff/barito_er.toml`. Release 1.2 is signed
off by `signoff/barito_link_eco.toml` and `signoff/barito_er_eco.toml`.

## Targets and results

Figures of run r16, `make signoff` from a clean checkout of commit
34527f4: the sign-off command at both levels and the project's own checks
on the same routed netlists. Slack is at the slow corner for setup and the fast
corner for hold, with extracted parasitics, 5% OCV and the specification's
uncertainty. Functional cells are counted as placed: every instance of the
routed database except filler cells, spare cells and their tie cells.

| target | specification | partition | top | flat, both levels |
|---|---|---|---|---|
| clock, func and bist | 8.680 ns | setup +0.429 ns, hold +0.068 ns | setup +0.654 ns, hold +0.092 ns | setup +0.489 ns, hold +0.054 ns |
| clock, shift | 40 ns | setup +26.73 ns, hold +0.068 ns | setup +26.16 ns, hold +0.092 ns | setup +22.73 ns, hold +0.054 ns |
| latency, west input to east output | at most 11 cycles | | 10 cycles | |
| link throughput, sustained workload | one event every 2 cycles | | 2.000 cycles per event | |
| late events forwarded | none | | 0 | |
| BIST, all 12 macros | under 20,000 cycles | | 10,259, pass (RTL, assembled netlist, and timed at both corners) | |
| static IR drop per rail | 3%, shared as 1.5% at each level | 0.049% | 0.076% | 0.171%, partition fed at the top's crossings plus the top |
| utilization at the floorplan | 53% | 53.0% | 53.5% | |
| channels between partitions | at most 30 um | | 20.16 um | |
| scan chains within 15% of their mean | 10 chains | 2 x 1,134 flops, 0% | 2 x 871 flops, 0% | |
| port-register clock arrival, both levels together | within 300 ps of the mean (the sign-off's bound for one level) | | | furthest 0.069 ns, skew 0.118 ns |
| memory paths: slack, test cells | positive, none | +0.756 ns, none | +1.040 ns, none | |
| DRC, LVS, router, antennas | clean | clean | clean | |
| grid layers | partition Metal5 and TopMetal1, top TopMetal1 and TopMetal2 | Metal5 and TopMetal1 over the whole core | TopMetal1 and TopMetal2 | |
| cells, functional, as placed | about 16,000 and 12,500, 76,500 in all | 16,233 (13,342 after synthesis of the frozen RTL) | 11,788 (8,181) | 76,720 |
| cells added, removed, resized or moved by the change | none (the change's own goal) | 0 | 0 | |
| spare cells | | 160, with 40 tie cells, 5 in use | 128, with 32 tie cells, none in use | 768, 20 in use |
| die | 3:2 | 2055.84 x 389.34 um | 2495.04 x 1663.20 um (4.150 mm2) | |
| power, sustained workload | | 13.4 mW | 65.7 mW with the partitions | |

The queue depth of 43 was chosen from the placed counts of clean layouts at
depths 40, 42, 43 and 48 (run r08). The kit's DRC deck runs with its extra
rules at both levels. SRAM timing uses the kit's Liberty views of the macros.

## Status

Closed:

- `signoff run` gives SIGNOFF PASS at `barito_link_eco` and at `barito_er_eco`,
  the configurations of release 1.2, with their `[frozen]` tables passing
  (ports, pins, pin order, outline, placement, base layers, clock tree and the
  layers above Metal5 unchanged since the start layout) and no cell added,
  removed, resized or moved. The project's own checks pass: flat timing over
  both levels in every mode and corner, the port-register clock check, the
  assembly IR-drop check, the scan shift simulation through all ten chains,
  the four-state reset simulation, BIST on the assembled netlist, the
  memory-path report, every testbench run with the queue-order assertion, the
  floorplan, grid and scan target check, the timed gate-level runs, and the
  start-layout check against release 1.1. Nothing is pending in
  `signoff/pending`.
- Release 1.2's read-to-clear counters are in metal only at both levels, on
  five spares of each partition and four rewired gates at the top
  (specification, sections *Release 1.2* and *Spare cells*, runs r15 and r16).
  No counter needed a flip-flop. The sign-off's `equiv` and `rtl` prove the
  changed netlists against the patched RTL and its synthesis. `make
  mask-layers` lists the mask layers that the change alters (Metal1 to Metal5
  and Via1 to Via4, integration notes).
- The testbench of release 1.2 checks every counter read against the
  interface note's boundaries. Its new run `counters` fails on the unpatched
  RTL, and `make check-eco-mutants` kills all 15 mutants of the changed lines
  (run r15).
- The partition's grid has Metal5 straps over its whole core, joined to
  TopMetal1 (specification, section *Power grid*, and run r12). The cause of
  the two earlier failures was a strap within Metal5's spacing of a rail.
- Both levels carry spare cells, and one metal-only change on a spare with
  its back-out was run through the ECO stage with no cell added, moved or
  resized (specification, section *Spare cells*, and run r11).
- BIST from the pin, scan shift through all ten chains with one capture cycle,
  and a short workload ran on the assembled netlists with SDF delays and every
  timing check of the cell and SRAM models, at the slow and the fast corner
  (`make check-timed`, runs r13, r14 and r16). The workload also reads every
  counter during its traffic, and the reads equal those of the RTL run.
- `make handoff` builds the hand-off views, shift-mode timing views included,
  and reads each one back. The test-access note names the 640 scan cells that
  capture unknown SRAM data, by register.

Not checked, with the reason:

- Metal density. The block carries no metal fill, only filler cells, and the
  die's fill is to cover it (see the integration notes).
- Dynamic IR drop, and any drop in the die's grid above the block's TopMetal2
  pins. No bump map exists for the die.
- The inside of the kit's SRAMs, which DRC and LVS take as black boxes. The
  timed runs use the project's SRAM model with the Liberty's checks, since the
  kit's model carries placeholder check limits and no BIST read delay.
- Power leaves glitch power out, since its activity comes from a run without
  cell delays.

Open and weak points:

- The partition's hold margin is +0.068 ns at the fast corner, against
  +0.118 ns in release 1.0. The Metal5 straps changed the repair's path
  through the layout, and the routed repair, whose estimate was above its
  0.07 ns margin, added no hold buffers (runs r12, r14 and r16).
- Two survivors of the sign-off's mutant draw over the patched RTL are new in
  the partition (run r16). One inverts bit 0 of entry 25's deadline in its
  lateness compare. A port can show it with a slow time base, when an event
  with an odd deadline stands in entry 25 at that deadline and reaches the
  head within the tick, but no bench run provokes that case yet. The other
  holds one collar's SRAM enable high, which no port shows.
- The top's global route exceeds the adjusted capacity on 2,297 gcell edges
  beside the two middle routing SRAMs. Every edge has free tracks and the
  detailed router clears them, but the strip has little room for change.
- The timed runs take 22 minutes with four side by side, so they run in
  `make signoff` and not in CI. They drive the ports at the mean clock
  arrival, so hold is exercised there only, and the start over `BIST_CTRL`
  runs without delays. The SDF gives the SRAMs' BIST read the delay of the
  functional read, which their Liberty lacks (run r13).
- The ECO stage runs the routed repair ahead of the change list, so that an
  entry changes only what it names. A change's own timing is reported and
  fixed by further entries, not repaired. The top's stage measures its change
  against the partition's start views. The sign-off times it with the changed
  partition.
- The queue-order assertion runs in `make sim`, which `make signoff` runs, and
  not in the sign-off's bench, which may not look inside the design.
- The bench checks reads of `LATE_DROPS` and `UNROUTED` during traffic against
  ranges of cycles, since head drops and stalls are not seen at the ports, and
  accepts either of two cycles for a withdrawal. They are exact after a drain.
- `make check-eco-mutants` takes about 40 minutes and runs outside `make
  signoff` and CI.
- The commit that added the RTL patch (4553c02) names the change but not its
  reason, the events that a poll of read and clearing write loses. The
  specification gives it (section *Release 1.2*).
- Mutants that no port can show survive at both levels (the partition's
  synchronizer first stage, a queue entry's data reset, a collar's compare
  enable, a top credit bit, `read_done`'s reset). The sign-off reports list
  them.
- The three SPEF corners scale one extraction's capacitance.
- The frozen tables start from the start layout's DEF, because the sign-off's
  layout tool cannot read the flow's databases (a newer schema).

The RTL is frozen at commit 206fb11. Every later RTL change needs a reason from
a report, a review finding or a failing test, and lands as a patch in `eco/`.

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
mutants, coverage) at both levels with the configurations of release 1.2, on
the patched sources, the partition's flow through scan stitching
with its rule checks and the equivalence proof, the floorplan and scan target
check on both placed levels, and the early sign-off run at both levels (the
top's against the views of the routed partition). Its last line counts the
steps that passed and failed.

    make layout        # both levels to GDS, and the partition's views
    make signoff       # the above, the sign-off command at both levels, flat timing, the own checks and the timed runs
    make handoff       # GDS, LEF, Liberty, netlists, SPEF, SDC and pin order in build/handoff, each read back
    make readback      # the read-back of build/handoff alone
    make ir-assembly   # a partition's IR drop fed at the top's crossings, after both sign-off runs
    make check-timed   # timed gate-level runs of BIST, scan and a workload at both corners
    make mask-layers   # the mask layers that the release's change alters, each level against its start layout
    make eco-report    # the nets that the change lists rewired, and the spares used and left
    make check-start   # each level's start layout against release 1.1's DEF and GDS
    make sources       # the release's RTL, model and testbench in build/sources, with the patches of eco/
    make check-eco-mutants  # mutants of the RTL lines that the release changes, against the testbench
    make sim           # every testbench run in the RTL simulator

`make signoff` compares the sign-off figures with `runs/signoff.csv`. After a
change that moves them, `make signoff SIGNOFF_FLAGS=--record` writes them
again, and the file is committed with the run's record. CI took 13 minutes
from a fresh clone at commit 34527f4, beside a sign-off run.

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes.

The project needs the `signoff` command, which is the sign-off of both levels,
the IHP SG13G2 kit under `$PDK_ROOT`, the flow platform under `$FLOW_HOME`,
Verilator, OpenROAD and KLayout. The synthesis, layout, simulation and
equivalence tools and the steps that each runs are listed in `tools/README.rst`.
