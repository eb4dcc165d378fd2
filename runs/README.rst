Runs
====

Each row is a run that decided something, and its record gives the tool's
lines, the diagnosis and what followed. Timing is at the slow corner for setup
and at both corners for hold, with 5% OCV and the specification's uncertainty.
Before the clock tree the clocks are ideal, and hold at the SRAM inputs is
left to the clock tree and its repair.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
     - DRC
     - Standard-cell area (um²)
   * - `l2p_bank floorplan <l2p_bank_floorplan.rst>`_
     - Global placement (``3_gpl.odb``)
     - +0.842
     - 0
     - -0.418 / -0.169
     - not run
     - not run
     - 186,302
   * - `l2p_bank placement <l2p_bank_place.rst>`_
     - Detailed placement (``3_place.odb``) and abstract
     - +0.847
     - 0
     - -0.315 / -0.134
     - 0 (trial global route)
     - not run
     - 189,939
   * - `l2p_bank capture flops and scan order <l2p_bank_capture.rst>`_
     - Detailed placement (``3_place.odb``) and abstract
     - +0.887
     - 0
     - -0.398 / -0.176
     - 0 (trial global route)
     - not run
     - 189,240
   * - `l2p_bank clock tree <l2p_bank_cts.rst>`_
     - Clock tree and repair (``4_cts.odb``)
     - +0.911
     - 0
     - +0.215 / +0.098
     - not run
     - not run
     - 214,809
   * - `l2p_bank routing, hold margin 0.08 ns <l2p_bank_route.rst>`_
     - Detailed route and final views
     - +0.616
     - 0
     - +0.091 / -0.053
     - 0
     - 0 (router)
     - not recorded without fill
   * - `l2p_bank routing and ECO <l2p_bank_route.rst>`_
     - Routed repair, final views, GDS, abstract and sign-off
     - +0.249 (sign-off +0.199)
     - 0
     - +0.227 / +0.052 (sign-off +0.227 / +0.079)
     - 0
     - 0 (router and KLayout deck)
     - 219,735
   * - `l2p_bank diodes at the inputs <l2p_bank_route.rst>`_
     - Final views, GDS, abstract, SIGNOFF PASS
     - +0.189 (sign-off +0.137)
     - 0
     - +0.245 / +0.056 (sign-off +0.245 / +0.072)
     - 0
     - 0 (router and KLayout deck)
     - 220,341
   * - `l2p_engine synthesis <l2p_engine_synth.rst>`_
     - Synthesis, ``MISS_ENTRIES`` 16
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 663,678 (without ABC buffers)
   * - `l2p_engine placement, first RTL <l2p_engine_place.rst>`_
     - Detailed placement
     - -5.180
     - -5,190.3
     - -0.547 / -0.231
     - not run
     - not run
     - 950,481
   * - `l2p_engine placement, RTL 761bd68 <l2p_engine_place.rst>`_
     - Detailed placement and trial global route
     - -1.329 (estimate, partition abstract)
     - -21.8
     - -0.355 / -0.317 (ideal clock)
     - 7,331 (trial global route)
     - not run
     - 932,199
   * - `l2p_engine placement, port registers <l2p_engine_place.rst>`_
     - Detailed placement and trial global route
     - +0.050 (estimate, partition abstract)
     - 0
     - -0.343 / -0.348 (ideal clock)
     - 10,345 (trial global route)
     - not run
     - about 933,000
   * - `l2p_engine placement, channels, shared ties, SRAM vias, SRAM column west <l2p_engine_place.rst>`_
     - Detailed placement and trial global route
     - +0.076 (estimate, partition abstract)
     - 0
     - -0.377 / -0.339 (ideal clock)
     - 1,731 (trial global route)
     - not run
     - 878,721
   * - `l2p_engine clock tree <l2p_engine_route.rst>`_
     - Clock tree and repair (``4_cts.odb``), final placement
     - +0.064
     - 0
     - +0.117 / +0.098
     - not run
     - not run
     - 955,708
   * - `l2p_engine global routing <l2p_engine_route.rst>`_
     - Global route and repair, final placement
     - +0.039
     - 0
     - +0.184 / +0.100
     - 0
     - not run
     - 964,845
   * - `l2p_engine detailed routing, placement of 17:28 <l2p_engine_route.rst>`_
     - First pass of detailed routing, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 78,242 (router, after the first pass)
     - 971,315
   * - `l2p_engine detailed routing, final placement <l2p_engine_route.rst>`_
     - First pass of detailed routing, stopped in the second
     - +0.039 (global route)
     - 0 (global route)
     - +0.184 / +0.100 (global route)
     - 0
     - 71,427 (router, after the first pass)
     - 964,845
   * - `l2p_engine spine width and SRAM gap <l2p_engine_spine.rst>`_
     - Placement of three floorplans; clock tree and global route of the 1,092 um spine
     - -0.129 (global route)
     - -0.129 (global route)
     - +0.124 / +0.101 (global route)
     - 0 (71 at the trial route)
     - not run
     - 971,591
   * - `l2p_engine routing and first sign-off <l2p_engine_signoff.rst>`_
     - Detailed route, ECO, GDS and whole sign-off
     - -1.446
     - -24.05
     - +0.144 / +0.062
     - 0
     - 0 (sign-off DRC)
     - 974,745
   * - `l2p_engine port buffers and calibrated wire load <l2p_engine_calibrated.rst>`_
     - Placement, clock tree and global route with the calibrated flow
     - -1.703 (global route)
     - -12.52 (global route)
     - +0.156 / +0.100 (global route)
     - 0
     - not run
     - 1,012,286
   * - `l2p_bank floorplan at 52%, tag array in the band <l2p_bank_floorplan52.rst>`_
     - Placement, with a trial global route
     - +0.429
     - 0
     - before the tree
     - 1,939 (168 um column), 272 (280 um column)
     - not run
     - not recorded
   * - `l2p_bank floorplan at 52%, first route <l2p_bank_floorplan52.rst>`_
     - Routed, extracted (``5_route.odb``), global route +0.038 after repair
     - -0.413
     - -6.65
     - +0.216 / +0.031
     - 0
     - not run
     - not recorded
   * - `l2p_bank floorplan at 52% <l2p_bank_floorplan52.rst>`_
     - Whole sign-off, SIGNOFF PASS; global route +0.052 after repair
     - +0.672
     - 0
     - +0.320 / +0.096
     - 0
     - clean
     - 214,858
   * - `l2p_engine floorplan at the 52% partition, column 20 um from the western partitions <l2p_engine_floorplan52.rst>`_
     - Global route after repair; antenna repair stopped (GRT-0232)
     - +0.039 (global route)
     - 0 (global route)
     - +0.145 / +0.100 (global route)
     - 8
     - not run
     - 1,023,421
   * - `l2p_engine floorplan at the 52% partition <l2p_engine_floorplan52.rst>`_
     - Global route after repair, column 60 um from the western partitions
     - +0.056 (global route)
     - 0 (global route)
     - +0.147 / +0.102 (global route)
     - 0
     - not run
     - 1,021,629
   * - `l2p_engine routing at the 52% partition <l2p_engine_route52.rst>`_
     - Routed, ECO, antenna stage and final views; global route +0.056 after repair
     - +0.519
     - 0
     - +0.073 / +0.057
     - 0
     - see the top's sign-off
     - 1,022,425
   * - `l2p_engine clock distribution and hold closure <l2p_engine_clock52.rst>`_
     - Flat timing and clock report of the final databases of both levels
     - +0.557 (flat)
     - 0
     - +0.073 / +0.015 (flat)
     - 0
     - clean (both sign-offs)
     - 1,022,425
   * - `release 1.0 build <release_1.0.rst>`_
     - Both levels from a fresh clone to GDS, sign-off with and without the release bars, own checks
     - +0.672 (partition), +0.557 (top)
     - 0
     - +0.320 / +0.096 (partition), +0.073 / +0.029 (top)
     - 0
     - clean (both sign-offs); stricter antenna check fails on six SRAM inputs
     - 214,858 (partition), 1,022,429 (top)
   * - `l2p_bank diodes at the SRAM address inputs <l2p_bank_sram_diodes.rst>`_
     - Partition routed with 35 diodes at the SRAM address and enable inputs (trial branch)
     - +0.436 (ECO log)
     - 0
     - +0.343 / +0.086 (ECO log)
     - 0
     - 0 (router); stricter antenna check clean at the SRAM address inputs, one tie net at 207.9
     - not recorded
   * - `l2p_bank diodes at the SRAM address inputs <l2p_bank_sram_diodes.rst>`_, with the tied inputs
     - Partition routed with 431 diodes at the SRAM address, enable and tied inputs (trial branch)
     - +0.557 (ECO log)
     - 0
     - +0.346 / +0.093 (ECO log)
     - 0
     - 0 (router); stricter antenna check flags one data input at 202.4
     - not recorded
   * - `l2p_bank timing-driven placement <l2p_bank_timing_driven.rst>`_
     - Global placement (``3_gpl.odb``), five variants of timing-driven placement
     - every variant stops with RSZ-2008 or RSZ-3006
     - not reached
     - not reached
     - not run
     - not run
     - not recorded
   * - `spare cells <spare_cells.rst>`_
     - Partition with spares to GDS and sign-off (``SIGNOFF PASS``, 30 checks); top's spare stage on the release 1.0 placement; metal-only trial
     - +0.037 at global route, +0.705 extracted, +0.672 sign-off (partition)
     - 0
     - +0.309 / +0.088 (partition sign-off)
     - 0
     - clean (partition sign-off); trial 0 router violations
     - 217,369 (partition)
   * - `l2p_engine clock balance and port hold <l2p_engine_clock_hold.rst>`_
     - Top with spares and the branch point midway, routed, extracted and signed off (``SIGNOFF PASS``, 31 checks); its ECO again with the port hold step, flat timing
     - +0.054 at global route, +0.558 extracted, +0.576 sign-off, +0.392 flat
     - 0
     - +0.067 / +0.080 (sign-off), flat +0.067 / +0.049
     - 0
     - clean (sign-off)
     - 1,031,397 (top)
   * - `stricter antenna stage <antenna_strict_stage.rst>`_
     - Partition's routed database through the new stage, final GDS and the stricter check; top's stage on a copy of its routed database
     - +0.676 (partition, final report)
     - 0
     - +0.325 / +0.089 (partition)
     - 0
     - 0 (router); stricter check clean on the partition
     - not recorded
   * - `l2p_bank antenna data in the abstract <l2p_bank_abstract_antenna.rst>`_
     - Partition abstract with antenna areas; top's check_antennas with and without its input diodes
     - not timed
     - not timed
     - not timed
     - not run
     - 2 nets on the routed top, the ones its antenna stage mends
     - not recorded
   * - `release 1.1 build <release_1.1.rst>`_
     - Both levels with spares, the stricter antenna stage and the balanced clock, from a fresh clone to GDS, sign-off with and without the release bars, own checks
     - +0.037 / +0.672 (partition, global route / sign-off), -0.074 / +0.569 (top), +0.411 flat
     - 0
     - +0.309 / +0.088 (partition), +0.050 / +0.068 (top), flat +0.050 / +0.055
     - 0
     - clean (both sign-offs); stricter antenna check clean at both levels
     - 217,385 (partition), 1,033,575 (top)
   * - `stricter antenna check in parts <antenna_strict_parts.rst>`_
     - Stricter antenna check of the release 1.1 GDS in 8 processes (top, partition, round 0 of the top's stage)
     - not run
     - not run
     - not run
     - not run
     - stricter check as in the release: clean at both levels, 22 gates on round 0
     - not recorded
   * - `STRAY_FILL in metal only, trial <stray_fill_eco.rst>`_
     - Four patches on the release 1.1 top, routed in metal only; sign-off of patch 3 (FAIL: equiv, rtl) and patch 4 (28 checks passed, DRC not ended)
     - +0.571 (patch 3 sign-off), +0.410 flat (patch 4)
     - 0
     - +0.050 / +0.068 (patch 3 sign-off), flat +0.051 / +0.056 (patch 4)
     - 0
     - patch 3 clean; patch 4 not ended
     - 1,033,575 (top, unchanged)
   * - `release 1.2 build <release_1.2.rst>`_
     - ``make signoff`` of commit 1100198 in one piece (2 h 10 min): release 1.1 rebuilt and shown equal by layer digests, STRAY_FILL made in metal only on the top, both levels signed off with and without the release bars, own checks of the patched top, pictures of the patch
     - +0.672 (partition), +0.578 (patched top), +0.410 flat
     - 0
     - +0.309 / +0.088 (partition), +0.051 / +0.068 (patched top), flat +0.051 / +0.056
     - 0
     - clean (both sign-offs); stricter antenna check clean on the patched GDS
     - 217,385 (partition), 1,033,575 (top, no cell changed)
   * - `release 1.3 build <release_1.3.rst>`_
     - ``make signoff`` of 3c87505 from an empty folder, the top built again from its routed ECO at 586e818 (park SRAM slew buffers); both levels ``SIGNOFF PASS`` with and without the release bars, every own check passes
     - +0.672 (partition), +0.288 (top), +0.287 flat
     - 0
     - +0.309 / +0.088 (partition), +0.057 / +0.073 (top), flat +0.058 / +0.054
     - 0
     - clean (both sign-offs); stricter antenna check clean
     - 217,385 (partition), 1,076,932 (top)
   * - `release 1.5 build <release_1.5.rst>`_
     - ``make signoff`` of 0eb9bb6, partition and top to detailed routing reused by their hashes, top from its routed ECO (walk without waiting for fills, notice compared from its register); both levels ``SIGNOFF PASS`` with and without the release bars, every own check passes
     - +0.672 (partition), +0.336 (top), +0.335 flat
     - 0
     - +0.309 / +0.088 (partition), +0.062 / +0.073 (top), flat +0.062 / +0.052
     - 0
     - clean (both sign-offs); stricter antenna check clean
     - 217,385 (partition), 1,079,580 (top)
   * - `release 1.4 build <release_1.4.rst>`_
     - ``make signoff`` of 748b34f, partition stages reused by their hashes, top from synthesis (waiting list without the coarse map); both levels ``SIGNOFF PASS`` with and without the release bars, every own check passes
     - +0.672 (partition), +0.276 (top), +0.276 flat
     - 0
     - +0.309 / +0.088 (partition), +0.105 / +0.081 (top), flat +0.105 / +0.071
     - 0
     - clean (both sign-offs); stricter antenna check clean
     - 217,385 (partition), 1,070,697 (top)
   * - `l2p_engine spine at 42% <l2p_engine_spine42.rst>`_
     - Detailed route (``5_route.odb``), netlist of ddf8170, spine at 42%; die 5,719,736 um²; figures at global route
     - +0.071
     - 0
     - +0.236 / +0.096
     - 0
     - 0 detailed-route violations
     - not kept


The picture shows the last placement, drawn by ``flow/l2p_bank/picture.py``
(``make bank-picture``): cell outlines in blue, Metal5 straps over the data
ways in orange, TopMetal1 straps in grey and the pins in red.

.. image:: l2p_bank_place.png
   :alt: Placed l2p_bank, data ways along the north and south edges, the tag array on the east edge and the logic band with its pins on the west edge

The routed partition (``make bank-picture-routed``) adds the signal wires on
Metal2 to Metal4, and Metal5 shows its signal wires beside the straps.

.. image:: l2p_bank_route.png
   :alt: Routed l2p_bank, with the logic band between the data ways filled with cells and wires

The placed top is drawn by ``flow/l2p_engine/picture.py`` (``make
engine-picture``): the partitions at the east and west edges under the
TopMetal2 straps in orange, the spine's cells in blue around the two park
SRAMs, and in red the cells where the trial global route overflows (spine of
1,092 um, run ``l2p_engine spine width and SRAM gap``).

.. image:: l2p_engine_place.png
   :alt: Placed l2p_engine, four partitions in two columns with the spine of cells and the two park SRAMs west of its centre, the trial route's few overflowing cells over the SRAMs

The routed top is drawn by ``flow/l2p_engine/picture_routed.py`` (``make
engine-picture-routed``) from the final DEF: the partitions' outlines, the
signal wires on Metal2 to TopMetal1 and the park SRAMs in dark grey.

.. image:: l2p_engine_route.png
   :alt: Routed l2p_engine, four partitions in two columns and the spine between them filled with wires, the two park SRAMs stacked in its middle with a gap between them
