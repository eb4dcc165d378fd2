GROUNDSEL-L2P implementation plan
=================================

GROUNDSEL-L2P caches the logical-to-physical map of the SSD controller on IHP
SG13G2 at 120 MHz. The top level ``l2p_engine`` holds four instances of one
hardened partition, ``l2p_bank``, in two columns either side of a vertical spine
of top logic. A request from the host or relocation port is sent by its segment
to one bank, where it is read, compared and written in one pass and answered on
the response port of the port that took it. A request whose segment is missing
is parked at the top until the back-end returns the segment, and is then
replayed into the bank. What you see at the ports and registers is specified in
Interface of l2p_engine. This plan describes how the design does it and derives
its floorplan, clocking and power figures.

The banks follow the partitioned, banked last-level cache of Next Generation
SPARC Processor Cache Hierarchy (Hot Chips 26), sections "Why a Partitioned Last
Level Cache" and "Core Cluster and Partition Overview". Each bank owns its tag
and data arrays and its own pipeline, so the four banks work in parallel and one
partition is closed once and placed four times.

Bank
----

A bank holds 256 sets of two ways, 512 segments of four entries each. It runs
one read-compare-write pipeline in order and takes at most one command a cycle.
A command is a request (first pass or replay), one beat of a fill (FILL_LOW,
FILL_HIGH) or the start of a flush walk. The pin list is in Interface of
l2p_engine, section "Partition ports of l2p_bank".

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - Pin registers
     - Every input is registered at the pins and every output comes from a register
   * - Command queue
     - Four places. Each freed place returns one ``cmd_credit`` pulse
   * - Credit counters
     - Response credits for each port and event credits, taken at ``in`` and returned at ``wr`` when unused
   * - Issue sequencer
     - Chooses the queue head or a flush step for ``in``, applies the set rule, runs the tag-clear walk and drives ``ready``
   * - Read and compare
     - Stages ``rd`` and ``cmp``
   * - Merge and write
     - Stages ``mrg`` and ``wr``, the write history for forwarding, the response and event registers
   * - Replacement bits
     - 256 LRU flops, one per set
   * - Clock gate
     - One gate for everything behind the input stage
   * - SRAM wrappers
     - One tag array and two data ways

The pin registers, the command queue and the credit counters run on the free
clock. Everything else runs on the gated clock.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``in``
     - Command chosen from the queue or the walk. The tag SRAM is read at ``set`` and both data ways at ``{set, row}``
   * - ``rd``
     - SRAM outputs registered with no logic in front
   * - ``cmp``
     - Both tags compared, hit and way chosen, entry selected, victim chosen (an invalid way, else the LRU way)
   * - ``mrg``
     - Forwarding, 32-bit old-PPA compare for RELOCATE, merge of the new PPA
   * - ``wr``
     - Data write (one way, 32-bit mask) and tag write, response and event registered at the pins

A write in ``wr`` takes the single port of each SRAM, so ``in`` issues nothing
in that cycle. UPDATE and RELOCATE therefore cost two bank cycles and LOOKUP
one. UPDATE and RELOCATE set only their own way's dirty bit, through the bit
mask of the tag SRAM.

Forwarding window
~~~~~~~~~~~~~~~~~

A command reads the SRAMs at ``in`` and reaches ``mrg`` three cycles later. Any
write issued in between is missing from what it read. At ``mrg`` the command is
therefore matched on set, way and entry against the write now in ``wr`` and the
writes of the two cycles before, and the youngest match replaces the read
value ahead of the compare and merge. Only request writes are kept in this
history, because the set rule keeps every request out of a set while a fill or
flush step writes it. The match, the bypass mux, the 32-bit compare and the
merge close in one cycle.

Set rule for fills and flush steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A FILL_LOW or a flush step enters ``in`` only when no command to its set is in
``rd`` to ``wr``. From then until its tag write in ``wr``, its set is locked and
no command to that set enters behind it. FILL_HIGH follows FILL_LOW back to
back. A fill reads the tags with FILL_LOW and discards its data if the segment
is already resident. Otherwise it evicts the victim, reads the victim's two
rows when it is dirty, writes the two new rows and the tag word, and reports
FILL_DONE, with the victim's write-back attached (``evt_wb``) when it was dirty.

Credits
~~~~~~~

A command leaves the queue for ``in`` only when the bank holds a response credit
for the command's port and an event credit, because a request learns only at
``cmp`` whether it hits. No stage after ``in`` ever waits, so the forwarding
window above never stretches. The credit that a command does not use returns
to the bank's own count at ``wr``.

.. list-table::
   :header-rows: 1

   * - Credit
     - Count after reset
     - Taken
     - Returned
   * - Command (top side)
     - 4
     - by the router for each command
     - by ``cmd_credit`` when a queue place frees
   * - Response, per port (bank side)
     - 4
     - at ``in`` by every request
     - by ``rsp_credit`` when the top's queue frees a place, or at ``wr`` after a miss
   * - Event (bank side)
     - 4
     - at ``in`` by a request, FILL_HIGH, the second row of a flush step and the walk end
     - by ``evt_credit``, or at ``wr`` after a hit or a clean flush step

Walks
~~~~~

After reset the bank clears the tag word of all 256 sets, one a cycle, and
``ready`` rises when the walk ends. The top sends nothing while ``ready`` is
low.

A FLUSH command starts a walk over every way of every set. Each step reads the
segment's two rows under the set rule, and a dirty segment leaves as a FLUSH_WB
event and stays resident and clean. The end of the walk is a FLUSH_DONE event.
Walk steps and queued commands take ``in`` by turns, and the side whose turn it
is keeps priority while it waits, so that neither a busy set nor the walk can
starve the other.

Clock gate
~~~~~~~~~~

The gate is enabled while the bank's registered reset is asserted, while
either walk runs, and while a command is queued or in any stage. It has
``scan_en`` on its test enable. The reset term is needed because the tag-clear
walk runs on the gated clock and nothing else would start it after power-up.

Once the bank is out of reset, with ``ready`` high, ``scan_en`` low and no
flush walk open, the gated clock passes at most four edges after the last
cycle with a command, credit, response or event at the bank's pins. A FILL_LOW
with nothing behind it uses all four. Its credit pulse comes in its ``rd``
cycle, and the fourth edge after that ends its ``wr`` cycle, which raises no
event.

The gate is the kit's latch-based ``sg13g2_lgcp_1`` inside the clock-gate
wrapper, with ``scan_en`` ORed into its enable ahead of the latch. The flow's
platform settings list both of the kit's gating cells as do-not-use, which only
keeps synthesis and repair from choosing them, so the instance stays as
written.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - Request ingress (two)
     - Port and skid registers behind the input, registered ``ready``, then the head register with the bank number and the miss-table match bits, and opcode decode. CONFIG goes to the register file, a bad opcode to a local response
   * - Hash
     - Bank number of each request, computed at its port and registered with it (the XOR fold of Interface of l2p_engine, section "Address mapping")
   * - Router
     - One command a cycle for each bank, with the admission and parking rules below
   * - Miss table
     - ``MISS_ENTRIES`` entries (16, see "Estimates and what replaces them"), each one missing segment with its state, list ends and count. Each request is compared with every entry at its port, each miss notice in the cycle after it enters the notice register, and each fill in the cycle after it is taken
   * - Park store
     - 256 slots of 128 bits in the two 256x64 SRAMs, holding a 109-bit request word and an 8-bit link
   * - Fetch and fill
     - One fetch for each new entry, after the write-back check. A captured fill is matched by segment and sent to its bank
   * - Replay
     - Reads an entry's list in order and sends each parked request to the bank as a replay
   * - Event queues
     - Four places for each bank, in bank order. The dispatcher sends miss notices to the miss table, write-backs to the write-back merge and walk ends to the flush unit
   * - Write-back merge
     - A two-place FIFO and the ``be_wb`` port register, shared by the four banks, and the fetch check
   * - Response merge
     - Four places for each bank and port, plus the local responses, onto the two response ports
   * - Configuration
     - The registers of Interface of l2p_engine, section "Registers"
   * - Flush
     - Starts the walks and answers FLUSH
   * - Reset pipeline
     - ``rst_n`` registered once at the port and again inside each bank

Router
~~~~~~

For each bank the router ranks its candidates as follows: fill beats, replays,
flush steps and then the two port heads by turns. A bank gets a command only
while the router holds a command credit for it. The router counts, for each
bank, the first-pass requests that it has issued and whose response or miss
notice has not yet come back. A bank with no such request is called quiet.

Admission. A port head issues to its bank while the park store keeps two free
slots for every first-pass request in flight, this one included, because a
miss notice takes at most two slots. Free entries are not counted, so hits go
on with every entry waiting for a fill. While requests wait for an entry (see
below), the heads leave one more pair free for the request that is sent again,
which otherwise could find the store taken by the heads and never be sent (the
message model finds this deadlock). Every first-pass request in flight also
keeps a place in the list of waiting requests, which holds at most 64, so the
heads stop once the list and the requests in flight would pass that length.
When both heads want to issue and there is room for only one, they take turns.

Parking. A head whose CAM search finds an open entry (fetch pending, list not
closed) is parked into that entry directly, but only into a free slot and only
while its bank is quiet. A quiet bank holds no earlier request of that
segment, because a segment maps to one bank, so a parked request can never
overtake an older one that is still inside the bank. While the bank is not
quiet, the head goes into the bank as an ordinary first-pass request, misses
there, and its miss notice appends it to the entry in bank order. A park takes
room exactly as an issue does, and a park and an issue in one cycle need room
for two. A head whose entry is closed is held until the entry is freed.

Waiting for an entry. A miss notice that needs a new entry when none is free
joins a list of waiting requests in the park store instead, in arrival order,
and so does every notice that finds no entry while the list is not empty. Its
request counts as resolved at the router, so its bank can become quiet and the
fills that free entries go on. A notice that finds an entry always extends it.

While an entry is free, the replay engine is idle and the store holds a pair
for it (counting the slot the read frees), the miss unit reads the head of the
list and sends it to its bank again as a first-pass request, one at a time.
The router takes it after fill beats, replays and flush steps and ahead of the
port heads, only into a quiet bank with no fill or replay under way, so it
never meets a closed entry. The port heads stay out of that bank from the read
until the request is answered or its notice is taken, so the bank's next miss
notice is its own. That notice may extend an open entry or open the free
entry, which stays reserved because no other notice opens an entry while
requests wait. A request that waited counts once in MISSES.

Gathering. An entry opened by a request sent again while the list still holds
requests is marked gathering, because later requests to its segment may still
be in the list. A port head that the CAM finds in a gathering entry is held at
the router, and no fill enters a gathering entry. A walk then reads the list
from its head, compares each request with the gathering entries on the miss
table's notice search port, and unlinks every request of their segments in
list order, gives its slot back and sends it again like the head of the list,
so its notice extends the entry behind the earlier ones. At the end of the
list every mark is cleared. The drain pauses during a walk, and one walk serves
every entry opened since the last. It starts as soon as the list can drain no
further and no request sent again is out, whatever the fills, so a head held
by a gathering entry waits for the walk and never for a fill. So a segment with
requests in the list has no entry other than a gathering one and is never
resident, and a later request to it misses and joins the list behind them. No
request to any other segment is held because of the list. A request that the
walk sends again has given back its slot, which covers its notice, so it needs
no free pair. The walk passes a request of another segment in four cycles
and keeps out of the replay engine's way, because both use the store's output
register.

A FILL_LOW is taken only when its bank is quiet and two command credits are
free, so that FILL_HIGH follows it in the next cycle. While a fill waits, the
port heads do not issue to its bank, so that a stream of hits cannot keep the
bank from becoming quiet and starve the fill, which holds the one shared fill
register.

Miss table and park store
~~~~~~~~~~~~~~~~~~~~~~~~~

Each open entry keeps its list of parked requests in the park store, and the
list always ends in one empty slot that was allocated in advance. An append
writes the request and a link to a newly allocated slot into that empty tail
slot, and the new slot becomes the tail. Each append is therefore one write of
the single SRAM port, without a read of the old tail. A miss notice that opens
an entry writes the request into a new head slot with a link to a second new
slot, which is why a new entry needs two free slots. Replay reads the list from
the head, frees each slot as its request issues and frees the empty tail with
the entry after the last replay. The park store outputs are registered with
nothing in front.

Pipelining
~~~~~~~~~~

No decision of the router or the miss table waits on a search in its own
cycle. A request is first registered with nothing but the skid mux in front,
then compared with the segment of every entry as it moves to the head, and the
match bits and its bank number are registered with the head word. While the word waits, an entry allocated at an edge is
compared with it again, so the bits stay exact, and found, closed and the list
tail are reductions of registers in the router's cycle. A miss notice moves
from its event queue into a one-place notice register and is compared from
there in the next cycle, so the compare starts at a register and not behind
the dispatcher's arbiter. No entry is allocated in that cycle, because only
the held notice allocates, and the append (new entry or extension, slot take,
tail and store address) is decided in a later cycle from registers only. A
notice is not taken in the cycle before a walk compare, which shares the
search port. Its event
credit returns when it enters the register, but its request stays unresolved
until the append, so the bank stays non-quiet while the notice waits.

Four ready places hold free slot numbers, and an append takes one or two of
them, so no search of the 256-bit free map sits behind an append. A refill
moves up to two free slots a cycle into the ready places, scanning one group of
16 slots at a time, and the ready places count as free for admission. The
free-entry and free-slot counts are registers, and the router compares them
with its in-flight count (and with a register holding that count plus one when
both heads issue). The router also registers each bank's ``ready``. HITS and
WRITEBACKS count one cycle after their event. The worst synthesized
register-to-register path is 5.19 ns at the slow corner, against 8.69 ns
before this pipelining (estimate without wires).

Fetch and fill
~~~~~~~~~~~~~~

A new entry asks for one fetch. Before ``be_fetch`` is loaded, the segment is
checked against the write-back FIFO and the ``be_wb`` port register, and the
fetch waits while either holds a write-back of that segment. A fill is taken
into one register, searched in the miss table and dropped when no fetched entry
waits for it. Otherwise it is sent to its bank as FILL_LOW and FILL_HIGH. The
entry's list closes when FILL_LOW is sent. A fill for a bank waits while the
replays of that bank's previous fill are still issuing.

The fill is looked up over two cycles so that no fill decision waits on a
compare. In the cycle after a fill is taken, its segment is compared with
every entry by a compare of its own, and the fill path registers whether a
fetched entry matched and that entry's number. In the next cycle the fill is
dropped or matched from these registers alone, so ``be_fill_ready`` and the
fill's state never wait on the table. Miss notices share the other compare with
the walk of the waiting list only.

The registered result cannot go stale in the cycle between search and
decision. A fetched entry leaves that state only through this fill path's own
FILL_LOW, an entry is freed only after its replays, and no second entry is
allocated for a segment while one is open. A reset clears the fill register and
the table at the same edge. A matched fill that waits for replays already
relies on the same rules.

The two-cycle lookup was added after RTL freeze. The routed top's sign-off
(run "l2p_engine routing and first sign-off") missed setup at the slow corner by
1.446 ns on 66 endpoints. Its worst path started at a register of the event
dispatch logic (unnamed in the netlist), selected the notice segment, went
through the compare that the fill and the notice then shared and ended at
``be_fill_ready``. The fill path used that result only in cycles in which the
mux selected the fill, but timing cannot see that. Twelve of the 66 endpoints
were fill path registers and notice match bits behind that compare. The others
lie on the router's and the park store's paths, which this change does not
touch. With the calibrated wire load, global route had missed by 1.703 ns on
11 endpoints, seven fill path registers and four notice match bits (run
"l2p_engine port buffers and calibrated wire load"). The fill's own compare
takes its registers off the dispatcher's path, and the register stage takes
the compare out of ``be_fill_ready``'s cycle. Every fill now takes one cycle more,
which only misses see, and a dropped fill holds ``be_fill_ready`` low for two
cycles instead of one. The unloaded hit latency stays at 10 cycles.

Events, write-backs and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank's miss notices, fill completions, write-backs and walk ends reach the
top in one ordered stream and wait in that bank's event queue. The dispatcher
takes each queue from its head only, so the bank's order is kept. Each event
taken returns an event credit. Write-backs of the four banks share the
two-place FIFO in front of ``be_wb``.

Responses wait in a queue for each bank and port. Each response port takes one
response a cycle from these queues and the local responses (CONFIG, FLUSH, bad
opcode) by turns, and returns a response credit for each one taken. On every
output port the incoming ``ready`` drives the load enable of the valid and
payload registers directly, so a beat can leave every cycle.

Flush
~~~~~

A FLUSH waits at the head of the host port. The flush unit counts host requests
between the router and their bank's response, parked ones included, and starts
when that count is zero. It then sends a FLUSH command to each bank and waits
for the four FLUSH_DONE events. At that point it notes how many write-backs are
in the FIFO and the port register, and it answers once ``be_wb`` has taken all
of them. Host requests behind the FLUSH wait until it is answered, while the
relocation port goes on.

Reset
~~~~~

``rst_n`` is registered at the port and again in each bank. The outgoing
readies drop at the first edge that samples ``rst_n`` low, and every queue,
counter and entry is cleared. The top's own reset is held one edge longer than
the banks' reset, so that after a reset of a single cycle the top never takes
an output that a bank registered before its own reset. The request ports'
readies and ``be_fill_ready`` therefore rise at the second edge after the first
edge that samples ``rst_n`` high, so the first request or fill is taken at the
third. The banks then run their tag-clear walks, and the router holds requests
until each bank's ``ready`` is high.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Word
   * - Tag array
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 4
     - 596.48 x 118.78
     - Two ways of {tag 22, valid, dirty} at ``set``
   * - Data, one SRAM per way
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - 784.48 x 191.34
     - Entries ``{row,0}`` in bits 31:0 and ``{row,1}`` in 63:32 at ``{set, row}``, with ``row = entry[1]``
   * - Park store
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - 784.48 x 118.78
     - Request bits 63:0, and request bits 108:64 with the link

A lookup reads the tag word and both ways in one cycle. A fill or a write-back
takes two rows of one way. Writes of one entry use the bit mask. Every SRAM sits
behind a wrapper that ties the BIST pins off and ``A_DLY`` to 1.

Address mapping
---------------

The entry, segment, bank, set and tag fields are specified in Interface of
l2p_engine, section "Address mapping". The tag holds every segment bit that the
set does not, so a victim's segment number is rebuilt from the tag and set
without the hash.

Ordering rules
--------------

The design keeps the following rules, which the message model checks.

1. A request whose segment has an open entry is parked behind that entry,
   whether the CAM finds it at the router or the bank reports it as a miss. The
   router parks a CAM hit only into a free slot and only while the bank is
   quiet, and otherwise sends it into the bank, whose miss notice parks it in
   bank order.
2. A miss that finds no free entry waits in the list of waiting requests, in
   arrival order, and so does every later notice that finds no entry, until the
   list is empty. The waiting requests go to their bank again one at a time,
   each into a quiet bank that takes no other first pass until it is answered
   or its notice is taken. An entry that such a request opens while the list
   holds others gathers the rest of its segment from the list, in list order,
   before its fill enters the bank, and a port head found in it is held until
   the walk has passed the list. So a segment with requests in the list is never resident, and a
   later request to it misses and joins the list behind them.
3. An entry's list closes when its FILL_LOW is sent. The replays go to the bank
   in arrival order, ahead of any new request to that bank, because the router
   ranks replays above port heads. The entry is freed after its last replay
   issues. A request for the segment that finds the entry closed is held at the
   router until the entry is freed, and then hits in the bank.
4. Only fills evict, and a bank takes its next fill only after the replays of
   the last one have issued, so a replay always hits.
5. A bank's miss notices, write-backs, fill completions and walk ends reach the
   top in the bank's own order through its event queue.
6. Host requests to one LBA commit in arrival order, because the port, the
   router, the bank queue and the pipeline are all in order and the forwarding
   window covers every write that a read missed. Between the two ports the
   order is free, and a RELOCATE that loses to a host UPDATE fails its compare.
7. A reset empties the cache without write-back and drops requests, fills and
   write-backs in flight. The back-end shares ``rst_n`` and drops what it holds,
   so no fill from before a reset arrives after it.

Latency and throughput
----------------------

An unloaded hit is shown on its response port at the ninth edge after the edge
that accepts the request, and can leave at the tenth, which is the limit of 10
cycles. The port register costs one of them, and it is needed because the
4.2 ns input budget leaves no room for the miss-table compare in front of a
register. No further cycle can be added on the hit path.

.. list-table::
   :header-rows: 1

   * - Edge (0 accepts the request)
     - Register loaded
   * - 0
     - Port register (or skid register) behind the input
   * - 1
     - Ingress head register, with the bank number and the miss-table match bits
   * - 2
     - Router register at the bank pins
   * - 3
     - Bank ``in``
   * - 4
     - ``rd``
   * - 5
     - ``cmp``
   * - 6
     - ``mrg``
   * - 7
     - ``wr``, response registered at the bank pins
   * - 8
     - Response merge queue
   * - 9
     - Response port register, response shown
   * - 10
     - Response leaves

With both ports loaded with lookups that hit, each port's head goes to a
uniformly chosen bank. Both heads issue unless they name the same bank, which
happens with probability 1/4, and then only one issues. The waiting head's bank
is again uniform, so every cycle is alike and the engine carries
2 x 3/4 + 1 x 1/4 = 1.75 lookups a cycle, 9% above the 1.6 required. The bench
prints ``FIGURE lookups_per_cycle`` in its workload run.

The 1.75 assumes that credits never stop a bank. A credit loop of L cycles with
four credits carries at most 4/L commands a cycle. The event loop runs from
``in`` to ``wr`` and back in five cycles, so one bank carries at most 0.8
lookups a cycle, and the response loop through the top's queue takes about
eight cycles, so one port and bank pair carries at most 0.5. The uniform load
is 0.44 a bank and 0.22 a pair on average, but short runs of heads to one bank
are cut by these caps, so the measured figure will lie below 1.75 (estimate).
The workload run decides it (run ``workload`` of the bench). Admission does
not depend on free miss-table entries, so the figure holds with entries
waiting for fills (part ``table_full`` of run ``open_entries``), and misses
that wait for an entry hold no hit (parts ``waiting_misses`` and
``gathering_hold``). The measured figures are in the README's table of
targets.

Misses pay for the walk when many wait. A walk passes the whole list and
serves every entry opened since the last one. A gathering entry's fill
waits for the walk, and so does a port head found in that entry, about four
cycles for each request in the list (about 256 cycles with 64) and a trip
through the bank for each request that the walk sends again. The walk starts
as soon as the list can drain no further, so neither waits for the fill of
another entry. With the bench's back-end, which returns a fill some tens of
cycles after its fetch, the runs that flood the engine with misses take
longer than in release 1.3 (README, section What is closed and what is
open).

Floorplan
---------

Figures marked (estimate) rest on the planned 15,000 cells a partition at
15.7 um² a cell, or on the 20 um SRAM halo, and are replaced by the first
synthesis and placement. The floorplan script computes the outline from the
same inputs.

Partition
~~~~~~~~~

The partition is drawn with its pins on its west edge. All three SRAMs face
their pins into one central logic band that opens onto the pin edge. Data way
0 lies along the north edge (R0, pins down) and data way 1 along the south edge
(MX, pins up), both flush with the west edge, so that their shared write data,
bit masks and address run straight across the band from one way to the other.
The tag array is rotated (R270) on the east edge with its pins to the west,
centred on the band. It is longer than the band is tall, so its ends lie beside
the inner ends of the data ways, 72 um east of them.

The first layout rotated the tag array into the band, which then had to be as
tall as the tag array (636.5 um) and left the partition at 46.3% start
utilization. The height now follows from the area. An unrotated tag array in
the middle of the band was tried first and rejected: every write-data bit of
the two data ways then crossed the tag array's rows, and global routing after
placement overflowed 1,939 times with the 168 um column that a data way's width
leaves beside the tag array, and still 272 times with a 280 um column (run
``l2p_bank floorplan at 52%`` in runs/).

Start utilization is the standard-cell area at the floorplan over the rows
that cells may use, after the SRAM halos are cut. The floorplan script computes
the outline as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Standard cells at the floorplan
     - 7,429 synthesized cells less the synthesis buffers, with scan flops and 278 shared tie cells
     - 165,036 um²
   * - Rows needed at 52%
     - 165,036 / 0.52
     - 317,377 um²
   * - Width
     - 784.48 + 72 + 118.78 = 975.26, rounded up to 2,032 sites of 0.48 um
     - 975.36 um
   * - Row length beside the tag array
     - 975.36 - 118.78 - 20 in the band, 975.36 - 784.48 - 118.78 - 2 x 20 beside each data way
     - 836.58 um, 32.1 um
   * - Height
     - the number of rows of 3.78 um whose free length brings the cells nearest 52%
     - 210 rows, 793.80 um
   * - Core
     - 975.36 x 793.80
     - 774,241 um²
   * - Die
     - 984.96 x 801.36 with the margins for the track grids
     - 789,308 um²
   * - Start utilization
     - 165,036 / 318,369
     - 51.8%

The tag array's straps on TopMetal1 cross none of the band's rows, and reach
the rest of the grid through the rails of the rows beyond the tag array's ends.
The 72 um between the data ways and the tag array puts one VDD and one VSS strap
over both those rows and the band's. Cells are kept out of the rows beyond the
tag array's ends, which reach the band only through that channel: with cells
in them, global routing overflowed there. They are left out of the free rows
above.

Each flop without a reset has its ``RESET_B`` tied high, so the partition has
1,824 tie-high pins and 393 tie-low pins once the scan outputs are joined to
their chains. Both levels tie them by one rule. The
floorplan gives each pin a tie cell of its own, so that global placement puts
every cell beside its pin. Global placement then orders each polarity's pins
along a serpentine of 30 um tiles and lets every eight in that order share one
cell at the centre of their pins, eight being the kit's fanout limit. The
outline is derived from the area that this leaves (278 tie cells in place of
2,221 at the floorplan), and the utilization check counts the same. The check
allows half a point either side of 52%.

The west edge carries every pin of the fixed port list, 335 in all (123 inputs
and 212 outputs). The widest groups are ``evt_data`` (128), ``cmd_data`` (64),
``cmd_lba`` (32) and ``rsp_ppa`` (32). They sit between the data ways on Metal3
and Metal5, which run east-west at a pitch of 0.42 um in the kit's technology
LEF. The 411 um between the data ways hold 978 tracks on each layer. With 168
pins on each layer that is one pin every 5.8 tracks (2.4 um), which leaves room
for the Metal5 straps over the data ways' edges. The clock pin is placed at the
middle of the band.

Top level
~~~~~~~~~

The eastern instances are placed R0 and the western ones MY, so every pin faces
the spine.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Core width
     - 20 + 858.2 + 460 + 858.2 + 20 (edge clearance, banks, spine)
     - 2,216.5 um
   * - Core height
     - 20 + 20 + 1,020.6 + 30 + 1,020.6 + 20 (edge clearance, clock strip, banks, channel)
     - 2,131.2 um
   * - Spine area beside the banks
     - 460 x 2,071.2
     - 952,750 um²
   * - Park SRAMs and halos (estimate)
     - 2 x 93,181 + 2 x 2 x 20 x 784.48
     - 249,120 um²
   * - Spine utilization (estimate)
     - 235,500 / (952,750 - 249,120)
     - 33%

The estimate sized the spine by its routing tracks, not by its area, which is
why its utilization is low there. The park SRAMs are rotated and stacked
north-south in the spine, pins toward the miss-table logic beside them. The
host-side units (ingress, router, response merge, configuration, flush) sit at
the south end and the back-end units (fetch, fill, write-back merge) at the
north end.

The first synthesis replaced the estimate. The top measured 846,526 um² at the
floorplan with scan flops, more than three times the 235,500 um² above, so the
floorplan script widens the spine until its own cells fill a set share of its
rows. At 52%, the partition's figure, the spine was 860.16 um wide and the
first detailed route left 32,943 Metal2 shorts, because the spine's buses and
the miss table's compare logic need more tracks than that density leaves (run
``l2p_engine spine width and SRAM gap`` in runs/). The spine is therefore
sized for 42% of its rows. At 40%, the figure until release 1.3 added the
waiting list, the die came to 5,819,670 um², over its goal of 5,760,000 um²,
and at 42% it is 5,719,736 um² (run ``l2p_engine spine at 42%``).

Two partitions at 52% and the channel between them, 2 x 801.36 + 29.40 =
1,632.12 um, are shorter than the park SRAM column of 2 x 784.48 + 120 =
1,688.96 um, so the column sets the core height. The column is centred on the
channel, so each half of the core holds the taller of a partition and an SRAM
with half the gap, and the southern half also the clock strip below the
partitions and the southern SRAM's halo below the column. Three more tracks of
0.48 um leave room for the snap that puts each partition's pins on the tracks.
Rows left above the northern partitions are kept free of cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Standard cells at the floorplan
     - 42,226 synthesized cells less the synthesis buffers, with scan flops and 1,023 shared tie cells (43,241 cells)
     - 799,826 um²
   * - Core height
     - (60 + 784.48) + (60 + 784.48 + 20) + 3 x 0.48 = 1,710.4, rounded up to 453 rows
     - 1,712.34 um
   * - Park SRAMs and halos
     - 2 x 158.78 x 824.48
     - 261,822 um²
   * - Spine width
     - (799,826 / 0.40 + 261,822) / 1,712.34, rounded up to the site
     - 1,320.96 um
   * - Core width
     - 2 x 984.96 + 1,320.96
     - 3,290.88 um
   * - Die
     - 3,311.04 x 1,735.02 with the margins for pins and grid ends
     - 5,744,721 um²

The clock strip is 51.66 um and the channel 29.40 um. The SRAM column stands
near the western partitions, 60 um from their pin edge, with its pins east
toward the miss table. A column 60% of the way across the spine left 1,792 nets
between the spine's own cells crossing it once it spanned nearly the whole core
height, and global routing after placement overflowed 431 times on Metal5 over
the SRAMs (run ``l2p_engine floorplan at the 52% partition`` in runs/). Near the
western partitions only their own pins cross it. They change to Metal5 in the
60 um between the pin edge and the column, where they can also spread north
and south: with the SRAM's own 20 um halo there, the global route after the
clock tree overflowed 8 times over the column beside their command and event
pins, and its incremental reroute stopped. The SRAMs block Metal1 to Metal4, so east-west wires cross the column on
Metal5 or in the gap between the two SRAMs, 120 um centred on the partition
channel, which gives that crossing 80 um of rows and their Metal3 tracks. Cells
are kept out of the 29.4 um channels between the partitions, whose wires would
otherwise cross the partitions.

Top-level pins run on Metal2 and Metal4, north-south at a pitch of 0.48 um, so
the 460 um spine edge of the estimate offers 958 tracks on each layer, 1,916 in
all, and the table below gives the pins per track at that width. The built
spine edge of 1,320.96 um offers 2,504 on each layer beside the SRAM column.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Tracks per pin
   * - South, spine
     - ``host_req_`` 110, ``rel_req_`` 110, ``host_rsp_`` 50, ``rel_rsp_`` 50
     - 320
     - 6.0
   * - South, spine
     - ``rst_n`` 1, ``scan_en`` 1, ``scan_in`` 20, ``scan_out`` 20
     - 42
     - (with the above) 5.3
   * - North, spine
     - ``be_fetch_`` 32, ``be_fill_`` 160, ``be_wb_`` 160
     - 352
     - 5.4
   * - South, southwest corner
     - ``clk``
     - 1
     -

North-south tracks
~~~~~~~~~~~~~~~~~~

Metal2 to Metal4 cannot cross the park SRAMs, so every signal between the
south and north halves of the spine runs beside them on Metal2 and Metal4, or
over them on TopMetal1.

.. list-table::
   :header-rows: 1

   * - Signals
     - Count
   * - ``u_bank2`` pins except ``clk`` (functional 325, scan 9)
     - 334
   * - ``u_bank3`` pins except ``clk``
     - 334
   * - Fill path (``be_fill_`` valid, ready, segment, data)
     - 160
   * - Write-back path (``be_wb_`` valid, ready, segment, data)
     - 160
   * - Total
     - 988

Beside the SRAMs the spine keeps 460 - 118.78 = 341.2 um, which holds 710
Metal2 and 710 Metal4 tracks at 0.48 um, 1,420 in all. The signals above take
70% of them, and the miss-table logic beside the SRAMs and the via stacks of
the power grid share the other 432. The placement run checks this against its
congestion report. These figures are for the 460 um estimate; the built spine
keeps 1,202.18 um beside the SRAMs and 5,008 tracks.

With the spine widened to 860 um by its area, the global route of the placed
top counted 1,778 signals crossing a line through the south park SRAM on Metal2
and Metal4 beside the SRAMs, against 3,088 tracks there (58%, run ``l2p_engine
clock tree and routing`` in runs/). The count is higher than the 988 above
because the spine's own logic lies on both sides of the SRAM column. The
routed count of the built spine is reported by ``flow/l2p_engine/tracks.py``
with the final views. In the final build, 1,262 signals cross a line through
the southern park SRAM on Metal2 and Metal4 beside it, on 5,008 tracks (25%,
run ``l2p_engine routing at the 52% partition``).

Clocking
--------

``clk`` enters at the southwest corner. A top-level trunk runs east along the
clock strip at the south core edge (20 um in the estimate, 51.66 um in the
floorplan of section "Top level") to the middle of the spine, and north up the
spine to the branch point, which lies midway between the four partition clock
pins, across and in height. Four equal branches run north or south to the
height of a partition clock pin and then east or west to the pin, at the
middle of its pin band. The western branches cross the park SRAM column on
their last stage, over the SRAMs' halo. The spine's own sinks are balanced to
the partitions' sink arrivals, so the spine flops near the branch point are
delayed to match. The SRAM clock pins take their own leaf branch, so that
their arrival can be set against their input hold and their read path.

.. list-table::
   :header-rows: 1

   * - Route to a partition clock pin
     - Estimate
     - Built floorplan
   * - Trunk, east along the strip
     - 1,108 um
     - about 1,635 um
   * - Trunk, north up the spine
     - 1,075 um
     - about 860 um
   * - Each branch
     - 755 um (525 north or south, 230 east or west)
     - 1,068 um
   * - In all
     - 2.94 mm
     - about 3.56 mm

.. list-table::
   :header-rows: 1

   * - Budget, slow corner
     - Value
     - Limit
   * - Clock port to partition clock pin, 2.94 mm of route (estimate)
     - 2.6 ns
     -
   * - Partition clock pin to any flop or SRAM clock pin (estimate)
     - 2.0 ns
     -
   * - Insertion delay
     - 2.6 + 2.0 = 4.6 ns
     - 5.1 ns
   * - Skew inside the partition, flops and SRAM pins together
     - 0.3 ns
     -
   * - Skew between the four partition clock pins
     - 0.1 ns
     -
   * - Skew over all sinks, spine sinks inside the partition window
     - 0.3 + 0.1 = 0.4 ns
     - 0.7 ns

The insertion margin is 0.5 ns. The estimate's rate of 0.885 ns/mm over the
route of the built floorplan would leave none of it. The routed trees measure
far less, as the figures below show, so the estimate's rate is pessimistic.
Every partition sink lies in a window 0.4 ns wide, and the spine sinks are
balanced into the same window, which leaves 0.3 ns for spine sinks that land
outside it. The partition publishes one insertion delay with its abstract, the
same for all four instances because the mirrored instances keep the same tree,
and the flat clock report must match it within 0.1 ns.

The trunk is 12 ``sg13g2_buf_16`` cells and each branch four ``sg13g2_buf_8``
cells, the last beside its pin. The trunk passes under the southern park
SRAM's halo on its way along the strip. The spine's flops
have their own tree, rooted at the branch point and delayed there so that they
land on the partitions' pin arrival plus the published insertion, and the park
SRAM clock pins take their own leaf, set early.

The clock figures of the delivered build, from flat timing of the final
netlists of both levels with extracted parasitics (``make engine-flat``), are
given once, in Integration of l2p_engine, section Clock: insertion over every
flop and SRAM clock pin of both levels against the 5.1 ns limit, skew against
0.7 ns, and the arrival at each partition clock pin against the 0.1 ns budget
line. The partition's SRAM clock pins are set early on purpose for their input
hold.

SRAM read path
~~~~~~~~~~~~~~

The slow-corner clock-to-out of ``A_DOUT`` is read from the kit's Liberty at
0.19 ns clock slew and 10 fF load, the capture flop is ``sg13g2_sdfrbp_1``
(setup 0.35 ns from the stdcell slow Liberty), and OCV is taken as 5% of the
clock-to-out.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock-to-out
     - 8.333 - 0.25 - OCV - clock-to-out - setup
     - Left
   * - 512x64
     - 6.50 ns
     - 8.333 - 0.25 - 0.325 - 6.496 - 0.352
     - 0.91 ns
   * - 256x48
     - 5.35 ns
     - 8.333 - 0.25 - 0.267 - 5.348 - 0.352
     - 2.12 ns
   * - 256x64
     - 5.24 ns
     - 8.333 - 0.25 - 0.262 - 5.240 - 0.352
     - 2.23 ns

The data ways bind. Of their 0.91 ns, up to 0.3 ns goes to skew between the
SRAM clock pin and its capture flop, which leaves about 0.6 ns of wire, so
every SRAM output is registered with no logic in between, in flops placed at
the pin edge. The Liberty's worst entry is 6.73 ns at 0.6 ns clock slew and
64 fF, which shows why the SRAM clock slew and the output load must stay small.

SRAM input hold
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Hold, slow
     - Hold, fast
   * - ``A_ADDR``
     - 0.85 to 1.00 ns
     - 0.34 to 0.42 ns
   * - ``A_DIN``, ``A_BM``
     - 1.05 to 1.11 ns
     - 0.41 to 0.43 ns
   * - ``A_WEN``, ``A_REN``, ``A_MEN``
     - 0.38 to 0.56 ns
     - 0.18 to 0.27 ns

The ranges run from the smallest slews to 0.19 ns clock slew. With the SRAM
clocked together with its launching flops, a data or mask pin needs
1.11 + 0.05 - 0.27 = 0.89 ns of delay at the slow corner (hold uncertainty
0.05 ns, flop clock-to-out 0.27 ns) and 0.43 + 0.05 - 0.12 = 0.36 ns at the
fast corner. That is about two delay cells at the slow corner
(``sg13g2_dlygate4sd3_1`` at 0.54 ns and a smaller one) and one at the fast
corner. A bank has 352 data and mask pins, 26 address pins and 9 control pins,
so the hold cells take about 352 x 30.8 + 26 x 30.8 + 9 x 14.5 = 11,800 um²,
5.0% of the bank's estimated cell area and inside the 10% limit. Setting the
SRAM leaf branch 0.3 ns early within the partition window halves this, adds
0.3 ns to the read path and costs only the SRAM input setup paths, which have
a negative setup (-0.59 to -0.91 ns) and several nanoseconds of slack.

The SRAM inputs also carry the tightest slew limit of the design, 0.5952 ns at
the slow corner in sign-off, and the flow holds them to the typical view's
0.476 ns. A net that the router takes round an SRAM can break it although
every estimate before extraction meets it. The top's routed ECO therefore
buffers each park SRAM input whose extracted slew is over 90% of 0.476 ns,
with a ``sg13g2_buf_4`` 25 um out from the SRAM edge that holds the pin. In the
release 1.3 build this took two data inputs from 0.79 ns to within the limit.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the port registers, so
the insertion delay is not charged to it. The port registers of each level sit
on one balanced branch.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (func)
     - Inside, 8.333 - 0.25 - outside
   * - Host and relocation request and response, ``rst_n``
     - 4.2 ns
     - 3.88 ns
   * - Back-end ports
     - 3.3 ns
     - 4.78 ns
   * - Partition pins, inputs and outputs
     - 4.0 ns
     - 4.08 ns
   * - Scan ports (shift, 40 ns)
     - 10 ns
     - 29.75 ns

Every partition pin is registered on both sides, so a path across the
partition boundary runs from a register in one level to a register in the
other. Its cycle less the setup uncertainty, 8.333 - 0.25 = 8.083 ns, is split
into 4.0 ns on each side of the pin, and the 0.083 ns left over is a rounding
reserve. Inside the bank a pin reaches its register over a short wire, about
0.6 ns with clock-to-out or setup (estimate), well inside 4.08 ns. The top's
side carries the spine wires to the far pin bands. Because both sides use far
less than their 4.0 ns, the flat timing keeps several nanoseconds for the skew
of up to 0.4 ns between a spine register and a bank register. The same budget
holds for all four instances. The minimum input delay is 0, so the registers
behind the input pins carry their own hold delay, which is counted in the
hold-buffer budget.

On the top's output ports the incoming ``ready`` drives the load enable of the
port registers, 160 flops on ``be_wb``, within the 4.78 ns left on back-end
ports, and 49 on each response port within 3.88 ns.

Power grid
----------

The partition grid is on Metal5 and TopMetal1, with Metal1 rails and Metal5
straps across the data ways' Metal4 pins, and its supply pins are on
TopMetal1. The tag array is rotated, so its Metal4 pins run parallel to Metal5
and are reached from the TopMetal1 straps through via stacks. The top grid is
on TopMetal1 and TopMetal2 and joins each partition from TopMetal2. The park
SRAMs are rotated too and are reached from TopMetal1 the same way, with one
via stack for each supply pin shape, because a stack at every strap crossing
left too few Metal5 tracks over the SRAM column for the spine's signals. The
block is fed at its edge, through the TopMetal2 straps where they meet the die
boundary. The partition measures 0.082% of static drop on VDD and 0.042% on
VSS against its 1.0% share (partition sign-off at 52%).

A cell in a partition sees the drop of both levels added, so the 3% static
drop per rail is shared out as 1.0% inside the partition, measured from its
TopMetal1 supply pins, and 2.0% in the top, from the die edge to those pins
(1.0 + 2.0 = 3.0%). The top takes the larger share because it carries the
current of all four partitions and of the spine over the longer path. The
routed top measures 0.146% on VDD and 0.123% on VSS (top sign-off of run
``l2p_engine routing at the 52% partition``), so a cell in a partition sees at
most 0.228% and 0.165%, against 3%.

Scan
----

Both levels use full scan. Flops are swapped for scan flops after synthesis
and the chains are stitched by placement. Each bank has four chains on its own
``scan_in`` and ``scan_out`` pins, which go straight to top-level chains 0 to 15
(``u_bank0`` takes 0 to 3), and the top has chains 16 to 19 of its own. Shift
runs at 25 MHz with ``scan_en`` high, which also opens every bank clock gate.
No chain ends on the first register of the reset pipeline.

Spare cells
-----------

Once the base layers are released, a late fix must be made in metal only, so
both levels carry spare cells from placement on. They come in groups of 16
cells, and each group holds what a small fix in control logic usually needs.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
   * - Two-input NAND, NOR
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - Inverter, weak and strong
     - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2, 1
   * - Buffer, weak and strong
     - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1 each
   * - Multiplexer
     - ``sg13g2_mux2_1``
     - 1
   * - AND-OR and OR-AND with inverted output
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - Scan flop with reset, as every flop of the design
     - ``sg13g2_sdfrbpq_1``
     - 2
   * - Tie cells of both levels
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each

The weakest buffer, ``sg13g2_buf_1``, is kept out of repair at both levels,
so the weak spare buffer is ``sg13g2_buf_2``. A group takes 261 um² of cells
and 29 um² more for the four tie cells that hold its inputs.

Count
~~~~~

A fix found late in this design is expected to change one enable, one select
or one state bit: a few two-input gates, an inverter or buffer or two, a
multiplexer and one or two flops in one unit, which is what one group holds.
A larger fix also takes the next group. At the top the nearest group lies a
median of 100 to 141 um from a register of each unit, on the release 1.0
placement. The count gives about one spare gate for every
hundred logic cells, with 14 gates in a group, and at least two groups in
every unit, so that two fixes in the same unit can be taken.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Groups (1% / 14, rounded up)
     - Spare cells
   * - ``l2p_bank``, each of four
     - 7,429
     - 6
     - 96
   * - ``l2p_engine``
     - 42,226
     - 31
     - 496

The top's groups are shared out by the units' registers, because the flat
netlist names only the registers by unit.

.. list-table::
   :header-rows: 1

   * - Top unit
     - Instances
     - Registers
     - Groups
   * - Router
     - ``u_router``, ``u_host_ingress``, ``u_rel_ingress``, ``u_reset``, ``u_config``
     - 1,285
     - 5
   * - Miss table
     - ``u_miss`` without its fill path
     - 1,549
     - 6
   * - Fill and write-back
     - ``u_miss.u_fill``, ``g_event``, ``u_wb_merge``, ``u_dispatch``, ``u_flush``
     - 3,289
     - 13
   * - Response merge
     - ``u_rsp_merge``
     - 1,580
     - 7

Placement
~~~~~~~~~

The spares are inserted by their own stage after global placement, before
timing repair, so that the outline and the start utilization are those of
the synthesized logic. The floorplan check measures the start utilization on
the floorplan database, without the spares, and reports their area beside it
(1,568 um² in the partition, 0.49% of its free rows, and 8,099 um² at the
top, 0.39%). Each unit's cells (at the top its registers) are split
into as many clusters as the unit has groups, and each group is put at the
centre of one cluster. Only the spares are legalized, so the logic keeps its
place. The partition's groups all lie in its logic band. At the top they lie
in the spine by unit, and none in the clock strip or in the 30 um channels,
which the floorplan check holds against every blockage. The check also holds
every logic cell of a unit (at the top, every register) within a stated reach,
measured as Manhattan distance between cell centres, of a spare of each kind.
Any group serves a fix, so the reach counts the nearest group of any unit.
The registers farthest from a group at the top lie in the 60 um between the
western partitions and the park SRAM column, which takes no spares.

.. list-table::
   :header-rows: 1

   * - Level
     - Reach
     - Measured at insertion
     - Measured on the routed database
   * - ``l2p_bank``
     - 350 um
     - 341.6 um
     - 345.5 um
   * - ``l2p_engine``, every unit
     - 500 um
     - 290.2 to 473.5 um
     - 290.2 to 473.5 um

The same check runs on each level's routed database (``make
check-floorplan-routed`` and ``make check-floorplan-engine-routed``), because
legalization after insertion may move a spare by a few sites and hold repair
may put delay cells on a spare flop's scan link. There a spare flop's ``Q``
may reach the next flop's ``SCD`` through buffers and delay cells, and
nothing else. Figures of the release 1.1 build.

Timing of a fix
~~~~~~~~~~~~~~~

A fix that puts a spare into an existing net runs the net out to the spare and
back, so it adds up to twice the reach of wire. The table gives the delay
through a spare with that wire and one load at the slow corner, from
``scripts/spare_reach_delay.tcl`` (OpenSTA, the kit's mean signal wire with
the flow's slow-corner capacitance). It puts the whole round trip on the
spare's output, which bounds every fix whose net is driven at least as
strongly as by the spare.

.. list-table::
   :header-rows: 1

   * - Spare driving the wire
     - 0 um
     - 200 um
     - 700 um (twice the partition's reach)
     - 1,000 um (twice the top's reach)
   * - ``sg13g2_nand2_1``
     - 0.20 ns
     - 0.62 ns
     - 1.52 ns
     - 2.05 ns
   * - ``sg13g2_inv_1``
     - 0.18 ns
     - 0.51 ns
     - 1.14 ns
     - 1.53 ns
   * - ``sg13g2_buf_2``
     - 0.26 ns
     - 0.41 ns
     - 0.78 ns
     - 1.01 ns
   * - ``sg13g2_buf_8``
     - 0.25 ns
     - 0.30 ns
     - 0.47 ns
     - 0.62 ns

The slack that a fix may spend is that of the register it feeds. On the
routed databases of the release 1.1 build, ``scripts/endpoint_slack.tcl``
gives the worst setup slack of each register family (a register's name without
its bit index) at the slow corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Families
     - With a weak gate's slack over the full reach
     - Tightest families
   * - ``l2p_bank``
     - 113
     - 100 (1.52 ns)
     - command queue entries +0.672 ns, merge row +0.703 ns, compare rows +0.816 ns
   * - ``l2p_engine``
     - 244
     - 114 (2.05 ns)
     - miss notice match +0.569 ns, response merge port data +0.619 ns and arbiter +0.621 ns, fill data +0.759 ns, router command +0.772 ns

A fix into a family with less slack takes a group near enough for the weak
gate's delay to fit, or drives its return wire from the group's
``sg13g2_buf_8``, which costs 0.47 ns over the partition's reach and 0.62 ns
over the top's. That serves every family but two at the top (miss notice
match and response merge port data), where a fix needs a group within about
100 um. The fix's own sign-off times the result.

Names and ties
~~~~~~~~~~~~~~

A spare is named ``spare_<unit><group>_<kind>_<index>``, with the units
``band`` in the partition and ``router``, ``miss``, ``writeback`` and
``response`` at the top, and the kinds of the table below (for example
``spare_band0_nand2_0`` or ``spare_miss3_flop_1``). The tie cells that hold
its inputs are ``sparetie_<unit><group>_lo_<index>`` and ``_hi_``. A used
spare keeps its name.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``nand2``
     - ``nor2``
     - ``inv``
     - ``inv4``
     - ``buf``
     - ``buf8``
     - ``mux``
     - ``aoi``
     - ``oai``
     - ``flop``
     - ``tiehi``, ``tielo``
   * - Cell
     - ``nand2_1``
     - ``nor2_1``
     - ``inv_1``
     - ``inv_4``
     - ``buf_2``
     - ``buf_8``
     - ``mux2_1``
     - ``a21oi_1``
     - ``o21ai_1``
     - ``sdfrbpq_1``
     - ``tiehi``, ``tielo``

Every logic input is tied low by the project's tie rule, eight pins to a tie
cell, and every logic output is left open. The group's own two tie cells are
spares too, constants for a fix, with open outputs. A group's 22 logic inputs
and the flops' two ``D`` pins take three ``sg13g2_tielo``, and the flops' two
``RESET_B`` pins one ``sg13g2_tiehi``.

A spare flop is the scan flop that nearly every register of the design uses,
``sg13g2_sdfrbpq_1``. Its clock pin is on the level's clock net, ahead of the
free clock's gates, so it is clocked in every cycle. A fix that adds state to
gated logic holds the bit with the group's multiplexer under the gate's
enable. Its ``RESET_B`` is tied high, as on every flop of the design, whose
resets are synchronous, so a bit that must clear at reset takes the level's
registered reset through a spare gate into ``D``, as the other registers do.
Its ``D`` is tied low. Each spare flop is stitched into a scan chain at
insertion: it goes into the link between two neighbouring flops of the
shortest chain nearest to it, and takes their scan enable. The chains then
stay within one flop of each other, every flop of both levels is on a chain,
and the links are timed and repaired for hold by the normal flow.

The logic spares are ``dont_touch``, so that no repair resizes, moves or
removes them. The flops are not, because the tree builder must connect their
clock pins, and it stops at a ``dont_touch`` sink. Each spare flop is
therefore a leaf of the clock tree from the start, balanced like any other
flop, and a change that uses one needs no clock wire of its own.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change is made on a copy of the routed database: each spare input is taken
off its tie net and joined to its new net, the changed nets are unrouted, and
the incremental global and detailed router route them again with every cell
fixed. A spare flop takes its function on ``D`` and drives new loads from
``Q``, which keeps driving the next flop of its chain. Fill and tie cells stay
where they are, so no base layer changes, and no diode can be added, so an
antenna fault on a changed net is mended by its route alone. The tie cells
that no pin uses any more stay with open outputs.

A fix is an ECO in the sense of the specification. The released database and
its scripts stay as they are, the fix is a script on the routed database with
any RTL or bench change as a patch in eco/ that make applies to a copy, and it
has its own sign-off configuration with the same limits, a ``[frozen]`` table
and its own targets. Its equivalence check then compares the patched RTL with
the changed netlist.

Until a fix, the spares drive nothing, and the sign-off run of each level
takes them without an entry of its own: its structure, equivalence and LVS
checks pass on the partition with spares (record ``spare cells`` in runs/).
The floorplan check holds the spares to their kit, ties, keep-outs and reach,
and counts the spare flops among the chain flops, as the scan shift
simulation does.

The recipe is tried on a copy of the routed partition by ``make
bank-spare-trial`` (record ``spare cells`` in runs/). It takes one spare of
each kind from one group, passes the scan link that feeds a spare flop through
every logic spare, and joins the flop's ``D`` to the same net, then routes the
changed nets. It checks that no instance moved, was added or changed, that the
router and the antenna check report nothing, and the scan shift simulation of
the changed netlist shifts every chain unchanged.

The trial also streams its changed layout as the partition's GDS is streamed
and compares it with the frozen GDS layer by layer, both flattened through the
standard cells and SRAM macros. Metal1 to TopMetal2 and their vias may differ,
and the report gives their changed polygons and areas. Every other layer is a
base layer and must match exactly (Activ, GatPoly, Cont, pSD, NWell and five
more that the cells draw). The trial writes the abstract of the changed
database as the partition's abstract is written, and its size, pins and
obstructions must match the frozen abstract exactly. The obstructions are one
rectangle per layer over almost the whole outline, so a new wire inside the
partition does not change them. ``make bank-spare-trial-bad`` shows each
comparison failing once. A spare moved by its own width fails the placement
check and the XOR on five base layers, and a partition pin moved by 2 um fails
the abstract comparison alone.

Functional change in metal only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds STRAY_FILL and the metal revision in ID (Interface of
l2p_engine, section Registers) on the released layout of release 1.1. The
frozen RTL in rtl/ stays as released, and ``eco/stray_fill.diff`` holds the
change of the RTL, bench, model and tests, which ``make eco-src`` applies to a
copy in ``build/eco/src``. The copy has its own design file and sign-off
configuration (``signoff/l2p_engine_eco.toml``), with the top's limits and a
``[frozen]`` table whose start is the rebuilt base's final database.

The change, by register
^^^^^^^^^^^^^^^^^^^^^^^

``scripts/eco_diff`` compares the base's synthesized netlist with that of the
changed RTL, synthesized as the flow synthesizes the top, register by register.
It simulates both netlists on the same random register and port values,
65,536 vectors with the CONFIG fields of the host head biased toward the
register numbers, and matches the registers that synthesis left unnamed or
merged by the function of their data input. One register is added and six
change, all in the top's own logic.

.. list-table::
   :header-rows: 1

   * - Register
     - Change
     - Fan-in cone of the changed RTL's netlist
   * - ``u_config.stray_fill``
     - Added: set by a dropped fill, cleared by a read of OCCUPANCY, reset
     - 100 gates, 14 of them with a function that the base lacks
   * - ``u_rsp_merge.g_port[0].u_local.store[0..1][39]``
     - Response bit 39 (CONFIG data bit 31) carries STRAY_FILL for OCCUPANCY
     - 140 to 142 gates, 18 new
   * - ``u_rsp_merge.g_port[0].u_local.store[0..1][8]`` and ``[9]``
     - Response bits 8 and 9 carry 0x32 in place of 0x31 for ID
     - 137 to 139 gates, 16 to 17 new

Copying the new cones would take about 30 gates of kinds that no spare
group holds (``nand4``, ``nor4`` and others). The patch is therefore written at
the nets where the change enters: the local queue's data bits 8, 9 and 39, the
CONFIG decode at the host head, the fill path's drop and the registered
reset. Each is an existing net, or the AND of two, that ``scripts/eco_patch``
finds in the base's routed netlist by its function over the registers
(``eco/stray_fill.toml``), and checks again on vectors of a second seed.

The patch
^^^^^^^^^

The patch (``eco/stray_fill_patch.v``) is four lines of logic over those
nets. Yosys maps it with ABC onto the spare kinds alone, every other cell of
the library being barred, and ``scripts/eco_patch`` then drops each inverter
on a patch input whose opposite value already exists as a net, and checks the
mapped gates against the four functions before it picks the spares. It takes
the free spare of each kind nearest to the pins that the gate joins, working
from the registers back, never takes a net past the library's fanout limit of
8, and writes the connection changes for the layout stage. The changes are
committed (``eco/stray_fill_edits.tcl``), and a rebuilt base must give them
again.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Reach (farthest pin joined)
   * - Bit 8: ``word8 & ~id_selected``
     - ``o21ai`` and ``inv`` of response group 3
     - 144 to 194 um
   * - Bit 9: ``word9 | id_selected``
     - ``a21oi`` and ``inv`` of response group 3, ``inv`` of router group 0
     - 174 to 322 um
   * - Bit 39: ``word39 | stray_q & occupancy_selected``
     - Two ``nor2``, two ``inv`` and a ``nand2`` of response group 6
     - 28 to 260 um
   * - STRAY_FILL: ``reset_n & (drop | stray_q & ~(occupancy_selected & local_room & ~write_bit))``
     - ``sdfrbpq`` of response group 3, ``o21ai`` and ``nand2`` of response group 6 (the
       group's other ``nand2`` is shared with bit 39), ``a21oi`` of router group 0
     - 290 to 466 um

In all, 13 logic spares and one spare flop are used, 6 pins of the local
queue's data muxes move to the patch's outputs, and 26 nets change: 13 new
ones, the spares' tie nets, the flop's output and the 6 data nets that lose a
load.

The STRAY_FILL bit takes ``spare_response3_flop_0``, which the base already
clocks from the tree and shifts on one of the top's chains. Its ``D`` moves
from its tie to the patch, and its ``Q`` keeps driving the next flop's scan
input and now also two spares. The flop's ``RESET_B`` stays tied high, as on
every flop of the design. Its synchronous reset is made as every register's
is, from the registered reset ``u_reset.rst_n_q``: an existing net with its
opposite value drives ``B1`` of the ``a21oi`` spare that drives ``D``, so
``D`` is 0 at every edge at which the reset is low.

Timing and routing
^^^^^^^^^^^^^^^^^^

The weak gates reach at most 466 um (the ``a21oi`` of router group 0, whose
``B1`` takes the inverted reset from the reset tree). That is inside the
top's reach of 500 um, for which section Timing of a fix gives about 2.05 ns
through a weak spare, and each chain of spares is at most four gates deep.
The changed nets are routed below TopMetal1: global routing gives TopMetal1 no
room during the change, so that only Metal2 to Metal5 take new wires, and
TopMetal2 holds only the supply straps. An antenna fault on a changed net is
mended by the router alone, with jumpers to a higher metal, since no diode can
be added. Flat timing of the patched top gives the slack at each patched pin
beside release 1.1's (record ``STRAY_FILL in metal only`` in runs/).

Estimates and what replaces them
--------------------------------

.. list-table::
   :header-rows: 1

   * - Estimate
     - Used for
     - Replaced by
   * - 15,000 cells a partition and 15,000 at the top, 15.7 um² a cell
     - Partition width, utilization, spine utilization, hold-cell share
     - First synthesis
   * - 20 um SRAM halo
     - Halo area, partition width
     - Floorplan run
   * - 2.6 ns and 2.0 ns insertion
     - Insertion and skew margins
     - First clock-tree run
   * - 0.19 ns SRAM clock slew, 10 fF SRAM output load
     - SRAM read path and hold
     - Placement and clock-tree runs
   * - About 0.6 ns inside a partition pin path
     - Partition port budget
     - Partition timing after placement
   * - Credit loops of five and eight cycles
     - Throughput below 1.75
     - Workload run

Planned sizes
~~~~~~~~~~~~~

The cell counts of the plan were estimates, and the planned sizes are now the
measured ones. Logic cells are the synthesized cells less the synthesis
buffers, with synthesis's own few tie cells, before scan flops are swapped in
and before the floorplan's tie cells and any repair cells are added.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Measured
     - Run
   * - ``l2p_bank``, each of four
     - 15,000
     - 7,429
     - ``l2p_bank floorplan at 52%``
   * - ``l2p_engine``, own logic at ``MISS_ENTRIES`` 16
     - 15,000
     - 44,462
     - ``release 1.5 build``
   * - Whole design
     - 75,000
     - 74,178
     -

``MISS_ENTRIES`` is at 16, the smallest allowed. The top's own logic is
larger than planned because the event and response queues hold most of its
cells and the waiting list adds about 1,500 more. The partition's is smaller
than planned. Each further entry adds about 359 logic cells and 48 flops to
the top. Sign-off caps the top at 45,000 cells, buffers and ties aside (it
counts 44,460 at 16 entries), so by estimate one more entry would pass that
check and bring the whole design to about 74,540 cells, nearer the planned
75,000. Each would add about 16,000 um² of die at the spine's share of 42%,
and the die-area goal of 5,760,000 um² (the outline at RTL freeze, which may
shrink but not grow) leaves room for about two. The top's planned
15,000 cells are already exceeded threefold, so the entries stay at the
smallest count. No layout with more entries has been run.
