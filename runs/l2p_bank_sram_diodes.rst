l2p_bank diodes at the SRAM address inputs
==========================================

The stricter antenna check fails release 1.0 on three SRAM address inputs in
each partition (record `release 1.0 build <release_1.0.rst>`_). This trial
puts a diode beside each SRAM address and enable input of the partition, so
that the route joins a diode close to the pin, below the long run that
reaches the driver only through the layer above. It was run on branch
``sram-diodes`` (commit c28bef8), from the clock-tree database of the release
build, through routing, ECO and final views. The top was not rebuilt, and
the flow on ``main`` is unchanged.

The route stage places 35 ``sg13g2_antennanp`` cells at the pins of
``A_ADDR``, ``A_MEN``, ``A_WEN`` and ``A_REN`` of the three SRAMs before global
routing, next to the 123 diodes at the partition inputs. Legalization moved
them about 25 um on average, out of the SRAMs' halos.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial
   * - Stricter antenna check, partition GDS
     - 3 SRAM address inputs over 200 (225.4, 229.3, 255.5)
     - none at the SRAM address inputs; one tie net over 200 (207.9 and 203.6 at its two gates)
   * - Flow's ``check_antennas``
     - 0 net violations
     - 0 net violations
   * - Setup, slow corner, routed (ECO log)
     - +0.676 ns
     - +0.436 ns
   * - Hold, fast corner, routed (ECO log)
     - +0.088 ns
     - +0.086 ns
   * - Router violations
     - 0
     - 0

The check's lines on the trial:

.. code-block:: text

   FAIL  l2p_bank gate at (9.265, 187.245): Ant.b_Metal3 ratio 207.9 against 200.0, first over at Ant.b_Metal3
   FAIL  l2p_bank gate at (14.365, 193.010): Ant.b_Metal3 ratio 203.6 against 200.0, first over at Ant.b_Metal3

``scripts/antenna_trace`` puts both gates on ``net382``, the tie net of
``A_BIST_DIN[0]`` and ``A_BIST_BM[0]`` of data way 1. Its Metal3 run is about
250 um long, and it reaches its tie cell only through the layer above. The
release build routed the same net without a finding, so whether a shared tie
net breaks the stricter rule depends on how it happens to be routed. The
shared tie rule (one tie cell for eight pins along a serpentine of 30 um
tiles) makes such runs possible wherever it serves SRAM pins.

The worst setup path is the same in both runs, from ``u_compare/cmp_lba`` to
``u_compare/mrg_row``, and does not pass the new diodes. Its loss of 0.24 ns
comes with the changed legalization and routing around it, and was not
analyzed further.

The diodes fix the SRAM address inputs. The next release needs the same for
the SRAM inputs on shared tie nets (a diode at each tied SRAM pin, or fewer
pins for each tie cell at the SRAMs), the same diodes at the top's park
SRAMs, and a new build of both levels with the setup margin checked again.
