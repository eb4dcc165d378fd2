Stricter antenna stage
======================

The stricter antenna check (``make antenna-strict``) runs the kit's antenna
deck with a diode or a driver credited only on the layers that already join
it to the gate. Release 1.0 failed it on three SRAM address inputs of every
partition and three of the top's upper park SRAM, while the flow's
``check_antennas`` and sign-off passed them (record `release 1.0 build
<release_1.0.rst>`_).

Cause
-----

Take the tag SRAM's ``A_ADDR[1]`` in the partition (net ``u_tag/net2586``).
The SRAM's LEF gives the pin ``ANTENNAGATEAREA 0.20085``,
``ANTENNAPARTIALMETALAREA 7.774`` and ``ANTENNAMAXAREACAR 39.656958``, all on
Metal2. The route runs about 185 um of Metal3 into the pin, and its driver
(``u_tag/wire2590``, an ``sg13g2_buf_8``) joins only through Metal4.
``check_antennas -verbose`` on the rebuilt ``5_route.odb`` gives::

    Layer: Metal2
      Partial area ratio:    1.41
      Cumulative area ratio:    1.41
      Required ratio:  200.00 (Cumulative area)
    Layer: Metal3
      Partial area ratio:  184.01
      Cumulative area ratio:  185.43
      Required ratio:  200.00 (Cumulative area)
    Layer: Metal4
      Partial area ratio:   45.88
      Cumulative area ratio:  231.30
      Required ratio: 56544.00 (Cumulative area)

The stricter check reads the same gate (two shapes, 0.20085 um² in all) in
the GDS streamed from ``5_eco.odb``, whose ECO rerouted no net:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``check_antennas``, partial
     - ``check_antennas``, cumulative (limit)
     - Stricter check, layer
     - Stricter check, cumulative (limit)
   * - Metal1
     - no shape
     - no shape
     - 0.95
     - 0.95 (200)
   * - Metal2
     - 1.41
     - 1.41 (200)
     - 40.46
     - 41.41 (200)
   * - Metal3
     - 184.01
     - 185.43 (200)
     - 184.01
     - 225.42 (200), flagged
   * - Metal4
     - 45.88
     - 231.30 (56,544, driver joined)
     - 0, driver joined
     - 225.42 (200), flagged

Both tools credit the driver's diffusion from Metal4 up and agree on the
routed Metal3 to the last digit. The difference is the SRAM's own Metal1
and Metal2 between its pin and its input gate, which ``check_antennas``
leaves out: it reads only the routed wire of the net and ignores the pin's
``ANTENNAPARTIALMETALAREA`` and ``ANTENNAMAXAREACAR``. That part is worth
39.7 of the ratio here, 55.4 at the tag SRAM's ``A_ADDR[6]`` and 70.2 at
``A_ADDR[5]`` of data way 0, so a route that ``check_antennas`` passes at
185 stands at 225 in the layout.

Fix
---

A stage between the routed ECO and the final views mends what the stricter
check flags. You run it with ``make bank-strict``, which writes
``5_3_strict.odb`` from ``5_eco.odb``, and at the top with
``make engine-strict``, which starts from ``5_2_antenna.odb``. Each round writes the
routed database as DEF, streams it to GDS as the GDS rule does and runs
``scripts/antenna_strict`` on it. The check traces each flagged gate to its
cell in the GDS and to the pin label that its poly reaches through the
contacts and the first two metals, so that the stage knows the instance and
input pin. The stage then puts one ``sg13g2_antennanp`` at each flagged pin,
legalizes the new diodes with every other cell held in place, reroutes the
nets of the new cells with the flow's shared reroute procedure and checks
again. It repeats this for at most three rounds and stops with an error if
a gate is still over the limit, if a gate can't be traced to a pin, if the
router leaves a violation or if any cell other than the new ones moved.

The diode lands about 25 um from an SRAM pin, outside the macro's halo. The
router joins it on Metal3 before the long run, so the strict check credits
it from Metal3 up, and ``check_antennas`` then requires 40,308 at Metal3.

At the top the rounds stream the top with the partitions' cells left empty,
because the partitions' own stage has cleared their gates and most of the
check's time goes into their layout. ``make antenna-strict`` then checks the
top's GDS with the partitions in and the partition's GDS alone, and fails on
any gate over 200.

Results on the partition
------------------------

The stage ran on a copy of the rebuilt partition's ``5_eco.odb``, followed
by the final stage and the GDS rule, and the stricter check ran again on
that GDS. It converged in one round::

    strict: strict_diode_0_0 on u_tag/net2586 for u_tag/u_macro/A_ADDR[1], Ant.b_Metal3 ratio 225.4
    strict: strict_diode_0_1 on u_tag/net2591 for u_tag/u_macro/A_ADDR[6], Ant.b_Metal3 ratio 229.3
    strict: strict_diode_0_2 on u_data0/net2682 for u_data0/u_macro/A_ADDR[5], Ant.b_Metal4 ratio 255.5
    strict: 3 nets to route again
    antenna_strict: PASS, no gate over a limit
    unmoved: every cell but the new ones kept its place and master

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (rebuilt partition)
     - After the stage
   * - Stricter check, worst gate
     - 255.5 (``u_data0/u_macro/A_ADDR[5]``, Metal4)
     - none over 200
   * - SRAM inputs over 200
     - 3 (225.4, 229.3, 255.5)
     - 0
   * - Diodes added, nets rerouted
     -
     - 3, 3
   * - Largest diode displacement
     -
     - 27.8 um
   * - Router violations
     - 0
     - 0
   * - ``check_antennas`` net violations
     - 0
     - 0
   * - Setup WNS, slow / fast (ns)
     - +0.672 / +2.897
     - +0.676 / +2.896
   * - Hold WNS, slow / fast (ns)
     - +0.320 / +0.086
     - +0.325 / +0.089
   * - Stage run time
     -
     - 931 s (two check runs of about 4 min each)

The before column is the partition that was rebuilt from the release's
scripts (``build/l2p_bank``, its ``reports/final.rpt`` and round 0 of the
stage on its ``5_eco.odb``). The after column is the stage's log and the
final stage's ``reports/final.rpt`` on the stage's database, in a build
folder of its own. The slack is the flow's ``report_corner_slack`` on the
extraction of the final stage.

Run time of the check
---------------------

The deck runs in KLayout's deep mode, and its net evaluation uses one
thread whatever ``threads`` is set to: the partition took 4 min 13 s of
wall time with 8 threads and 4 min 18 s of CPU time. Tiled mode was not
tried, because a net that crosses a tile border would be cut there. The top with the partitions' layout in took 24 minutes in
release 1.0. On the rebuilt top's globally routed database (``5_1_grt.odb``,
no signal wires yet), the check took 5 min 20 s with the partitions' cells
empty and 14 min 40 s with their layout in, on a machine shared with other
runs.

Trial on the top
----------------

The top's ``5_2_antenna.odb`` was not ready in time, so the top's stage was
tried on a copy of the rebuilt top's ``5_route.odb``, named as its input,
with the partition's database from the stage above. Its first check, with
the partitions' cells empty, took 18 min 30 s on the shared machine and
flagged the three park SRAM inputs of release 1.0 and three standard-cell
inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Net
     - Ratio (layer)
   * - ``_88620_/A1`` (``sg13g2_a21oi_1``)
     - ``net32620``
     - 274.9 (Metal4)
   * - ``_82455_/B`` (``sg13g2_nor2_1``)
     - ``net27078``
     - 258.0 (Metal2)
   * - ``u_miss.u_store.u_high.u_macro/A_ADDR[5]``
     - ``net32960``
     - 234.1 (Metal3)
   * - ``u_miss.u_store.u_high.u_macro/A_ADDR[1]``
     - ``net32972``
     - 227.0 (Metal4)
   * - ``_89231_/A1`` (``sg13g2_a21oi_1``)
     - ``net32620``
     - 224.2 (Metal4)
   * - ``u_miss.u_store.u_high.u_macro/A_ADDR[7]``
     - ``net32954``
     - 213.6 (Metal4)

``_82455_`` is the gate that the top's antenna stage sizes up after the ECO,
so it is flagged here only because the trial starts before that stage. The
stage put six diodes on five nets (largest displacement 21.9 um), routed the
five nets again with no router violation and no net over the ratio in
``check_antennas``, and its second check passed. No other cell moved. The
stage took 58 min, two checks of about 19 min each and 10 min of detailed
routing, on a machine shared with other runs::

    antenna_strict: PASS, no gate over a limit
    unmoved: every cell but the new ones kept its place and master
    strict: 6 diodes added in 1 rounds

What failed or is unchecked
---------------------------

- The first run of the stage stopped after its first round, because the
  build folder had no ``reports`` folder for the router's DRC file
  (ODB-0269). The stage now makes it.
- The top's stage has not run on ``5_2_antenna.odb``, and neither the final
  stage nor ``make antenna-strict`` has run on a top from the stage, so the
  top's figures with the partitions in and its slack after the stage are
  missing.
- Why ``net32620`` is flagged was not analysed. With the partitions' cells
  empty, a net driven from a partition has no driver in the check, so the
  rounds may flag gates that the whole top passes.
- The partition's abstract was not written again from the stage's
  database. Only the three address nets gained a diode, which the abstract's
  timing does not see.
- Sign-off was not run on the stage's databases.
- The shared reroute procedure was compared with the old routed ECO only on
  the partition: the old and new ``eco.tcl`` wrote the same ``5_eco.odb``
  byte for byte from the rebuilt ``5_route.odb``. That ECO moved no cell, so
  the comparison did not exercise a net being unrouted. The top's ``eco.tcl``
  and ``antenna.tcl`` were not compared.
