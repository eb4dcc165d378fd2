l2p_bank floorplan at 52%
=========================

The partition measured 46.3% start utilization against the specification's
52%. The rotated tag array set the height (1,020.6 um) and a data way the
width (784.8 um), and the synthesized partition needed only 178,913 um² of
rows at that density. These runs took the RTL of commit a025c37 and the flow
of commit a446c47 from the floorplan to the routed partition and its views.

Cause and fix
-------------

Tie cells. The floorplan gave every tied pin a tie cell of its own, 1,824
tie-highs on flop reset pins and 393 tie-lows, 16,100 um² in all. Both levels
now share one cell among eight pins after global placement, ordered along a
serpentine of 30 um tiles, and the floorplan counts the 278 cells that this
leaves. The standard-cell area at the floorplan fell from 179,108 to
165,036 um².

Tag array in the band. An unrotated tag array in the middle of the band was
tried first. The data ways share one write-data and bit-mask bus, so every bit
crossed the tag array's rows, and the trial global route after placement
overflowed on Metal2 and Metal4:

.. code-block:: text

   Metal2           31777         20758           65.32%             1 /  3 / 783
   Metal4           80678         26376           32.69%             1 /  4 / 1058
   Total           269907        128018           47.43%             6 /  9 / 1939

Of the placed nets, 363 crossed the tag array's rows and could pass it only
in the 168 um column west of it. A 280 um column (core 896.64 um wide) left 224
crossing nets and 272 overflows, all on data way 0's write data, whose
buffers sat on the straight line across the tag array.

Tag array beside the data ways. The data ways now lie flush west and the
rotated tag array stands on the east edge, beside the band and the data ways'
inner ends. The write data runs straight across the band. Two more faults
came with it:

- Past the data ways, the TopMetal1 straps over the tag array crossed no
  rows, and ``check_power_grid`` found them and the tag array's pins cut off
  (PSM-0069). The straps now keep one place against the tag array's edge, and
  a 72 um channel between the data ways and the tag array puts one VDD and one
  VSS strap over both the band's rows and the rows beyond the tag array's
  ends, whose rails join the rest.
- With cells in the rows beyond the tag array's ends, the global route
  overflowed once in the channel beside data way 1. Those rows now keep their
  rails but no cells.

Timing-driven global placement stopped in its repair on this floorplan
(``[CRITICAL RSZ-2008] buffering pin u_merge/_2072_/Y: wire step options
empty``, net ``tag_wmask[25]``), with or without
``-keep_resize_below_overflow 0`` and with the pockets blocked. Global
placement is now routability-driven only, and the placement stage repairs
timing (+0.001 ns at placement, +0.030 ns before the wire load change).

Routed timing. The first route at 52% met setup at global route (+0.038 ns
after repair) and missed by 0.413 ns once extracted, through
``sg13g2_buf_1`` fanout buffers on the LRU's wide nets (0.62 ns for one). The
partition now takes the top's calibrated wire load (x1.3 slow, x0.88 fast),
keeps ``sg13g2_buf_1`` out of every repair, and its routed ECO repairs setup as
well as hold on the extracted parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (rotated tag array in the band)
     - First route at 52%
     - Final
   * - Core (um)
     - 784.80 x 1,020.60
     - 975.36 x 793.80
     - 975.36 x 793.80
   * - Die (um²)
     - 816,770
     - 789,308
     - 789,308
   * - Start utilization
     - 46.3%
     - 51.9%
     - 51.9% (own check), 51.8% (floorplan)
   * - Setup at global route after repair, slow (ns)
     - +0.564 before repair
     - +0.038
     - +0.052
   * - Setup routed and extracted, slow (ns)
     - +0.137
     - -0.413, 37 endpoints
     - +0.672
   * - Hold routed, slow / fast (ns)
     - +0.072 (both)
     - +0.216 / +0.031
     - +0.320 / +0.086
   * - Published insertion, slow / typical / fast (ns)
     - 1.471 / 0.955 / 0.652
     - not written
     - 1.486 / 0.955 / 0.653
   * - Hold cells
     - 3.3%
     - not counted
     - 5.2% of the cell area
   * - Standard cells, final
     - not recorded here
     - not recorded here
     - 10,812 cells, 214,858 um²

The global-route figure of the final run is 0.62 ns more pessimistic than the
extraction, where the first route's was 0.45 ns optimistic. The partition's
nets are short, and the top's calibration raises their wire load more than
their extraction does; the margin is left in place.

The own floorplan check passes 55 of 55 items on the placed database, with the
start utilization taken from the floorplan database (165,036 um² of cells in
318,130 um² of free rows). The utilization check was seen to pass only within
half a point, and the check's bad input (the tag array turned R90) fails on
the orientation.
