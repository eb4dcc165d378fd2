Release 1.4 build
=================

Release 1.4 lays the top out again from ``rtl/``, whose list of requests that
wait for a miss-table entry no longer holds hits. In release 1.3 a 64-bit map
of waiting segments, indexed by segment bits 5:0 and cleared only once the
whole list had drained, held every port head whose bit was set, and with it
the rest of its port. About W/64 of uniform hits matched W waiting segments,
so each port stopped within a few dozen requests and stayed stopped until the
fills returned. The partition's RTL and flow are unchanged, and ID still
reads 0x4C325033.

The mend
--------

The map is gone (plan, section Router). A notice that finds an entry always
extends it. An entry that a request sent again from the list opens while the
list still holds requests is marked gathering: a port head that the CAM finds
in it is held, no fill enters it, and a walk of the list sends every later
request of its segment again, in list order, so its notice extends the entry.
A segment with requests in the list is then never resident, and a later
request to it simply misses and joins the list behind them. To bound the
walk, at most 64 requests wait, each first pass in flight keeping a place
among them.

The bench's new part ``waiting_misses`` of run ``open_entries`` fails on
release 1.3's RTL (commit cd5c535) with 34 errors:

.. code-block:: text

   [cycle 23222] miss waiting on the host port: 3 of 16 hits accepted, 0 answered, worst latency 0 cycles
   [cycle 27580] 4 misses waiting: 0.000 lookups accepted per cycle over 3000 cycles

and passes on the mended RTL:

.. code-block:: text

   FIGURE waiting_host_hits_answered_before_release 16
   FIGURE waiting_host_worst_hit_latency 10
   FIGURE waiting_4_lookups_per_cycle 1.736
   FIGURE waiting_40_lookups_per_cycle 1.734

Three layouts of the mend were needed before the build:

- The first walk copied each moved request into its entry's tail. The copy
  put a 109-bit source on the park store's write data and took the top to
  45,108 cells in sign-off's count (floorplan less tie cells), over the
  45,000 cap. The walk now sends each request again through the retry path,
  whose register already loads from the store's output (commit 2f73de1):
  44,244 cells.
- That top stopped at global route with the slow setup at -1.877 ns, ending
  at ``u_miss.u_store.address_q`` and ``u_miss.retry_req``: the walk's
  compare shares the notice search port, whose segment arrives late, and the
  walk acted on it in the same cycle. Commit b54968b registers the match bits
  of the gathering entries first. Placement then met setup (+0.043 ns,
  ideal clock) with 43,702 cells.
- ``make xprop-reset`` and the STRAY_FILL mutant proofs did not elaborate:
  a wire was used before its declaration, which Verilator and the synthesis
  front end accept and Icarus and the formal front end do not (CI: 19
  passed, 4 failed). Commit 748b34f declares it first.

How it was built
----------------

``make signoff`` of commit 748b34f ran on 15 cores with ``RELEASE_JOBS=4`` and
``SIGNOFF_CORES=8``, in a clone whose build folder held the release 1.3
build, so the partition's stages were reused by their input hashes and the
top was built from synthesis. Its summary:

.. code-block:: text

   l2p_bank build: PASS (10 s)
   l2p_bank signoff: PASS (SIGNOFF PASS l2p_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0, 552 s)
   l2p_bank release: PASS (SIGNOFF PASS l2p_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults, exit 0, 320 s)
   check-floorplan: PASS (10 s)
   check-floorplan-routed: PASS (20 s)
   scan-shift-bank: PASS (20 s)
   spare-trial: PASS (882 s)
   l2p_engine build: PASS (5135 s)
   l2p_engine signoff: PASS (SIGNOFF PASS l2p_engine: 30 passed; not applicable: frozen, rebuilt, faults, record, exit 0, 2442 s)
   l2p_engine release: PASS (SIGNOFF PASS l2p_engine: 31 passed; not applicable: frozen, rebuilt, faults, exit 0, 860 s)
   check-floorplan-engine: PASS (30 s)
   check-floorplan-engine-routed: PASS (60 s)
   scan-shift-engine: PASS (90 s)
   xprop-reset: PASS (10 s)
   flat_timing: PASS (130 s)
   clock_report: PASS (10 s)
   views: PASS (341 s)
   antenna-strict: PASS (601 s)
   total: 8467 s

Stage times of the top, from the build logs:

.. code-block:: text

   gpl: 222.54 s     place: 193.61 s     cts: 328.29 s     grt: 617.49 s
   route: 2227.57 s  eco: 845.41 s       strict_antenna: 1146.32 s

Global route ended at -0.259 ns of slow setup on eight endpoints of the
notice and walk match registers. Detailed routing converged to no
violation, and the routed database met setup by +0.277 ns with extracted
parasitics. The routed ECO mended one port hold miss at the fast corner
(-0.012 ns) and routed 107 nets again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 build
     - Release 1.3 build
   * - Top sign-off, ``--record`` / ``--release``
     - ``SIGNOFF PASS`` (30 / 31 checks)
     - ``SIGNOFF PASS`` (30 / 31 checks)
   * - Top setup slack, slow
     - +0.276 ns
     - +0.288 ns
   * - Top hold slack, slow / fast
     - +0.105 / +0.081 ns
     - +0.057 / +0.073 ns
   * - Top static IR drop, VDD / VSS
     - 0.124% / 0.150%
     - 0.115% / 0.114%
   * - Top power, typical
     - 127.1 mW (partitions at 11.3 mW each)
     - 145.2 mW (partitions at 14.7 mW each)
   * - Partition sign-off, ``--record`` / ``--release``
     - ``SIGNOFF PASS`` (29 / 30)
     - ``SIGNOFF PASS`` (29 / 30)
   * - Flat setup, hold slow / fast
     - +0.276, +0.105 / +0.071 ns
     - +0.287, +0.058 / +0.054 ns
   * - Flat skew, slow / fast
     - 0.386 / 0.166 ns
     - 0.362 / 0.157 ns
   * - Partition clock pins, slow
     - 2.075 to 2.105 ns (0.030 ns)
     - 2.088 to 2.114 ns (0.025 ns)
   * - Hold cells, partition / top
     - 5.5% / 0.7%
     - 5.5% / 0.7%
   * - Top die area (goal at most 5,760,000 um²)
     - 5,713,074 um²
     - 5,719,736 um²
   * - Top cells in sign-off's count (cap 45,000)
     - 43,702
     - 44,340
   * - Bench: workload, lookups a cycle and cycles to idle
     - 1.723, 19,295
     - 1.716, 10,720
   * - Bench: powerup, cycles to idle
     - 44,833
     - 19,613

The partition's power figure follows the top's bench run ``open_entries``,
which is longer with its new part, so its average activity and the recorded
11.265 mW are lower than release 1.3's 14.686 mW with the partition
unchanged.

Open
----

- Misses pay for the walk under a flood with the bench's fast back-end (the
  workload and powerup cycles above). No run measures a flash back-end's
  fill latency.
- The drain's room rule and the walk's pairless retry have no failing
  variant of the message model at the sizes tried.
- The walk's match registers are timed from the notice segment through the
  shared search port, a path that is never used, since they load only when
  the walk compares its own request. It met timing without an exception.
