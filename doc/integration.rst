Integration of l2p_engine
=========================

You place ``l2p_engine`` as one hard block in the SSD controller. It has one
clock, ``clk`` at 120 MHz, one synchronous active-low reset, ``rst_n``, and
the request, response and back-end ports of Interface of l2p_engine. Inside
it, four instances of the hardened partition ``l2p_bank`` sit in two columns
either side of a spine of top-level logic. This note gives what you need to
connect, constrain and verify the block at the chip level.

The views come from the release 1.5 build, in which both levels are laid out
from ``rtl/`` by the normal flow and signed off. ``make signoff`` makes that
build in a fresh clone and collects the views, and ``make views`` builds and
collects them alone. The figures in this note are from the release 1.5 build
(record `release 1.5 build`) unless they name another run. In that build the
partition and the top sign-offs both end SIGNOFF PASS, with and without the
release bars. Flat timing of both levels from their final netlists and
extracted parasitics meets setup by 0.335 ns and hold by 0.062 ns at the slow
corner and 0.052 ns at the fast corner. The README lists whatever is still
open.

Views
-----

``make views`` builds both levels to GDS and collects the hand-off views in
``build/views/``. To collect existing builds without building, give
``VIEWS_REBUILD=no`` with ``BANK_BUILD`` and ``ENGINE_BUILD`` set to their
folders. ``build/views/MANIFEST`` lists every file with its size, the commit
and whether the work tree was clean, and the build folder and stage that made
it, and the folder of each level has a MANIFEST of its own. A build folder
records no commit, so ``make views`` first checks every stage's input hashes
of both builds against the checkout and stops if one differs.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - Made by
   * - ``l2p_engine/l2p_engine.gds``
     - Layout of the top, with the four partitions and all SRAMs merged
     - the top's final stage
   * - ``l2p_engine/l2p_engine.lef``
     - Abstract of the top, every layer that the top uses blocked
     - ``make views`` from the top's final database
   * - ``l2p_engine/l2p_engine.v``
     - Final netlist of the top, instantiating ``l2p_bank`` four times
     - the top's final stage
   * - ``l2p_engine/l2p_engine_{slow,typ,fast}.spef``
     - Extracted parasitics of the top's own nets
     - ``make views`` from the top's final database
   * - ``l2p_engine/l2p_engine_{func,shift}_{slow,typ,fast}.sdc``
     - Constraints of the function and scan shift modes at one corner, with
       the port budgets as numbers (section Budgets in the hand-off constraints)
     - ``scripts/views_sdc`` in ``make views``, from the committed
       constraints and the top's final database
   * - ``l2p_engine/views_sdc.log``
     - The resolved constraints timed against the committed ones, each mode
       and corner
     - same
   * - ``l2p_bank/l2p_bank.gds``
     - Layout of the partition
     - the partition's final stage
   * - ``l2p_bank/l2p_bank.lef``
     - Abstract of the partition, written at the slow corner
     - the partition's abstract stage
   * - ``l2p_bank/l2p_bank_{slow,typ,fast}.lib``
     - Timing views of the partition, one corner a session, without a driver
       on ``clk``
     - the partition's abstract stage
   * - ``l2p_bank/abstract_{slow,typ,fast}.log``
     - The published insertion delay of each corner
     - the partition's abstract stage
   * - ``l2p_bank/l2p_bank_budgets.txt``
     - Pin budgets and published clock latency, written by
       ``scripts/bank_budgets`` from the sign-off configuration, the logs and
       the Liberty
     - ``make views``
   * - ``l2p_bank/l2p_bank.v``, ``l2p_bank/l2p_bank_{slow,typ,fast}.spef``
     - Final netlist and extracted parasitics of the partition
     - the partition's final stage
   * - ``l2p_bank/l2p_bank_{func,shift}_{slow,typ,fast}.sdc``
     - Constraints the partition was closed to, at one corner, with the pin
       budgets as numbers
     - ``scripts/views_sdc`` in ``make views``, from the committed
       constraints and the partition's final database
   * - ``l2p_bank/views_sdc.log``
     - The resolved constraints timed against the committed ones
     - same
   * - ``flat/{func,shift}_{slow,fast}_{setup,hold}.rpt``
     - Flat timing of both levels from both netlists and all SPEF: the 100
       worst endpoints and the 10 worst paths
     - ``scripts/flat_timing`` in ``make views``
   * - ``flat/{func,shift}_{slow,fast}_boundary_hold.rpt``
     - Worst hold path across each partition's boundary, each way
     - same
   * - ``flat/clock_{slow,fast}.rpt``
     - Clock arrival at every flop and SRAM clock pin of both levels, skew,
       each partition against its published insertion, and the tree by part
     - same

The top has no timing view of its own. Time it flat, from both netlists and
the SPEF of both levels, with each partition's SPEF read once for each
instance (``read_spef -path u_bank0`` and so on), as ``scripts/flat_timing``
does.

Every timing figure of the top's own sign-off reads the partitions through
their Liberty views, so it is an estimate for any path that enters a
partition. The figures of ``scripts/flat_timing`` read both netlists and are
measured. The SRAMs are timed by the kit's slow and fast views, and no
figure here rests on a typical-only SRAM view.

Outline and layers
------------------

The block is 3,311.04 x 1,735.02 um. The host and relocation ports are on
the south edge of the spine, between x = 1,000 and 2,311 um, and the back-end
ports on its north edge, between x = 1,319 and 2,146 um. ``clk`` is on the
south edge at x = 14.88 um, on Metal4, and every other signal pin is on
Metal2. The block routes signals on Metal1 to TopMetal1 and its supply straps
on TopMetal1 and TopMetal2, so it uses every routing layer. Route chip-level
signals around it.

Each partition is 984.96 x 801.36 um, routes signals on Metal1 to Metal5,
has its grid on Metal5 and TopMetal1 and its pins on the edge that faces the
spine, with ``clk`` at the middle of that edge on Metal5. The western
instances (``u_bank0`` in the south, ``u_bank2`` in the north) are mirrored.

The layout passes the kit's DRC and antenna rules as sign-off runs them. A
stricter reading of the antenna rules, which credits a diode or driver only
on layers that already join it (``make antenna-strict``), flagged six SRAM
address inputs of release 1.0 with cumulative ratios of 213.6 to 255.5 against
200. From release 1.1 on, each level's flow runs that check on its routed
layout and places a diode beside every input that it flags. In the release
1.1 build the partition's stage placed three diodes, at address inputs of its
tag and data SRAMs, and the top's stage placed 11, nine at inputs of the park
SRAMs and two at inputs of standard cells. The check then passed at both
levels. If your chip-level antenna check reads the rules that way, it will
find no gate of the block over 200, because ``make antenna-strict`` on the
final layouts of the top and the partition of that build passes with no
finding.

The partition's LEF states its antenna areas: ``ANTENNAGATEAREA`` on each
input, the gates that the pin reaches, and ``ANTENNADIFFAREA`` on each output
and on each input for the partition's own diode beside the pin, all at
Metal5, the layer by which every pin has joined its gates and its diode or
driver. A checker that credits that diode on every layer passes 14 inputs
that are joined to their gates below Metal5, so place a diode of your own
beside each partition input if you route to a partition from outside the
block, as the top does.

Clock
-----

``clk`` enters at the southwest corner. The tree inside the block is built
and balanced, so you treat the block as one sink whose insertion delay is
given below. Its timing assumes that ``clk``, like every other input, is
driven by a ``sg13g2_buf_4``.

The tree has these parts. A trunk of 12 ``sg13g2_buf_16`` runs east along
the south edge and north up the spine to the branch point, which lies midway
between the four partition clock pins. Four branches of four ``sg13g2_buf_8``
reach the partition clock pins. The spine's flops hang on their own tree,
delayed at its root to meet the partitions' sinks, and the two park SRAMs
take a leaf branch of their own that is set early for their input hold.
Inside each partition, a free tree clocks the pin registers and queue and a
second tree behind the clock gate ``u_clock_gate/u_cell`` clocks the rest and
the three SRAMs.

.. list-table::
   :header-rows: 1

   * - Arrival from ``clk`` (ns)
     - Slow
     - Fast
   * - End of the trunk, at the branch point
     - 1.415
     - 0.620
   * - Partition clock pins, ``u_bank0`` to ``u_bank3``
     - 2.247, 2.057, 2.122, 2.081
     - 0.970, 0.876, 0.901, 0.887
   * - Skew between the four partition clock pins
     - 0.190
     - 0.094
   * - Spine flops, 8,041 (skew)
     - 3.333 to 3.545 (0.212)
     - 1.451 to 1.576 (0.125)
   * - Park SRAM clock pins
     - 3.313, 3.315
     - 1.393, 1.394
   * - Every flop of both levels, 15,365
     - 3.333 to 3.881, mean 3.573
     - 1.451 to 1.700, mean 1.551
   * - Skew over every flop of both levels (limit 0.7 at the slow corner)
     - 0.548
     - 0.250
   * - Every SRAM clock pin of both levels, 14
     - 3.313 to 3.693
     - 1.393 to 1.603

These are flat figures with the extracted parasitics of both levels, from
``scripts/flat_timing`` on the final netlists of both levels. The insertion
limit is 5.1 ns at the slow corner. The four partition clock pins arrive
0.190 ns apart at the slow corner, ``u_bank0`` last, because the router took
one net of its branch round the southern park SRAM (README, open items). The
skew over all flops is that spread and the spread of the flops inside each
partition, 0.253 ns.

The partition publishes one insertion delay, from its ``clk`` pin to the mean
of its 1,831 flops, the same for all four instances because the mirrored
instances keep the same tree. It is written in the partition's abstract logs,
and its Liberty gives the earliest and the latest sink as
``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``.

.. list-table::
   :header-rows: 1

   * - Partition insertion (ns)
     - Slow
     - Typical
     - Fast
   * - Published, mean over the flops
     - 1.494
     - 0.961
     - 0.658
   * - Flops, earliest to latest (skew)
     - 1.330 to 1.579 (0.250)
     - 0.856 to 1.021 (0.165)
     - 0.580 to 0.716 (0.135)
   * - SRAM clock pins
     - 1.360 to 1.394
     - 0.876 to 0.898
     - 0.604 to 0.618
   * - Measured flat, in each of the four instances (tolerance 0.1)
     - 1.543 to 1.544
     - not timed
     - 0.671

The published figures are from the partition's abstract logs, and the flat
ones from ``scripts/flat_timing``. The flat mean lies 0.049 to 0.050 ns above
the published one at the slow corner and 0.013 ns above it at the fast
corner. The published figures are taken without a driver on the partition's
``clk`` pin, and the flat figures count from the pin as the top's branch
drives it.

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk``. Hold it low for at least
one cycle. The outgoing readies and valids are low from the first edge that
samples it low. The request ports and ``be_fill_ready`` are ready again at the
second edge after the first edge that samples it high, so the first request or
fill can be taken at the third. ``rst_n`` is registered at the port and again
in each partition, and it is timed like a host input (4.2 ns outside). The back-end
must see the same ``rst_n`` and drop what it holds.

Port timing
-----------

Every input goes straight into a register, every output comes from a register,
and no path runs through the block from an input to an output. Budgets count
from the mean clock arrival at the port registers, so the insertion delay is
not charged to them. The minimum input delay is 0, and the block carries its
own hold delay behind its inputs. The budgets assume a ``sg13g2_buf_4``
driving each input and 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside the block
   * - ``host_req_*``, ``host_rsp_*``, ``rel_req_*``, ``rel_rsp_*``, ``rst_n`` (func, 8.333 ns)
     - 4.2 ns
     - 3.88 ns
   * - ``be_fetch_*``, ``be_fill_*``, ``be_wb_*`` (func)
     - 3.3 ns
     - 4.78 ns
   * - ``scan_en``, ``scan_in``, ``scan_out`` (func)
     - 4.2 ns
     - 3.88 ns
   * - Every port (shift, 40 ns)
     - 10 ns
     - 29.75 ns

The inside figure is the period less the 0.25 ns setup uncertainty and the
outside budget.

Partition interface
~~~~~~~~~~~~~~~~~~~

Every partition pin is registered on both sides, so each path across the
boundary runs from a register of one level to a register of the other. One
set of budgets holds for all four instances (``l2p_bank_budgets.txt``):

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Outside, top's share
     - Inside, partition's share
   * - Every input and output, func (8.333 ns)
     - 4.0 ns (minimum 0)
     - 4.08 ns
   * - Every input and output, shift (40 ns)
     - 10 ns (minimum 0)
     - 29.75 ns

The partition was closed to these budgets with a ``sg13g2_buf_4`` on each
input and 20 fF on each output. Across the boundary, flat timing measures
these worst hold slacks, register to register, in the function mode
(``scripts/flat_timing``):

.. list-table::
   :header-rows: 1

   * - Direction
     - Slow
     - Fast
   * - Top to partition
     - +1.084 ns (``u_bank1``)
     - +0.348 ns (``u_bank1``)
   * - Partition to top
     - +0.766 ns (``u_bank1``)
     - +0.224 ns (``u_bank1``)

Hold repair added 730 cells to the partition, 5.5% of its standard-cell area,
and 494 to the top, 0.8% of the top's own. Over both levels, with the four
instances counted, they take 2.9% of the cell area against the specification's
10% (the same flat timing run).

Budgets in the hand-off constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of both levels count from the moment the clock reaches the port
registers, not from the ``clk`` pin. The committed constraints measure that
moment on the layout each time they are read, through the sign-off command's
helper. The SDCs in the views have it resolved to numbers, one file for each
mode and corner (``l2p_engine_func_slow.sdc`` and so on), because the clock
arrives at another time at each corner. They read no other file, so you can
load one into any timer with the netlist and the SPEF of its corner.

``scripts/views_sdc`` writes them in ``make views``. For each mode and corner
it reads the routed database with the SPEF of that corner, reads the
committed SDC as sign-off does, and reads back each port's delays as the
timer holds them. The committed constraints take the mean clock arrival over
the registers of the level and count every budget from the register nearest
that mean, at its late arrival for ``-max`` and its early arrival for
``-min``. Each input delay in a resolved file is therefore the budget plus
that arrival, and each output delay is the budget less it. A comment above
the port delays of each file gives the mean and the reference register's
arrivals.

The arrival includes the delay of the ``sg13g2_buf_4`` that the constraints
assume on ``clk``. This is why the partition's mean at the slow corner lies
above its published insertion, which is taken from the pin without a driver.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Mean arrival
     - Reference, early / late
     - Resolved, function mode
   * - ``l2p_bank``, slow
     - 1.694 ns
     - 1.607 / 1.777 ns
     - inputs ``-max`` 5.777, outputs ``-max`` 2.223 ns
   * - ``l2p_bank``, typical
     - 1.075 ns
     - 1.021 / 1.128 ns
     - inputs ``-max`` 5.128, outputs ``-max`` 2.872 ns
   * - ``l2p_bank``, fast
     - 0.717 ns
     - 0.681 / 0.753 ns
     - inputs ``-max`` 4.753, outputs ``-max`` 3.247 ns

These figures are from ``make views`` in the release 1.5 build. Each file
then goes through a second session that times it against the committed
constraints, and ``make views`` stops if the worst setup or hold slack of any
mode and corner, or the slack at any endpoint of a port path, differs by more
than 0.1 ps. For the partition, all 18 checks passed, with 673 endpoints of
port paths in each mode and corner and no difference above 0.05 ps
(``l2p_bank/views_sdc.log``). For the top, all 18 checks passed too, with
1,333 endpoints of port paths in each and no difference above 0.05 ps
(``l2p_engine/views_sdc.log``). There the function mode's budgets count from
a register that the clock reaches at 3.309 / 3.658 ns (early / late) at the
slow corner and 1.448 / 1.600 ns at the fast corner, so a ``host_`` input's
4.2 ns budget becomes an input delay of 7.858 ns at the slow corner.

To time a level alone, read its netlist, the SPEF and the resolved SDC of one
corner, and propagate the clock. To budget your side of a port, read the
numbers as follows, at the slow corner of the partition. An input delay of
5.777 ns lets data launched at the clock edge reach the pin up to 5.777 ns
after that edge enters the driver of ``clk``, which is 4.0 ns after the clock
reaches the reference register. An output delay of 2.223 ns leaves 4.0 ns
from the pin to a register that the clock reaches at the same time as the
reference register. Both readings assume that the registers at your end are
clocked when the block's port registers are, so balance your tree to the
block's insertion (section Clock). A register clocked earlier or later than
that moves your share of the budget by the same amount.

The numbers hold for this layout only, so run ``make views`` again after any
change to the clock tree. The partition's Liberty views are not resolved
this way. They keep the published insertion delay, and
``l2p_bank_budgets.txt`` still gives the pin budgets and the clock latency.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. It is fed at its
edge through the TopMetal2 straps where they meet the block boundary, so your
grid must join every one of them. A cell inside a partition sees the drop of
both levels added, so the 3% static drop per rail is shared out as 1.0% inside
each partition, from its TopMetal1 supply pins, and 2.0% in the top, from the
block edge to those pins. That leaves nothing of the 3% to the chip grid
outside the block. If your grid adds drop, budget it against your own limit
and tell the block owner.

.. list-table::
   :header-rows: 1

   * - Static drop
     - Share
     - VDD
     - VSS
   * - ``l2p_bank``, partition sign-off
     - 1.0%
     - 0.082%
     - 0.040%
   * - ``l2p_engine``, top sign-off
     - 2.0%
     - 0.139%
     - 0.127%
   * - Sum of both levels
     - 3.0%
     - 0.222%
     - 0.167%

Each level's figure is its own sign-off's analysis, with ideal supplies at
its supply pins (the partition's TopMetal1 pins, the top's TopMetal2 pin
shapes at the block edge). ``scripts/clock_report`` adds them and judges the
sum against 3% per rail, which passes.

The block draws about 153.4 mW on the testbench's workload run at the
typical corner (top sign-off). This is an estimate, because each partition
enters at the 17.1 mW of its own sign-off run and the activity comes from a
simulation without cell delays, which leaves out glitch power.

Scan
----

The block has full scan in 20 chains, shifted at 25 MHz with ``scan_en`` high.
Hold ``scan_en`` low in functional mode. In shift it also opens every
partition's clock gate, so that the gated flops shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops
   * - 0 to 3, through ``u_bank0``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 458, 458, 458, 457
   * - 4 to 7, through ``u_bank1``
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - same
   * - 8 to 11, through ``u_bank2``
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - same
   * - 12 to 15, through ``u_bank3``
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - same
   * - 16 to 19, the top's own flops
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - 1,956, 1,956, 1,956, 1,955

The lengths are those that ``scripts/scan_shift_sim`` (``make
scan-shift-engine``) traced and shifted in the final netlists of both levels.
The longest chain needs 1,956 shift cycles, 78.2 us at 25 MHz.

Back-end port rules
-------------------

A back-end must keep the three rules of Interface of l2p_engine, section
"Back-end channels": it handles a fetch only after every write-back that it
accepted before it, it takes write-backs without waiting for the block to
take a fill, and it shares ``rst_n`` and drops what it holds when reset is
asserted. The second rule matters most, because a back-end that holds
``be_wb_ready`` low until its fill is taken hangs both sides.

On the host side, the consumer of one response port must not wait for the
other response port, because a response port held not ready can stop the
requests of both ports (Interface of l2p_engine, section Normal operation).
Use the block's testbench as a model of a compliant host and back-end.
