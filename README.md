# Barito-ER

Barito-ER is the event-routing fabric of one die of a wafer-scale neuromorphic
system, in IHP SG13G2. Four input ports on the west edge look up each 32-bit
event's source label in a routing SRAM, a sixteen-stream multicast spine copies
the event to the link partitions that the lookup names, and each of the four
hardened partitions (`barito_link`) arbitrates its four streams, translates the
label to a synapse address, sorts the events by deadline in a 43-entry queue
and sends one event every two cycles on its outbound link at the east edge. The
top (`barito_er`) also holds the wafer time base, an AHB-Lite slave and the
memory BIST controller for all twelve SRAMs.

![Barito-ER layout](doc/layout_barito_er.png)

The pictures in `doc/` are drawn from the routed databases by `make pictures`
(`flow/picture.tcl`, and `scripts/congestion_picture.py` for each level's
global-route congestion).

## Releases

Release 1.2 (115.2 MHz, `clk` at 8.680 ns) is the released design. Its layout
is that of commit 34527f4, signed off in run r16 with SIGNOFF PASS at both
levels and every own check passing. `make release-1.2` builds that commit's
tree into `build/release_1.2/` and holds each level's DEF and GDS to run r16's
sums in `runs/r16_layout.sha1`, which they matched (run r18). Its
configurations `signoff/barito_link_eco.toml` and `signoff/barito_er_eco.toml`
run there, in its own tree.

This tree is release 2.0, the 125 MHz grade: the same fabric with `clk` at
8.000 ns in func and bist (40 ns in shift), and a new layout of both levels. Its
RTL is frozen at commit 240d099 (specification, section *RTL freeze*), and
`signoff/barito_link_125.toml` and `signoff/barito_er_125.toml` sign it off.
Release 2.0 is not signed off. Its first full pass (run r20) is recorded below.

## Targets and results

Release 2.0 figures are those of run r20, `make signoff` on the layout of
commit 0f5af47 (RTL of commit 240d099): the sign-off command at both levels and
the project's own checks on the same routed netlists. Release 1.2 figures are
those of run r16. Slack is at the slow corner for setup and the fast corner
for hold, with extracted parasitics, 5% OCV and the specification's
uncertainty. Functional cells are counted as placed: every instance of the
routed database except filler cells, spare cells and their tie cells.

| target | specification | 2.0 partition | 2.0 top | 2.0 flat, both levels | release 1.2 (r16), flat |
|---|---|---|---|---|---|
| clock, func and bist | 8.000 ns (1.2: 8.680 ns) | setup +0.614 ns, hold +0.091 ns | setup +0.363 ns, hold +0.110 ns | setup +0.376 ns, hold +0.058 ns | setup +0.489 ns, hold +0.054 ns |
| clock, shift | 40 ns | passed | passed | setup +22.47 ns, hold +0.058 ns | setup +22.73 ns, hold +0.054 ns |
| latency, west input to east output | at most 11 cycles | | 10 cycles | | 10 cycles |
| link throughput, sustained workload | one event every 2 cycles | | 2.000 cycles per event | | 2.000 |
| late events forwarded | none | | 0 | | 0 |
| BIST, all 12 macros | under 20,000 cycles | | 10,259, pass (RTL, assembled netlist, and timed at both corners) | | 10,259 |
| static IR drop per rail | 3%, shared as 1.5% at each level | 0.071% | 0.088% | 0.218%, partition fed at the top's crossings plus the top | 0.171% |
| utilization at the floorplan | 53% | 53.0% | 53.5% | | 53.0%, 53.5% |
| channels between partitions | at most 30 um | | 20.16 um | | 20.16 um |
| scan chains within 15% of their mean | 10 chains | 2 x 1,141 flops, 0% | 885 and 884 flops, 0.1% | | 0%, 0% |
| port-register clock arrival, both levels together | within 300 ps of the mean (the sign-off's bound for one level) | | | furthest 0.230 ns, skew 0.291 ns | furthest 0.069 ns |
| memory paths: slack, test cells | positive, none | +0.699 ns, none | +0.885 ns, none | | +0.756 ns, +1.040 ns |
| global-route overflow | none (a target of release 2.0) | none | 2,435 gcell edges, 4,779 tracks | | 2 and 2,297 edges |
| DRC, LVS, router, antennas | clean | clean | clean | | clean |
| mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), open | passed | | passed |
| cells, functional, as placed | about 16,000 and 12,500, 76,500 in all | 16,589 (13,171 after synthesis) | 11,767 (7,535) | 78,123 | 76,720 |
| spare cells | | 160, with 40 tie cells | 128, with 32 tie cells | 768 | 768 |
| die | 3:2 | 2076.96 x 391.86 um | 2511.84 x 1674.54 um (4.206 mm2) | | 4.150 mm2 |
| power, sustained workload at the period | | 14.98 mW | 73.5 mW with the partitions | | 65.7 mW |

The queue depth of 43 comes from release 1.x (run r08), and the locked
testbench of release 2.0 keeps it. The kit's DRC deck runs with its extra rules
at both levels. SRAM timing uses the kit's Liberty views of the macros.

## Status of release 2.0

Closed in run r20:

- Both levels were laid out at 8.000 ns from the frozen RTL and signed off in
  a full pass. Every timing, layout, deck and function check of the sign-off
  command passed at both levels but the partition's mutant bar. Flat timing
  over both levels, the port-register clock check, the assembly IR drop, the
  scan shift through all ten chains, the four-state reset simulation, BIST on
  the assembled netlist, the memory-path report, every testbench run with the
  queue-order assertion, the floorplan and scan target check, and the timed
  gate-level runs of BIST, scan with one capture and the workload at 8.000 ns
  at both corners passed. `make handoff` then built the hand-off views, and
  their read-back gave 91 lines with no miss.
- The trial of release 1.2's layout at 8.000 ns (run r17) listed the failing
  paths by class. The RTL took the step of `time_next` out of the queue's and
  the link register's lateness tests, selects the inserted half one-hot from a
  register, forms the queue level from precomputed sums, decodes the AHB-Lite
  address phase into registers and gives the partitions their own copy of
  `time_next`. All twelve locked bench runs pass at 8.000 ns, the AHB-Lite
  slave and time base are proved equal to release 1.2's at their ports
  (`make check-release-cycles`), and `make check-eco-mutants` judged 116
  mutants of the changed lines, with every survivor listed.
- The SRAM clock pins arrive 0.59 to 0.74 ns ahead of the registers at both
  levels, by design (specification, section *SRAM clock*).
- The routing SRAMs of the top stand at R90, which halved the tracks over
  capacity beside them (run r19), with a track budget for every SRAM row.
- Review findings F1 to F4 each have a row and a check or run in
  `doc/design_review.rst`. `make check-pending` holds every pending row to one
  failing item with its figure.

Open, each with its figure in `signoff/pending` or below:

- The partition's mutant bar: 25 of 30 caught (83.3%, the bar is 85%). The
  survivors in the queue's key compares need an entry of key 0 or 1 taken at a
  tick, which no locked run provokes. Their cases are listed in
  `tests/cases/eco_mutants/survivors.txt` for the bench after release 2.0,
  with release 1.2's survivor in entry 25's lateness compare among them.
- The top's global route ends with 2,435 gcell edges over the adjusted
  capacity beside the two middle SRAMs (target: none). The detailed router
  clears them. The middle rows carry about 470 to 500 crossing nets against
  473 tracks, and the partitions' own copy of `time_next` added 12 of them
  (runs r19 and r20).
- The port-register clocks of both levels together are 0.230 ns from their
  joint mean (bound 0.300 ns), against 0.069 ns at release 1.2, since the top's
  registers are clocked 0.21 ns later than the partitions'.
- The first pass ran with the partition's pending row added after its start,
  so both verdicts read FAIL, the top's on its levels check. Run again on the
  same layout with the row in place, the sign-off gives SIGNOFF OPEN at
  `barito_link_125` (28 passed, open: mutants) and at `barito_er_125` (30
  passed, open: levels, which follows the partition's OPEN), with the record
  check passing at both levels.

Not checked, with the reason:

- Metal density. The block carries no metal fill, only filler cells, and the
  die's fill is to cover it (see the integration notes).
- Dynamic IR drop, and any drop in the die's grid above the block's TopMetal2
  pins. No bump map exists for the die.
- The inside of the kit's SRAMs, which DRC and LVS take as black boxes.
- Power leaves glitch power out, since its activity comes from a run without
  cell delays.
- The release bars (`signoff run --release`), which need SIGNOFF PASS with
  nothing pending.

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

It checks the pending lists, runs the sign-off command's function checks
(lock, design, bench, mutants, coverage) at both levels with the
configurations of release 2.0, the partition's flow through scan stitching at
8.000 ns with its rule checks and the equivalence proof, the floorplan and scan
target check on both placed levels, and the early sign-off run at both levels
(the top's against the views of the routed partition). Its last line counts
the steps that passed and failed.

    make layout        # both levels to GDS, and the partition's views
    make signoff       # the above, the sign-off command at both levels, flat timing, the own checks and the timed runs
    make handoff       # GDS, LEF, Liberty, netlists, SPEF, SDC and pin order in build/handoff, each read back
    make readback      # the read-back of build/handoff alone
    make ir-assembly   # a partition's IR drop fed at the top's crossings, after both sign-off runs
    make check-timed   # timed gate-level runs of BIST, scan and a workload at both corners
    make track-budget  # north-south nets against tracks at each routing SRAM row of the top
    make check-release-cycles  # the AHB-Lite slave and time base against release 1.2's, cycle by cycle
    make check-pending # every pending row names one failing item with its figure
    make release-1.2   # release 1.2 from its commit, DEF and GDS held to run r16's
    make sources       # the RTL, model and testbench in build/sources, with the bench patch of eco/
    make check-eco-mutants  # mutants of the RTL lines that release 2.0 changes, against the testbench
    make sim           # every testbench run in the RTL simulator

`make signoff` compares the sign-off figures with `runs/signoff.csv`. After a
change that moves them, `make signoff SIGNOFF_FLAGS=--record` writes them
again, and the file is committed with the run's record. CI took 12 minutes
from a fresh clone at commit 5b39193, beside a sign-off run.

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes.

The project needs the `signoff` command, which is the sign-off of both levels,
the IHP SG13G2 kit under `$PDK_ROOT`, the flow platform under `$FLOW_HOME`,
Verilator, OpenROAD, Yosys and KLayout, and git with the repository's history
for `make release-1.2`. The synthesis, layout, simulation and equivalence
tools and the steps that each runs are listed in `tools/README.rst`.
