# GROUNDSEL-L2P

GROUNDSEL-L2P is the logical-to-physical map cache of an SSD controller, built
for IHP SG13G2 at 120 MHz (8.333 ns). The top level `l2p_engine` takes map
lookups and updates on a host port and a relocation port, sends each request
by its segment to one of four banks, parks requests whose segment is missing
until the flash back-end returns it, and writes dirty segments back. Each bank
is one hardened partition, `l2p_bank`, with a 2-way tag array and two data
ways in three SRAMs and a single read-compare-write pipeline. The partition is
closed once and placed four times, western instances mirrored, either side of
a spine of top-level logic that holds the miss table and its two park SRAMs.

![Routed l2p_engine](runs/l2p_engine_route.png)

The routed top of the release 1.0 build: the four partitions in two columns,
western pair mirrored, and between them the 1,321 um spine of top-level logic,
with the two park SRAMs (dark) stacked 60 um east of the western partitions.
The routed partition is in `runs/l2p_bank_route.png`.

The specification is `doc/interface.rst` (ports, registers, ordering, reset)
and `doc/plan.rst` (units, pipeline, memories, floorplan, clocking, power grid,
scan, with the sizes and margins derived). `doc/integration.rst` tells chip
integration what to connect and constrain. `doc/design_review.rst` lists the
review cases and what covers each. `runs/README.rst` holds the table of runs
and a record of each run that decided something.

## Targets and measured results

Release 1.0 is commit 512ca3a. Every figure below comes from its release
build, `make signoff` in a fresh clone with an empty `build/` folder (record
`release 1.0 build` in `runs/`): the whole sign-off run of each level
(`SIGNOFF PASS`, recorded in `runs/signoff.csv`), its run with the release
bars (`SIGNOFF PASS`) and the project's own checks on the final databases of
both levels. That build repeated the earlier stage-by-stage builds of the
same flow and RTL to the last digit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, both levels | 8.333 ns | 8.333 ns | every run |
| Lookups per cycle, both ports loaded | at least 1.6 | 1.719 | bench `workload` |
| Unloaded hit latency | at most 10 cycles | 10 cycles | bench `workload` |
| Partition setup slack, slow corner, routed | at least 0 | +0.672 ns | partition sign-off |
| Partition hold slack, all corners, routed | at least 0 | +0.096 ns (fast) | partition sign-off |
| Partition static IR drop | at most 1.0% | 0.082% | partition sign-off |
| Partition start utilization | 52% | 51.9% | `l2p_bank floorplan at 52%` |
| Partition die area | at most 795,000 um² | 789,308 um² | partition sign-off |
| Partition insertion, published, slow / typical / fast | plan 2.0 ns | 1.486 / 0.955 / 0.653 ns | `l2p_bank floorplan at 52%` |
| Partition hold cells | at most 10% of cell area | 5.2% | same |
| Top setup slack, slow corner, routed | at least 0 | +0.557 ns | top sign-off |
| Top hold slack, all corners, routed | at least 0 | +0.073 ns (slow), +0.029 ns (fast) | top sign-off |
| Top static IR drop | at most 2.0% | 0.146% (VDD), 0.123% (VSS) | top sign-off |
| Top DRC, LVS, routing, antenna | clean | clean, no net over the antenna ratio | top sign-off |
| Antenna, stricter deck, partitions included | cumulative ratio at most 200 | **missed**: six SRAM address inputs at 213.6 to 255.5 | `make antenna-strict` |
| Sign-off with the release bars, partition / top | `SIGNOFF PASS` | `SIGNOFF PASS` (30 / 31 checks) | `signoff run --release` |
| Top slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each port | met | top sign-off |
| Top die area | at most 5,760,000 um² | 5,744,721 um² | top sign-off |
| Top power, sustained workload | | 152.6 mW at the typical corner (estimate: each partition counted at its own run's 17.0 mW) | top sign-off |
| Setup slack flat over both levels, slow | at least 0 | +0.557 ns | `make engine-flat` |
| Hold slack flat over both levels, slow / fast | at least 0 | +0.073 / +0.015 ns | same |
| Clock insertion over the flops of both levels, slow | at most 5.1 ns | 3.127 to 3.593 ns | same |
| Clock skew over the flops of both levels, slow / fast | at most 0.7 ns | 0.466 / 0.203 ns | same |
| Partition insertion, flat against published, slow / fast | within 0.1 ns | 1.538 against 1.486 / 0.667 against 0.653 ns | same |
| Hold cells, partition / top | at most 10% of cell area | 5.2% / 0.8% | flow reports |
| Logic cells, whole design | planned 75,000 | 71,942 (7,429 a partition, 42,226 at the top, `MISS_ENTRIES` 16) | the plan, section Planned sizes |

Figures at the top level time the partitions by their abstract views, except
those of `make engine-flat`, which reads both levels' netlists and extracted
parasitics.

## What is closed and what is open

Both levels are signed off and release 1.0 is marked on commit 512ca3a (tag
`release-1.0`, which still builds with `make signoff`). In its release build
from a fresh clone, the partition's and the top's whole sign-off runs end
`SIGNOFF PASS` (29 and 30 checks), their runs with the release bars end
`SIGNOFF PASS` too, every own check passes, and `signoff/pending` is empty.
The build took 3 h 20 min on 15 cores.

### Release 1.1 on main

Main now holds the work for release 1.1: spare cells at both levels, a
stricter antenna stage, antenna data in the partition's abstract, hand-off
constraints that stand alone, a balanced top clock and port hold repair. The
RTL is unchanged. The release build of this work, `make signoff` from a fresh
clone, has not been run, so release 1.1 is not marked and the table above
still gives release 1.0's figures. The figures below come from builds of the
flow on its way there, each named by its record in `runs/`.

| Change | State | Record |
|---|---|---|
| Spare cells, 6 groups a partition and 31 at the top, flops on the chains, kept out of the clock strip and channels | Partition with spares built to GDS: `SIGNOFF PASS` (30 checks), every recorded figure within 2% of release 1.0. Top with spares routed: `SIGNOFF PASS` (31 checks, setup +0.576 ns, hold +0.067 ns, IR 0.121%, 153.4 mW) | `spare cells` |
| Metal-only change through one spare of each kind | Routes clean with no cell moved; the changed netlist shifts every chain; fails on a moved spare | `spare cells` |
| Stricter antenna stage after the routed ECO of each level | Partition: three SRAM inputs mended, final GDS clean under the stricter deck. Top: converged on a copy of its routed database only | `stricter antenna stage` |
| Antenna areas in the partition's LEF | Written by `scripts/lef_antenna`; the top keeps its 492 diodes beside the partition inputs | `l2p_bank antenna data in the abstract` |
| Partition clock pins within 0.1 ns | Routed top: within 0.032 ns at the slow corner (release 1.0: 0.198 ns), skew 0.364 / 0.150 ns, every flat clock limit kept | `l2p_engine clock balance and port hold` |
| Port paths held to 0.1 ns in the top's ECO, 0.2 ns of setup kept | Routed top with spares: every input port path keeps +0.18 ns of hold in flat timing at the fast corner, flat timing 20 of 20 (setup +0.392, hold +0.049 ns on an output port). A first try at 0.15 ns without setup margin broke flat setup (-0.060 ns) | same |
| Hand-off SDCs with the budgets as numbers, per corner, and a MANIFEST with commit and run | 18 of 18 resolved SDCs time as the committed ones, on the partition and on a routed top | `doc/integration.rst` |
| Bank clock gate check in the bench | All eleven runs pass and count the idle edges; every run fails with the gate held open | this README, Open |
| Timing-driven placement of the partition | Cannot serve: every variant stops in the Resizer (RSZ-2008); routability-driven placement with placement-stage repair stays | `l2p_bank timing-driven placement` |

Closed in release 1.0:
- The partition `l2p_bank` passes its whole sign-off (`SIGNOFF PASS`, 29
  checks) at 52% start utilization: bench, coverage, mutants, gate-level
  simulation, equivalence, structure, crossings, timing in both modes at all
  corners, clocks, electrical, power, IR drop, DRC, LVS and the die-area goal.
  Its own floorplan check passes 55 of 55 items, and its scan shift
  simulation passes through all four chains.
- The top `l2p_engine` is routed to GDS at full size and its whole sign-off is
  `SIGNOFF PASS` (30 checks, the partition's whole run on this GDS among
  them), and so are both levels' runs with the release bars (30 and 31
  checks).
- The project's own checks pass on the final databases and each fails on its
  bad input: flat timing and the flat clock report over both levels (20 of 20
  items), the scan shift simulation through all 20 chains and 15,037 flops of
  both levels, the reset X check, and the floorplan and utilization checks of
  both levels (55 of 55 and 74 of 74 items).
- Global routing predicts the extraction from the safe side: +0.056 ns at
  global route against +0.519 ns extracted at the top, +0.052 against +0.672
  ns in the partition.
- The top-level bench passes all eleven runs, with 100% line and branch
  coverage, and the mutants meet their bars at both levels (28 of 30 and 20 of
  20 at the top, 29 of 30 and 18 of 20 at the partition, again on main).
- The reference model's checker runs on the port trace of every bench run
  (`make bench-check`) and passes all eleven; each rule fails on a corrupted
  trace, and an RTL fault that leaves reset one edge late fails both reset
  runs (`make bench-check-bad`). Both Murphi models pass, and each one-rule-off
  variant fails.

Open:
- The release 1.1 build has not been run. Until it has, release 1.0's
  figures stand, and so do its open items below that main mends: the western
  partitions' clock pins 0.14 to 0.20 ns early, fast hold of +0.015 ns flat
  and +0.029 ns at sign-off on the `scan_in[18]` port path, six SRAM address
  inputs at 213.6 to 255.5 under the stricter antenna check, and no antenna
  values in the partition's LEF.
- The top's stricter antenna stage has run only on a copy of a routed top; its
  rounds stream the top without the partitions' layout, so they can add a
  diode that the full check would not need, and each round takes about 20
  minutes. The top with spares was signed off before this stage and the port
  hold step were added; both joined it only on a copy of its routed database.
- Flat fast hold is +0.049 ns on the output port `rel_rsp_data[38]`, whose
  budget, like every port's, counts from the register nearest the mean clock
  arrival, which flat timing finds apart from the top's own sessions. The
  routed ECO's hold margin is 0.05 ns.
- The top's `check_antennas` credits the partition's own input diode on every
  layer, although on 14 inputs it joins the pin only on Metal5, so the top
  keeps a diode beside every partition input. The partition's own wire on its
  pin nets is seen only by the stricter check of the top's GDS.
- Flat setup on the routed top with spares is +0.392 ns against the top's own
  +0.557 ns, on a port path whose budget counts from a reference register that
  flat timing finds later. Both are positive.
- `MISS_ENTRIES` is 16. At 24 the design would be nearer the planned 75,000
  cells (about 74,800), but the top's die would grow by about 130,000 um²,
  beyond its die-area goal of 5,760,000 um². The plan gives both figures.
- Surviving mutants, with no test found that the specification supports: the
  fetch probe's reload enable stuck on (fetches of different segments leave a
  cycle later or in another order, and the interface sets no fetch latency or
  order between them), a bank's replacement bits not cleared by reset (the
  first two fills install both ways before the bit is read), the tag-clear
  walk in another set order (every set is still cleared before `ready`
  rises), and a partition's FILL_LOW also writing the replacement bit
  (FILL_HIGH follows in the next cycle with the set locked, so nothing reads
  the bit between).
- The bank clock gate held open also survives sign-off's mutant check,
  because sign-off's bench may not look inside the design and the gated clock
  reaches no port. The project's bench build binds a check into each bank that
  fails a run when the gated clock runs while the bank is idle (no command,
  credit, response, event, walk or reset for five edges), and `make
  bench-gate-bad` shows every run failing with the gate held open. The check
  assumes from the plan that a command leaves the bank within four edges of
  its credit, which is not proven.
- The checker does not model hit latency, keeps a failed RELOCATE's segment
  as possibly dirty until the next FLUSH, and does not catch a segment
  written back twice in one walk. Traces are checked on a Verilator build of
  the bench outside `signoff`, with the project's own clock-gate model.
- The spare plan's review leaves open a delay budget for the spares' reach and
  a check of the spares on the routed database (design review rows P6 to P8).

## Building and testing

The project needs these tools on the machine: the sign-off command `signoff`,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with pytest, and
rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command (run by `.ci/run`). Runs the model tests, the function checks of both levels (`signoff run --only lock,design,bench,coverage,mutants`), the port-trace checks and their bad input, the bank clock gate check on a gate held open, the reset X check, the partition through its spare stage with its floorplan, spare, scan and early sign-off checks, and the top's synthesis with its early sign-off. Ends with `N passed, N failed`, in about 25 minutes. |
| `make model` | Builds and runs both Murphi models (under five minutes). |
| `make bench-check` | Runs every bench run with a port trace and checks each trace with the reference model. |
| `make engine-flat` | Flat timing and the flat clock report over both routed levels. |
| `make views` | Builds both levels to GDS and collects the hand-off views in `build/views/`. |
| `make antenna-strict` | The stricter antenna check on the top's GDS with the partitions in it and on the partition's GDS alone (about 25 minutes). |
| `make bank-spare-trial` | The metal-only change through one spare of each kind on a copy of the routed partition: the layer XOR of its layout against the frozen GDS, the comparison of its abstract, and the scan shift simulation of the changed netlist. `make bank-spare-trial-bad` shows a moved spare and a moved pin failing. |
| `make check-floorplan-routed`, `make check-floorplan-engine-routed` | The floorplan check, spares included, on each level's routed database. |
| `make signoff` | Builds every level from a clean checkout, runs `signoff run --record` and then `--release` on each and the project's own checks (the stricter antenna check and the spare trial among them), side by side where their inputs are ready (at most three at once, `RELEASE_JOBS`), and prints one line for each and the total time. |

`build/` holds every result and is never committed.
