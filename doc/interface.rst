Interface of l2p_engine
=======================

The engine caches the logical-to-physical map of the SSD controller. Each map
entry is the 32-bit physical page address (PPA) of one 4 KB logical block
(LBA), and four consecutive entries form a segment, the unit of caching, fetch,
fill and write-back. You send lookups and updates on the host and relocation
request ports, receive one response for each on the matching response port,
and connect the three back-end ports to the flash back-end, which holds the
full map.

Every port is synchronous to ``clk`` (120 MHz, 8.333 ns). A transfer takes
place at a rising edge of ``clk`` at which both ``valid`` and ``ready`` of a
channel are high. Payload and ``valid`` must stay stable while ``valid`` is high
and ``ready`` is low. No combinational path runs from any input to any output.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 120 MHz in function, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk``
   * - ``host_req_valid``, ``host_req_ready`` (out), ``host_req_data``
     - in
     - 1, 1, 108
     - Host request channel
   * - ``rel_req_valid``, ``rel_req_ready`` (out), ``rel_req_data``
     - in
     - 1, 1, 108
     - Relocation request channel
   * - ``host_rsp_valid``, ``host_rsp_ready`` (in), ``host_rsp_data``
     - out
     - 1, 1, 48
     - Host response channel
   * - ``rel_rsp_valid``, ``rel_rsp_ready`` (in), ``rel_rsp_data``
     - out
     - 1, 1, 48
     - Relocation response channel
   * - ``be_fetch_valid``, ``be_fetch_ready`` (in), ``be_fetch_seg``
     - out
     - 1, 1, 30
     - Segment fetch to the back-end
   * - ``be_fill_valid``, ``be_fill_ready`` (out), ``be_fill_seg``, ``be_fill_data``
     - in
     - 1, 1, 30, 128
     - Segment fill from the back-end
   * - ``be_wb_valid``, ``be_wb_ready`` (in), ``be_wb_seg``, ``be_wb_data``
     - out
     - 1, 1, 30, 128
     - Segment write-back to the back-end
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 20, 20
     - Scan shift enable and chains; ``scan_en`` must be low in function

The outgoing readies (``host_req_ready``, ``rel_req_ready``, ``be_fill_ready``)
come from registers. On the output channels ``valid`` and the payload come from
registers, and a new beat can follow every cycle while ``ready`` stays high.

Request format
--------------

.. list-table::
   :header-rows: 1

   * - Bits of ``*_req_data``
     - Field
   * - 107:100
     - tag, returned unchanged in the response
   * - 99:96
     - opcode
   * - 95:64
     - LBA in 4 KB units, or the register number for CONFIG
   * - 63:32
     - new PPA, or the register value for CONFIG
   * - 31:0
     - expected old PPA (RELOCATE only)

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Port
     - Action and response PPA
   * - 0
     - LOOKUP
     - both
     - Returns the stored PPA of the LBA
   * - 1
     - UPDATE
     - host
     - Stores the new PPA and returns the PPA stored before
   * - 2
     - RELOCATE
     - relocation
     - Stores the new PPA only if the stored PPA equals the expected old PPA,
       and returns the PPA stored before
   * - 3
     - FLUSH
     - host
     - Writes back every dirty segment, returns 0 (see FLUSH below)
   * - 4
     - CONFIG
     - host
     - Reads a register and writes it when LBA bit 31 is set (see Registers)

Any other opcode, and an opcode sent on the port that does not list it, is
answered with status BAD_OPCODE and a PPA of 0, and changes nothing.

An UPDATE marks its segment dirty, and so does a RELOCATE that commits. A
LOOKUP and a failed RELOCATE leave the dirty bit as it was. A dirty segment is
written back when a fill evicts it or a FLUSH walk finds it.

Response format
---------------

.. list-table::
   :header-rows: 1

   * - Bits of ``*_rsp_data``
     - Field
   * - 47:40
     - tag of the request
   * - 39:8
     - PPA
   * - 7:0
     - status

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0x00
     - OK
     - Done as requested
   * - 0x01
     - COMPARE_FAIL
     - RELOCATE not committed, because the stored PPA differed from the expected one
   * - 0x80
     - BAD_OPCODE
     - Unknown opcode, or not allowed on this port
   * - 0x81
     - BAD_REGISTER
     - CONFIG to a register that does not exist (PPA 0), or a write to a read-only one (PPA is the register's value)

Each request gets exactly one response, on the response port of the port that
took it. Responses can leave in an order other than that of the requests, so
match them by tag. The engine does not check that tags are unique.

Back-end channels
-----------------

The engine sends ``be_fetch_seg`` for a segment that it needs, and the back-end
answers with one fill, whose ``be_fill_data`` holds entry *k* of the segment
(LBA ``{seg, k}``) in bits 32k+31 to 32k. A write-back carries a dirty segment
in the same layout. The engine fetches a segment at most once until its fill
arrives. It takes a fill that matches no outstanding fetch and drops it, and
sets STRAY_FILL in OCCUPANCY (see Registers), because such a fill means that
the back-end broke its rules.

The engine holds one fill at a time. ``be_fill_ready`` falls at the edge that
takes a fill and stays low for at least two cycles while the fill is looked up.
For a fill that is dropped it rises again two edges after the one that took the
fill. For any other fill it rises at the edge that registers the fill's
FILL_HIGH command at the pins of its bank.

The back-end must keep to three rules:

1. It handles a fetch after every write-back that it accepted before it, so a
   fill returns the newest data that the engine wrote back.
2. It accepts write-backs without waiting for the engine to accept a fill. The
   engine can hold ``be_fill_ready`` low until a write-back has been taken, so a
   back-end that holds ``be_wb_ready`` low until its fill is taken hangs both.
3. It shares ``rst_n`` with the engine and drops the fetches and fills that it
   holds when reset is asserted, so no fill from before a reset arrives after
   it.

Address mapping
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Bits
   * - entry in segment
     - ``lba[1:0]``
   * - segment
     - ``lba[31:2]``, 30 bits
   * - bank
     - bit 1: ``seg[1] ^ (^seg[8:3])``, bit 0: ``seg[0] ^ (^seg[29:2])``
   * - set in the bank
     - ``seg[7:0]``
   * - tag in the bank
     - ``seg[29:8]``

Consecutive segments always go to different banks with this hash, and every
set of every bank can be reached, because the two bank bits depend on the tag
bits in different ways (``seg[8]`` enters only bit 1). Each bank holds 256 sets
of two ways, 512 segments, so the engine holds 2,048 segments (8 MB of logical
space).

Registers
---------

CONFIG names the register in ``lba[7:0]``. The response carries the value that
the register held before the request. With ``lba[31]`` set the register then
takes the new-PPA field. Bits 30 to 8 of the LBA field must be 0, else the
status is BAD_REGISTER.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4C325033 (the low byte counts the revision, see below)
   * - 0x01
     - GEOMETRY
     - RO
     - bits 7:0 miss-table entries (``MISS_ENTRIES``, 16), 15:8 banks (4), 31:16 park slots (256)
   * - 0x02
     - HITS
     - RW
     - Requests that hit in a bank on their first pass, modulo 2^32
   * - 0x03
     - MISSES
     - RW
     - Miss notices taken by the miss table, modulo 2^32
   * - 0x04
     - WRITEBACKS
     - RW
     - Write-backs taken by the back-end, modulo 2^32
   * - 0x05
     - OCCUPANCY
     - RO
     - bits 7:0 miss-table entries in use, 24:16 requests held in the park store (the empty slots kept in advance are not counted), 31 STRAY_FILL, other bits read 0

A write to a read-only register returns BAD_REGISTER and changes nothing.
Writing a counter sets it. A counter that counts in the same cycle as a write
takes the written value.

STRAY_FILL is set by every fill that the engine takes and drops because it
matches no outstanding fetch. A fetch is outstanding from the edge at which
``be_fetch_valid`` first shows its segment until its fill is taken, so only a
back-end that breaks its rules sends a fill that the engine drops. A fill that
matches an outstanding fetch never sets the bit, even where the bank then
discards its data because the segment is resident. Reset clears the bit.

A CONFIG executes at the edge at which its response enters the engine's
response queue. That is the second edge after the edge that accepted it when
nothing is ahead of it on the host port and the queue has room, and a later
one otherwise. The response carries each register as it was before that edge.
A read of OCCUPANCY (``lba[31]`` clear and ``lba[30:8]`` zero) is answered OK
and clears STRAY_FILL at the edge at which it executes. A fill dropped at that
same edge sets the bit again, so it stays set for the next read. A CONFIG that
tries to write OCCUPANCY is answered BAD_REGISTER with the register's value and
changes nothing, the bit included. A CONFIG with any of ``lba[30:8]`` set names
no register, and is answered BAD_REGISTER with a PPA of 0.

A fill counts as dropped at the second edge after the edge that took it, the
edge at which ``be_fill_ready`` rises again, and the bit is set there. On an
otherwise idle engine a read of OCCUPANCY accepted at a later edge than the
fill therefore returns the bit set, and one accepted at the same edge or
earlier returns it as it was and leaves it set.

The upper three bytes of ID (0x4C3250) name the engine and the low byte counts
its revision: 0x31 in releases 1.0 and 1.1, 0x32 in release 1.2, which
adds STRAY_FILL, and 0x33 from release 1.3, in which hits go on while misses
wait for an entry. Software finds STRAY_FILL where the low byte is 0x32 or
more.
In releases 1.0 and 1.1 bit 31 of OCCUPANCY reads 0.

Normal operation
----------------

A LOOKUP, UPDATE or RELOCATE goes to the bank that the hash names. When the
segment is resident the bank reads it, compares and writes in one pass, and the
response leaves 10 cycles after the request was accepted when no other traffic
is in the way, which is the limit. When the segment is missing the request is
parked in the miss table, the engine fetches the segment (unless a fetch is
already outstanding), installs the fill in the bank, and replays the parked
requests in their arrival order. A fill that has to evict a dirty segment
writes it back first.

Each set keeps one replacement bit. A hit by any request, first pass or
replay, and the install of a fill make the other way the next victim. A fill
takes an invalid way (way 0 first), else the way that the bit names.

Misses to more segments than the miss table has entries do not stop the
hits. A miss that finds no free entry waits in the park store, in arrival
order, and is sent to its bank again once an entry is free. When such a
request opens an entry while others still wait, the engine moves the later
requests to its segment from the waiting list into the entry before the
segment's fill enters the bank. The move starts as soon as no more waiting
requests can be sent again, and it never waits for a fill. A request to that
segment that reaches the head of its port meanwhile waits there until the move
ends. No other request is held because misses wait. At most 64 requests wait for an entry, and each request in
flight keeps a place among them, so the request ports take nothing more while
the waiting requests and those in flight make 64.

The park store has 256 slots. Each open entry keeps one of them empty in
advance, and the list of waiting requests keeps one from the first request
that waits until the next reset. A request is admitted only while a pair of
free slots remains for it and for every request still in flight, so a store
filled by requests to open entries holds 255 requests less one for each open
entry, and one less once a request has waited since reset (251 with four
entries, then 250).

HITS counts requests that hit on their first pass and MISSES the miss notices
of first passes, so a request that the router parks at once behind an open
entry counts in neither, a request that waited for an entry counts once in
MISSES, and HITS plus MISSES can be less than the number of requests.

With both request ports loaded with lookups that hit, spread uniformly over
the banks, the engine sustains at least 1.6 lookups per cycle.

A response port held not ready can stop the requests of both ports. Each bank
takes its command queue in order, and the command at its head waits until the
bank holds a response credit for that command's own port, so the other port's
commands behind it wait too. The consumer of one response port must therefore
not wait for the other response port.

Ordering and contention
-----------------------

Each row gives the outcome where requests meet on one address or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Requests to one LBA from one port
     - LOOKUP, UPDATE and RELOCATE commit in arrival order, each seeing the
       result of those before it, and their responses leave in that order. A
       request answered BAD_OPCODE changes nothing and is answered at the head
       of its port, so its response can leave before those of earlier requests
   * - Requests to one LBA from both ports
     - The order between the ports is free unless one was answered before the
       other was accepted. Each commits as if it came first or second, and a RELOCATE compares against whatever that order stored, so a
       RELOCATE that loses to a host UPDATE answers COMPARE_FAIL
   * - Requests to one segment while its fetch is outstanding
     - Parked behind the first miss in arrival order, and replayed in that
       order. Hits to other segments of that bank go on meanwhile
   * - Misses while every miss-table entry waits for a fill
     - Wait in arrival order, at most 64, and are sent to their bank again as
       entries free. Hits go on. A request to a segment whose entry is taking
       in that segment's waiting requests waits at the head of its port until
       they are all in the entry, which never waits for a fill
   * - Requests to one segment after its fill was sent to the bank
     - Held at the router until the last replay has issued, then served in the
       bank as hits, after the replays
   * - A request to a segment whose write-back has not yet been taken
     - It misses, and its fetch is not sent until ``be_wb`` has taken that
       write-back, so the fill returns the written-back data
   * - A fill for a segment that is already resident
     - The bank discards the fill data and keeps its own copy
   * - A fill that matches no outstanding fetch
     - Taken and dropped, and STRAY_FILL is set
   * - FLUSH with misses outstanding
     - The walk starts after every host request accepted before the FLUSH has
       committed, parked ones included, and the response leaves after the
       back-end has taken every write-back queued before the walk ended
   * - FLUSH and relocation traffic
     - Relocation requests go on during the walk. A RELOCATE that commits
       during the walk may or may not be written back by it
   * - Requests behind a FLUSH on the host port
     - Wait until the FLUSH is answered
   * - CONFIG with traffic in flight
     - Done when it reaches the head of the host port, in order with other host
       requests entering banks, and answered there, so its response can leave
       before those of earlier requests. A counter read gives a count at that
       moment, so whether requests still in flight are counted is free
   * - Two fills in a row for one bank
     - The second enters the bank only after the replays of the first have issued

FLUSH
-----

FLUSH waits at the head of the host port until every host request accepted
before it has committed, then every bank walks its sets and writes back each
dirty segment, which stays resident and clean. The response leaves once every
bank has finished its walk and the back-end has taken every write-back that was
queued before the last walk ended. A FLUSH therefore covers every host request
that was accepted before it. Host requests behind the FLUSH wait until it is
answered.

Reset
-----

``rst_n`` is sampled at each rising edge of ``clk`` and is registered at the
port, then again at each bank. A reset empties the cache without write-back.
Requests, parked requests, fetches, fills, write-backs and responses in flight
are dropped and never answered, and the counters return to 0. A transfer at an
edge at which ``rst_n`` is sampled low is dropped with the rest.

From the first edge at which ``rst_n`` is sampled low, ``host_req_ready``,
``rel_req_ready``, ``be_fill_ready``, ``host_rsp_valid``, ``rel_rsp_valid``,
``be_fetch_valid`` and ``be_wb_valid`` are low. No port accepts a transfer
while the logic behind it is in reset, and no beat from before a reset leaves
after it, even when ``rst_n`` is low for a single cycle.

``host_req_ready``, ``rel_req_ready`` and ``be_fill_ready`` rise at the second
edge after the first edge at which ``rst_n`` is sampled high, even after a
reset of a single cycle, so the first request or fill can be taken at the
third. A request or fill can be offered in the first cycle after reset ends
and waits for its ready. Each bank then clears its 256 sets (about 260
cycles), and requests wait in the engine until the walk has ended.
A CONFIG does not wait for the walk. With nothing ahead of it on the host port
it executes as at any other time (see Registers), and one behind a LOOKUP or
UPDATE waits with that request. The first LOOKUP of any LBA after reset
misses.

The back-end shares ``rst_n`` and must drop the fetches and fills that it
holds, so that no fill from before a reset arrives after it.

Scan
----

In scan shift (``scan_en`` high, 25 MHz) the 20 chains shift from ``scan_in[i]``
to ``scan_out[i]``. Chains 0 to 15 are those of the banks, four to each bank
(``u_bank0`` takes 0 to 3), and chains 16 to 19 are the top's own. In function
``scan_en`` must be low. Shifting leaves every register with shifted data,
STRAY_FILL included, so a reset must follow scan shift before function.

Partition ports of l2p_bank
---------------------------

These pins join the top to each of its four banks. Every output comes from a
register and every input is registered at the pins. Commands cross with
credits, so that no stage of the bank pipeline after ``in`` ever waits.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock, and the top's registered reset, registered again in the bank
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan
   * - ``cmd_valid``
     - in
     - 1
     - A command is sent (one per cycle at most)
   * - ``cmd_kind``
     - in
     - 2
     - 0 REQUEST, 1 FILL_LOW, 2 FILL_HIGH, 3 FLUSH
   * - ``cmd_port``, ``cmd_replay``
     - in
     - 1, 1
     - Source port (0 host, 1 relocation), and whether a request is a replay
   * - ``cmd_tag``, ``cmd_opcode``, ``cmd_lba``
     - in
     - 8, 4, 32
     - Request fields. For a fill, ``cmd_lba`` is ``{seg, 2'b00}``
   * - ``cmd_data``
     - in
     - 64
     - REQUEST: ``{new PPA, expected old PPA}``. FILL_LOW: entries 1 and 0.
       FILL_HIGH: entries 3 and 2 (entry 2k in bits 31:0)
   * - ``cmd_credit``
     - out
     - 1
     - One place of the bank's four-entry command queue was freed
   * - ``ready``
     - out
     - 1
     - The tag-clear walk has ended. The top sends nothing while it is low
   * - ``rsp_valid``, ``rsp_port``, ``rsp_replay``
     - out
     - 1, 1, 1
     - A response, its port, and whether it answers a replay
   * - ``rsp_tag``, ``rsp_ppa``, ``rsp_fail``
     - out
     - 8, 32, 1
     - Response fields. ``rsp_fail`` marks a RELOCATE whose compare failed, and the top builds the status byte from it
   * - ``rsp_credit``
     - in
     - 2
     - Bit p: one place of the top's response queue for port p was freed
   * - ``evt_valid``, ``evt_kind``
     - out
     - 1, 2
     - Ordered event: 0 MISS, 1 FILL_DONE, 2 FLUSH_WB, 3 FLUSH_DONE
   * - ``evt_wb``
     - out
     - 1
     - FILL_DONE carries the write-back of its dirty victim
   * - ``evt_seg``, ``evt_data``
     - out
     - 30, 128
     - MISS: the request's segment, and ``{port, tag, opcode, LBA, new PPA,
       expected old PPA}`` in bits 108:0. FILL_DONE with ``evt_wb`` and
       FLUSH_WB: the written-back segment and its four entries. FILL_DONE
       without ``evt_wb``: the filled segment
   * - ``evt_credit``
     - in
     - 1
     - One place of the top's event queue for this bank was freed

The top gives each bank four command credits, four response credits for each
port and four event credits after reset. A command leaves the bank's queue for
the pipeline only when the bank holds a response credit for its port and an
event credit, because the bank learns only at ``cmp`` whether a request hits.
The unused credit returns to the bank's own count when the command reaches
``wr``. A FILL_HIGH takes one event credit (FILL_DONE), each flush step takes one
(FLUSH_WB), which returns at ``wr`` when the segment was clean, and the end of
a walk takes one (FLUSH_DONE). The top sends FILL_LOW and FILL_HIGH of one fill back to back,
with nothing between them.
