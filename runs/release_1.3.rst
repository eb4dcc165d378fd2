Release 1.3 build
=================

Release 1.3 lays the top out again from ``rtl/``, which now carries release
1.2's STRAY_FILL and two router mends (plan, section Router): hits are
admitted with every miss-table entry waiting for a fill, because a miss that
finds no free entry waits in the park store and is sent to its bank again,
and a head that the CAM finds in an open entry goes into a bank that is not
quiet instead of waiting for it. ID reads 0x4C325033. The partition's RTL and
flow are unchanged.

How it was built
----------------

The build was not one ``make signoff`` from an empty folder. Its steps ran
one after the other in a clone, on 15 cores, with the partition built first
and reused:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit of its inputs
     - Result
   * - ``make bank-final bank-abstract``
     - 028dab3 (partition sources as in every later commit)
     - 736 s
   * - Partition ``--record`` and checks (``scripts/release_build --level l2p_bank``)
     - ddf8170
     - ``SIGNOFF PASS`` (29 checks), floorplan, routed floorplan, scan shift and spare trial PASS
   * - Partition ``--release``, after its ``--record``
     - ddf8170
     - ``SIGNOFF PASS`` (30 checks)
   * - ``make engine-final engine-views``
     - ddf8170
     - 4,853 s
   * - Top ``--record``, ``--release`` and own checks (``scripts/release_build --level l2p_engine``, build step left out)
     - 1fe0f1b (no change to RTL or flow after ddf8170)
     - ``SIGNOFF FAIL`` on the die-area goal (29 of 30 checks pass); own checks PASS

The partition's first ``--release`` run went side by side with its
``--record`` run, as the release script then had it, and failed its record
check on power (14.686 mW against the recorded 17.119 mW). The partition's
power comes from the top's bench, which gained the run ``open_entries``. The
script now runs each level's ``--release`` after its ``--record``, and the
second run passed.

A first top layout, of commit 38fdaf3, reached the final database (setup
+0.600 ns, hold +0.142 / +0.091 ns, 60,385 cells). The message model then
found a deadlock in its admission rule (design review, row W3), and the mend
in ddf8170 needed the top laid out again. That first layout was not signed
off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 build
     - Release 1.2
   * - Top sign-off, ``--record``
     - ``SIGNOFF FAIL`` (goals: die area), 29 passed
     - ``SIGNOFF PASS``
   * - Top die area (goal at most 5,760,000 um²)
     - 5,819,670 um²
     - 5,744,721 um²
   * - Top setup slack, slow
     - +0.560 ns
     - +0.578 ns
   * - Top hold slack, slow / fast
     - +0.060 / +0.051 ns
     - +0.051 / +0.068 ns
   * - Top static IR drop, VDD / VSS
     - 0.109% / 0.130%
     - 0.139% / 0.127%
   * - Top power, typical
     - 147.4 mW (partitions at 14.7 mW each)
     - 153.4 mW (partitions at 17.1 mW each)
   * - Flat setup, hold slow / fast
     - +0.560, +0.060 / +0.048 ns
     - +0.410, +0.051 / +0.056 ns
   * - Flat skew, slow / fast
     - 0.418 / 0.195 ns
     - 0.343 / 0.156 ns (release 1.1)
   * - Partition clock pins, slow
     - 2.055 to 2.186 ns
     - 2.057 to 2.102 ns (release 1.1)
   * - Partition sign-off, ``--record`` / ``--release``
     - ``SIGNOFF PASS`` (29 / 30), power 14.686 mW
     - ``SIGNOFF PASS`` (29 / 30), power 17.119 mW

The top's worst setup path runs from ``u_router.credit[2][0]`` to the park
store's registered write data, and its worst hold at both corners is at the
park SRAM data inputs (``u_miss.u_store.high_data_q[6]`` to ``A_DIN[6]``).

The die-area goal fails because the spine is sized for 40% of its rows and
the top's logic grew. A floorplan trial of the same netlist (floorplan stage
only) gives these dies:

.. code-block:: text

   floorplan: spine of 1363.9 um for 829448 um2 of cells at 40%   die 3354.24 x 1735.02 um = 5,819,622 um2
   floorplan: spine of 1334.4 um for 829448 um2 of cells at 41%   die 3324.48 x 1735.02 um = 5,768,038 um2
   floorplan: spine of 1306.2 um for 829448 um2 of cells at 42%   die 3296.64 x 1735.02 um = 5,719,736 um2

The next layout run sets the spine at 42%, 15 um narrower than release 1.1's
1,321 um spine with about 5% more cells in it, and must show no overflow at
global route before detailed routing. The top's ``--release`` run was stopped
after 220 s, since it could not pass, and the clock report, which follows the
top's sign-off, did not run.

The top's own logic grew from 42,218 to 44,340 cells (45,390 less 1,050 tie
cells at the floorplan), for the waiting list, its map and the request sent
again. The top's die did not change.

Stage times of the top, from the build log:

.. code-block:: text

   gpl: 235.36 s     place: 110.69 s     cts: 213.81 s     grt: 171.15 s
   route: 1886.40 s  eco: 836.45 s       strict_antenna: 1185.39 s

Global route after repair left one endpoint at -0.000 ns; the extracted
database met setup by +0.560 ns. The routed ECO routed 317 nets again and
reported port hold -0.007 ns at the fast corner, under its margin. The
stricter antenna stage added 2 diodes in one round.

Open
----

- The top's die-area goal, as above. Release 1.3 is not signed off.

- The four partition clock pins lie within 0.131 ns at the slow corner
  (2.055 to 2.186 ns, ``u_bank0`` latest), above the plan's 0.1 ns budget line
  and inside the 0.7 ns skew limit. Release 1.1's layout had 0.045 ns with the
  same clock tree script.
- Flat hold is +0.060 ns (slow) and +0.048 ns (fast), under the routed ECO's
  0.05 ns margin at the fast corner.
