Release 1.5 build
=================

Release 1.5 lays the top out again from ``rtl/``, whose walk of the waiting
list no longer waits for fills. In release 1.4 the walk that gathers a
segment's waiting requests into an entry opened from the list started only
once every entry in use was gathering, the fill path held a gathering
entry's fill, or the list was empty. With other entries still waiting for
their fills, the walk, and with it the hold on a port head that the CAM
found in the gathering entry, lasted until that entry's own fill arrived.
Every request behind the head on its port waited a fill latency too. The
partition's RTL and flow are unchanged, and ID still reads 0x4C325033.

The mend
--------

The walk now starts as soon as a gathering entry exists, no request sent
again is out and the list can drain no further (commit 0bb905a, plan,
section Router). The miss table's ``entries_valid`` output, which served
only the removed condition, went with it.

The bench's new part ``gathering_hold`` of run ``open_entries`` opens every
entry from one port, queues T and 3 or 39 further misses, returns the first
fill so that T's request sent again opens the freed entry, and then sends
{T,1} and 15 hits on the other port while T's fill is held for 1,000 cycles
after the last hit. It fails on release 1.4's RTL (commit bb04a7c) with 60
errors, every hit of the four passes over the 300-cycle bound:

.. code-block:: text

   rel, 3 waiting:   worst hit 1,048 cycles from sent, 0 of 15 answered before T's fill
   rel, 39 waiting:  worst hit 1,192 cycles from sent, 0 of 15 answered before T's fill

and passes on the mended RTL:

.. code-block:: text

   FIGURE gathering_host_3_worst_hit_from_sent 12
   FIGURE gathering_host_39_worst_hit_from_sent 145
   FIGURE gathering_rel_3_worst_hit_from_sent 12
   FIGURE gathering_rel_39_worst_hit_from_sent 145

The 36 more requests in the list add 133 cycles, about four cycles each, which
is the walk's pace. The message model reaches the same 32,700,666 states,
because with its one entry a gathering entry was always the only one in use,
and its 22 variants fail as before.

The notice compare
------------------

The first layout of the mend (commit 0bb905a) missed setup at placement,
with an ideal clock, on the notice and walk match registers. Synthesis came
out 682 cells larger than release 1.4's for the same logic less a few
gates, and placement spread the compares of the sixteen entries over about
930 by 480 um of the spine:

.. code-block:: text

   detailed placement: slow setup worst -2.256 ns, total -5.263 ns, 7 failing endpoints
   global route: slow setup worst -1.876 ns, total -58.421 ns, 288 failing endpoints
   cts: slow setup worst -3.035 ns, total -369.535 ns, 162 failing endpoints

The worst path took 4.1 ns from an event queue register through the
dispatcher's arbiter and notice mux before the notice segment reached the
compares, and the clock tree stage's repair strung about 60 buffers on the
shared cone, which made the arbiter's mask bits fail too. Release 1.4's
placement had met setup by +0.043 ns. The run was stopped during global
route.

Commit 5557c16 compares a notice from its own register in the cycle after
it is loaded (plan, section Pipelining). No entry can be allocated in that
cycle, because only the held notice allocates, so the correction for an
allocation at the loading edge is gone, and a notice is not loaded in the
cycle before a walk compare, which shares the search port. A notice now
spends at least two cycles in the miss unit instead of one. Judged at each
stage of the next layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - 0bb905a, slow setup
     - 5557c16, slow setup
   * - Detailed placement (ideal clock)
     - -2.256 ns, 7 endpoints
     - +0.080 ns
   * - Clock tree and repair
     - -3.035 ns, 162 endpoints
     - +0.083 ns (hold +0.118 / +0.080 ns)
   * - Global route and repair
     - stopped
     - +0.031 ns (hold +0.179 / +0.101 ns), overflow 0
   * - Detailed route, extracted
     - not reached
     - +0.333 ns, 0 violations

The bench passes all 12 runs and 24 trace checks on it. The runs that flood
the engine with misses take a little longer: ``workload`` 20,251 cycles
against 19,295 and ``powerup`` 46,744 against 44,833.

The sign-off capacitance miss
-----------------------------

The first ``make signoff`` of this layout, at commit d9f4792, failed the
design check of both levels, because the new bench part read the design's
parameter (``bench/inside: tb/l2p_engine_tb.sv:3850 dut.MISS_ENTRIES``), and
the top's mutant bench did not build. Commit 95d62c6 gives the part the
delivered entry count as a bench constant. The next ``make signoff``, at
95d62c6, failed the top's
electrical check on one pin, at the slow corner in both modes:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C 1 pins over; worst u_router.cmd_data[43]$_DFFE_PP_/Q 325.8 fF (at most 300)

The register's routed net to ``u_bank0``'s pin came to 0.32 pF already in
the routed database. The routed ECO counted the miss, but ``repair_design``
judges capacitance by its own wire estimate and left it, as it had left the
park SRAM input slews of release 1.3. Commit 0eb9bb6 reads the violators from
the extracted parasitics before the repair and gives each driver the next
size of its cell (``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``, 0.6 pF), or a
``sg13g2_buf_8`` beside it where no larger size exists. The top was built
again from the ECO stage, every earlier stage unchanged by its hash.

How it was built
----------------

``make signoff`` of commit 0eb9bb6 ran on 15 cores with ``RELEASE_JOBS=4`` and
``SIGNOFF_CORES=8``, in a clone whose build folder held release 1.4's
partition and the top laid out to detailed routing at commit 5557c16 (same
``rtl/`` and flow up to that stage), so those stages were reused by their
input hashes and the top was built again from its routed ECO stage:

.. code-block:: text

   l2p_bank signoff: PASS (SIGNOFF PASS l2p_bank: 29 passed; ... record, exit 0, 481 s)
   l2p_bank release: PASS (SIGNOFF PASS l2p_bank: 30 passed; ... exit 0, 361 s)
   spare-trial: PASS (701 s)
   l2p_engine build: PASS (2012 s)
   l2p_engine signoff: PASS (SIGNOFF PASS l2p_engine: 30 passed; ... record, exit 0, 2152 s)
   l2p_engine release: PASS (SIGNOFF PASS l2p_engine: 31 passed; ... exit 0, 961 s)
   check-floorplan-engine, check-floorplan-engine-routed, scan-shift-engine,
   xprop-reset, flat_timing, clock_report, views, antenna-strict: PASS
   total: 5145 s

The routed ECO found the one capacitance miss and resized its register:

.. code-block:: text

   eco: u_router.cmd_data[43]$_DFFE_PP_/Q over its capacitance limit
   eco: resized u_router.cmd_data\[43\]$_DFFE_PP_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   eco: 378 nets to route again

Results
-------

The partition is unchanged. Its power follows the top's bench run
``open_entries``, which is longer again with its new part.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 build
     - Release 1.4 build
   * - Top sign-off, ``--record`` / ``--release``
     - ``SIGNOFF PASS`` (30 / 31 checks)
     - ``SIGNOFF PASS`` (30 / 31 checks)
   * - Top setup slack, slow
     - +0.336 ns
     - +0.276 ns
   * - Top hold slack, slow / fast
     - +0.062 / +0.073 ns
     - +0.105 / +0.081 ns
   * - Top static IR drop, VDD / VSS
     - 0.163% / 0.112%
     - 0.124% / 0.150%
   * - Top power, typical, workload
     - 126.5 mW
     - 127.1 mW
   * - Top worst capacitance, slow (limit 300 fF)
     - 290.6 fF
     - met
   * - Partition sign-off, ``--record`` / ``--release``
     - ``SIGNOFF PASS`` (29 / 30)
     - ``SIGNOFF PASS`` (29 / 30)
   * - Partition power, typical
     - 10.44 mW
     - 11.265 mW
   * - Flat setup, hold slow / fast
     - +0.335, +0.062 / +0.052 ns
     - +0.276, +0.105 / +0.071 ns
   * - Flat skew, slow / fast
     - 0.548 / 0.250 ns
     - 0.386 / 0.166 ns
   * - Partition clock pins, slow
     - 2.057 to 2.247 ns (0.190 ns)
     - 2.075 to 2.105 ns (0.030 ns)
   * - Hold cells, partition / top
     - 5.5% / 0.7%
     - 5.5% / 0.7%
   * - Top die area (goal at most 5,760,000 um²)
     - 5,720,570 um²
     - 5,713,074 um²
   * - Top cells in sign-off's count (cap 45,000)
     - 44,460
     - 43,702
   * - Bench: workload, lookups a cycle and cycles to idle
     - 1.726, 20,251
     - 1.723, 19,295
   * - Bench: powerup, cycles to idle
     - 46,744
     - 44,833

CI from a fresh clone of 95d62c6 with an empty HOME gave 23 passed, 0
failed in 2,900 s beside the layout run. Commit 0eb9bb6 changes only the
routed ECO stage, which CI does not run.

Open
----

- Misses pay for the walk under a flood with the bench's fast back-end (the
  workload and powerup cycles above). No run measures a flash back-end's
  fill latency.
- With 3 requests waiting, the walk ends before {T,1} is sent, so only the
  passes with 39 waiting show a head held by a gathering entry.
- The partition clock pins lie 0.190 ns apart at the slow corner, above
  the plan's 0.1 ns line: the third net of ``u_bank0``'s branch was routed
  down to y 100 um beside the southern park SRAM (0.199 pF against 0.049 to
  0.075 pF for the others). Skew and insertion limits are met.
- The worst capacitance is 290.6 fF for 300 fF; the ECO resizes only
  drivers over the limit.
- The drain's room rule and the walk's pairless retry have no failing
  variant of the message model at the sizes tried.
