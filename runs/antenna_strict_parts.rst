Stricter antenna check in parts
===============================

The stricter antenna check took 28 minutes on the top's final GDS and about
20 minutes in each round of the top's stricter stage (record `release 1.1
build <release_1.1.rst>`_). The deck runs in KLayout's deep mode on one
thread. Most of its time goes into the thirteen ratio steps, because each
step connects one more layer and extracts the nets again, with every layer
below it. The release's check of the top shows them one after another:

.. code-block:: text

   02:24:30 Evaluating metal1_drw ratio
   02:25:11 Evaluating via1_drw ratio
   02:27:01 Evaluating via2_drw ratio
   02:32:29 Evaluating via4_drw ratio
   02:38:29 Evaluating topmetal1_drw ratio
   02:42:24 Evaluating topmetal2_drw ratio
   02:44:22 Evaluating diode presence
   02:44:36 Creating base layer with all individual ratios and diode flag
   02:47:10 Executing rules Ant.b and Ant.e

Fix
---

``scripts/antenna_strict --threads N`` now runs N KLayout processes on the
same deck, which ``scripts/antenna_strict_parts.rb`` joins to the kit's
deck. N-1 workers share the netlist steps out by their time in the run above,
and the steps from ``tm2_ratio`` on stay together because they reuse one
extraction. A worker evaluates its own steps, gives an empty layer for every
other step, writes its layers to an OASIS file and stops. The merging run
checks Ant.a and Ant.c itself, waits for the workers, reads their layers in
place of its own steps and runs the rest of the deck as a single run does,
with all N threads once the workers have ended. ``--threads 1`` is the single
run. The options, report, log, findings file and exit codes are unchanged,
and both callers pass ``ANTENNA_THREADS`` (8).

The script combines the workers' files as each worker ends. It stops when a
step comes from two parts or from none, when a part holds a layer that is
not one of its steps, or when a part's cells and instances differ from the
first part's. Two details keep the report the same as a single run's. The
files are written without OASIS compression, because compression reorders
the shapes of a cell and the report lists the items in that order. A run
with compression reported the round 0 gates with two gates of one pin
(``A_ADDR[4]`` of the upper park SRAM) in swapped order. The combined file
also leaves out the cells without shapes, mostly fillers, so the merging
run reads 30,610 instead of 805,952 instances of the top.

Results
-------

The round 0 GDS was streamed again from the release's ``5_2_antenna.odb``
as the stage streams it, because the stage deletes its own. The "after" runs
used 8 processes on a machine shared with other runs (load average 17 to
27), and the single run on the round 0 GDS ran at a load average of about 8.

.. list-table::
   :header-rows: 1

   * - Input
     - Single run
     - 8 processes
     - Findings
   * - Top, final GDS with the partitions in
     - 28 min 25 s (release 1.1)
     - 15 min 53 s
     - none in either, same categories
   * - Top, round 0 GDS of the stricter stage
     - 20 min 27 s (release 1.1), 22 min 17 s (same machine)
     - 12 min 13 s
     - 22 gates, the same lines in the same order as the release's ``findings.txt``
   * - Partition, final GDS
     - 4 min 23 s (release 1.1), 5 min 44 s (same machine)
     - 3 min 34 s
     - none in either, same categories
   * - ``make antenna-strict``, both GDS
     - 1,982 s (release 1.1)
     - 1,167 s
     - PASS in both

The reports were compared item by item: the same categories, and on round 0
the same 96 items in the same order, with the same cell, polygon and values.
The base layer (every gate with its 26 values) was also written out from a
single run and a split run through one added line in a copy of the deck and
compared cell by cell. On the round 0 GDS its 398,540 gates in 61 cells are
identical in values and order. On the partition its 171,419 gates in 64 cells
are identical in values, and the order differs inside the two SRAM macro
cells (``RM_IHPSG13_1P_256x48_c2_bm_bist`` and
``RM_IHPSG13_1P_512x64_c2_bm_bist``). An item in those cells would be
reported with the same gate, rule and ratio, but possibly in another order
among the macro's own items. No run flagged a gate there.

On the top, each process read the layout and its layers in 47 s and derived
the base layers in 2 min 1 s. The workers' steps ended 3 min 22 s to 4 min 24 s
later, and combining and reading their layers took 1 min 45 s. The merging
run then needed 3 min 24 s for the base layer and 3 min 26 s for the
cumulative rules, on one thread, which is now the longest part.

Not covered
-----------

The stricter stages themselves (``make bank-strict``, ``make engine-strict``)
were not run with the new script. The estimate for the top's stage is about
8 minutes less per round. The processes take more memory together: the logs
show up to 1.6 GB for each worker and 2.7 GB for the merging run on the top,
about 13 GB in all, against 3.7 GB for the single run. Each process repeats
the derivations on one thread. The small layout in
``tests/test_antenna_strict.py`` compares a split run with a single run, but
it is too small for compression to reorder its shapes, so only the runs
above show that the order is kept.
