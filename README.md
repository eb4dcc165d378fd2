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

The routed top of the release 1.1 build: the four partitions in two columns,
western pair mirrored, and between them the 1,321 um spine of top-level logic,
with the two park SRAMs (dark) stacked 60 um east of the western partitions.
The routed partition is in `runs/l2p_bank_route.png`.

The specification is `doc/interface.rst` (ports, registers, ordering, reset)
and `doc/plan.rst` (units, pipeline, memories, floorplan, clocking, power grid,
scan, spare cells, with the sizes and margins derived). `doc/integration.rst`
tells chip integration what to connect and constrain. `doc/design_review.rst`
lists the review cases and what covers each. `runs/README.rst` holds the table
of runs and a record of each run that decided something.

## Targets and measured results

Release 1.1 is commit a08ed31 (tag `release-1.1`). Every figure below comes
from its release build, `make signoff` in a fresh clone with an empty `build/`
folder (record `release 1.1 build` in `runs/`, which sets each figure beside
release 1.0's): the whole sign-off run of each level (`SIGNOFF PASS`, recorded
in `runs/signoff.csv`), its run with the release bars and the project's own
checks on the final databases of both levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, both levels | 8.333 ns | 8.333 ns | every run |
| Lookups per cycle, both ports loaded | at least 1.6 | 1.719 | bench `workload` |
| Unloaded hit latency | at most 10 cycles | 10 cycles | bench `workload` |
| Partition setup slack, slow corner, routed | at least 0 | +0.672 ns | partition sign-off |
| Partition hold slack, all corners, routed | at least 0 | +0.088 ns (fast) | partition sign-off |
| Partition static IR drop | at most 1.0% | 0.082% | partition sign-off |
| Partition start utilization | 52% | 51.9% before the spares, which add 0.49% of the free rows | `make check-floorplan` |
| Partition die area | at most 795,000 um² | 789,308 um² | partition sign-off |
| Partition insertion, published, slow / typical / fast | plan 2.0 ns | 1.494 / 0.961 / 0.658 ns | abstract logs |
| Partition hold cells | at most 10% of cell area | 5.5% | flow reports |
| Top setup slack, slow corner, routed | at least 0 | +0.569 ns | top sign-off |
| Top hold slack, all corners, routed | at least 0 | +0.050 ns (slow), +0.068 ns (fast) | top sign-off |
| Top static IR drop | at most 2.0% | 0.139% (VDD), 0.127% (VSS) | top sign-off |
| Top DRC, LVS, routing, antenna | clean | clean, no net over the antenna ratio | top sign-off |
| Antenna, stricter deck, partitions included | cumulative ratio at most 200 | met: no gate over 200, top with partitions and partition alone | `make antenna-strict` |
| Sign-off with the release bars, partition / top | `SIGNOFF PASS` | `SIGNOFF PASS` (30 / 31 checks) | `signoff run --release` |
| Top slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each port | met | top sign-off |
| Top die area | at most 5,760,000 um² | 5,744,721 um² | top sign-off |
| Top power, sustained workload | | 153.4 mW at the typical corner (estimate: each partition counted at its own run's 17.1 mW) | top sign-off |
| Setup slack flat over both levels, slow | at least 0 | +0.411 ns | `make engine-flat` |
| Hold slack flat over both levels, slow / fast | at least 0 | +0.050 / +0.055 ns (park SRAM inputs), port paths at least +0.080 ns | same |
| Partition clock pins, slow | within 0.1 ns of each other | 2.057 to 2.102 ns (0.045 ns) | same |
| Clock insertion over the flops of both levels, slow | at most 5.1 ns | 3.390 to 3.734 ns | same |
| Clock skew over the flops of both levels, slow / fast | at most 0.7 ns | 0.343 / 0.156 ns | same |
| Partition insertion, flat against published, slow / fast | within 0.1 ns | 1.543 against 1.494 / 0.671 against 0.658 ns | same |
| Hold cells, partition / top | at most 10% of cell area | 5.5% / 0.8% | same |
| Spare cells, partition / top | one gate for about a hundred logic cells, every logic cell within the reach | 96 / 496 cells; reach 345.5 um of 350 / 290.2 to 473.5 um of 500 on the routed databases | `make check-floorplan-routed`, `make check-floorplan-engine-routed` |
| Logic cells, whole design | planned 75,000 | 71,866 (7,412 a partition, 42,218 at the top, `MISS_ENTRIES` 16), spares not counted | the plan, section Planned sizes |

Figures at the top level time the partitions by their abstract views, except
those of `make engine-flat`, which reads both levels' netlists and extracted
parasitics.

## Release 1.2

Release 1.2 is commit 1100198 (tag `release-1.2`). It adds STRAY_FILL
(OCCUPANCY bit 31, set by a fill that the engine drops because it matches no
outstanding fetch) and the revision in ID (0x4C325032) to the top, in metal
only on the release 1.1 layout (Interface of l2p_engine, section Registers;
plan, section Functional change in metal only). The frozen RTL in `rtl/`
stays release 1.1's, and `eco/stray_fill.diff` holds the change of the RTL,
bench, model and tests, which `make eco-src` applies to a copy. The partition
is not touched.

`make signoff` ran in one piece in a fresh clone of commit 1100198 with an
empty `build/` and passed every step in 2 h 10 min (record `release 1.2
build` in `runs/`). It rebuilt both levels of release 1.1, found every layer
digest of both GDS and every partition view equal to release 1.1's, joined 13
logic spares and one spare flop by metal, and signed off both levels. An
earlier build of commit ae7902e, marked on aafe493 after a step-order fix, gave
the same layout and figures.

| Figure | Release 1.2 (patched top) | Release 1.1 |
|---|---|---|
| Partition sign-off, `--record` / `--release` | `SIGNOFF PASS` (29 / 30 checks), figures unchanged | same |
| Top sign-off, `--record` / `--release` | `SIGNOFF PASS` (31 / 32 checks, `frozen` among them) | `SIGNOFF PASS` (30 / 31) |
| Cells added, removed, resized, moved (`frozen`) | 0, 0, 0, 0 | |
| Nets routed again (`frozen`) | 49 | |
| Top setup slack, slow | +0.578 ns | +0.569 ns |
| Top hold slack, slow / fast | +0.051 / +0.068 ns | +0.050 / +0.068 ns |
| Top static IR drop, power | 0.139%, 153.4 mW | 0.139%, 153.4 mW |
| Flat setup, hold slow / fast | +0.410, +0.051 / +0.056 ns | +0.411, +0.050 / +0.055 ns |
| Setup at the patched response bits, slow | +1.129 ns at worst | +2.169 ns |
| Masks that differ | Metal1 to Metal5, Via1 to Via4, TopVia1, TopMetal1 | |
| Spares used, top | 14 of 496 | none |
| Build time, 15 cores | 2 h 10 min | 5 h 38 min |

Every base layer, TopVia2 and TopMetal2 are equal to release 1.1's. The
patch's wires lie below TopMetal1, and TopMetal1 and TopVia1 lose one wire of
a base net that the stage routed again. Metal1 differs only in the router's
via cells, by the lower shapes of 14 added Via1 vias. The own checks of the
patched top pass: the netlist comparison by register with its bad input, flat
timing 20 of 20, the clock report 4 of 4, the scan shift 47 of 47 with the
used spare flop in its chain, the reset X check, the floorplan check 92 of 92
with the used spares, the stricter antenna deck, and `make views` of the
patched top (MANIFEST "1100198 clean").

![Patch on the routed top](runs/l2p_engine_eco_patch.png)

The patch's 26 nets (red, widened to show) and its 14 spares (blue boxes) in
the spine of the release 1.2 build, over 583 by 761 um; the whole die is in
`runs/l2p_engine_eco.png`.

Open for release 1.2:
- The build took 2 h 10 min against the aimed 4 h 30 min. About 75 minutes of
  the saving over release 1.1 come from the stricter antenna check in eight
  processes and the partition's two sign-off runs side by side. Most of the
  rest is detailed routing (31 against about 80 minutes at the same thread
  count and with the same layout), which depends on the machine's load and
  should not be counted on.
- The trace checker alone does not catch a STRAY_FILL set one edge early,
  because the edge at which a CONFIG executes is not seen at the ports; only
  the bench checks that edge. `make gate-proof` proves the bank clock-gate
  check's bound (four quiet edges, tight by a cover).
- Three mutants of the new logic survive `make eco-mutants` (26 of 29 caught),
  and `make eco-mutant-proof` proves each of them equal to the patched top.
  The proof compares two copies of the whole top at every port, every pin
  into a partition or park SRAM and every register, by k-induction. The four
  partitions and two park SRAMs are black boxes whose outputs are free and the
  same in both copies, so the proof holds whatever they answer, as long as
  equal inputs give equal outputs. It starts at the first edge that samples
  the port reset low, with both copies in the same power-up state, and takes
  the top's reset pipeline from the RTL. STRAY_FILL may differ while the top
  is in reset, and the host's local response queue only in slots that hold
  no response. `make eco-mutant-proof-bad` shows the proof failing on
  `set_never` with a trace from reset. Both run in CI; the proof came after
  commit 1100198, so the release build did not run it.

## What is closed and what is open

Release 1.2 is marked on commit 1100198 (tag `release-1.2`), with its
figures in the section above and its open items there. The rest of this
section is about release 1.1, whose layout release 1.2 keeps. Both levels are
signed off and release 1.1 is marked on commit a08ed31 (tag
`release-1.1`). In its release build from a fresh clone, the partition's and the top's whole sign-off runs end `SIGNOFF PASS` (29 and 30 checks), their runs with the release bars end `SIGNOFF PASS` too (30 and 31 checks), every own check passes, and `signoff/pending` is empty. The build took 5 h 38 min on 15 cores. Release
1.0 (commit 512ca3a, tag `release-1.0`) and release 1.1 still build with
`make signoff` at their commits. Commits after a08ed31 change the checks, the
spare trial, the documents and the stricter check's speed, and add release
1.2's change beside the frozen design; the base design and its flow stages
are release 1.1's.

Closed in release 1.1:
- Spare cells at both levels (6 groups of 16 cells in each partition, 31 at
  the top), inserted after global placement, flops on the scan chains and the
  clock tree, held to their kit, ties, keep-outs and reach at insertion and on
  the routed databases. A metal-only change through one spare of each kind on
  a copy of the routed partition routes clean with no cell moved, leaves the
  ten base layers of the GDS and the abstract unchanged, and shifts every
  chain (`make bank-spare-trial`). The plan derives a fix's timing from the
  reach (plan, section Timing of a fix).
- The stricter antenna deck passes at both levels: the stricter stage mended
  3 SRAM inputs in the partition and 11 nets at the top in one round each, and
  `make antenna-strict` finds no gate over 200 on the top's GDS with the partitions in it or on the partition's GDS alone.
- The partition's LEF carries antenna areas (`scripts/lef_antenna`); the top
  keeps its diodes beside the partition inputs, because its `check_antennas`
  credits the partition's diode on every layer.
- The hand-off views stand alone: per mode and corner SDCs with the port
  budgets as numbers, each timed against the committed SDC (18 of 18 at each
  level), and a MANIFEST with the commit and stage of every file.
- The four partition clock pins arrive within 0.045 ns at the slow corner
  (release 1.0: 0.198 ns). Flat fast hold is +0.055 ns, with every port path
  at +0.080 ns or more (release 1.0: +0.015 ns on `scan_in[18]`).
- The review rows of the spare plan (P1 to P10) are answered.

Closed in release 1.0 and kept since:
- The bench passes all eleven runs with 100% line and branch coverage, the
  reference model's checker passes every run's port trace and fails on each
  corrupted trace, and both Murphi models pass while each one-rule-off variant
  fails.
- Every sign-off check of both levels: bench, coverage, mutants, gate-level
  simulation, equivalence, structure, crossings, timing in both modes at all
  corners, clocks, electrical, power, IR drop, DRC, LVS and the die-area goals.
- The project's own checks: flat timing and the clock report (20 of 20 and 4
  of 4), the scan shift simulation through all 20 chains of both levels, the
  reset X check, and the floorplan checks, each failing on its bad input.

Open:
- `MISS_ENTRIES` is 16. At 24 the design would be nearer the planned 75,000
  cells (about 74,800), but the top's die would grow by about 130,000 um²,
  beyond its die-area goal of 5,760,000 um². The plan gives both figures.
- Flat hold at the park SRAM inputs is +0.050 ns (slow) and +0.055 ns (fast),
  the routed ECO's hold margin of 0.05 ns, so little is left there.
- The top's `check_antennas` credits the partition's own input diode on every
  layer, although on 14 inputs it joins the pin only on Metal5, so the top
  keeps a diode beside every partition input. The partition's own wire on its
  pin nets is seen only by the stricter check of the top's GDS.
- The tightest register families take a fix only from a group within about
  100 um or through the group's strong buffer (plan, section Timing of a
  fix). The reach is a Manhattan figure, not measured along a route round the
  park SRAM column.
- Surviving mutants, with no test found that the specification supports: the
  fetch probe's reload enable stuck on (fetches of different segments leave a
  cycle later or in another order, and the interface sets no fetch latency or
  order between them), a bank's replacement bits not cleared by reset (the
  first two fills install both ways before the bit is read), the tag-clear
  walk in another set order (every set is still cleared before `ready`
  rises), and a partition's FILL_LOW also writing the replacement bit
  (FILL_HIGH follows in the next cycle with the set locked, so nothing reads
  the bit between).
- The bank clock gate held open also survives sign-off's mutant check, because
  sign-off's bench may not look inside the design and the gated clock reaches
  no port. The project's bench build binds a check into each bank that fails a
  run when the gated clock runs while the bank is idle (no command, credit,
  response, event, open walk or reset for four edges), and `make
  bench-gate-bad` shows every run failing with the gate held open. `make
  gate-proof` proves on the bank RTL that the gated clock never runs at such
  an edge, under the interface's ready and command-credit rules, and reaches a
  FILL_LOW with nothing behind it whose gated clock still runs at the fourth
  edge after its credit pulse, so the bound cannot be lower. The proof models
  the latch gate as an enable on the flops that it clocks, treats the SRAM
  read data and the walk counters as free, and claims nothing before the
  bank's first reset. `make gate-proof-bad` shows it failing on a bank whose
  write stage holds each command for one more edge.
- The checker does not model hit latency. It cannot tell whether a RELOCATE
  answered during a FLUSH, or one not yet answered, committed before or after
  a write-back of its segment taken during that FLUSH, so it passes a second
  write-back of that segment in this case. Any other write-back of a clean
  segment (twice in one walk, twice on eviction without a fetch between, or
  after only a failed RELOCATE) fails the check. Traces are checked on a
  Verilator build of the bench outside `signoff`, with the project's own
  clock-gate model.
- The partition's spare trial does not time its changed netlist (its change
  lies on a scan path), and the published insertion delay is not measured
  again after it. Release 1.2's patch at the top is timed: flat timing gives
  the slack of each patched pin at both corners beside release 1.1's.

## Building and testing

The project needs these tools on the machine: the sign-off command `signoff`,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with SymbiYosys
(`sby`) and Yices, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with pytest, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command (run by `.ci/run`). Runs the model tests, the function checks of both levels (`signoff run --only lock,design,bench,coverage,mutants`), the port-trace checks and their bad input, the bank clock gate check on a gate held open, the bank clock gate proof and its bad input, the reset X check, the STRAY_FILL checks on a plain copy of the sources (the fill-ready bad input, the mutant check of the logic and the proof of the mutants listed as equivalent, each of the last two with its bad input), the partition through its spare stage with its floorplan, spare, scan and early sign-off checks, and the top's synthesis with its early sign-off. Ends with `N passed, N failed` over 23 steps. The last whole run, with release 1.2's six ECO steps still in the list, gave 29 passed, 0 failed in 1,394 s on commit c6d0b9e, from a fresh clone with an empty HOME. |
| `make model` | Builds and runs both Murphi models (under five minutes). |
| `make bench-check` | Runs every bench run with a port trace and checks each trace with the reference model. |
| `make gate-proof` | Proves with SymbiYosys that each bank's gated clock stops within the bench gate check's four quiet edges, and reaches the covers that show the bound is tight (about 10 s). `make gate-proof-bad` shows the proof failing on a bank that holds each command one edge longer. |
| `make engine-flat` | Flat timing and the flat clock report over both routed levels. |
| `make views` | Builds both levels from `rtl/` to GDS in `build/l2p_bank` and `build/l2p_engine` and collects the hand-off views in `build/views/`, with a MANIFEST that names the commit, the state of the tree and the build folder of every file. |
| `make antenna-strict` | The stricter antenna check on the top's GDS with the partitions in it and on the partition's GDS alone, in `ANTENNA_THREADS` (8) KLayout processes (about 20 minutes). |
| `make bank-spare-trial` | The metal-only change through one spare of each kind on a copy of the routed partition: the layer XOR of its layout against the frozen GDS, the comparison of its abstract, and the scan shift simulation of the changed netlist. `make bank-spare-trial-bad` shows a moved spare and a moved pin failing. |
| `make check-floorplan-routed`, `make check-floorplan-engine-routed` | The floorplan check, spares included, on each level's routed database. |
| `make stray-mutants`, `make stray-mutant-proof`, `make fill-ready-bad` | The checks of the STRAY_FILL logic on a plain copy of the sources in `build/stray/src`: the mutant check with the table `tests/cases/eco_mutants.toml` (`make stray-mutants-bad` shows it failing on a listed no-op), the proof with SymbiYosys that each mutant listed as equivalent equals the top at its ports and partition pins (about 3 minutes, `make stray-mutant-proof-bad` shows it failing on `set_never`), and the bench's fill-ready edge check failing on copies whose fill port leaves reset an edge early and an edge late. |
| `make eco-src`, `make eco-bench-check`, `make eco-mutants` | The patched copy of the sources in `build/eco/src`, its bench with the trace check, and the mutant check of the new logic (`make eco-mutants-bad` shows it failing on a listed no-op). |
| `make eco-mutant-proof` | Proves with SymbiYosys that each mutant listed as equivalent in `tests/cases/eco_mutants.toml` equals the patched top at its ports and partition pins (about 2.5 minutes). `make eco-mutant-proof-bad` shows the proof failing on `set_never`. |
| `make eco-diff` | The logic difference of the changed RTL from the base, by register; `make eco-diff-bad` shows the expectation failing on the base compared with itself. |
| `make eco-final eco-views` | The patch (`eco-patch`, checked against `eco/stray_fill_edits.tcl`), its function check before routing (`eco-precheck`), the metal-only stage on the base's routed top, GDS and parasitics, in `build/l2p_engine_eco`. |
| `make eco-net-diff` | The nets that the patch added or whose wires changed, from the base's and the patched top's DEF, each marked as joined by the patch, with other connections, or moved only. |
| `make eco-picture` | The pictures of the patch on the patched top in `runs/` (its nets and used spares over the die and over the patch's region). |
| `make eco-verify`, `eco-xor`, `eco-flat`, `eco-floorplan`, `eco-scan-shift`, `eco-antenna-strict`, `eco-base-check` | The own checks of the patched top: function against the changed RTL's netlist, layer XOR against the base, flat timing with the patched pins, floorplan with the used spares, scan shift, the stricter antenna deck, and the base against release 1.1's digests. Each `-bad` target shows its check failing. |
| `make signoff` | Builds release 1.3 from a clean checkout: both levels from `rtl/` by the normal flow, `signoff run --record` and `--release` for the partition side by side and for the top one after the other (the top's `--release` run compares with the record that its `--record` run writes), and the project's own checks on both final databases, side by side where their inputs are ready (at most four at once, `RELEASE_JOBS`). It prints one line for each and the total time. Releases 1.0, 1.1 and 1.2 build with `make signoff` at their commits. |

The `eco-` targets are release 1.2's and run at commit 1100198 (tag
`release-1.2`), where `rtl/` is still release 1.1's and `build/l2p_engine`
holds release 1.1's top. At later commits `rtl/` already carries
`eco/stray_fill.diff`, so `make eco-src` and every target that reads its copy
stop when the patch does not apply, and the targets that patch the routed top
would start from a top that has the change already. `make signoff` and
`make ci` call none of them.

`build/` holds every result and is never committed.
