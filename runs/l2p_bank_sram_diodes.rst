l2p_bank diodes at the SRAM address inputs
==========================================

The stricter antenna check fails release 1.0 on three SRAM address inputs in
each partition (record `release 1.0 build <release_1.0.rst>`_). This trial
puts a diode beside each SRAM address and enable input of the partition, so
that the route joins a diode close to the pin, below the long run that
reaches the driver only through the layer above. Two runs were made on
branch ``sram-diodes``, each from the clock-tree database of the release
build through routing, ECO and final views: the first with diodes at the
address and enable inputs (commit c28bef8), the second also at the tied BIST
and delay inputs (commit b0d7f32, whose comment was rewrapped after the run).
The top was not rebuilt, and the flow on ``main`` is unchanged.

The route stage places 35 ``sg13g2_antennanp`` cells at the pins of
``A_ADDR``, ``A_MEN``, ``A_WEN`` and ``A_REN`` of the three SRAMs before global
routing, next to the 123 diodes at the partition inputs. Legalization moved
them about 25 um on average, out of the SRAMs' halos.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Address and enable inputs
     - Also tied inputs
   * - Diodes at SRAM inputs
     - 0
     - 35
     - 431
   * - Stricter antenna check, partition GDS
     - 3 SRAM address inputs over 200 (225.4, 229.3, 255.5)
     - none at the SRAM address inputs; one tie net at 207.9
     - one data input at 202.4
   * - Flow's ``check_antennas``
     - 0 net violations
     - 0 net violations
     - 0 net violations
   * - Setup, slow corner, routed (ECO log)
     - +0.676 ns
     - +0.436 ns
     - +0.557 ns
   * - Hold, fast corner, routed (ECO log)
     - +0.088 ns
     - +0.086 ns
     - +0.093 ns
   * - Router violations
     - 0
     - 0
     - 0

The check's lines on the first run:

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

In the second run the tie nets are clean, and the check flags one more kind
of input:

.. code-block:: text

   FAIL  l2p_bank gate at (165.095, 611.530): Ant.b_Metal4 ratio 202.4 against 200.0, first over at Ant.b_Metal4

It is ``A_DIN[14]`` of data way 0 (``net3416``), whose Metal4 run of about
220 um into the pin reaches the driver only through Metal5. Any SRAM input
with a long run can therefore break the rule, depending on how it is routed.

The worst setup path is the same in all three runs, from ``u_compare/cmp_lba``
to ``u_compare/mrg_row``, and does not pass the new diodes. Its slack moved
with the changed legalization and routing around it (+0.436 and +0.557 ns
against +0.676 ns), which was not analyzed further.

Diodes at fixed pins move the finding rather than remove it. The next
release should run the stricter check on the routed partition and the top
and mend what it flags in a scripted ECO stage (a diode beside each flagged
SRAM pin, then an incremental route), with the diodes at the address, enable
and tied inputs kept so that the ECO has little to do. The top's park SRAMs
need the same, and both levels a new build with the setup margin checked
again.
