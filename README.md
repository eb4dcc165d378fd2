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

Both levels are signed off and release 1.0 is marked on commit 512ca3a. In
its release build from a fresh clone, the partition's and the top's whole
sign-off runs end `SIGNOFF PASS` (29 and 30 checks), their runs with the
release bars end `SIGNOFF PASS` too, every own check passes, and
`signoff/pending` is empty. The build took 3 h 20 min on 15 cores.

Closed:
- The partition `l2p_bank` passes its whole sign-off (`SIGNOFF PASS`, 29
  checks) at 52% start utilization: bench, coverage, mutants, gate-level
  simulation, equivalence, structure, crossings, timing in both modes at all
  corners, clocks, electrical, power, IR drop, DRC, LVS and the die-area goal.
  Its own floorplan check passes 55 of 55 items, and its scan shift
  simulation passes through all four chains.
- The top `l2p_engine` is routed to GDS at full size and meets setup (+0.519
  ns at the slow corner), hold, slew, capacitance, fanout and the antenna rule
  on its extraction; its whole sign-off is `SIGNOFF PASS` (30 checks, the partition's whole run on this GDS among them).
- A second run of each level on the same build with the release bars
  (`signoff run --release`) also ends `SIGNOFF PASS` (30 checks at the
  partition, 31 at the top).
- The release build repeats the stage-by-stage builds exactly: its
  `--record` runs left `runs/signoff.csv` unchanged, and the top's routing
  logs match line for line apart from run times.
- The project's own checks pass on the final databases and each fails on its
  bad input: flat timing and the flat clock report over both levels (20 of 20
  items), the scan shift simulation through all 20 chains and 15,037 flops of
  both levels, the reset X check, and the floorplan and utilization checks of
  both levels (55 of 55 and 74 of 74 items).
- Global routing now predicts the extraction from the safe side: +0.056 ns
  at global route against +0.519 ns extracted at the top, +0.052 against
  +0.672 ns in the partition, with the calibrated wire load and no
  single-strength buffers in any repair.
- The top-level bench passes all eleven runs, with 100% line and branch
  coverage, and the mutants meet their bars at both levels (28 of 30 and 20 of
  20 at the top, 29 of 30 and 18 of 20 at the partition).
- The reference model's checker runs on the port trace of every bench run
  (`make bench-check`) and passes all eleven, including its rules for reset
  edges, the fill port's ready and FLUSH. Each rule fails on a corrupted trace,
  and an RTL fault that leaves reset one edge late fails both reset runs
  (`make bench-check-bad`).
- Run `reset_traffic` resets the engine 16 times with write-backs, fills and
  requests of both ports in flight, and presents a request on each port in
  the first cycle after reset.
- Both Murphi models pass, each one-rule-off variant fails, and each
  counterexample that the models found is a directed bench test.
- The fill port's lookup takes two cycles with a compare of its own, so
  `be_fill_ready` and the fill's state come from registers only (the plan,
  section Fetch and fill). This change after the RTL freeze at a7db6d3 was
  made for the routed top's setup miss through the shared compare. The hit
  latency stays at 10 cycles.

Open:
- The western partitions' clock pins, behind the park SRAM column, arrive
  0.14 to 0.20 ns before the eastern ones at the slow corner, above the plan's
  0.1 ns budget line between the four pins. The specification's limits hold:
  the skew over all flops of both levels is 0.466 ns against 0.7 ns, and each
  partition's flops sit within 0.052 ns of its published insertion.
- Hold at the fast corner is +0.015 ns in flat timing and +0.029 ns at
  sign-off, a thin margin on the path from the scan input port `scan_in[18]`
  to the first flop of its chain. The paths across the partition boundary
  keep +0.279 ns or more.
- The stricter antenna check (`make antenna-strict`, the kit's antenna deck
  with a diode or driver credited only on layers that already join it) fails
  on six SRAM address inputs: `A_ADDR[1]`, `A_ADDR[6]` of the tag SRAM and
  `A_ADDR[5]` of data way 0 in every partition (225.4, 229.3, 255.5) and
  `A_ADDR[1]`, `A_ADDR[5]`, `A_ADDR[7]` of the upper park SRAM (227.0,
  234.1, 213.6), against a cumulative ratio of 200. Each route runs a long
  Metal3 or Metal4 segment into the pin and reaches its driver only through
  the layer above. Sign-off's antenna check and the flow's `check_antennas`
  pass them. It is not in `make signoff` and is left for the next release.
  Two trials with a diode beside fixed SRAM inputs of the partition (record
  `l2p_bank diodes at the SRAM address inputs`) cleared the inputs that they
  protected, but another input then broke the rule (a shared tie net at
  207.9, then a data input at 202.4). The next release should mend what the
  stricter check flags on the routed levels in a scripted ECO stage.
- The partition's LEF carries no antenna values, so sign-off's antenna check
  sees the nets into the partitions only with the diodes that the flow places
  beside each partition input. The stricter check above reads the partitions'
  layout in the top's GDS and finds nothing at their inputs.
- Timing-driven global placement of the partition stops in its repair with
  RSZ-2008 on the 52% floorplan, so the partition is placed by routability
  alone and its timing is repaired at placement (record `l2p_bank floorplan
  at 52%`).
- `MISS_ENTRIES` is 16. At 24 the design would be nearer the planned 75,000
  cells (about 74,800), but the top's die would grow by about 130,000 um²,
  beyond its die-area goal of 5,760,000 um². The plan gives both figures.
- Surviving mutants, each run again on every bench run with the reference
  model checking its port trace, with no test found that the specification
  supports: the fetch probe's reload enable stuck on (fetches of different
  segments leave a cycle later or in another order, and the interface sets no
  fetch latency or order between them), a bank's replacement bits not cleared
  by reset (the first two fills install both ways before the bit is read), the
  bank clock gate held open (it only saves power), the tag-clear walk in
  another set order (every set is still cleared before `ready` rises), and a
  partition's FILL_LOW also writing the replacement bit (FILL_HIGH follows in
  the next cycle with the set locked, so nothing reads the bit between).
- The checker does not model hit latency, keeps a failed RELOCATE's segment
  as possibly dirty until the next FLUSH, and does not catch a segment
  written back twice in one walk. Traces are checked on a Verilator build of
  the bench outside `signoff`, with the project's own clock-gate model.

## Building and testing

The project needs these tools on the machine: the sign-off command `signoff`,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with pytest, and
rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command (run by `.ci/run`). Runs the model tests, the function checks of both levels (`signoff run --only lock,design,bench,coverage,mutants`), the port-trace checks and their bad input, the reset X check, the partition through global placement with its floorplan, scan and early sign-off checks, and the top's synthesis with its early sign-off. Ends with `N passed, N failed`, in about ten minutes. |
| `make model` | Builds and runs both Murphi models (under five minutes). |
| `make bench-check` | Runs every bench run with a port trace and checks each trace with the reference model. |
| `make engine-flat` | Flat timing and the flat clock report over both routed levels. |
| `make views` | Builds both levels to GDS and collects the hand-off views in `build/views/`. |
| `make antenna-strict` | The stricter antenna check on the top's GDS, partitions included (about 25 minutes). |
| `make signoff` | Builds every level from a clean checkout, runs `signoff run --record` and then `--release` on each and the project's own checks, side by side where their inputs are ready (at most three at once, `RELEASE_JOBS`), and prints one line for each and the total time. |

`build/` holds every result and is never committed.
