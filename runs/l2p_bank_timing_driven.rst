l2p_bank timing-driven placement
================================

The partition's second global placement, the one with the pins placed, is
driven by routability only. With ``-timing_driven`` it stops at its first
timing-driven iteration, in the Resizer's rebuffer of the net
``tag_wmask[25]``:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   ...
   [INFO RSZ-0035] Found 84 fanout violations.
   [INFO RSZ-0038] Inserted 1404 buffers in 263 nets.
      Iter   |    Area   | Removed | Inserted |   Pins
   [CRITICAL RSZ-2008] buffering pin u_merge/_2072_/Y: wire step options empty

The pin is an ``sg13g2_inv_1`` that drives the 23 ``A_N`` inputs of the tag
write-mask gates. Each timing-driven iteration runs the Resizer's virtual
repair and then its rebuffer over every driver. The rebuffer builds buffering
options bottom-up along the net's Steiner tree, drops every option whose
fanout exceeds the Liberty limit of 8, and inserts a buffer option only at
wires of at least half its wire step or where a buffer can drive the subtree
without a slew or capacitance miss. For this net it ends with no option at
the driver, which the tool's own comment at RSZ-2008 calls an internal error
of the algorithm. Each attempt below started from the same power-grid
database of the release 1.0 flow, with 4 threads.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Result
   * - ``-timing_driven``
     - the stock mode
     - RSZ-2008 at overflow 0.64
   * - ``-keep_resize_below_overflow 0``
     - keeps every iteration virtual, in case only a kept repair rebuffers
     - RSZ-2008 at overflow 0.64, iteration virtual
   * - ``-timing_driven_net_reweight_overflow {30 20}``
     - iterations at overflow 0.31 and 0.20, with the loads spread apart
     - RSZ-2008 at overflow 0.31
   * - ``set_dont_use`` of the flow's list first
     - the rebuffer sizes its wire step by the smallest buffer, and
       ``sg13g2_buf_1`` is barred from every repair of the flow
     - RSZ-2008 at overflow 0.64
   * - ``repair_design`` before placement, its 1,379 buffers held ``dont_touch``
     - the rebuffer then meets no driver over the fanout limit
     - the virtual repair stops instead: RSZ-3006, no buffer before the
       ``dont_touch`` load ``load_slew2986/A`` of ``data_wdata[60]``

Timing-driven placement therefore cannot serve the partition with this
version of the tool, and the flow keeps routability-driven placement. What
stands in for it is the rest of the placement flow: the SRAM capture flops
are held in front of their pins while the logic is placed, and the placement
stage buffers the pins, repairs slew, capacitance and fanout, and repairs
setup with a margin of 0.05 ns. In the release 1.0 flow, rebuilt at the start
of the release 1.1 work, setup went from -25.345 ns at global placement (ideal
clocks, no repair) to +0.067 ns after the placement stage at the slow corner,
and the routed partition signs off at +0.672 ns.

The top's global placement is timing-driven and does not meet this stop.
