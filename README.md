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

The routed top of the release 1.5 build: the four partitions in two columns,
western pair mirrored, and between them the 1,307 um spine of top-level logic,
with the two park SRAMs (dark) stacked 60 um east of the western partitions.
The routed partition is in `runs/l2p_bank_route.png`.

The specification is `doc/interface.rst` (ports, registers, ordering, reset)
and `doc/plan.rst` (units, pipeline, memories, floorplan, clocking, power grid,
scan, spare cells, with the sizes and margins derived). `doc/integration.rst`
tells chip integration what to connect and constrain. `doc/design_review.rst`
lists the review cases and what covers each. `runs/README.rst` holds the table
of runs and a record of each run that decided something.

## Targets and measured results

Release 1.5 (tag `release-1.5`) is signed off at both levels. It lays the
top out again from `rtl/`, whose walk of the waiting list starts as soon as
the list can drain no further, so a port head held by an entry that gathers
its segment's waiting requests waits for the walk and never for a fill
(plan, section Router; design review, row W5). A miss notice is now compared
with the miss table from its own register, a cycle after it is taken, which
the layout needed to meet setup. The partition is unchanged. The spine still
fills 42% of its rows.

Every figure below comes from the release 1.5 build (record `release 1.5
build` in `runs/`): `make signoff` of commit 0eb9bb6 on 15 cores, in a clone
whose build folder held the partition of the earlier build and the top laid
out to detailed routing at commit 5557c16, whose `rtl/` and flow up to that
stage are the same. Those stages were reused by their input hashes, and the
top was built again from its routed ECO stage. `make signoff` at 0eb9bb6 or
any later commit makes this release. Each level's sign-off is recorded in
`runs/signoff.csv`.

Both levels end `SIGNOFF PASS`, with the release bars too: the partition with
29 and 30 checks passed, the top with 30 and 31. The project's own checks pass
on the final databases of both levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, both levels | 8.333 ns | 8.333 ns | every run |
| Lookups per cycle, both ports loaded | at least 1.6 | 1.726 | bench `workload` |
| Lookups per cycle with 16, 8, 2 and no entries free | at least 1.6 | 1.724, 1.729, 1.724, 1.706 | bench `open_entries` |
| Lookups per cycle with every entry waiting and 4 or 40 misses waiting | at least 1.6 | 1.712, 1.726 | bench `open_entries` |
| Hits on the other port while a miss with the same segment bits 5:0 waits | answered as unloaded | 16 of 16 on each port, within 10 cycles | bench `open_entries` |
| Hits behind a head held by a gathering entry, its fill held back, 3 or 39 requests waiting | within 300 cycles of being sent | 12 or 145 cycles on each port, all before the fill | bench `open_entries` |
| Unloaded hit latency | at most 10 cycles | 10 cycles | bench `workload` |
| Partition setup slack, slow corner, routed | at least 0 | +0.672 ns | partition sign-off |
| Partition hold slack, all corners, routed | at least 0 | +0.088 ns (fast) | partition sign-off |
| Partition static IR drop | at most 1.0% | 0.037% (VDD), 0.037% (VSS) | partition sign-off |
| Partition start utilization | 52% | 51.9% before the spares, which add 0.49% of the free rows | `make check-floorplan` |
| Partition die area | at most 795,000 um² | 789,308 um² | partition sign-off |
| Partition insertion, published, slow / typical / fast | plan 2.0 ns | 1.494 / 0.961 / 0.658 ns | abstract logs |
| Partition hold cells | at most 10% of cell area | 5.5% | flow reports |
| Top setup slack, slow corner, routed | at least 0 | +0.336 ns | top sign-off |
| Top hold slack, all corners, routed | at least 0 | +0.062 ns (slow), +0.073 ns (fast) | top sign-off |
| Top static IR drop | at most 2.0% | 0.163% (VDD), 0.112% (VSS) | top sign-off |
| Top DRC, LVS, routing, antenna | clean | clean, no net over the antenna ratio | top sign-off |
| Antenna, stricter deck, partitions included | cumulative ratio at most 200 | met: no gate over 200, top with partitions and partition alone | `make antenna-strict` |
| Sign-off with the release bars, partition / top | `SIGNOFF PASS` | `SIGNOFF PASS` (30 checks) / `SIGNOFF PASS` (31 checks) | `signoff run --release` |
| Top slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each port | met (park SRAM inputs after the routed ECO's buffers, one router register after its resize) | top sign-off |
| Top die area | at most 5,760,000 um² | 5,720,570 um² (spine at 42% of its rows) | top sign-off |
| Top power, sustained workload | | 126.5 mW at the typical corner (estimate: each partition counted at its own run's 10.4 mW) | top sign-off |
| Setup slack flat over both levels, slow | at least 0 | +0.335 ns | `make engine-flat` |
| Hold slack flat over both levels, slow / fast | at least 0 | +0.062 / +0.052 ns | same |
| Partition clock pins, slow | plan: within 0.1 ns of each other | 2.057 to 2.247 ns (0.190 ns), not met | same |
| Clock insertion over the flops of both levels, slow | at most 5.1 ns | 3.333 to 3.881 ns | same |
| Clock skew over the flops of both levels, slow / fast | at most 0.7 ns | 0.548 / 0.250 ns | same |
| Partition insertion, flat against published, slow / fast | within 0.1 ns | 1.543 to 1.546 against 1.494 / 0.671 to 0.672 against 0.658 ns | same |
| Hold cells, partition / top | at most 10% of cell area | 5.5% / 0.7% | same |
| Logic cells, whole design | planned 75,000 | 74,178 (7,429 a partition, 44,462 at the top, `MISS_ENTRIES` 16), spares not counted | synthesis, less its buffers (plan, section Planned sizes) |
| Top cells in sign-off's count | at most 45,000 | 44,460 (45,505 at the floorplan less 1,045 tie cells) | top floorplan |

Figures at the top level time the partitions by their abstract views, except
those of `make engine-flat`, which reads both levels' netlists and extracted
parasitics.

Scripts and patches of release 1.2's metal-only change (`eco/`, the `eco-`
targets, `signoff/l2p_engine_eco.toml`, the patch's pictures) stay in the
tree for the record and run at commit 1100198 (tag `release-1.2`). Releases
1.3 to 1.5 do not need them, and neither `make signoff` nor `make ci`
calls them.

## Earlier releases

- Release 1.4, commit bb04a7c (tag `release-1.4`): the top laid out again
  with the waiting list without the coarse map (record `release 1.4
  build`). Its walk waits for a gathering entry's own fill while other
  entries wait for theirs, and a port head held by that entry waits with it
  (design review, row W5).
- Release 1.3, commit cd5c535 (tag `release-1.3`): the top laid out again
  with hits admitted while every entry waits for a fill and the spine at 42%
  (record `release 1.3 build`). Its coarse map of waiting segments holds hits
  under a load of misses beyond the miss table (design review, row W4).
- Release 1.2, commit 1100198 (tag `release-1.2`): release 1.1's layout with
  STRAY_FILL and ID 0x4C325032 made in metal only at the top, built by
  `make signoff` in one piece in 2 h 10 min (record `release 1.2 build`,
  with `runs/l2p_engine_eco_patch.png`). It has the two router faults that
  release 1.3 mends (design review, rows W1 and W2).
- Release 1.1, commit a08ed31 (tag `release-1.1`): spare cells, the stricter
  antenna stage, the balanced top clock and the top's port hold step (record
  `release 1.1 build`).
- Release 1.0, commit 512ca3a (tag `release-1.0`).

Each builds with `make signoff` at its commit.

## What is closed and what is open

Done for release 1.5:
- A port head held by an entry that gathers its segment's waiting requests
  waits for the walk and never for a fill. With every entry waiting for its
  fill and the gathering entry's fill held back, the hits behind the held
  head are answered within 12 cycles of being sent with 3 requests waiting
  and within 145 with 39, on each port (bench run `open_entries`, part
  `gathering_hold`, which fails on release 1.4's RTL with 60 errors, the
  hits waiting 1,048 and 1,192 cycles, until the fill).
- The message model follows the walk's start rule: the same 32.7 million
  states with every cover reached, and all 22 variants fail as they must.
- Both levels signed off with and without the release bars, and every own
  check of both levels passes on the final databases (flat timing, clock
  report, floorplan checks with their bad inputs, scan shift of both levels,
  reset X check, spare trial, stricter antenna deck, views).
- Flat timing over both levels: setup +0.335 ns, hold +0.062 / +0.052 ns.
  The top's own logic counts 44,460 cells in sign-off's count, under the cap
  of 45,000.

Closed in earlier releases and kept since:
- The bench passes all twelve runs with full line and branch coverage, the
  reference model's checker passes every run's port trace and fails on each
  corrupted trace, and both Murphi models pass while each variant listed in
  the model's notes fails.
- Every sign-off check of both levels: bench, coverage, mutants, gate-level
  simulation, equivalence, structure, crossings, timing in both modes at all
  corners, clocks, electrical, power, IR drop, DRC, LVS and the die-area goals.
- Spare cells at both levels with their metal-only trial, the stricter
  antenna deck, the partition's LEF antenna areas and the stand-alone
  hand-off views (release 1.1); STRAY_FILL and the revision in ID
  (release 1.2); hits admitted while every entry waits for a fill, a park
  behind an open entry that does not wait for its bank, the spine at 42% and
  the routed ECO's buffers at park SRAM inputs (release 1.3); the waiting
  list without the coarse map, whose hits to segments that do not wait are
  never held (release 1.4).

Open:
- Misses pay for the walk that gathers a segment's waiting requests when
  many wait. With the bench's back-end, which returns a fill tens of cycles
  after its fetch, the runs that flood the engine with misses take longer
  than in release 1.3 (`workload` 20,251 cycles against 10,720, `powerup`
  46,744 against 19,613). A notice now spends at least two cycles in the
  miss unit, which added about 5% to both against release 1.4. A gathering
  entry's fill and a head found in that entry wait for the walk, about four
  cycles for each request in the list (plan, section Latency and
  throughput). No run measures a flash back-end's fill latency.
- The four partition clock pins lie 0.190 ns apart at the slow corner
  (2.057 to 2.247 ns), above the plan's budget line of 0.1 ns (0.030 ns in
  release 1.4). The branch to `u_bank0` crosses the southern park SRAM at
  y 461 um, and the router took its third net down to y 100 um instead of
  over the SRAM, 0.199 pF against 0.049 to 0.075 pF for the others.
  Skew and insertion over both levels stay inside their limits, and each
  partition's flat insertion matches the published figure within 0.1 ns.
- At most 64 requests wait for an entry. With that many waiting and in
  flight, the request ports take no request, hits included, until the list
  shortens.
- Two rules of the waiting list have no failing variant of the message model
  at the sizes tried: the list drains only on pairs that count the slot the
  read frees, and a request that the walk sends again needs no free pair
  (model notes, section Variant runs). The bench's own test of waiting
  requests to one LBA passes without a walk moving any of them; the walk
  moves requests in runs `backpressure`, `order`, `random`, `reset_traffic`
  and `storm` (141 requests, counted with a temporary print in a copy of the
  RTL of commit 2f73de1, whose walk decided a cycle sooner; not counted on
  the released RTL). In `gathering_hold` with 3 requests waiting the walk
  ends before the held segment's second request is sent, so only the passes
  with 39 waiting hold a head.
- The walk's compare shares the notice search port, so sign-off times a path
  from the notice register through that port into the walk's match registers,
  which load only when the walk compares its own request. It needs no
  exception to meet timing, and none is set.
- Only one waiting request is sent again at a time, and its bank takes no
  port head meanwhile.
- ID still reads 0x4C325033. Its registers and fields did not change.
- `MISS_ENTRIES` is 16, the smallest allowed. By estimate, one more
  entry would fit both the top's cap of 45,000 cells in sign-off and its
  die-area goal and bring the whole design nearer the planned 75,000 cells.
  No such layout has been run (plan, section Planned sizes).
- The top's `check_antennas` credits the partition's own input diode on every
  layer, so the top keeps a diode beside every partition input.
- The tightest register families take a spare-cell fix only from a group
  within about 100 um or through the group's strong buffer (plan, section
  Timing of a fix).
- Surviving mutants, with no test found that the specification supports: the
  fetch probe's reload enable stuck on, a bank's replacement bits not cleared
  by reset, the tag-clear walk in another set order, and a partition's
  FILL_LOW also writing the replacement bit. The bank clock gate held open
  survives sign-off's mutant check, because sign-off's bench may not look
  inside the design; the project's bench check and `make gate-proof` cover it.
- The trace checker does not model hit latency, cannot tell whether a
  RELOCATE answered during a FLUSH committed before or after a write-back of
  its segment taken during that FLUSH, and does not catch a STRAY_FILL set one
  edge early (the bench does).
- The partition's spare trial does not time its changed netlist.

## Building and testing

The project needs these tools on the machine: the sign-off command `signoff`,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with SymbiYosys
(`sby`) and Yices, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with pytest, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command (run by `.ci/run`). Runs the model tests, the function checks of both levels (`signoff run --only lock,design,bench,coverage,mutants`), the port-trace checks and their bad input, the bank clock gate check on a gate held open, the bank clock gate proof and its bad input, the reset X check, the STRAY_FILL checks on a plain copy of the sources (the fill-ready bad input, the mutant check of the logic and the proof of the mutants listed as equivalent, each of the last two with its bad input), the partition through its spare stage with its floorplan, spare, scan and early sign-off checks, and the top's synthesis with its early sign-off. Ends with `N passed, N failed` over 23 steps: 23 passed, 0 failed on commit 95d62c6, from a fresh clone with an empty HOME, in about 2,900 s beside a sign-off run (about 1,700 s alone before; later commits change the routed ECO stage, which CI does not run, and documents). |
| `make model` | Builds and runs both Murphi models (about nine minutes with two threads, the message model's 32.7 million states taking eight). `make model-variants` runs the 22 variants, each with one rule turned off, which must fail (about 17 minutes with two threads). |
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
| `make signoff` | Builds release 1.5 from a clean checkout: both levels from `rtl/` by the normal flow, `signoff run --record` and then `--release` for each level (a `--release` run compares with the record that the `--record` run writes, and the partition's power and bench figures follow the top's bench), and the project's own checks on both final databases, side by side where their inputs are ready (at most four at once, `RELEASE_JOBS`). It prints one line for each and the total time. Releases 1.0 to 1.4 build with `make signoff` at their commits. |

The `eco-` targets are release 1.2's and run at commit 1100198 (tag
`release-1.2`), where `rtl/` is still release 1.1's and `build/l2p_engine`
holds release 1.1's top. At later commits `rtl/` already carries
`eco/stray_fill.diff`, so `make eco-src` and every target that reads its copy
stop when the patch does not apply, and the targets that patch the routed top
would start from a top that has the change already. `make signoff` and
`make ci` call none of them.

`build/` holds every result and is never committed.
