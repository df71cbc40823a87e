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
(`flow/picture.tcl`, and `scripts/route_use.tcl` with
`scripts/congestion_picture.py` for each level's global-route use against the
adjusted capacity).

![Barito-ER global-route use](doc/congestion_barito_er.png)

## Releases

Release 2.1, the 125 MHz grade, is the released design. It is release 2.0's
design and layout (`clk` at 8.000 ns in func and bist, 40 ns in shift, RTL
frozen at commit 65ce036, specification, section *RTL freeze*) with one
testbench: the cases of release 2.0's second bench now stand in the design's
own bench, so the ordinary sign-off and the release bars count the same bench.
It is signed off at commit edf5d6b in run r26 (`runs/r26_release.rst`):
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty build
folder gave SIGNOFF PASS with `signoff/barito_link_125.toml` and
`signoff/barito_er_125.toml`, with nothing pending and every own check
passing, and `signoff run --release` gave SIGNOFF PASS at both levels. The
layout is bit for bit that of release 2.0 (`barito_er.gds` b229435a…,
`barito_link.gds` c01a299a…), and the sign-off figures equal run r24's.

Release 2.0 is the previous release, signed off at commit 1885a9f in run r24
(`runs/r24_release.rst`) with a second bench that the release bars left out.
Release 1.2 (115.2 MHz, `clk` at 8.680 ns) came before it. Its layout is that
of commit 34527f4, signed off in run r16. `make release-1.2` builds that
commit's tree into `build/release_1.2/` and holds each level's DEF and GDS to
run r16's sums in `runs/r16_layout.sha1` (run r26: equal). Its configurations
`signoff/barito_link_eco.toml` and `signoff/barito_er_eco.toml` run there, in
its own tree.

## Targets and results

Release 2.1 figures are those of run r26, `make signoff SIGNOFF_FLAGS=--record`
from a fresh clone of commit edf5d6b: the sign-off command at both levels and
the project's own checks on the same routed netlists. They equal run r24's
figures of release 2.0, whose layout release 2.1 keeps. Release 1.2 figures are
those of run r16. Slack is at the slow corner for setup and the fast corner
for hold, with extracted parasitics, 5% OCV and the specification's
uncertainty. Functional cells are counted as placed: every instance of the
routed database except filler cells, spare cells and their tie cells.

| target | specification | 2.1 partition | 2.1 top | 2.1 flat, both levels | release 1.2 (r16), flat |
|---|---|---|---|---|---|
| clock, func and bist | 8.000 ns (1.2: 8.680 ns) | setup +0.472 ns, hold +0.106 ns | setup +0.251 ns, hold +0.119 ns | setup +0.192 ns, hold +0.051 ns | setup +0.489 ns, hold +0.054 ns |
| clock, shift | 40 ns | passed | passed | setup +23.45 ns, hold +0.051 ns | setup +22.73 ns, hold +0.054 ns |
| latency, west input to east output | at most 11 cycles | | 10 cycles | | 10 cycles |
| link throughput, sustained workload | one event every 2 cycles | | 2.000 cycles per event | | 2.000 |
| late events forwarded | none | | 0 | | 0 |
| BIST, all 12 macros | under 20,000 cycles | | 10,259, pass (RTL, assembled netlist, and timed at both corners) | | 10,259 |
| static IR drop per rail | 3%, shared as 1.5% at each level | 0.107% | 0.255% | 0.433% (VDD), partition fed at the top's crossings plus the top | 0.171% |
| utilization at the floorplan | 53% | 53.0% | 53.1% | | 53.0%, 53.5% |
| channels between partitions | at most 30 um | | 20.16 um | | 20.16 um |
| scan chains within 15% of their mean | 10 chains | 2 x 1,141 flops, 0% | 879 and 878 flops, 0.1% | | 0%, 0% |
| port-register clock arrival, both levels together | within about 0.1 ns of the joint mean (plan) | | | furthest 0.083 ns slow, 0.076 ns fast | furthest 0.069 ns |
| memory paths: slack, test cells | positive, none | +0.645 ns, none | +0.847 ns, none | | +0.756 ns, +1.040 ns |
| track budget of the top's SRAM rows | positive, about 5% in hand (plan) | | +111, +58, +62, +156 of 494 tracks | | |
| global-route overflow | none (a target of release 2.0) | none | none | | 2 and 2,297 edges |
| DRC, LVS, router, antennas | clean | clean | clean | | clean |
| mutants, one bench, ordinary run and release bars | 85% of 30, 70% of 20 in control | 96.7%, 95% (29 of 30, 19 of 20) | 90%, 95% (27 of 30, 19 of 20) | | passed |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | | passed |
| cells, functional, as placed | about 16,000 and 12,500, 76,500 in all | 16,525 (13,808 after synthesis) | 11,319 (7,942) | 77,419 | 76,720 |
| spare cells | | 160, with 40 tie cells | 128, with 32 tie cells | 768 | 768 |
| die | 3:2 | 2075.52 x 391.86 um | 2511.84 x 1674.54 um (4.206 mm2) | | 4.150 mm2 |
| power, sustained workload at the period | | 14.96 mW | 73.3 mW with the partitions | | 65.7 mW |

The queue depth of 43 comes from release 1.x (run r08), and the testbench
keeps it. The kit's DRC deck runs with its extra rules at both
levels. SRAM timing uses the kit's Liberty views of the macros.

## Status of release 2.1

Closed:

- Run r26 built both levels from a fresh clone of commit edf5d6b and gave
  SIGNOFF PASS at `barito_link_125` (28 passed) and `barito_er_125` (29
  passed, with its levels check) with nothing pending, and every own check
  passed: flat timing in every mode and corner, the port-register clocks, the
  assembly IR drop, the memory paths with no test cells, the scan shift
  through all ten chains, the four-state reset simulation, BIST on the
  assembled netlist, every testbench run with the queue-order assertion, the
  target check with no listed miss, and the timed gate-level runs of BIST,
  scan with capture and the workload at 8.000 ns at both corners.
- The release bars (`signoff run --release`, run r26) pass at both levels on
  the release layout. The one bench catches 29 of 30 mutants and 19 of 20 in
  control logic at the partition, and 27 of 30 and 19 of 20 at the top, as
  run r24 did with both benches.
- One testbench. The second bench's cases (keys 0 and 1 taken at steps of
  zero, one and two, a held event of key 1 through a `time_sync` catch-up,
  full queues turning late, entry 25's odd deadline, table writes refused in
  the BIST drain, and the port-enable registers) run in the design's own
  bench after the latency, bist, expiry and table runs' own tests (run r25).
  The bench still has twelve runs, which take 1.5 s together in the
  sign-off's simulator.
- No port shows any survivor of either level's draw, and
  `tests/cases/bench_mutants/survivors.txt` gives the reason for each, which
  rests on reading the RTL. `make check-bench-mutants` holds a sed mutant of
  each, the synchronizers' first stages aside, to its verdict, and `make check-eco-mutants` judges the 129 mutants
  of the lines that release 2.0 changed against the one bench.
- The layout is release 2.0's: the fresh clone gave run r24's GDS sums at
  both levels and the same sign-off figures.
- The congestion pictures draw each level's global-route use against the
  adjusted capacity in bands, from the route whose guides the detailed
  router took. The top's west strip runs at 85 to 100% on Metal2 to Metal4
  with no gcell over, where run r20's layout had 2,435 edges over
  (`runs/r25_congestion_r20_barito_er.png`).
- The top's global route has no overflow. OpenROAD's global router routes the
  repaired placement, and its guides go to the detailed router (run r23,
  specification, *West strip*).
- The port registers of both levels lie within 0.083 ns of their joint mean
  at the slow corner (specification, *Partition clock pins*), and every SRAM
  row of the top keeps at least 11% of its tracks in hand (run r21).
- The hand-off views of the release layout were written by `make handoff` and
  read back with no miss (run r26).
- Review findings F1 to F9 each have a row and a check or run in
  `doc/design_review.rst`.

Open: nothing.

Not checked, with the reason:

- Metal density. The block carries no metal fill, only filler cells, and the
  die's fill is to cover it (see the integration notes).
- Dynamic IR drop, and any drop in the die's grid above the block's TopMetal2
  pins. No bump map exists for the die.
- The inside of the kit's SRAMs, which DRC and LVS take as black boxes.
- Power leaves glitch power out, since its activity comes from a run without
  cell delays.
- The kit's extra DRC rules under `--release`, which the sign-off leaves out
  above 10,000 cells; they ran in the ordinary runs at both levels.
- The mutant survivors (partition 8 and control 110, top 1, 12, 14 and
  control 98) are listed by reading the RTL, without a proof of our own.
- The moved queue cases send every event from port 0, so the scoreboard makes
  no order comparison across ports in them (run r25).
- The partition's congestion picture draws 105 gcell layers with no use,
  where the stored route counts a track or two below the reserve that the
  route made again gives (run r25).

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

It checks the pending lists and the list of target misses, runs the sign-off
command's function checks (lock, design, bench, mutants, coverage) at both
levels with the configurations of release 2.x and the one testbench, the
partition's flow through scan stitching at 8.000 ns with its rule checks and
the equivalence proof, the floorplan, scan and global-route target check on
both levels, and the early sign-off run at both levels (the top's against the
views of the routed partition). Its last line counts the steps that passed and
failed.

    make layout        # both levels to GDS, and the partition's views
    make signoff       # the above, the sign-off command at both levels, flat timing, the own checks and the timed runs
    make handoff       # GDS, LEF, Liberty, netlists, SPEF, SDC and pin order in build/handoff, each read back
    make readback      # the read-back of build/handoff alone
    make ir-assembly   # a partition's IR drop fed at the top's crossings, after both sign-off runs
    make check-timed   # timed gate-level runs of BIST, scan and a workload at both corners
    make track-budget  # north-south nets against tracks at each routing SRAM row of the top
    make check-release-cycles  # the time base and the configuration answer path against release 1.2's, cycle by cycle
    make check-bench-mutants   # mutants written for the sign-off's survivors, against the testbench
    make check-extra-bench     # the second bench of the top, on the RTL and on the gate mutants that a port shows
    make check-pending # every pending row names one failing item with its figure
    make release-1.2   # release 1.2 from its commit, DEF and GDS held to run r16's
    make sources       # a copy of the RTL, model and testbench in build/sources, which synthesis and the simulator read
    make check-eco-mutants     # mutants of the RTL lines that release 2.0 changes, against the testbench
    make pictures      # layout and congestion pictures of both levels in doc/
    make sim           # every testbench run in the RTL simulator

`make signoff` compares the sign-off figures with `runs/signoff.csv`. After a
change that moves them, `make signoff SIGNOFF_FLAGS=--record` writes them
again, and the file is committed with the run's record. CI took 8 minutes
(464 s, with an empty HOME) from a fresh clone at commit 2c36c30, on the
machine of run r26, with the one testbench of release 2.1.

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes.

The project needs the `signoff` command, which is the sign-off of both levels,
the IHP SG13G2 kit under `$PDK_ROOT`, the flow platform under `$FLOW_HOME`,
Verilator, OpenROAD, Yosys and KLayout, and git with the repository's history
for `make release-1.2`. The synthesis, layout, simulation and equivalence
tools and the steps that each runs are listed in `tools/README.rst`.
