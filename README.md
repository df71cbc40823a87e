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
r33.

![Barito-ER global-route use](doc/congestion_barito_er.png)

## Releases

Release 2.4 is the released design. It mends two faults of release 2.3 that
needed a change of the RTL, and it is laid out again at both levels:

- An IDLE or BUSY that selects the fabric in the first cycle after release
  gets a zero-wait OKAY. Release 2.3 answered it with a one-cycle ERROR,
  since its response stepped to the second ERROR cycle whether or not a data
  phase was pending.
- The reset is taken at a clock edge. Release 2.3 cleared every register at
  once, so the registers that drive the SRAMs' enable, address, data and mask
  pins moved between edges, and a write cut by the reset could land in
  another entry. The synchronizers now sample `rst_n` at every edge in both
  directions, so that in func and bist every register enters reset just after
  the fourth edge counted from the first that samples `rst_n` low, and
  registers of the same edge hold the SRAM enables and the BIST pins low
  (specification, section *Reset*; integration notes, section *Reset*). In
  `test_mode` `rst_n` still reaches every reset pin at once.

The RTL is frozen at commit 13fd596. Release 2.4 is signed off at commit
41c3e26 in run r34 (`runs/r34_bist_reset.rst`): `make signoff
SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder gave
SIGNOFF PASS with `signoff/barito_link_lp.toml` and `signoff/barito_er_lp.toml`,
with nothing pending and every own check passing, and `signoff run --release`
gave SIGNOFF PASS at both levels. Run r34 repeated run r33
(`runs/r33_release.rst`, commit 05d72e9) with the testbench's SRAM model
mended, and gave its layout sums and figures, with `runs/signoff.csv`
unchanged. `make check-reset-cut`, which drops `rst_n` at 181 points around
each of four SRAM accesses in timed runs at both corners, passes on
release 2.4 and fails on release 2.3's layout. Release 2.3's layout is
rebuilt by `make release-2.3`.

Release 2.2, power recovery at 125 MHz, keeps release 2.1's function at
every port, cycle for cycle, at 8.000 ns in func and bist and 40 ns in shift,
and cuts the power of the sustained workload by clock gates on the register
groups that load on an enable, at both levels (specification, sections *Clock
gates* and *Power*). Power of the sustained workload at the typical corner,
from the sign-off's table of instance power (`make power-table`; release 2.1
from run r27 on run r26's outputs, release 2.2 from run r31, which release
2.3 repeats). Release 2.4's layout gives 11.587 mW at the partition and
53.490 mW for the assembly (run r33):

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

Release 2.3 (commit 843aaf9, run r32), release 2.2 (commit d926327, run r31),
release 2.1 (commit 293bbd7, run r26) and release 1.2 (commit 34527f4, run
r16) are the earlier releases. Release 2.2 is release 2.3's design and layout,
judged with a second bench that did not count under the release bars, so its
bars failed at the top on the mutants alone (25 of 30 by the testbench of that
time, run r31). `make release-2.3`, `make release-2.1` and `make release-1.2`
build each commit's tree into `build/release_VERSION/` and hold each level's
DEF and GDS to the sums of its run (`runs/r32_layout.sha1`,
`runs/r26_layout.sha1`, `runs/r16_layout.sha1`); all three were equal with
the rules of commit 05d72e9 (run r33). Release 2.1's
configurations `signoff/barito_link_125.toml` and `signoff/barito_er_125.toml`,
and release 1.2's `signoff/barito_*_eco.toml`, run in their own trees.

## Targets and results

Release 2.4 figures are those of run r33, `make signoff SIGNOFF_FLAGS=--record`
and `signoff run --release` from a fresh clone of commit 05d72e9: the sign-off
command at both levels and the project's own checks on the same routed
netlists. Run r34 gave the same from commit 41c3e26. Release 2.3 figures
are those of run r32. Slack is at the slow corner for setup and the fast corner for hold, with extracted parasitics, 5%
OCV and the specification's uncertainty. Functional cells are counted as
placed: every instance of the routed database except filler cells, spare
cells and their tie cells.

| target | specification | 2.4 partition | 2.4 top | 2.4 flat, both levels | release 2.3 (r32), flat |
|---|---|---|---|---|---|
| clock, func and bist | 8.000 ns | setup +0.531 ns, hold +0.083 ns | setup +0.038 ns, hold +0.130 ns | setup +0.054 ns, hold +0.054 ns | setup +0.254 ns, hold +0.102 ns |
| clock, shift | 40 ns | passed | passed | setup +23.47 ns, hold +0.054 ns | setup +22.99 ns, hold +0.102 ns |
| reset assertion, through the registers' clears (own check) | within the period at SRAMs and control outputs | | | +0.065 ns slow, +2.078 ns fast | not timed |
| power, sustained workload, typical corner | partition at most 12.0 mW, assembly at most 58.6 mW | 11.587 mW | 53.490 mW with the partitions | | 11.250 mW, 52.059 mW |
| latency, west input to east output | at most 11 cycles | | 10 cycles | | 10 cycles |
| link throughput, sustained workload | one event every 2 cycles | | 2.000 cycles per event | | 2.000 |
| late events forwarded | none | | 0 | | 0 |
| BIST, all 12 macros | under 20,000 cycles | | 10,259, pass (RTL, assembled netlist, and timed at both corners) | | 10,259 |
| SRAM accesses cut by a reset (own check) | no timing-check violation at any SRAM, no other entry changed | | | 4 accesses, 181 points each, both corners: passed | failed at both corners |
| static IR drop per rail | 3%, shared as 1.5% at each level | 0.048% | 0.280% | 0.405% (VDD), 0.406% (VSS), partition fed at the top's crossings plus the top | 0.338%, 0.314% |
| utilization at the floorplan | 53% | 53.0% | 53.0% | | 53.0%, 53.8% |
| channels between partitions | at most 30 um | | 20.16 um | | 20.16 um |
| scan chains within 15% of their mean | 10 chains | 2 x 1,153 flops, 0% | 881 and 881 flops, 0% | | 0%, 0.1% |
| port-register clock arrival, both levels together | within about 0.1 ns of the joint mean (plan) | | | furthest 0.088 ns slow, 0.054 ns fast | 0.110 ns, 0.087 ns |
| memory paths: slack, test cells | positive, none | +0.792 ns, none | +0.502 ns, none | | +0.680 ns, +0.664 ns |
| track budget of the top's SRAM rows | positive | | +116, +84, +88, +207 of 536 tracks | | +113, +90, +91, +192 of 522 |
| global-route overflow | none | none | none | | none |
| DRC, LVS, router, antennas | clean | clean | clean | | clean |
| mutants, ordinary run and release bars (one testbench) | 85% of 30, 70% of 20 in control | 100%, 100% (30 of 30, 20 of 20) | 93.3%, 100% (28 of 30, 20 of 20) | | 96.7%, 90% |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | | 100%, 100% |
| cells, functional, as placed | about 16,000 and 12,500 | 15,968 (12,991 after synthesis) | 9,484 (5,724) | 73,356 | 75,089 |
| die | 3:2, no larger than release 2.x's 813,900 and 4,206,200 um2 | 2078.40 x 390.18 um (810,950 um2) | 2500.80 x 1666.98 um (4,168,800 um2) | | 808,830, 4,149,751 um2 |

The queue depth of 43 comes from release 1.x (run r08), and the testbench
keeps it. SRAM timing and power use the kit's Liberty views of the macros
(typical for power), so their share of the power is an estimate.

## Status of release 2.4

Closed:

- Run r33 built both levels from a fresh clone of commit 05d72e9 and gave
  SIGNOFF PASS at `barito_link_lp` (28 passed) and `barito_er_lp` (29 passed,
  with its levels check) with nothing pending, and every own check passed:
  flat timing in every mode and corner with the reset assertion through the
  registers' clears, the port-register clocks, the assembly IR drop, the
  memory paths with no test cells, the scan shift through all ten chains, the
  four-state reset simulation, BIST on the assembled netlist, every testbench
  run, the target check (74 lines, no miss), the timed gate-level runs and the
  reset cut sweeps at both corners. `runs/signoff.csv` holds its figures.
- The release bars: `signoff run --release` gave SIGNOFF PASS at both levels (runs r33 and r34), with
  mutants at 30 of 30 and 20 of 20 at the partition and 28 of 30 and 20 of 20
  at the top. The top's survivors 1 (the launch stream's idle with one credit
  left) and 28 (bit 5 of the input unit's lateness difference) are backed by
  proofs of our own (`make check-survivor-proofs`, each seen failing on a
  change that shows), and survivor 1 also by a bound check over every
  testbench run.
- The AHB-Lite answer after release. The interface's *Reset* paragraph gives
  the second cycle with and without a pending data phase. The testbench's
  reset run has an IDLE and a BUSY behind another slave's data phase in the
  first cycle after release, in func and after a reset pulse in test mode,
  each answered with a zero-wait OKAY, and a data phase pending across reset
  still ends with the two-cycle ERROR. These cases fail on release 2.3's RTL.
- The reset at a clock edge. The testbench's reset run judges every output in
  the four cycles before the fabric enters reset and from then on, for a long
  pulse and a one-edge pulse, and sweeps a routing and a translation write
  cut by the reset over every cycle, with the entry keeping its old or taking
  its new value and its neighbours unchanged. `make check-reset-cut` drops
  `rst_n` at 181 points around each of four SRAM accesses (a routing write, a
  lookup, a translation write to a link's second SRAM, a translation lookup)
  at both corners: no timing-check violation at any SRAM and no word changed
  on release 2.4, where release 2.3's layout has up to 72 violations and 16
  changed words a scenario. Three bench mutants that put back release 2.3's
  behaviour are killed.
- The reset assertion is timed. With the clear arcs in, flat timing times
  every path from the synchronizers' last stages through the clears: one
  period to the SRAM pins and control outputs (+0.065 ns) and two to the
  registers, which stay in reset through the next edge. It failed at
  -1.283 ns before the SRAM enables and BIST pins were held.
- A reset at any edge of a BIST run. The testbench's SRAM model told a
  reset from the BIST controller's own exit by its March counts, and stopped
  the simulation on a reset taken at the edge of a run's last March read.
  Each bench now gives the models the fabric's reset by the documented
  timing, and the model exempts a fall of `A_BIST_EN` only where the fabric
  is in reset after the edge or the fall lies between edges. The bist run's
  `bist_reset_edges` case, with `bist_start` in cycle R, takes a reset at
  each edge that ends cycles R + 1 to R + 24 and R + 10,247 to R + 10,261
  (`bist_done` first high in R + 10,260), each followed by `bist_done` low,
  `BIST_STATUS` zero, a reloaded table and traffic. It fails on the previous
  model and passes now, and two bench mutants of the controller's
  `A_BIST_EN` are killed by the model (run r34).
- The specification, interface and test-access note close the fourteen
  places where a verifier had to guess (time base, link output register,
  `idle`, `inN_ready`, `TIME_PRESET`, BIST length and background, unmapped
  addresses, unnamed bits, read-only writes, register index 3, table access
  timing, `test_mode` after reset, and the BIST entry condition, which counts
  a routing access only in its SRAM cycle and a translation access up to the
  last cycle of its data phase).
- The reset scheme was reviewed by reading alone (review cases Q1 to Q11 in
  `doc/design_review.rst`).
- `make release-2.3`, `make release-2.1` and `make release-1.2` gave their
  runs' sums with the rules of commit 05d72e9 (run r33).

Open:

- The SRAM clock leads of the routed top lie above the plan's 0.50 to 0.75
  ns at seven of eight pins (0.735 to 0.862 ns, `make check-memory-paths` on
  the release layout). The top's read paths keep at least +0.57 ns, and no
  script holds the lead to its range.
- The top's setup slack is +0.038 ns at the slow corner in the sign-off, and
  the reset assertion +0.065 ns at `ahb_hresp`, against +0.384 ns for setup
  at release 2.3.

Not checked, with the reason:

- Metal density. The block carries no metal fill, only filler cells, and the
  die's fill is to cover it (see the integration notes).
- Dynamic IR drop, and any drop in the die's grid above the block's TopMetal2
  pins. No bump map exists for the die.
- The inside of the kit's SRAMs, which DRC and LVS take as black boxes.
- Glitch power, since the power activity comes from a run without cell delays.
- The kit's extra DRC rules under `--release`, which the sign-off leaves out
  above 10,000 cells; they ran in the ordinary runs at both levels.
- Capture at speed: scan capture was simulated at 40 ns only.
- The survivor proofs cover func mode from one reset release. Their test-mode
  part, and the listed survivors of the gate mutants, rest on reading the
  RTL.
- The reset cut sweeps cover four accesses on port 0 and link 1, the
  assertion of `rst_n` only (its release is at a fixed phase), and leave out
  the points inside the first synchronizer stage's own window, where the
  simulator gives an unknown for a metastable flop (one to three points a
  scenario, each listed).

Weaknesses found:

- A master that parks an IDLE on the fabric is held by a reset for its whole
  length, and the IDLE's data phase then ends with ERROR. The first ERROR
  cycle lasts from reset entry to the first cycle after release (review cases
  Q1 and Q2). Both are release 2.3's reset outputs, and the interface states
  them.
- The hold registers of the SRAM enables and BIST pins change nothing in a
  simulation without delays, so a mutant that drops them can be killed only
  by the timed sweeps or the reset assertion timing, not by the testbench.
- The SRAM model excuses a fall of `A_BIST_EN` just after an edge after
  which the fabric is in reset, as each bench's `sram_reset_view` gives it
  from `clk`, `rst_n` and `test_mode` by the documented reset timing, and
  any fall between two of the macro's clock edges (`test_mode` falling, and
  every fall in the timed runs, whose delays put it between edges). For
  such a fall it skips the access guard and the run checks, so the timed
  runs leave both to the runs without delays, and a controller fault at the
  very edge of a reset is excused with it. Every other fall must follow an
  idle cycle and end a run of 5,120 writes and 5,120 reads with every word
  zero: a controller that drops `A_BIST_EN` with its last access or ends a
  run early is reported (bench mutants `bist_en_without_exit_cycle` and
  `bist_en_first_pass_only`).
- The reset cut bench's SRAM model writes with the pin values at the edge,
  so a write at a moved address shows as a timing-check violation, not as a
  changed word.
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
- The reset-pulse case in test mode reaches the read answer and the credit in
  flight through the RTL's own cycle timing. If that timing changed, the case
  would still pass but no longer reach those states.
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
`signoff/barito_er_lp.toml`), which release 2.4 keeps, the partition's flow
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
    make release-2.3   # release 2.3 from its commit, DEF and GDS held to run r32's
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
again, and the file is committed with the run's record. CI took 12 minutes
(709 s, with an empty HOME, 9 steps passed) from a fresh clone at commit
41c3e26, on the machine of run r34, side by side with that run's sign-off.

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes.

The project needs the `signoff` command, which is the sign-off of both levels,
the IHP SG13G2 kit under `$PDK_ROOT`, the flow platform under `$FLOW_HOME`,
Verilator, OpenROAD, Yosys, SymbiYosys with Yices and KLayout, and git with the repository's history
for `make release-1.2`, `make release-2.1` and `make release-2.3`. The synthesis, layout, simulation and equivalence
tools and the steps that each runs are listed in `tools/README.rst`.
