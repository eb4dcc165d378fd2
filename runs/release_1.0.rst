Release 1.0 build
=================

Release 1.0 was built by ``make signoff`` in a fresh clone of commit 512ca3a,
with an empty ``build/`` folder, on 15 cores. The partition and the top were
rebuilt from the committed files to GDS, each level was signed off with
``signoff run --record`` and then with ``--release``, and the project's own
checks ran on the final databases. Steps whose inputs were ready ran side by
side, at most three at once, with the thread count of every tool pinned
(8 for the partition's stages and the routing, 4 for the top's other stages,
8 cores for each sign-off run).

Every step passed, and the whole build took 11,989 s (3 h 20 min). The
release script printed this summary:

.. code-block:: text

   l2p_bank build: PASS (810 s)
   l2p_bank signoff: PASS (SIGNOFF PASS l2p_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0, 451 s)
   l2p_bank release: PASS (SIGNOFF PASS l2p_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults, exit 0, 310 s)
   check-floorplan: PASS (10 s)
   scan-shift-bank: PASS (20 s)
   l2p_engine build: PASS (7256 s)
   l2p_engine signoff: PASS (SIGNOFF PASS l2p_engine: 30 passed; not applicable: frozen, rebuilt, faults, record, exit 0, 2762 s)
   l2p_engine release: PASS (SIGNOFF PASS l2p_engine: 31 passed; not applicable: frozen, rebuilt, faults, exit 0, 1151 s)
   check-floorplan-engine: PASS (20 s)
   scan-shift-engine: PASS (110 s)
   xprop-reset: PASS (10 s)
   flat_timing: PASS (120 s)
   clock_report: PASS (10 s)
   views: PASS (110 s)
   total: 11989 s

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2p_bank``
     - ``l2p_engine``
   * - Sign-off, ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Sign-off, ``--release``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup slack, slow corner
     - +0.672 ns
     - +0.557 ns
   * - Hold slack, slow / fast corner
     - +0.320 / +0.096 ns
     - +0.073 / +0.029 ns
   * - Static IR drop, VDD
     - 0.082%
     - 0.146%
   * - Die
     - 984.96 x 801.36 um, 789,308 um²
     - 3,311.04 x 1,735.02 um, 5,744,721 um²
   * - Standard-cell area
     - 214,858 um²
     - 1,022,429 um²
   * - Logic cells, registers
     - 7,412, 1,819
     - 42,218, 7,761 (71,866 with four partitions)
   * - Power, workload, typical corner
     - 17.0 mW
     - 152.6 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0

The own checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing of both levels (``make engine-flat``)
     - 20 of 20: setup +0.557 ns, hold +0.073 / +0.015 ns, skew 0.466 / 0.203 ns, partition insertion 1.538 against the published 1.486 ns (slow)
   * - Clock report (``scripts/clock_report``)
     - 4 of 4
   * - Scan shift, partition / top (``scripts/scan_shift_sim``)
     - 10 of 10 / 47 of 47, every flop of both levels on a chain
   * - Reset X check (``scripts/xprop_reset``)
     - 36,640 samples of 24 control signals over 1,528 cycles, none unknown
   * - Floorplan and utilization, partition / top (``scripts/check_floorplan``)
     - 55 of 55 / 74 of 74
   * - Hand-off views (``make views``)
     - 39 files, flat timing over the collected views 20 of 20

Repeat of the stage-by-stage builds
-----------------------------------

The build repeats the stage-by-stage builds of runs `l2p_bank floorplan at
52% <l2p_bank_floorplan52.rst>`_ (flow of commit a446c47) and `l2p_engine
routing at the 52% partition <l2p_engine_route52.rst>`_ (flow of commit
17ce892) exactly. Both ``--record`` runs left ``runs/signoff.csv`` unchanged,
so every recorded figure is the same to the last digit. The top's global
route, detailed route and ECO logs match those builds line for line apart
from run times, and the flat timing and clock report give the same figures.
Between those builds and commit 512ca3a, only the release script and the way
a stage's input hash is written changed.

Compared with the sum of the stage-by-stage steps, detailed routing took 56
instead of 46 minutes and the ECO 34 instead of 30, because the partition's
sign-off runs shared the cores with them.

Not run in the build
--------------------

The build does not run the stricter antenna check (``make antenna-strict``),
because it takes 24 minutes and fails on this design. It was run separately
on this build's top GDS, with the partitions in it. It flags six SRAM address
inputs over the cumulative-metal limit of 200, three in every partition and
three in the top's upper park SRAM:

.. list-table::
   :header-rows: 1

   * - Level
     - SRAM input
     - Net
     - Ratio (layer)
   * - ``l2p_bank``
     - ``u_data0/u_macro/A_ADDR[5]``
     - ``u_data0/net2682``
     - 255.5 (Metal4)
   * - ``l2p_bank``
     - ``u_tag/u_macro/A_ADDR[6]``
     - ``u_tag/net2591``
     - 229.3 (Metal3)
   * - ``l2p_bank``
     - ``u_tag/u_macro/A_ADDR[1]``
     - ``u_tag/net2586``
     - 225.4 (Metal3)
   * - ``l2p_engine``
     - ``u_miss.u_store.u_high.u_macro/A_ADDR[5]``
     - ``net32960``
     - 234.1 (Metal3)
   * - ``l2p_engine``
     - ``u_miss.u_store.u_high.u_macro/A_ADDR[1]``
     - ``net32972``
     - 227.0 (Metal4)
   * - ``l2p_engine``
     - ``u_miss.u_store.u_high.u_macro/A_ADDR[7]``
     - ``net32954``
     - 213.6 (Metal4)

Each flagged pair of gate shapes is the SRAM's input gate (0.2 um², as the
SRAM's LEF gives for the pin). Each was traced through the layout to its
SRAM pin by ``scripts/antenna_trace``, with the pins listed by
``scripts/macro_pins.tcl``: the partition's on this build's partition GDS, the
top's on the GDS of the stage-by-stage build, whose routing this build
repeats. Each route runs a long Metal3 or Metal4 segment
into the pin and reaches its driver and any diode only through the layer
above, so the segment hangs on the SRAM's gate alone until that layer is
made. Sign-off's antenna check and the flow's ``check_antennas`` (0 net
violations at both levels) pass these nets. The kit's deck would pass them
too, because it credits any contacted diffusion on the net, a driver's output
included, whatever layer joins it. The fix is left
for the next release: a diode beside each SRAM address pin, joined on
Metal2, or a route that climbs next to the pin. This record counts it as
open.
