l2p_engine clock distribution and hold closure
==============================================

These figures describe the final routed databases of run ``l2p_engine routing
at the 52% partition`` (top, flow of commit 17ce892) and ``l2p_bank floorplan
at 52%`` (partition, flow of commit a446c47). They were read by flat timing of
both levels' final netlists with their extracted parasitics (``make
engine-flat``) and by ``scripts/clock_report`` over its figures and the two
sign-off runs. The clock report passes 4 of 4 items, and fails on its two bad
inputs (``make clock-report-bad``: a partition IR drop of 2.9% and a hold-cell
share of 11%).

Tree as built
-------------

The trunk of 10 ``sg13g2_buf_16`` cells runs from ``clk`` at the southwest
corner along the clock strip, passes under the southern park SRAM's halo and
turns up the spine to the branch point. Four branches of four ``sg13g2_buf_8``
cells reach the partition clock pins. The spine's 7,761 flops hang on a tree
of 1,403 cells delayed at its root, and the park SRAM clock pins on a leaf of
their own. Inside each partition 362 tree cells serve 1,819 flops and three
SRAMs, 250 of them behind the partition's clock gate.

.. list-table::
   :header-rows: 1

   * - Part, arrival from ``clk`` (ns)
     - Slow
     - Fast
     - Budget or limit
   * - End of the trunk
     - 1.191
     - 0.511
     -
   * - Partition clock pins, ``u_bank0`` to ``u_bank3``
     - 1.778, 1.917, 1.769, 1.966 (spread 0.198)
     - 0.751, 0.801, 0.751, 0.819 (spread 0.068)
     - plan: 0.1 ns spread
   * - Spine flops
     - 3.127 to 3.313 (skew 0.186)
     -  1.346 to 1.449 (skew 0.103)
     -
   * - Park SRAM clock pins
     - 3.034, 3.038
     - 1.277, 1.280
     - set early for input hold
   * - Partition flops behind their pin, free / gated
     - 1.475 to 1.626 / 1.373 to 1.533
     - 0.651 to 0.723 / 0.588 to 0.669
     -
   * - Partition flops, mean against the published insertion
     - 1.538 against 1.486
     - 0.667 against 0.653
     - within 0.1 ns
   * - Partition SRAM clock pins behind their pin
     - 1.407 to 1.438
     - 0.614 to 0.628
     -
   * - Every flop of both levels (15,037)
     - 3.127 to 3.593 (skew 0.466)
     - 1.339 to 1.542 (skew 0.203)
     - 5.1 ns insertion, 0.7 ns skew

The western partitions' pins lie behind the park SRAM column and arrive 0.14
to 0.20 ns before the eastern ones at the slow corner, twice the plan's 0.1 ns
budget line. The spine's tree is balanced to the mean of the four, so that
spread is most of the skew over all flops, which stays 0.23 ns inside its
limit.

Hold closure
------------

Hold is repaired at each level with a margin at the fast corner: in the
partition after the clock tree, at global route and on the extracted
parasitics, and at the top after the clock tree and at global route. The
routed top met hold on its extraction, and its ECO inserted no hold cell.

.. list-table::
   :header-rows: 1

   * - Worst hold across the boundary, register to register (ns)
     - Slow
     - Fast
   * - Top into a partition
     - +0.907 (``u_router.cmd_valid[1]`` to ``u_bank1/u_queue/write_slot[0]``)
     - +0.300 (same path)
   * - Partition to the top
     - +0.939 (``u_bank0/u_merge/evt_data[101]`` to the event queue)
     - +0.279 (same path)

.. list-table::
   :header-rows: 1

   * - Hold cells
     - Cells
     - Area
     - Share of the level's cell area
   * - ``l2p_bank``, each instance
     - 687
     - 11,211 um²
     - 5.2%
   * - ``l2p_engine``, own cells
     - 470
     - 7,675 um²
     - 0.8%
   * - Both levels
     - 3,218
     - 52,520 um²
     - 2.8%

The smallest hold slack over both levels at the fast corner is +0.015 ns in
flat timing and +0.029 ns in the top's sign-off, both on the path from the
scan input port ``scan_in[18]`` to the scan input of
``u_rsp_merge.port_valid[1]``. The cause of the 0.014 ns between the two
figures was not examined.

IR drop and power
-----------------

.. list-table::
   :header-rows: 1

   * - Static drop
     - VDD
     - VSS
     - Limit
   * - ``l2p_bank`` (partition sign-off)
     - 0.082%
     - 0.042%
     - 1.0% share
   * - ``l2p_engine`` (top sign-off)
     - 0.146%
     - 0.123%
     - 2.0% share
   * - Sum, a cell in a partition
     - 0.228%
     - 0.165%
     - 3%

The top's sign-off puts the sustained workload's power at 152.6 mW at the
typical corner, each partition counted at the 17.0 mW of its own sign-off, and
without glitch power. Only the typical corner was run for power, as the
sign-off does by default.
