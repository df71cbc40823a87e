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
adjusted capacity). Those committed are of the release layout, drawn in run
r32.

![Barito-ER global-route use](doc/congestion_barito_er.png)

## Releases

Release 2.3 is the released design. It is release 2.2's design and layout
with one testbench: the RTL frozen at commit 3145127 (specification, section
*RTL freeze*), the same constraints, flow and GDS at both levels, and every
case of the sign-off in the design's own testbench, so that the ordinary run
and the release bars count the same bench. It is signed off at commit 843aaf9
in run r32 (`runs/r32_release.rst`). `make signoff SIGNOFF_FLAGS=--record`
from a fresh clone with an empty build folder gave SIGNOFF PASS with
`signoff/barito_link_lp.toml` and `signoff/barito_er_lp.toml`, with nothing
pending and every own check passing, and `signoff run --release` gave SIGNOFF
PASS at both levels. Both levels' GDS equal run r31's (`barito_link`
9aa3b63c..., `barito_er` 21944bfb...).

Release 2.2, power recovery at 125 MHz, keeps release 2.1's function at
every port, cycle for cycle, at 8.000 ns in func and bist and 40 ns in shift,
and cuts the power of the sustained workload by clock gates on the register
groups that load on an enable, at both levels (specification, sections *Clock
gates* and *Power*). Power of the sustained workload at the typical corner,
from the sign-off's table of instance power (`make power-table`; release 2.1
from run r27 on run r26's outputs, release 2.2 from run r31, which release
2.3 repeats):

| level, unit | release 2.1 (mW) | release 2.2 (mW) |
|---|---|---|
| partition: queue | 6.561 | 5.977 |
| partition: receive buffers (4) | 1.875 | 0.564 |
| partition: configuration port | 0.862 | 0.187 |
| partition: translation registers | 0.550 | 0.397 |
| partition: output register | 0.412 | 0.366 |
| partition: arbiter | 0.344 | 0.344 |
| partition: translation SRAMs and their logic | 1.059 | 1.076 |
| partition: BIST collars | 0.243 | 0.243 |
| partition: edge registers, reset synchronizer, unattributed | 0.284 | 0.272 |
| partition: clock tree | 2.765 | 1.826 |
| **partition** (goal at most 12.0) | **14.957** | **11.250** |
| top: AHB-Lite slave | 1.792 | 0.541 |
| top: input units with routing SRAMs (4) | 4.390 | 2.447 |
| top: launch registers (16) | 3.015 | 1.372 |
| top: BIST controller | 0.301 | 0.300 |
| top: time base | 0.241 | 0.254 |
| top: cells at the partition edges, reset, unattributed | 0.244 | 0.401 |
| top: clock tree | 3.521 | 1.742 |
| **top alone** | **13.505** | **7.057** |
| **assembly**, top and four partitions (goal at most 58.6) | **73.332** | **52.059** |

A ring form of the queue was built, proved at 5 entries and measured, and
raised the partition's power by about 1.9 mW, because a take and an insertion
in one cycle then move the entries behind the slot where the linear queue
moves only those ahead of it (runs r28 and r29). Release 2.2 keeps release
2.1's queue.

Release 2.2 (commit d926327, run r31), release 2.1 (commit 293bbd7, run r26)
and release 1.2 (commit 34527f4, run r16) are the earlier releases. Release
2.2 is release 2.3's design and layout, judged with a second bench that did
not count under the release bars, so its bars failed at the top on the
mutants alone (25 of 30 by the testbench of that time, run r31). `make
release-2.1` and `make release-1.2` build each commit's tree into
`build/release_2.1/` and `build/release_1.2/` and hold each level's DEF and
GDS to the sums of its run (`runs/r26_layout.sha1`, `runs/r16_layout.sha1`);
both were equal after the last Makefile change (run r32). Release 2.1's
configurations `signoff/barito_link_125.toml` and `signoff/barito_er_125.toml`,
and release 1.2's `signoff/barito_*_eco.toml`, run in their own trees.

## Targets and results

Release 2.3 figures are those of run r32, `make signoff SIGNOFF_FLAGS=--record`
and `signoff run --release` from a fresh clone of commit 843aaf9: the sign-off
command at both levels and the project's own checks on the same routed
netlists. They equal release 2.2's of run r31 but for the mutants, which now
count one testbench in both runs. Release 2.1 figures are those of run r26. Slack is at the slow corner for setup and the fast corner
for hold, with extracted parasitics, 5% OCV and the specification's
uncertainty. Functional cells are counted as placed: every instance of the
routed database except filler cells, spare cells and their tie cells.

| target | specification | 2.3 partition | 2.3 top | 2.3 flat, both levels | release 2.1 (r26), flat |
|---|---|---|---|---|---|
| clock, func and bist | 8.000 ns | setup +0.549 ns, hold +0.122 ns | setup +0.384 ns, hold +0.127 ns | setup +0.254 ns, hold +0.102 ns | setup +0.192 ns, hold +0.051 ns |
| clock, shift | 40 ns | passed | passed | setup +22.99 ns, hold +0.102 ns | setup +23.45 ns, hold +0.051 ns |
| power, sustained workload, typical corner | partition at most 12.0 mW, assembly at most 58.6 mW | 11.250 mW | 52.059 mW with the partitions (7.057 mW alone) | | 14.957 mW, 73.332 mW |
| latency, west input to east output | at most 11 cycles | | 10 cycles | | 10 cycles |
| link throughput, sustained workload | one event every 2 cycles | | 2.000 cycles per event | | 2.000 |
| late events forwarded | none | | 0 | | 0 |
| BIST, all 12 macros | under 20,000 cycles | | 10,259, pass (RTL, assembled netlist, and timed at both corners) | | 10,259 |
| static IR drop per rail | 3%, shared as 1.5% at each level | 0.060% | 0.189% | 0.338% (VDD), 0.314% (VSS), partition fed at the top's crossings plus the top | 0.433%, 0.391% |
| utilization at the floorplan | 53% | 53.0% | 53.8% | | 53.0%, 53.1% |
| channels between partitions | at most 30 um | | 20.16 um | | 20.16 um |
| scan chains within 15% of their mean | 10 chains | 2 x 1,153 flops, 0% | 879 and 878 flops, 0.1% | | 0%, 0.1% |
| port-register clock arrival, both levels together | within about 0.1 ns of the joint mean (plan) | | | furthest 0.110 ns slow, 0.087 ns fast | 0.083 ns, 0.076 ns |
| memory paths: slack, test cells | positive, none | +0.680 ns, none | +0.664 ns, none | | +0.645 ns, +0.847 ns |
| track budget of the top's SRAM rows | positive | | +113, +90, +91, +192 of 522 tracks | | +111, +58, +62, +156 of 494 |
| global-route overflow | none | none | none | | none |
| DRC, LVS, router, antennas | clean | clean | clean | | clean |
| mutants, ordinary run and release bars (one testbench) | 85% of 30, 70% of 20 in control | 96.7%, 100% (29 of 30, 20 of 20) | 90%, 100% (27 of 30, 20 of 20) | | 96.7%, 90% |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | | 100%, 100% |
| cells, functional, as placed | about 16,000 and 12,500 | 16,383 (13,059 after synthesis) | 9,557 (5,715) | 75,089 | 77,419 |
| die | 3:2, no larger than release 2.x's 813,900 and 4,206,200 um2 | 2077.44 x 389.34 um (808,830 um2) | 2495.04 x 1663.20 um (4,149,751 um2) | | 813,313, 4,206,180 um2 |

The queue depth of 43 comes from release 1.x (run r08), and the testbench
keeps it. SRAM timing and power use the kit's Liberty views of the macros
(typical for power), so their share of the power is an estimate.

## Status of release 2.3

Closed:

- Run r32 built both levels from a fresh clone of commit 843aaf9 and gave
  SIGNOFF PASS at `barito_link_lp` (28 passed) and `barito_er_lp` (29 passed,
  with its levels check) with nothing pending, and every own check passed:
  flat timing in every mode and corner, the port-register clocks, the
  assembly IR drop, the memory paths with no test cells, the scan shift
  through all ten chains, the four-state reset simulation, BIST on the
  assembled netlist, every testbench run, the target check (74 lines, no
  miss) and the timed gate-level runs at both corners. Every figure equals
  run r31's, and `runs/signoff.csv` came out unchanged.
- The release bars: `signoff run --release` gave SIGNOFF PASS at both levels
  (run r32), with mutants at 29 of 30 and 20 of 20 at the partition and 27
  of 30 and 20 of 20 at the top.
- One testbench. The five cases of release 2.2's second bench (`preset_kept`,
  `bist_drain`, `read_data`, `late_run`, `bist_event`) are in
  `tb/barito_er_port_cases.svh`, called from the runs `table`, `counters`,
  `bist_traffic` and `expiry`, with all their checks. No configuration lists
  `[[extra_bench]]`. The mutants that `make check-extra-bench` judged are
  held to their verdicts by `make check-gate-mutants` and `make
  check-bench-mutants` (four killed, the three `ahb_hrdata` mutants listed
  survivors).
- Queue order across input ports. Twelve cases in the run `latency`
  (`tb/barito_er_order_cases.svh`) have every link's queue take events from
  all four input ports in the same cycles, with equal deadlines, deadlines
  one apart rising and falling with the port number, and deadlines on both
  sides of the 12-bit wrap, and compare every link's transfer order with the
  arbiter's grants and the queue's sort. The interface note now states the
  order between ports exactly and leaves only the first grant after a reset
  free, which the cases accept in any rotation. Three order mutants that the
  earlier testbench missed are killed (`tests/cases/bench_mutants/`).
- One verdict for every simulator run (`tools/sim_verdict.sh`): a run fails on
  any error line of the bench, of a bound check or of the simulator, on a
  non-zero exit and without BENCH PASS as its last line. The testbench runs,
  the mutant runs of the three mutant checks, the own checks and the timed
  runs use it. `make check-sim-verdict-negative` shows it failing on a passing
  log with the queue-order check's error line from each simulator.
- Survivors. Control survivors 96 and 103 (the lost resets of `read_done` and
  `credit_pulse`) are killed by a reset pulse in test mode with no clock edge
  inside it (`tb/barito_er_survivor_cases.svh`, run `reset`), whose outcome
  the interface note states. Survivors 8 and 14 (the partition's synchronizer
  released one cycle early), 28 (bit 5 of the older lateness difference,
  which the compare with 2048 does not read) and 1 (the launch stream's idle
  with one credit left) are backed by proofs of our own (`make
  check-survivor-proofs`, each seen failing on a change that shows), and
  survivor 1 also by a bound check over every testbench run
  (`tb/barito_stream_idle_check.sv`).
- The layout and congestion pictures are those of the release layout, drawn
  by `make pictures` in run r32.
- The test-access note is one page on the released netlists. The
  specification and the integration notes describe the design as it is. The
  ring queue's proof target is gone, and runs r28 and r29 keep its result.
- `make release-2.1` and `make release-1.2` gave run r26's and run r16's sums
  after the last Makefile change, each from an empty folder (run r32).
- CI runs the 2.2 configurations with the one testbench (see below). Review
  rows P1 to P4 and F6 and F9 are brought to release 2.3 in
  `doc/design_review.rst`.

Open:

- The port registers lie 0.110 ns from their joint mean at the slow corner,
  against the plan's "about 0.1 ns" (the sign-off's own bound is 0.3 ns).
- Two SRAM clock leads of the routed top lie outside the plan's 0.50 to 0.75
  ns (`u_input1` `A_CLK` 0.760 ns, `u_input2` `A_BIST_CLK` 0.792 ns, as `make
  check-memory-paths` reports them on the release layout). The read paths
  keep at least +1.10 ns, and no script holds the lead to its range.

Not checked, with the reason:

- Metal density. The block carries no metal fill, only filler cells, and the
  die's fill is to cover it (see the integration notes).
- Dynamic IR drop, and any drop in the die's grid above the block's TopMetal2
  pins. No bump map exists for the die.
- The inside of the kit's SRAMs, which DRC and LVS take as black boxes.
- Glitch power, since the power activity comes from a run without cell delays.
- The kit's extra DRC rules under `--release`, which the sign-off leaves out
  above 10,000 cells; they ran in the ordinary runs at both levels.
- The clock tree was read after the gates (run r30) but not rebuilt for power,
  since both goals hold with margin.
- Capture at speed: scan capture was simulated at 40 ns only.
- The survivor proofs cover func mode from one reset release. Their test-mode
  part, and the listed survivors of the gate mutants, rest on reading the
  RTL.

Weaknesses found:

- Queue entries lose their data in test mode with `scan_en` low, as in
  release 2.1, since release 2.1's queue gates take `test_mode`; the testbench
  checks only an event held in the link output register there.
- The interface leaves `ahb_hrdata` free between transfers, so three mutants
  of the answer register's enable cannot be killed by any test of the
  specification.
- In four-state simulation an unknown enable makes a gated register load X
  where release 2.1's hold kept its value.
- The partition's receive buffer overwrites its head on a write into a full
  buffer, which the credits exclude.
- Sed mutants change all four partitions at once, where the sign-off's change
  one instance.
- The simulator verdict knows the error lines by pattern. An unknown format
  still fails a run through its exit status or its last line, but a bench
  line that happens to contain `: FAIL` counts as a failure.
- The reset-pulse case reaches the read answer and the credit in flight
  through the RTL's own cycle timing. If that timing changed, the case would
  still pass but no longer reach those states.
- The queue order cases test the free first grant after reset once.
- The testbench build of `make sim` compiles at -O0, because its one large
  function took 37 minutes at the default optimization. The sign-off builds
  its own.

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

It checks the pending lists and the list of target misses, the power table's
bad inputs, the simulator verdict on its bad logs, and the survivor proofs on
their changes and bad inputs, runs the sign-off command's function checks
(lock, design, bench, mutants, coverage) at both levels with the
configurations of release 2.2 (`signoff/barito_link_lp.toml`,
`signoff/barito_er_lp.toml`), which release 2.3 keeps, the partition's flow
through scan stitching at 8.000 ns with its rule checks and the equivalence
proof, the floorplan, scan and global-route target check on both levels, and
the early sign-off run at both levels (the top's against the views of the
routed partition). Its last line counts the steps that passed and failed.

    make layout        # both levels to GDS, and the partition's views
    make signoff       # the above, the sign-off command at both levels, flat timing, the own checks and the timed runs
    make handoff       # GDS, LEF, Liberty, netlists, SPEF, SDC and pin order in build/handoff, each read back
    make readback      # the read-back of build/handoff alone
    make ir-assembly   # a partition's IR drop fed at the top's crossings, after both sign-off runs
    make check-timed   # timed gate-level runs of BIST, scan and a workload at both corners
    make check-reset-cut  # rst_n dropped around four SRAM accesses in timed runs at both corners (release 2.3 fails it)
    make track-budget  # north-south nets against tracks at each routing SRAM row of the top
    make check-release-cycles  # the time base and the configuration answer path against release 1.2's, cycle by cycle
    make check-bench-mutants   # mutants written for the sign-off's survivors, against the testbench
    make check-pending # every pending row names one failing item with its figure
    make release-1.2   # release 1.2 from its commit, DEF and GDS held to run r16's
    make release-2.1   # release 2.1 from its commit, DEF and GDS held to run r26's
    make power-table   # the sign-off's power of both levels by kind and by unit
    make power-barito_link-6_place  # a power estimate of a layout stage (6_place or final) with the workload's activity
    make check-gate-mutants    # mutants of the clock gates' enables, against the testbench
    make check-survivor-proofs # proofs that the listed survivors change no output, each seen failing on a change that shows
    make check-sim-verdict-negative  # the simulator verdict on passing logs with a bound check's error line
    make sources       # a copy of the RTL, model and testbench in build/sources, which synthesis and the simulator read
    make check-eco-mutants     # mutants of the RTL lines that release 2.0 changes, against the testbench
    make pictures      # layout and congestion pictures of both levels in doc/
    make sim           # every testbench run in the RTL simulator

`make signoff` compares the sign-off figures with `runs/signoff.csv`. After a
change that moves them, `make signoff SIGNOFF_FLAGS=--record` writes them
again, and the file is committed with the run's record. CI took 10 minutes
(586 s, with an empty HOME, 9 steps passed) from a fresh clone at commit
da89bf7, on the machine of run r32, with the configurations of release 2.2
and the one testbench.

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes.

The project needs the `signoff` command, which is the sign-off of both levels,
the IHP SG13G2 kit under `$PDK_ROOT`, the flow platform under `$FLOW_HOME`,
Verilator, OpenROAD, Yosys, SymbiYosys with Yices and KLayout, and git with the repository's history
for `make release-1.2` and `make release-2.1`. The synthesis, layout, simulation and equivalence
tools and the steps that each runs are listed in `tools/README.rst`.
