l2p_engine floorplan at the 52% partition
=========================================

The partition at 52% is 984.96 x 801.36 um, where it was 794.40 x 1,028.16 um.
These runs took the RTL of commit a025c37 (the two-cycle fill lookup) and the
partition's views of commit a446c47 through the top's floorplan, placement,
clock tree and global routing, with the flow of commit 5abfd3b and the grt
stage's change below.

Floorplan
---------

Two partitions and their channel are now 1,632 um tall, less than the park
SRAM column of 2 x 784.48 um with its 120 um gap. The core height therefore
follows the column, centred on the channel as before, and the spine is sized
for 40% of its own rows (the plan, section Top level). The die is 3,311.04 x
1,735.02 um, 5,744,721 um² against the goal of 5,760,000 um².

The column then spanned nearly the whole core height, and at 60% of the
spine's width from its western side the trial global route after placement
overflowed on Metal5 over the SRAMs:

.. code-block:: text

   Metal5          674722        215755           31.98%             5 /  0 / 415
   Total          1891685        736310           38.92%             6 /  1 / 431

Of the placed nets, 1,872 crossed the column, and 1,792 of them joined only
the spine's own cells. With no rows left above or below the column, the
placer had split the spine's logic across it. The column now stands against
the western partitions, 20 um from their pin edge, so that only their pins
cross it, and the same trial route overflowed 55 times.

Global routing
--------------

With the column 20 um from the western partitions, the first global route
after the clock tree left 8 overflows over the column
(Metal4 6, Metal5 2), beside the western partitions' command and event pins.
The repair's incremental reroute then stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental reroute now hands its overflows on to the detailed router as
the first route does (``-allow_congestion``), but the antenna repair that
follows it reroutes incrementally too and stopped the same way. The
overflows sat where the western partitions' Metal3 pins, 20 um from the
column, must change to Metal5 and cross the SRAMs at the pitch of the pin
edge. The column now stands 60 um from the western partitions (flow of commit
6552ada), which lets those pins spread north and south before they cross. The
trial route after placement then overflowed once, and the route after the
clock tree not at all.

Results
-------

Setup is at the slow corner, with the calibrated wire load (x1.3) from
placement on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
   * - Placement, column at 60%
     - not recorded
     - not recorded
     - 431
   * - Placement
     - +0.123
     - before the tree
     - 55
   * - Clock tree
     - +0.072
     - +0.175 / +0.086
     - not routed
   * - Global route, before repair
     - -0.439, 52 endpoints
     - -0.003 / -0.037
     - 8
   * - Global route, after repair
     - +0.039
     - +0.145 / +0.100
     - 8, antenna repair stopped
   * - Placement, column 60 um from the western partitions
     - +0.160
     - before the tree
     - 1
   * - Clock tree
     - +0.021
     - +0.166 / +0.084
     - not routed
   * - Global route, before repair
     - -0.421, 200 endpoints
     - +0.018 / -0.058
     - 0
   * - Global route, after repair
     - +0.056
     - +0.147 / +0.102
     - 0

Before repair the worst endpoints were the miss notice's match bits
(``u_miss.notice_match``), which still take the notice segment from the event
dispatch logic through the notice compare in one cycle. Setup repair sized 40
cells and met them. No fill path register was among the failing endpoints.

The fill unit's registers lie along the north edge beside the fill port
(median at 1,454, 1,659 um, the ``be_fill_`` pins at y 1,735 um between x 1,325
and 2,199 um), and the miss table's registers in the middle of the spine
(median at 1,848, 771 um). The fill's segment is compared with the table in
the cycle after the fill is taken, and that result is registered before any
fill decision, so no register-to-register path crosses the spine twice.

Clock tree at the slow corner, column 60 um from the western partitions:
flops of the top 3.438 to 3.708 ns (skew 0.271 ns), partition clock pins plus
the published 1.486 ns at 3.512, 3.753, 3.533 and 3.777 ns for ``u_bank0`` to
``u_bank3``, park SRAM clock pins at 3.315 and 3.307 ns. The western
partitions' pins, behind the SRAM column, are 0.24 ns earlier than the eastern
ones, and the skew over the top's flops and the partitions' published
insertion is 0.339 ns.
