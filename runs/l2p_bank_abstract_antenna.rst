l2p_bank antenna data in the abstract
=====================================

The partition's LEF now states its antenna areas, written by
``scripts/lef_antenna`` in the abstract step from the routed partition. Each
input gets ``ANTENNAGATEAREA``, the sum of the gate areas on its net (0.1092
to 2.9016 um² over the 123 inputs), and ``ANTENNADIFFAREA 2.0154 LAYER
Metal5`` for the partition's own diode beside the pin. Each of the 212 outputs
gets ``ANTENNADIFFAREA 0.7068 LAYER Metal5``, its ``sg13g2_buf_2`` driver.
Apart from these lines, the LEF equals the release 1.0 one.

The diffusion is stated on Metal5 because the connection is made there on
some pins. A test gate placed on each partition pin of the routed partition
showed that on 14 of the 123 inputs the load gate joins the pin on a lower
metal than the diode does, and that 130 of the 212 outputs reach their driver
only through Metal4 or Metal5. ``ANTENNAPARTIALMETALAREA`` is not given,
because OpenROAD's antenna checker reads only the gate and diffusion areas:
on a small case, a partial metal area of 1,000 um² left the ratio unchanged
(225.96).

Top diodes
----------

The top places an ``sg13g2_antennanp`` beside each partition input (492 in
all) and beside each gate that a partition drives. With the new LEF, the
top's ``check_antennas`` was run on copies of the release 1.0 rebuild's
databases, with those input diodes kept or removed:

.. list-table::
   :header-rows: 1

   * - Database
     - Partition's diode in the LEF
     - Top's input diodes
     - Nets over the ratio
     - Of them at partition pins
   * - Global route, rerouted incrementally
     - stated
     - removed
     - 9
     - 0
   * - Global route, rerouted incrementally
     - left out
     - removed
     - 16
     - 6
   * - Detailed route
     - stated
     - removed
     - 2
     - 0
   * - Detailed route
     - left out
     - removed
     - 19
     - 18
   * - Detailed route
     - left out
     - kept
     - 2
     - 0

With the diode stated, the checker finds no partition input over the ratio
without the top's diodes, but only because it credits that diode on every
layer. Adding the top's cumulative ratio to the partition's own ratio on the
layers where the gate is joined and the diode is not, four inputs would stand
at 209 to 415 without the top's diodes (``u_bank3/cmd_opcode[3]`` at 415.4 on
Metal4). The top therefore keeps its 492 input diodes, about 2,680 um² of
cells. They can go once the partition joins each input diode on the pin's own
layer.

Not run
-------

The estimate adds two ratios computed apart; no top built without the diodes
went through ``make antenna-strict``. The two nets over the ratio on the
detailed-routed database are the ones that the top's antenna stage mends.
