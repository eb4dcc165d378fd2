Release 1.3 build
=================

Release 1.3 lays the top out again from ``rtl/``, which now carries release
1.2's STRAY_FILL and two router mends (plan, section Router): hits are
admitted with every miss-table entry waiting for a fill, because a miss that
finds no free entry waits in the park store and is sent to its bank again,
and a head that the CAM finds in an open entry goes into a bank that is not
quiet instead of waiting for it. ID reads 0x4C325033. The partition's RTL and
flow are unchanged. The spine is sized for 42% of its rows (record
``l2p_engine spine at 42%``).

How it was built
----------------

``make signoff`` ran in a fresh clone of commit 3c87505 with an empty build
folder, on 15 cores with ``RELEASE_JOBS=4`` and ``SIGNOFF_CORES=8``, in
8,647 s. Its summary:

.. code-block:: text

   l2p_bank build: PASS (941 s)
   l2p_bank signoff: PASS (SIGNOFF PASS l2p_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0, 421 s)
   l2p_bank release: PASS (SIGNOFF PASS l2p_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults, exit 0, 280 s)
   check-floorplan: PASS (10 s)
   check-floorplan-routed: PASS (10 s)
   scan-shift-bank: PASS (20 s)
   spare-trial: PASS (711 s)
   l2p_engine build: PASS (5044 s)
   l2p_engine signoff: FAIL (SIGNOFF FAIL l2p_engine (not signed off): 29 passed; failed: electrical; ...)
   l2p_engine release: FAIL (no verdict, exit 143, 330 s)
   check-floorplan-engine: FAIL (exit 2, 20 s)
   check-floorplan-engine-routed: FAIL (exit 2, 30 s)
   scan-shift-engine: PASS (90 s)
   xprop-reset: PASS (10 s)
   flat_timing: PASS (100 s)
   clock_report: FAIL, not run: l2p_engine signoff failed
   views: PASS (391 s)
   antenna-strict: PASS (711 s)

The partition's ``--record`` run left ``runs/signoff.csv`` unchanged. The top
failed in two places, and the top's ``--release`` run was stopped once its
``--record`` run had failed.

Both top floorplan checks failed on one line each (91 of 92):

.. code-block:: text

   FAIL  settings start utilization: 0.42 for a target of 0.40

The flow's setting had moved to 42% without the check's target. Commit c432976
sets the target to 0.42, and both checks then passed 92 of 92 on the same
databases.

The top's sign-off failed its electrical check on slew at two park SRAM data
inputs, in every mode and corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_miss.u_store.u_low.u_macro/A_DIN[4] 0.7966 ns (at most 0.5952),
        u_miss.u_store.u_low.u_macro/A_DIN[5] 0.78 ns (at most 0.5952)

Each pin was driven by a ``sg13g2_buf_8`` about 500 um away, but its routed net
ran east to x = 1,850 um and back, about 1,700 um of wire (0.375 pF against
0.10 pF for ``A_DIN[3]`` beside it). The extracted parasitics of the routed
database already showed both pins at 0.79 ns against the flow's 0.476 ns. The
routed ECO counted the two misses and ran ``repair_design``, which left both
nets as they were, since it judges slew by its own wire estimate
(``EST-0027``, wire-load model) and not by the extracted net. Commit 586e818
makes the ECO stage list every park SRAM input whose extracted slew is over
90% of the limit and buffer it with a ``sg13g2_buf_4`` 25 um out from the SRAM
edge that holds the pin, before timing repair.

The top was then built again from the routed ECO at commit 586e818, in the
same folder (``make engine-final engine-views``, which reran the ECO, the
antenna and stricter antenna stages, the final database, GDS and parasitics,
since the earlier stages' inputs had not changed):

.. code-block:: text

   eco: u_miss.u_store.u_low.u_macro/A_DIN[5] slew 0.785 ns, over 90% of 0.476 ns
   eco: u_miss.u_store.u_low.u_macro/A_DIN[4] slew 0.795 ns, over 90% of 0.476 ns
   eco: buffered u_miss.u_store.u_low.u_macro/A_DIN[5] at 1198.69 998.34
   eco: buffered u_miss.u_store.u_low.u_macro/A_DIN[4] at 1198.69 987.1
   eco: 113 nets to route again
   final: slow setup worst 0.287 ns, total 0.000 ns, 0 failing endpoints
   final: slow hold worst 0.057 ns, total 0.000 ns, 0 failing endpoints
   final: fast hold worst 0.054 ns, total 0.000 ns, 0 failing endpoints

The top's steps then ran again with ``scripts/release_build --level
l2p_engine`` (build step left out):

.. code-block:: text

   l2p_engine signoff: PASS (SIGNOFF PASS l2p_engine: 30 passed; not applicable: frozen, rebuilt, faults, record, exit 0, 2202 s)
   l2p_engine release: PASS (SIGNOFF PASS l2p_engine: 31 passed; not applicable: frozen, rebuilt, faults, exit 0, 871 s)
   check-floorplan-engine: PASS (21 s)
   check-floorplan-engine-routed: PASS (50 s)
   scan-shift-engine: PASS (80 s)
   xprop-reset: PASS (10 s)
   flat_timing: PASS (90 s)
   clock_report: PASS (10 s)
   views: PASS (300 s)
   antenna-strict: PASS (630 s)

The build's inputs are therefore those of commit 586e818. Its stage times on
the top, from the build logs:

.. code-block:: text

   gpl: 279.33 s     place: 147.41 s     cts: 198.89 s     grt: 199.38 s
   route: 2021.57 s  eco: 803.36 s       strict_antenna: 1222.85 s

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 build
     - Release 1.2
   * - Top sign-off, ``--record`` / ``--release``
     - ``SIGNOFF PASS`` (30 / 31 checks)
     - ``SIGNOFF PASS`` (31 / 32 checks, with ``frozen``)
   * - Top die area (goal at most 5,760,000 um²)
     - 5,719,736 um²
     - 5,744,721 um²
   * - Top setup slack, slow
     - +0.288 ns
     - +0.578 ns
   * - Top hold slack, slow / fast
     - +0.057 / +0.073 ns
     - +0.051 / +0.068 ns
   * - Top static IR drop, VDD / VSS
     - 0.115% / 0.114%
     - 0.139% / 0.127%
   * - Top power, typical
     - 145.2 mW (partitions at 14.7 mW each)
     - 153.4 mW (partitions at 17.1 mW each)
   * - Flat setup, hold slow / fast
     - +0.287, +0.058 / +0.054 ns
     - +0.410, +0.051 / +0.056 ns
   * - Flat skew, slow / fast
     - 0.362 / 0.157 ns
     - 0.343 / 0.156 ns (release 1.1)
   * - Partition clock pins, slow
     - 2.088 to 2.114 ns (0.025 ns)
     - 2.057 to 2.102 ns (release 1.1)
   * - Hold cells, partition / top
     - 5.5% / 0.7%
     - 5.5% / 0.8% (release 1.1)
   * - Partition sign-off, ``--record`` / ``--release``
     - ``SIGNOFF PASS`` (29 / 30), power 14.686 mW
     - ``SIGNOFF PASS`` (29 / 30), power 17.119 mW

The top's worst setup path ends at ``u_miss.notice_match[6]``, and its worst
hold at both corners is at park SRAM data inputs. The top's own logic is
44,340 cells in sign-off's count (45,390 at the floorplan less 1,050 tie
cells), up from 42,218 for the waiting list, its map and the request sent
again, and the final database holds 61,775 cells.

An earlier top of this release, laid out from commit ddf8170 with the spine at
40%, failed only its die-area goal (5,819,670 um²) and had +0.560 ns of setup.
The partition's first ``--release`` run of that build went side by side with
its ``--record`` run and failed its record check on power, which now comes
from the top's bench with the run ``open_entries``. The release script has
run each ``--release`` after its ``--record`` since then.

Open
----

- Flat hold is +0.058 ns (slow) and +0.054 ns (fast) at the park SRAM data
  inputs, 4 to 8 ps above the routed ECO's 0.05 ns margin.
- Setup fell to +0.288 ns from +0.560 ns at 40%, with the spine 58 um
  narrower.
- The ECO's SRAM slew step covers the park SRAMs only. Partition inputs are
  judged by sign-off's electrical check, which passed.
