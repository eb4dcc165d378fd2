Release 1.1 build
=================

Release 1.1 was built by ``make signoff`` in a fresh clone of commit a08ed31,
with an empty ``build/`` folder, on 15 cores. It carries the spare cells of
both levels, the stricter antenna stage at both levels, antenna data in the
partition's abstract, the balanced top clock and the top's port hold step, on
the RTL of release 1.0. Steps whose inputs were ready ran side by side, at
most three at once, with every tool's thread count pinned as in release 1.0.

Every step passed, and the whole build took 20,271 s (5 h 38 min; release
1.0: 3 h 20 min). The release script printed this summary:

.. code-block:: text

   l2p_bank build: PASS (2261 s)
   l2p_bank signoff: PASS (SIGNOFF PASS l2p_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0, 1285 s)
   l2p_bank release: PASS (SIGNOFF PASS l2p_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults, exit 0, 501 s)
   check-floorplan: PASS (11 s)
   scan-shift-bank: PASS (20 s)
   spare-trial: PASS (1244 s)
   l2p_engine build: PASS (12634 s)
   l2p_engine signoff: PASS (SIGNOFF PASS l2p_engine: 30 passed; not applicable: frozen, rebuilt, faults, record, exit 0, 3874 s)
   l2p_engine release: PASS (SIGNOFF PASS l2p_engine: 31 passed; not applicable: frozen, rebuilt, faults, exit 0, 1481 s)
   check-floorplan-engine: PASS (30 s)
   scan-shift-engine: PASS (171 s)
   xprop-reset: PASS (10 s)
   flat_timing: PASS (191 s)
   clock_report: PASS (10 s)
   views: PASS (491 s)
   antenna-strict: PASS (1982 s)
   total: 20271 s
   release_build: every step passed

The partition took 38 minutes to build (release 1.0: 14), 16 of them in its
stricter antenna stage, and the top 3 h 31 min (release 1.0: 2 h 1 min), of
which 58 minutes were its stricter antenna stage and about 80 minutes the
detailed routing with two rounds of antenna repair. The top's sign-off took 65
minutes (release 1.0: 46) and its run with the release bars 25 (release 1.0:
19).

A first build from a fresh clone of commit 6da3fac stopped after 20 minutes in
the partition's stricter antenna stage: KLayout saves a report path that it
is given relative to the layout's own folder, so with the relative build
folder of a fresh clone the check found no report and gave no verdict, as it
must. Commit a08ed31 passes the check absolute paths and changes nothing
else; the build above started again from an empty folder.

Results
-------

Each level beside release 1.0 (record `release 1.0 build <release_1.0.rst>`_):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2p_bank`` 1.1
     - ``l2p_bank`` 1.0
     - ``l2p_engine`` 1.1
     - ``l2p_engine`` 1.0
   * - Sign-off, ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Sign-off, ``--release``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - Setup slack, slow corner
     - +0.672 ns
     - +0.672 ns
     - +0.569 ns
     - +0.557 ns
   * - Hold slack, slow / fast corner
     - +0.309 / +0.088 ns
     - +0.320 / +0.096 ns
     - +0.050 / +0.068 ns
     - +0.073 / +0.029 ns
   * - Static IR drop, VDD / VSS
     - 0.082% / 0.040%
     - 0.082% / 0.042%
     - 0.139% / 0.127%
     - 0.146% / 0.123%
   * - Die
     - 984.96 x 801.36 um
     - same
     - 3,311.04 x 1,735.02 um
     - same
   * - Standard-cell area
     - 217,385 um²
     - 214,858 um²
     - 1,033,575 um²
     - 1,022,429 um²
   * - Logic cells, registers (spares not counted)
     - 7,412, 1,819
     - 7,412, 1,819
     - 42,218, 7,761
     - 42,218, 7,761
   * - Spare cells
     - 96 (12 flops)
     - none
     - 496 (62 flops)
     - none
   * - Power, workload, typical corner
     - 17.1 mW
     - 17.0 mW
     - 153.4 mW
     - 152.6 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The top's slow-corner hold of +0.050 ns lies on the park SRAM inputs, at the
routed ECO's hold margin of 0.05 ns, where release 1.0 had +0.073 ns. Its
fast-corner hold rose from +0.029 to +0.068 ns with the port hold step.

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1
     - 1.0
   * - Flat timing of both levels (``make engine-flat``)
     - 20 of 20: setup +0.411 ns, hold +0.050 / +0.055 ns (park SRAM inputs; every port path at least +0.080 ns fast), skew 0.343 / 0.156 ns, partition insertion 1.543 against the published 1.494 ns (slow)
     - 20 of 20: setup +0.557 ns, hold +0.073 / +0.015 ns, skew 0.466 / 0.203 ns, 1.538 against 1.486 ns
   * - Partition clock pins, slow
     - 2.057 to 2.102 ns, within 0.045 ns
     - 0.198 ns apart
   * - Clock report (``scripts/clock_report``)
     - 4 of 4, IR sums 0.222% (VDD) and 0.167% (VSS)
     - 4 of 4
   * - Scan shift, partition / top (``scripts/scan_shift_sim``)
     - 10 of 10 / 47 of 47, all 15,147 flops of both levels on the 20 chains, spare flops included
     - 10 of 10 / 47 of 47
   * - Reset X check (``scripts/xprop_reset``)
     - 36,640 samples of 24 control signals over 1,528 cycles, none unknown
     - same
   * - Floorplan and utilization at the spare stage, partition / top (``scripts/check_floorplan``)
     - 60 of 60 / 91 of 91, start utilization 51.9% before the spares
     - 55 of 55 / 74 of 74 (no spares)
   * - Spare trial (``make bank-spare-trial`` and its bad run)
     - 0 moved, 0 routing violations, 0 antenna nets; the changed netlist shifts 10 of 10; a moved spare fails
     - not in 1.0
   * - Stricter antenna check (``make antenna-strict``)
     - no gate over 200
     - six SRAM inputs at 213.6 to 255.5
   * - Hand-off views (``make views``)
     - resolved SDCs 18 of 18 at each level, flat timing over the collected views 20 of 20
     - 39 files, 20 of 20

Global route against extraction
-------------------------------

Setup at the slow corner, worst endpoint, at each point of the build:

.. list-table::
   :header-rows: 1

   * - Point
     - ``l2p_bank``
     - ``l2p_engine``
   * - Global route, after repair
     - +0.037 ns
     - -0.074 ns (one endpoint)
   * - Routed and extracted, before the routed ECO
     - +0.705 ns
     - +0.570 ns
   * - Final database, flow's extraction
     - +0.703 ns
     - +0.569 ns
   * - Sign-off
     - +0.672 ns
     - +0.569 ns
   * - Release 1.0, global route / sign-off
     - +0.052 / +0.672 ns
     - +0.056 / +0.557 ns

Global route again reads on the safe side of the extraction. The top's one
endpoint at -0.074 ns there was left to the routed ECO, as the flow's margins
intend, and reads +0.570 ns once extracted.

Stricter antenna stage
----------------------

The stage reads the stricter deck's findings on the routed database, places a
diode on the net of each flagged input as near its pin as legalization
allows, reroutes the touched nets with the shared reroute procedure, and runs
the deck again.

.. list-table::
   :header-rows: 1

   * - Level
     - Round 0 findings
     - Diodes
     - Round 1
     - Time
   * - ``l2p_bank``
     - 3 SRAM inputs: ``u_tag`` ``A_ADDR[6]`` 228.8, ``u_data1`` ``A_ADDR[4]`` 216.9 and ``A_ADDR[1]`` 201.3
     - 3
     - clean
     - 946 s
   * - ``l2p_engine``
     - 11 nets: 9 park SRAM inputs (``A_ADDR[4]`` of the lower SRAM 229.4, ``A_ADDR[4]`` and ``A_ADDR[1]`` of the upper 239.1 and 213.5, six ``A_DIN`` pins and ``A_WEN`` at 200.5 to 208.9), the scan input of an event queue flop (200.5) and one logic gate (200.3)
     - 11
     - clean
     - 3,477 s

Both converged in one round, with no gate left between 200 and 220.

``make antenna-strict`` in the build then ran the stricter deck on the top's
final GDS with the partitions in it and on the partition's GDS alone: no gate
over a limit in either (1,982 s). Release 1.0's six findings, on other nets,
are gone with the changed placement and the new stage.

Not run in the build
--------------------

The build ran ``scripts/check_floorplan`` at the spare stage only. The same
check on both routed databases, run afterwards on this build's files, passes
60 of 60 and 91 of 91 items, with the partition's reach at 345.5 um and the
top's at 290.2 to 473.5 um. It needed two changes to the check that came
after commit a08ed31: hold repair had put delay cells on eight of the
partition's twelve spare-flop scan links and antenna repair a diode on one of
the top's, and the check had taken both for loads. The spare trial of this
build ran before its layer XOR and abstract comparison were added. The views'
MANIFEST and SDC headers read "a08ed31 dirty", because the partition's
``--record`` run had rewritten ``runs/signoff.csv`` before the views were
collected; no view is made from that file, and later commits leave ``runs/``
out of that state.
