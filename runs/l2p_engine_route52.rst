l2p_engine routing at the 52% partition
=======================================

This run took the top from the global route of record ``l2p_engine floorplan
at the 52% partition`` (column 60 um from the western partitions, flow of
commit 6552ada) through detailed routing, the routed ECO on extracted
parasitics and the final views, with the partition's views of commit a446c47
and the RTL of commit a025c37. The antenna stage after the ECO is from commit
17ce892.

Global route against extraction
-------------------------------

Every repair from placement on used the calibrated wire load (x1.3 slow,
x0.88 fast) and left ``sg13g2_buf_1`` out. Global routing with that load was
pessimistic by 0.46 ns at the slow corner, where the first sign-off's flow had
been optimistic by 1.7 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at global route after repair (ns)
     - Setup routed and extracted (ns)
   * - ``l2p_engine routing and first sign-off`` (kit's wire load)
     - -0.129
     - -1.822, -1.446 after the ECO
   * - This run (calibrated wire load)
     - +0.056
     - +0.519
   * - ``l2p_bank floorplan at 52%`` (partition, calibrated)
     - +0.052
     - +0.676

Detailed routing started with no overflow and setup met at global route. Its
first pass left 21,829 violations, the second 4,070, and the sixteenth none
(46 minutes on 8 threads, two antenna rounds included).

Routed ECO
----------

The routed database met setup and hold on its extraction (+0.519 ns, hold
+0.073 / +0.057 ns), so the ECO ran only for its other misses:

.. code-block:: text

   [INFO ANT-0002] Found 2 net violations.
   [INFO RSZ-0035] Found 8 fanout violations.
   [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.

Its three diode rounds left one net over the ratio, ``net27078`` at the
``B`` input of ``_82455_`` (``sg13g2_nor2_1``), Metal2 cumulative ratio 257.57
against 200. The gate lies in the rows between the western partitions and the
SRAM column, and its driver east of the column, and each diode was legalized
away from it. The antenna stage after the ECO sizes each such gate up by one
drive strength, whose input area halves the ratio, and routes its nets again.
The sizing runs with ``replace_cell`` between ``global_route
-start_incremental`` and ``-end_incremental``, the route that the tool
supports for a resize on a routed database. The first sign-off's sizing round
had failed outside it (RSZ-0074 with guides left by an earlier ECO, and a
crash in ``dbInst::swapMaster`` without an incremental route):

.. code-block:: text

   antenna: 1 nets over the ratio after the routed ECO
   antenna: _82455_ from sg13g2_nor2_1 to sg13g2_nor2_2
   antenna: 5 nets to route again
   antenna: 0 nets over the ratio after sizing

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless stated
     - First sign-off (partition at 46.3%, kit's wire load)
     - This run
   * - Setup, function mode (ns)
     - -1.446, 66 endpoints
     - +0.519 (flow), +0.557 (sign-off)
   * - Hold, slow / fast (ns)
     - +0.144 / +0.062
     - +0.073 / +0.057 (flow)
   * - Antenna nets over the ratio
     - 2
     - 0
   * - Slew, capacitance and port-buffer misses
     - 12, 19 and 351
     - 0, 0 and 0
   * - Flat setup over both levels (ns)
     - -1.446
     - +0.557
   * - Flat hold over both levels, slow / fast (ns)
     - +0.144 / +0.056
     - +0.073 / +0.015
   * - Flat insertion over 15,037 flops (ns)
     - 3.431 to 3.868
     - 3.127 to 3.593
   * - Flat skew over the flops of both levels (ns)
     - 0.438
     - 0.466 (slow), 0.203 (fast)
   * - Partition insertion, flat against published (ns)
     - 1.517 against 1.471
     - 1.538 against 1.486 (slow), 0.667 against 0.653 (fast)
   * - Hold cells, top
     - 2.1% over both levels
     - 0.8% of the top's cell area
   * - Die (um²)
     - 5,758,230
     - 5,744,721

In flat timing the western partitions' clock pins arrive at 1.778 and
1.769 ns, the eastern ones at 1.917 and 1.966 ns, so the column's side of the
spine is 0.14 to 0.20 ns early. That spread is most of the 0.466 ns skew over
all flops, against the limit of 0.7 ns.

Each figure above is from the flow's own reports or from ``make engine-flat``
on the final netlists and extracted parasitics of both levels, except the
sign-off column, which is from the whole sign-off run of the top.

The project's own checks ran on the final databases of both levels: flat
timing passes 20 of 20 items, the scan shift simulation 47 of 47 through all
20 chains and 15,037 flops, and the top's floorplan check 74 of 74 (start
utilization 38.3% of the free rows, for 32% to 48%). Each fails on its bad
input: flat timing on a partition insertion log moved by 0.2 ns, the floorplan
check on ``u_bank0`` turned R0, and the scan check on an edited chain.

.. image:: l2p_engine_route.png
   :alt: Routed l2p_engine, the four partitions in two columns and the spine between them, with the park SRAM column near the western partitions
