l2p_engine spine at 42%
=======================

The release 1.3 top, laid out with the spine at 40% of its rows, failed its
die-area goal in sign-off (5,819,670 against 5,760,000 um²). Its own logic
had grown from 42,218 to 44,340 cells with the waiting list, and the
floorplan widens the spine until its cells fill the set share of its rows.
The same netlist (commit ddf8170) was taken through the floorplan at 40%, 41%
and 42%, and then through global routing at 42%, stage by stage with the
flow's scripts and four threads in a separate build folder.

.. code-block:: text

   floorplan: spine of 1363.9 um for 829448 um2 of cells at 40%   die 3354.24 x 1735.02 um
   floorplan: spine of 1334.4 um for 829448 um2 of cells at 41%   die 3324.48 x 1735.02 um
   floorplan: spine of 1306.2 um for 829448 um2 of cells at 42%   die 3296.64 x 1735.02 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Spine at 40% (release 1.3 build)
     - Spine at 42%
   * - Die area
     - 5,819,622 um²
     - 5,719,736 um²
   * - Overflow, placement's trial route
     - 7 (Metal5)
     - 9 (Metal5)
   * - Overflow, global route after the clock tree
     - 0
     - 0
   * - Metal2 / Metal3 use at global route
     - not kept
     - 55.8% / 57.9%
   * - Setup, slow, global route after repair
     - -0.000 ns (one endpoint)
     - +0.071 ns
   * - Hold, slow / fast, global route after repair
     - +0.195 / +0.101 ns
     - +0.236 / +0.096 ns

At 41% the die would still be 8,038 um² over the goal, so the flow now sets
42%. Global routing at 42% leaves no overflow and meets setup and hold after
repair, so the spine was taken on to detailed routing.

The whole flow at 42% (``make engine-final engine-views`` of commit 18e7e9d in
a clone, partition reused) gave the same global-route figures to the last
digit. Detailed routing started at 24,069 violations after the first pass and
ended with none, in 1,855 s (40% layout: 1,886 s):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24069.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   route: wrote build/l2p_engine/5_route.odb
   route: 1854.93 s, 5042440 KB

The routed ECO (820 s, 109 nets routed again, port hold +0.079 ns at the fast
corner) and the stricter antenna stage followed, and the flow's report on the
final database gives:

.. code-block:: text

   final: slow setup worst 0.286 ns, total 0.000 ns, 0 failing endpoints
   final: fast setup worst 2.658 ns, total 0.000 ns, 0 failing endpoints
   final: slow hold worst 0.055 ns, total 0.000 ns, 0 failing endpoints
   final: fast hold worst 0.053 ns, total 0.000 ns, 0 failing endpoints
   final: 61772 cells, standard-cell area 1076897 um2

Setup margin fell from +0.560 ns at 40% to +0.286 ns, with the spine 58 um
narrower. Sign-off and the own checks of this layout had not run when this
record was written.
