Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each row gives a case that failed, its severity, the fix now in the plan (or
why none was needed) and what covers it. Rows P1 to P10 come from one later
review of the spare-cell plan, made with the requirements and the plan only.
Rows E1 to E14 come from one review of release 1.2's change (STRAY_FILL and
the revision in ID, made in metal only), made with the requirements, the
interface and the plan only. Rows W1 to W3 are faults of release 1.2's
router, mended in release 1.3, row W4 is a fault of release 1.3's, mended
in release 1.4, and row W5 is a fault of release 1.4's, mended in release 1.5.
Bench runs are selected with
``+test=NAME``. The models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - UPDATE x, two other commands, then RELOCATE x. The RELOCATE read before the UPDATE wrote and compared against the stale PPA, and a LOOKUP two or three behind an UPDATE returned the old value
     - high
     - ``mrg`` matches the write in ``wr`` and the writes of the two cycles before, youngest first
     - ``order``, ``race``, ``model/pipeline.m``
   * - R2
     - A fill chose victim V and an UPDATE to V right behind it hit on the old tag word, writing into the new segment. An older UPDATE's dirty bit came too late for the fill, which dropped V without write-back
     - high
     - Set rule for fills and flush steps, and dirty bits written through the tag SRAM's bit mask
     - ``race``, ``random``, ``model/pipeline.m``
   * - R3
     - UPDATE A went to the bank, UPDATE B to the same segment found the entry and was parked at once, and A's miss notice came later, so B replayed before A
     - high
     - A CAM hit is parked only when nothing earlier for its segment is on the way to the miss table (now the quiet-bank rule of S1), and otherwise goes to the bank to be parked by its miss notice
     - ``order``, ``model/messages.m``
   * - R4
     - A few missing segments of one bank took all park slots. A request already in the bank then missed with nowhere to go, the bank stopped, and its fill could not enter
     - high
     - Admission counts park slot pairs for every first-pass request in flight, a CAM hit is parked only into a free slot, and a miss that finds no free entry waits in the park store (row W1)
     - ``storm``, ``model/messages.m``
   * - R5
     - After reset no command was present, so the gated clock never ran the tag-clear walk and ``ready`` stayed low
     - high
     - The clock gate is also enabled during the bank's reset and the walk
     - ``powerup``, ``reset``
   * - R6
     - With the incoming ready registered on an output port, a beat showed twice or valid dropped every other cycle, at most 1.0 lookups a cycle
     - high
     - Outgoing readies are registered, and an incoming ready drives the load enable of its port registers
     - ``backpressure``, ``workload``
   * - R7
     - A dirty victim waited in a bank's output register while ``be_wb_ready`` was low, a LOOKUP to it missed, and its fetch went out first, so the back-end returned the old segment
     - medium
     - Write-backs travel in the bank's ordered event stream, and the fetch check covers every place a write-back can wait (now as in S4)
     - ``order``, ``model/messages.m``
   * - R8
     - A fill from before a reset matched a new entry for the same segment and installed stale data
     - medium
     - The back-end shares ``rst_n`` and drops its fetches and fills, and the bench's back-end model does the same
     - ``reset``
   * - R9
     - New requests to a hot segment joined its list as fast as it drained, so the entry never freed and the bank's next fill waited for ever
     - medium
     - The list closes when the fill is sent, and later requests wait at the router until the entry is freed
     - ``order``, ``storm``, ``model/messages.m``
   * - R10
     - The north banks' pins and the fill and write-back paths, 988 signals between the spine's halves, cannot cross the park SRAMs below TopMetal1. A 340 um spine left only 920 Metal2 and Metal4 tracks beside them
     - medium
     - Spine widened to 460 um, which gives 1,420 tracks (70% taken). The plan keeps the count (section "North-south tracks")
     - runs ``l2p_engine placement`` and ``l2p_engine clock tree and routing`` (58% of the tracks beside the SRAMs after the spine was widened by area), ``l2p_engine routing and first sign-off`` (routed, 1,354 signals on 4,054 tracks, 33%, in the 1,092 um spine)
   * - R11
     - Port registers clocked at the full 4.6 ns insertion seemed to miss the 4.2 ns output budget by 1.45 ns
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the port registers, which sit on one balanced branch. The zero input minimum costs hold delay, counted in the hold-buffer budget
     - partition sign-off and the top's first sign-off (port skew and budgets pass in both), runs ``l2p_engine placement`` and ``l2p_engine clock tree and routing``
   * - R12
     - The wider spine (1,092 um) lengthens the clock route from the port to a partition pin to about 3.50 mm, which at the plan's estimated 0.885 ns/mm leaves 6 ps against the 5.1 ns insertion limit
     - medium
     - Not a fault in the built tree, which measures at most 3.868 ns over the flops of both levels. The plan states both figures (section "Clocking")
     - flat timing in run ``l2p_engine routing and first sign-off``
   * - R13
     - The plan's pin, track and clock-route derivations still used the 460 um spine of the estimate without saying so, next to the built 1,092 um figures
     - low
     - The plan marks them as the estimate's and gives the built figures beside them (sections "Top level", "North-south tracks", "Clocking")
     - none needed
   * - R14
     - Start utilization of the spine computed over the core less the SRAMs and their halos is 41.2%, not the stated 40%
     - low
     - The 40% is over the rows left beside the partitions and SRAM halos, 40.4% as built; the plan names that basis
     - floorplan log of run ``l2p_engine spine width and SRAM gap``
   * - R15
     - The top's 2.0% IR-drop share was argued from the partitions' current only, while the spine's own cells now exceed the four partitions' together
     - low
     - Measured: 0.19% on VDD and 0.16% on VSS in the routed top, so the split stands
     - top sign-off, check ``ir``
   * - R16
     - The 52% start utilization of ``l2p_bank`` is taken over the free rows only, with the halos and the two pockets beyond the tag array's ends cut out. The pockets hold about 2 x 20 rows of 170.88 um (25,837 um²). Counted as rows, the 165,036 um² of cells give 47.9%, and over the core less the three SRAMs (403,186 um²) they give 40.9%. The floorplan sets that keep-out itself, so any further keep-out raises the figure, and no tolerance is given for the 51.8% reached
     - medium
     - Start utilization is taken over the rows that cells may use, as the plan defines it (section Partition). The pockets are kept free by design, so they are not free rows. The own floorplan check counts the same rows (row area less hard placement blockages) and allows half a point either side of 52%
     - run ``l2p_bank floorplan at 52%``: 51.9% in the own check (55 of 55 items), 51.8% in the floorplan's count
   * - R17
     - The park SRAM column stands 20 um from the western instances' pin edge and covers their whole pin band. In the south, the SRAM spans about 23 to 808 um of core height and the bank's 411 um band about 247 to 658 um. Of the 335 pins, 168 are on Metal3, which the SRAM blocks. The plan says the western pins cross on Metal5 from the pin edge but not where the Metal3 pins change layer. The only room is the 20 um halo strip, and one abstract serves all four instances, so the pin layers cannot differ between east and west
     - medium
     - The column now stands 60 um east of the western partitions, where their Metal3 pins change to Metal5 and spread north and south before crossing. With 20 um, global routing overflowed 8 times over the column there and its incremental reroute stopped. With 60 um it overflows nowhere
     - run ``l2p_engine floorplan at the 52% partition``
   * - R18
     - Section Clocking still gives the trunk and branch lengths of the 1,092 um spine. In the new top the south SRAM and its halo fill the height of the clock strip across the column's 159 um next to the western partitions, exactly where the trunk must pass from the strip into the spine, and no buffer can sit there. With the turn at mid-spine and the branch point at the channel centre, the route becomes about 1,656 um east, 842 um north and 1,076 um of branch (415 + 660), 3.57 mm in all. At the estimate's 0.885 ns/mm that gives 3.16 + 2.0 = 5.16 ns, over the specification's 5.1 ns
     - medium
     - The plan's Clocking section now gives the route of the built floorplan and the measured tree. The trunk passes under the southern SRAM's halo, and the routed tree gives the flops of both levels 3.127 to 3.593 ns at the slow corner, 1.5 ns inside the 5.1 ns limit
     - flat timing (``make engine-flat``) in run ``l2p_engine routing at the 52% partition``
   * - R19
     - The western clock pins, at the middle of the band, face the SRAM column, so the western branches end in about 159 um of wire over the SRAM and its halos with no buffer, while the eastern pins face open spine rows. A western pin then sees a slower slew than the ``sg13g2_buf_4`` with which the partition's insertion was measured, which puts the 0.1 ns match between the flat clock report and the published figure at risk. The previous top already had the western branches 0.13 to 0.17 ns late, above the 0.1 ns budget line for skew between the four partition clock pins
     - medium
     - Measured, then mended. In release 1.0 the western clock pins arrived 0.14 to 0.20 ns before the eastern ones at the slow corner, above the 0.1 ns budget line. The top's tree now branches midway between the partition clock pins, and in the release 1.1 build the four pins arrive at 2.057 to 2.102 ns (within 0.045 ns) at the slow corner. Each partition's flops sit 1.543 ns behind its pin against the published 1.494 ns (0.671 against 0.658 ns fast), within the 0.1 ns allowed, and the skew over all flops is 0.343 ns against 0.7 ns
     - flat timing in run ``l2p_engine routing at the 52% partition`` and in record ``release 1.1 build``
   * - R20
     - Several measured figures predate the new layout or are not tied to it. The flat insertion of 3.868 ns, the 0.438 ns skew and the 0.19% top IR drop come from the 1,092 um spine, and the 1,778 signals on 3,088 tracks from the 860 um spine. The plan does not say whether the partition's 1.471 ns, its 0.306 ns spread and its 0.048% IR drop were measured on the re-laid partition, whose tree and grid are new. The reason given for the 1,778 count (spine logic on both sides of the SRAM column) no longer applies to a column against the western partitions
     - medium
     - The plan's Clocking section now gives the figures of the final build of both levels, and the partition's of its sign-off at 52%. The IR drop figures are given with the top's sign-off run
     - plan, section Clocking; runs ``l2p_bank floorplan at 52%`` and ``l2p_engine routing at the 52% partition``
   * - R21
     - The hold-cell share is still 11,800 um² over the estimated 235,500 um² (5.0%). Over the measured 165,036 um² of the partition it is 7.2%, which leaves 4,704 um² under the specification's 10% for the registers behind the 123 input pins and any other hold repair. The halving by an SRAM leaf set 0.3 ns early is assumed, while the built partition sets its SRAM clock pins 0.2 ns early
     - low
     - Measured: hold cells take 5.2% of the partition's cell area and 0.8% of the top's, inside the specification's 10%
     - runs ``l2p_bank floorplan at 52%`` and ``l2p_engine routing at the 52% partition``
   * - R22
     - ``MISS_ENTRIES`` is set to 16 because the design is said to be nearest the planned 75,000 cells there. At 359 cells an entry the plan's own figures give 71,942 cells at 16, 74,814 at 24 and 77,686 at 32, so 16 is the farthest of these from 75,000, and the specification plans 32
     - medium
     - The plan gives the reason: 24 entries would bring the design nearer 75,000 cells, but would add about 130,000 um² of die that the top's die-area goal does not leave. The conflict between the two is stated in the plan and the README
     - plan, section Planned sizes
   * - R23
     - The cell counts do not reconcile. Section Planned sizes counts logic before tie cells, yet the partition's 7,429 is the floorplan count that includes its 278 tie cells. At the top, 43,241 less 1,023 tie cells is 42,218, not the 42,226 given. The partition has 1,824 + 393 = 2,217 tie pins, but the 278 cells are said to replace 2,221
     - low
     - Corrected. Logic cells are counted as synthesized less the synthesis buffers, with synthesis's own few tie cells. The 7,429 and 42,226 are those counts; the 278 and 1,023 shared tie cells come on top at the floorplan. The 2,221 tie cells at the floorplan include four on scan outputs, which global placement removes, so 2,217 pins remain
     - plan, sections Partition, Top level and Planned sizes; floorplan logs of runs ``l2p_bank floorplan at 52%`` and ``l2p_engine floorplan at the 52% partition``
   * - R24
     - The tag array's TopMetal1 straps reach the rest of the partition grid through the rails of the rows beyond its ends, and those rows are kept free of cells. If the keep-out is made by removing the rows rather than blocking them, the rails and that path go with them
     - low
     - The pocket rows stay in place under a placement blockage, and the plan says so (section Partition)
     - plan, section Partition; the partition's grid check passes in its sign-off
   * - R25
     - The top's core height adds 3 x 0.48 um, the site width, to a vertical sum without a reason. It does not change the 453 rows. The 51.66 um clock strip, the 29.40 um channel and the 28.56 um of free rows above the northern partitions are stated but not derived. They share the 1,712.34 - 2 x 801.36 = 109.62 um left by the partitions, with the channel centre on the gap between the SRAMs
     - low
     - The plan now gives the reason for the three tracks (the snap of each partition to its pin tracks). The strip and the free rows follow from the two halves of the core, each the taller of a partition and an SRAM
     - plan, section Top level
   * - R26
     - The built spine edge is said to offer 2,752 pin tracks a layer over 1,320.96 um. Metal2 and Metal4 pins over the column's 118.78 um run straight into an SRAM (the north one ends at the core edge, and only its 20 um halo lies below the south one), which leaves about 2,504 usable tracks a layer. That is still ample for the 362 and 352 pins
     - low
     - Corrected: the spine edge beside the column offers 2,504 pin tracks on each layer
     - plan, section Top level
   * - R27
     - The partition's internal channel between the data ways and the tag array is 72 um, more than the specification's 30 um for channels
     - none
     - Not a fault. The 30 um limit applies to plain channels between partitions, and the one between the northern and southern partitions is 29.40 um. The 72 um channel lies inside the partition and holds rows and the straps
     - plan, sections Partition and Top level. The specification's floorplan rules
   * - R28
     - Arithmetic and wording errors in section Floorplan. The channel rows were given as 72 - 2 x 20 = 32.1 um, although the rounded width leaves 72.1 um. The SRAM and halo area 2 x 158.78 x 824.48 is 261,822 um², not 261,821. The spine was said to be sized by its tracks, next to its sizing at 40% of its rows. One partition was compared with the whole SRAM column. Section Clocking still gave a 20 um clock strip
     - low
     - Corrected in the plan. The spine width stays 1,320.96 um, and the comparison now sets two partitions and their channel (1,632.12 um) against the column (1,688.96 um)
     - plan, sections Partition, Top level and Clocking
   * - R29
     - The bench reset the engine in mid-traffic only while new segments were in flight, so no write-back was waiting or taken at any reset, and only the host port was checked for an access in the first cycle after reset
     - medium
     - Run ``reset_traffic`` resets the engine 16 times (1, 2, 3 and 5 cycles) with a write-back waiting, a fill at the port and requests of both ports in flight at each reset edge, and presents a request on each port from the first cycle after reset. Run ``reset`` now checks the relocation port's first-cycle access too. The reference model checks every run's port trace on reset edges
     - ``reset_traffic``, ``reset``, ``make bench-check``
   * - S1
     - A request was still inside the bank, unresolved, when the fill for its segment was sent and the list closed. Its miss notice then arrived for a closed entry
     - high
     - A fill goes to its bank only when the bank has no unresolved first-pass request. A CAM hit is parked only into a free slot and only while its bank is quiet, and admission counts every unresolved request. A request that waited for an entry is sent again only into a quiet bank with no fill or replay under way
     - ``race``, ``random``, ``model/messages.m``
   * - S2
     - A response queue at the top filled up and a later stage stalled, so a command reached ``mrg`` outside the forwarding window
     - high
     - Response and event credits are taken at ``in``, so no stage after ``in`` ever waits
     - ``backpressure``, ``model/pipeline.m``
   * - S3
     - A FLUSH was answered while an earlier host UPDATE was still parked or its write-back still queued
     - high
     - The walk starts after every earlier host request has committed, parked ones included, and the answer waits until every write-back queued before the walk ended has been taken
     - ``flush``, ``model/messages.m``
   * - S4
     - A write-back sat in the ``be_wb`` port register while ``be_wb_ready`` was low, and the fetch of its segment went out ahead of it
     - medium
     - The fetch check covers the write-back FIFO and the port register. A bank's events are in order, so nothing earlier for the segment is left inside the bank when its miss notice is taken
     - ``order``, ``model/messages.m``
   * - S5
     - A back-end that held ``be_wb_ready`` low until its fill was taken hung, because the engine can hold ``be_fill_ready`` low until a write-back leaves
     - medium
     - A back-end rule in Interface of l2p_engine, section "Back-end channels", checked by the bench's back-end model
     - ``backpressure``, ``model/messages.m``
   * - M1
     - Found by the message model. A CAM hit was parked into the last free pair of slots in the same cycle as a head issued on the strength of that pair. The issued request then missed with no room for a new entry, and its bank, no longer quiet, never took the fill that would have freed the slots
     - high
     - A park takes admission room exactly as an issue does, and a park and an issue in one cycle need room for two
     - ``storm``, ``model/messages.m`` (variant ``park-free-slot`` fails)
   * - W1
     - Release 1.2 admitted a port head only while a free miss-table entry remained for every first-pass request in flight, hits included. With every entry waiting for a fill no request was admitted, and with k entries free at most k were in flight (0.29 lookups a cycle with two free)
     - high
     - Admission counts slot pairs only. A miss that finds no free entry waits in the park store in arrival order and is sent to its bank again when an entry frees (plan, section Router; row W4 for the order of later requests to its segment)
     - ``open_entries`` (``table_full``: hits answered with every entry waiting for its fill), ``model/messages.m``
   * - W2
     - In release 1.2 a head found in an open entry waited for its bank to be quiet, so the other port's steady stream into that bank held it, and its port, for up to a fill latency
     - high
     - A found head goes into a bank that is not quiet as a first pass and is parked by its miss notice in bank order
     - ``open_entries`` (``park_stream``: hits behind it answered within 13 cycles of acceptance), ``model/messages.m``
   * - W3
     - Found by the message model. A request read from the waiting list had no claim on slots until it was sent, so heads admitted meanwhile took the last pair, missed and joined the list, and the request was never sent
     - high
     - While requests wait, heads and parks leave one more slot pair free
     - ``model/messages.m``
   * - W4
     - In release 1.3 a 64-bit map of waiting segments, indexed by segment bits 5:0 and cleared only once the whole list had drained, held every port head whose bit was set. About W/64 of uniform hits matched W waiting segments, so each port stopped within a few dozen requests and stayed stopped until the fills returned (0.000 lookups a cycle with four misses waiting)
     - high
     - No map. An entry opened from the list while it holds other requests gathers the rest of its segment from the list, in list order, before its fill enters the bank, and only a head found in such an entry is held. A segment with requests in the list is then never resident, so a later request to it misses and joins the list behind them. At most 64 requests wait (plan, section Router)
     - ``open_entries`` (``waiting_misses``: hits answered as when nothing waits, with a miss waiting whose bits 5:0 match and with 4 and 40 waiting, order of waiting requests to one LBA), ``model/messages.m``
   * - W5
     - In release 1.4 the walk of the waiting list started only once every entry in use was gathering, the fill path held a gathering entry's fill or the list was empty. With other entries still waiting for their fills, a head found in a gathering entry, and every request behind it on its port, waited for that entry's own fill
     - high
     - The walk starts as soon as the list can drain no further and no request sent again is out, so a held head waits for the walk alone
     - ``open_entries`` (``gathering_hold``: on each port, with 3 and 39 requests waiting behind the one that opened the entry and its fill held back, every hit behind a held head is answered within 300 cycles of being sent), ``model/messages.m`` for the order kept by the earlier start
   * - P1
     - A spare that takes a role changes the function, so the equivalence and structure checks of section Metal-only changes, which compare the synthesized netlist with the final one, fail on the first fix. The section does not say where the fix's RTL and testbench change are kept, which sign-off configuration takes the changed database or how ``make signoff`` rebuilds it. The specification asks every ECO for a patch in eco/ that make applies to a copy, a script on the frozen database, and its own sign-off configuration with the same limits, a [frozen] table and its own targets
     - high
     - A fix is an ECO in the sense of the specification: a script on the routed database, any RTL or bench change as a patch in eco/ that make applies to a copy, and its own sign-off configuration with the same limits, a ``[frozen]`` table and its own targets, whose equivalence check compares the patched RTL with the changed netlist
     - plan, section Metal-only changes
   * - P2
     - Section Names and ties puts a spare flop's clock pin on "the clock net", but the bank has two. The pin registers, command queue and credit counters run on the free clock and everything else on the gated one. A fix that adds a state bit to the credit counters needs a free-clock flop, because ``rsp_credit`` and ``evt_credit`` pulses arrive while the bank is idle and its gate is closed, and a gated spare misses them. A flop's clock cannot be moved in metal without a clock wire of its own and a new balance
     - medium
     - Not a fault. Spare flops are on the level's clock net ahead of the free clock's gates, so they are clocked in every cycle and can take pulses that arrive while a bank is idle. A fix that adds state to gated logic holds the bit with the group's multiplexer under the gate's enable. Idle spares cost little power: their logic never switches and 110 flops are 0.7% of the flops of both levels
     - plan, section Names and ties
   * - P3
     - A fix that adds a control bit which must clear at reset finds the spare flop with ``RESET_B`` tied high. The change must then route a new branch of the registered reset to it, which adds recovery and removal arcs that no earlier run has timed. At the top the bit must take the top's own reset, which is held one edge longer than the banks', and the plan does not say which reset a spare joins
     - medium
     - Not a fault. Every flop of the design has its ``RESET_B`` tied high and resets synchronously, so a spare bit that must clear at reset takes the level's registered reset through a spare gate into ``D``, as the other registers do, and adds no recovery or removal arc
     - plan, section Names and ties
   * - P4
     - A spare flop stitched in by the recipe gets two new chain links, ``Q`` of the previous flop to its ``SCD`` and its ``Q`` to the next flop's ``SCD``, with no hold cells on them. At the fast corner the launching flop's 0.12 ns clock-to-out less the 0.05 ns hold uncertainty leaves about 0.07 ns for the capturing flop's hold time and its later clock, while the flops of both levels spread over 0.203 ns. A link into a later-clocked flop then fails hold in shift, and only a spare buffer can add delay in metal. Until a spare is used, 12 flops in each bank and 62 at the top sit on no chain, although the specification asks for full scan
     - medium
     - Each spare flop is stitched into the scan link beside it on the shortest chain at insertion and takes the next flop's scan enable. Every flop of both levels is then on a chain, the chains stay within one flop of each other, the links are timed and repaired for hold by the normal flow, and a fix only moves ``D`` and adds loads to ``Q``
     - plan, section Names and ties. Floorplan check and scan shift simulation
   * - P5
     - A group holds 12 logic cells and two flops (the 14 gates of section Count), but five of the logic cells are inverters and buffers, so only seven are two- or three-input gates and one of them is a multiplexer. A fix of the expected size, a dozen gates and one or two flops, takes cells from at least two groups, and a changed select on a 4-bit field takes four ``sg13g2_mux2_1`` from four groups. Two such fixes in one unit need four groups or more, and the bank's six groups serve the nine units of its unit table under one unit name (``band``). The arithmetic itself holds. 74.29 / 14 gives 6 groups and 96 cells per bank, 422.26 / 14 gives 31 groups and 496 cells at the top, and 31 groups over 1,285, 1,549, 3,289 and 1,580 of 7,703 registers give 5.17, 6.23, 13.24 and 6.36, which the largest remainders round to 5, 6, 13 and 7
     - medium
     - The expected fix is now given in cells: a few two-input gates, an inverter or buffer or two, a multiplexer and one or two flops, which is one group. A larger fix also takes the next group, which at the top lies a median of 100 to 141 um from a register. A 4-bit select change takes four groups, more than the plan expects of one fix, and the mix follows the kinds that the plan lists
     - plan, section Count. The mix for larger fixes is open
   * - P6
     - The reach is the Manhattan distance from a cell to the nearest spare, but a fix inserted into an existing net runs to the spare and back. That adds up to 2 x 341.6 = 683 um of wire in the bank and 2 x 458.4 = 917 um at the top, and the plan gives no slack that this must fit, although the bank's forwarding loop must close in one cycle. The farthest registers at the top lie in the 60 um west of the park SRAM column, which blocks Metal1 to Metal4 over 1,688.96 um of the 1,712.34 um core height. Their fix nets cross it on Metal5, where the column placed 20 um from the partitions overflowed 8 times, or go round through the 120 um gap, so the Manhattan figure understates the route
     - medium
     - Answered with data. The plan now gives the delay through a spare with twice the reach of wire and one load at the slow corner, from ``scripts/spare_reach_delay.tcl``: 1.52 ns for a ``sg13g2_nand2_1`` over 700 um and 2.05 ns over 1,000 um, 0.47 and 0.62 ns for a ``sg13g2_buf_8``. It sets these against the routed slack of each register family from ``scripts/endpoint_slack.tcl`` on the release 1.1 build. 100 of the partition's 113 families and 114 of the top's 244 have the slack that a weak gate needs over the full reach. The others, led by the partition's command queue entries (+0.672 ns) and the top's miss notice match (+0.569 ns), take a fix from a nearer group or drive the return wire from the group's ``sg13g2_buf_8``, which fits every family but two at the top. Those two need a group within about 100 um. The route west of the park SRAM column is not measured along its path, and the reach stays a Manhattan figure
     - plan, sections Placement and Timing of a fix
   * - P7
     - The logic spares are ``dont_touch``, and every spare is legalized among the globally placed logic before repair, the clock tree and detailed placement. The plan does not say what holds the spares in place through those steps, what keeps the spare flops, which are not ``dont_touch`` and drive nothing, from being resized or removed after the clock tree, or at which stage the reach of 341.6 um and 310.9 to 458.4 um and the keep-out check were measured. If they come from the insertion stage, the routed database that a fix starts from is unchecked
     - low
     - Answered. The spare flops drive the next flop of their chain, so no repair removes them as unloaded. The floorplan check now also runs on each level's routed database (``make check-floorplan-routed`` and ``make check-floorplan-engine-routed``), where a spare flop may reach its next chain flop through the delay cells of hold repair. On the release 1.1 build the partition passes 60 of 60 items with a reach of 345.5 um (341.6 um at insertion), and the top 91 of 91 with 290.2 to 473.5 um, as at insertion. A spare flop that drives logic fails the routed check
     - plan, section Placement; ``make check-floorplan-routed``, ``make check-floorplan-engine-routed`` and their ``-bad`` runs
   * - P8
     - The recipe says that no base layer changes but names neither the layers that may change nor a check that proves it. An ordinary reroute breaks it in three ways: antenna repair by diode insertion places cells, a refill of filler cells moves the base layers, and a legalization moves spares. The metal fill over rerouted nets must be redone, and new nets of up to 683 um in the bank are antenna cases. The recipe moves only spare inputs off their ties, and does not say how an existing sink is moved onto a spare output, or that a partition change must keep its pins, abstract and published insertion delay so that the top is unchanged
     - medium
     - Answered. The recipe now states that no diode can be added and that an antenna fault on a changed net is mended by its route alone. The trial checks that no instance moved, was added or changed, and that the router and the antenna check report nothing. It then streams its layout and XORs it against the frozen GDS with both flattened. The ten base layers (Activ, GatPoly, Cont, pSD, NWell, DigiBnd, SRAM, TEXT, Recog.diode, prBoundary) match exactly, and the change redraws 8 polygons of Metal1, 71 of Metal2, 50 of Metal3, 15 of Metal4 and 1 of Metal5 with 123 via polygons (Metal3 gains 76.5 um² and loses 26.8 um²). Neither GDS holds a metal fill layer, so there is no fill to redo. The trial's abstract matches the frozen one in size, all 337 pins and the obstructions, which are one rectangle per layer over almost the whole outline and so do not change with new wires. A spare moved by its width fails the XOR on Activ, GatPoly, Cont, pSD and NWell, and a pin moved by 2 um fails the abstract comparison. The trial changes no clock net, and the published insertion delay is not measured again after it
     - plan, section Metal-only changes; ``make bank-spare-trial`` and ``make bank-spare-trial-bad``
   * - P9
     - A group has 22 logic inputs and 6 flop inputs tied low and 2 ``RESET_B`` pins tied high, so the tie rule of eight pins to a cell needs four ``sg13g2_tielo`` and one ``sg13g2_tiehi``. The plan gives their 36 um² but not their count, and does not say whether the group's own two tie cells hold inputs or are spare constants. If they held the inputs, one ``sg13g2_tielo`` would take 28 pins. The names give no kind token for the weak and strong inverters and buffers and no unit token at the top except ``miss``, and a used spare keeps its ``spare_`` name. The spare flop is ``sg13g2_sdfrbpq_1`` "as every flop of the design", while section SRAM read path takes ``sg13g2_sdfrbp_1`` as the capture flop
     - low
     - A group's 22 logic inputs and two ``D`` pins take three ``sg13g2_tielo`` and its two ``RESET_B`` pins one ``sg13g2_tiehi``, and the group's own two tie cells are spare constants with open outputs. The kinds and units are listed with their tokens, a used spare keeps its name, and the spare flop is ``sg13g2_sdfrbpq_1``, the scan flop of nearly every register
     - plan, section Names and ties
   * - P10
     - A group takes 261 + 36 = 297 um². Six per bank add 1,782 um², which raises the partition from 51.8% to 52.4% over its 318,369 um² of rows, 0.1 point inside the floorplan check's upper bound of 52.5%. Thirty-one at the top add 9,207 um², which raises the spine from 40.0% to 40.4% over its rows less the park SRAMs and halos. Neither outline grows. The plan takes start utilization before the spares but does not say whether the floorplan check, which also holds the spares' keep-outs, counts them. The 120 um gap between the park SRAMs is no blockage, yet it carries the column's east-west crossing on 80 um of rows, and a group could land there
     - low
     - The floorplan check measures the start utilization on the floorplan database, without the spares, and reports their area beside it (0.49% of the partition's free rows, 0.39% at the top). The gap between the park SRAMs holds rows of logic like the rest of the spine, so a group may sit there
     - plan, section Placement
   * - E1
     - The clear term of STRAY_FILL does not name the push of the host's local response queue. If ``occupancy_selected`` were not qualified by a valid CONFIG at the head, a stale OCCUPANCY word at the head would clear the bit in every cycle, and a stray fill would never be reported
     - high
     - None needed. The anchor ``host_config`` is a valid head with opcode CONFIG, and ``local_room`` is the push condition of the local queue, so the clear is exactly the RTL's read of OCCUPANCY at execution. The head word leaves at that push
     - ``config``, ``make eco-verify``, ``equiv`` of ``signoff/l2p_engine_eco.toml``
   * - E2
     - The selects of ID and OCCUPANCY must hold only for a valid CONFIG with ``lba[30:8]`` zero. A decode of the register number alone would answer a FLUSH or a bad opcode with a patched PPA, and clear the bit on a CONFIG to 0x00000105. Biased random vectors can match nets that differ only in such states
     - high
     - Each anchor in ``eco/stray_fill.toml`` is written with its whole function (valid head, opcode, ``lba[30:8]`` zero). Random vectors only find the nets, and the patched layout is proved equal to the changed RTL's netlist in every state by sign-off's equivalence
     - ``config`` (read of 0x105, LOOKUPs of LBA 5, bad opcode, write attempts), ``make eco-precheck``, ``equiv``
   * - E3
     - The interface gave no PPA for the BAD_REGISTER of a CONFIG with a bit of ``lba[30:8]`` set, such as 0x80000105, which fits both the missing and the read-only case
     - medium
     - Such a CONFIG names no register and is answered with a PPA of 0 (Interface of l2p_engine, section Registers)
     - ``config`` (unknown registers), model tests
   * - E4
     - The clearing read was tied to three edges (before the request, executes, answered OK), and the execution edge of a read that waits was undefined
     - medium
     - A CONFIG executes at the edge at which its response enters the response queue, the second after acceptance at the earliest. The response carries the registers as they were before that edge, and a read of OCCUPANCY clears the bit there
     - ``config`` (reads accepted two edges before to three after a stray fill), the trace checker's execution bound (model README)
   * - E5
     - A fill sent while ``be_fetch_valid`` shows its segment but before the back-end takes the fetch: the interface did not say whether it matches an outstanding fetch
     - medium
     - A fetch is outstanding from the edge at which ``be_fetch_valid`` first shows its segment. The trace checker counts it from the transfer, which differs only for a back-end that breaks its rules
     - ``config`` (stray fills with no fetch), the trace checker
   * - E6
     - The STRAY_FILL input taps the fill path's drop net, which decides ``be_fill_ready``, and the bound of section Timing of a fix covers only the path through a spare, not the extra wire on a tapped net
     - medium
     - Every endpoint of both levels is timed flat on the patched layout, and no patch input takes a net past the library's fanout limit of 8. The drop net is taken through its own complement where one exists
     - ``make eco-flat`` (setup and hold of every endpoint), ``slack`` and ``electrical`` of ``signoff/l2p_engine_eco.toml``
   * - E7
     - The plan compares a one-way reach with the round-trip budget, and chains of several weak spares against a one-gate bound. The new flop has no release 1.1 slack
     - medium
     - The slack of every patched pin is measured on the extracted layout beside release 1.1's (record ``STRAY_FILL in metal only``)
     - ``make eco-flat`` (``pins.txt``)
   * - E8
     - Equivalence may not pair the RTL's ``u_config.stray_fill`` with ``spare_response3_flop_0``, and a different reset net would make the cones differ
     - medium
     - None needed. Sign-off's equivalence matches renamed registers, and the patch takes the RTL register's own reset, ``u_reset.rst_n_q``
     - ``equiv`` of ``signoff/l2p_engine_eco.toml``, ``make eco-verify``
   * - E9
     - The ``[frozen]`` start is the rebuilt base, not the released layout, and no GDS is kept. A rebuild that differs in one wire would be patched and pass every comparison with itself
     - high
     - Layer digests of release 1.1's GDS at both levels and the partition views' sha256 are committed in eco/, and the build compares the rebuilt base with them before the patch. The connection changes are committed too, and a rebuilt base must give them again
     - ``make eco-base-check`` and ``eco-base-check-bad``, ``eco/stray_fill_edits.tcl``
   * - E10
     - The routed floorplan check would fail on the used spares, which keep their names, and the reach of the free spares after the change was not stated
     - medium
     - The check takes the patch's list of used spares, counts them apart and measures the reach with the free spares only
     - ``make eco-floorplan``
   * - E11
     - ID's low byte counting the revision did not fit a fixed value, and the interface did not say how software finds STRAY_FILL
     - medium
     - The upper three bytes name the engine, the low byte counts the revision (0x31 in releases 1.0 and 1.1, 0x32 from 1.2), and software finds STRAY_FILL where it is 0x32 or more
     - ``config`` (ID), interface section Registers
   * - E12
     - After reset the interface gives no edge for ``be_fill_ready`` or for a CONFIG during the tag-clear walk, and nothing required a reset between scan shift and function
     - low
     - A reset must now follow scan shift (Interface of l2p_engine, section Scan). Section Reset now gives the edge at which ``be_fill_ready`` rises and says that a CONFIG does not wait for the walk. The bench fails a run where ``be_fill_ready`` is high before that edge or low at it, and ``make eco-fill-ready-bad`` shows both halves failing on copies whose fill port leaves reset an edge early and an edge late
     - every run's reset checks in the bench. The CONFIG edges after reset are seen in the ``reset`` and ``random`` traces and have no check of their own
   * - E13
     - The changed nets run up to several hundred microns into single weak inputs, and no diode can be added
     - low
     - None needed. The ECO stage's antenna check and the stricter deck on the patched GDS find no net over the ratio, and a spare buffer as a repeater remains the mend if one does
     - ``make eco-metal`` (``check_antennas``), ``make eco-antenna-strict``
   * - E14
     - The same-edge rules are met only with the fill and the CONFIG placed to the edge, which random traffic seldom does, so mutants that swap set and clear can survive
     - low
     - ``config`` places reads and write attempts from two edges before to three after a stray fill, with the bit clear and set, and three fills before one read. A mutant in which a write attempt at the drop edge blocks the set is caught only since the write attempts were placed
     - ``config``, ``make eco-mutants`` (26 of 29 caught, 3 listed as equivalent), ``make eco-mutant-proof`` (the 3 proved equal to the patched top)
