Spare cells
===========

Both levels now carry spare cells from placement on, as the plan's section
Spare cells sets out: groups of 16 cells, six in each partition and 31 at the
top, inserted by a stage of their own after global placement (``make
bank-spares``, ``make engine-spares``). This record covers the partition built
to GDS and signed off with the spares, the top's spare stage on the release
1.0 placement, and the metal-only trial.

Partition
---------

The partition was built from the release 1.0 flow with the spare stage added
(build ``l2p_dev/l2p_bank2``, flow of commit 95df55e). The stage put the six
groups at the centres of six clusters of the logic band, legalized only the
spares (largest move 31 um), tied their 156 inputs with 24 tie cells and
stitched the twelve spare flops into the chains, three to a chain:

.. code-block:: text

   spares: band, 7412 logic cells, 6 groups, 24 tie cells for their inputs
   spares: chain from scan_in[0], 458 flops
   spares: chain from scan_in[3], 457 flops
   spares: standard-cell area 165007 um2 before the spares, 166749 um2 with them

The floorplan check passed 60 of 60 items on the spare stage's database. The
start utilization, measured on the floorplan database, stays 51.9%, and the
spares take 1,568 um², 0.49% of the free rows. Every logic cell lies within
341.6 um of a spare of each kind, against the plan's 350 um. The whole
sign-off run on this build ended ``SIGNOFF PASS`` (30 checks, structure,
equivalence, LVS, gate-level simulation and mutants among them), and its
record check found every figure within 2% of release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - With spares
   * - Setup slack, slow corner
     - +0.672 ns
     - +0.672 ns
   * - Hold slack, fast corner
     - +0.096 ns
     - +0.088 ns
   * - Static IR drop, VDD
     - 0.082%
     - 0.082%
   * - Standard-cell area
     - 214,858 um²
     - 217,369 um²
   * - Power, workload, typical corner
     - 17.0 mW
     - 17.1 mW
   * - Die
     - 789,308 um²
     - 789,308 um²

Setup at the slow corner read +0.037 ns at global route after repair and
+0.705 ns on the extracted routed database before the routed ECO (release
1.0: +0.052 and +0.676 ns).

The scan shift simulation of the routed netlist shifts all four chains (458,
458, 458 and 457 flops, 1,831 in all) unchanged.

Top
---

The top's spare stage ran on the release 1.0 global placement (the top's
rebuild at the start of the release 1.1 work). Its floorplan check passed 91
of 91 items:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Groups
     - Reach, nearest spare of each kind
   * - Router
     - 1,285
     - 5
     - 458.4 um
   * - Miss table
     - 1,549
     - 6
     - 310.9 um
   * - Fill and write-back
     - 3,289
     - 13
     - 388.4 um
   * - Response merge
     - 1,580
     - 7
     - 439.1 um

The 496 spares take 8,099 um², 0.39% of the spine's free rows. The top's four
chains hold 1,955 to 1,956 flops with the 62 spare flops. The registers
farthest from a group lie in the 60 um between the western partitions and
the park SRAM column. A first placement measured the reach to the unit's own
groups only, which left a register of the response merge 1,458 um from its
nearest own group, so the reach now counts the nearest group of any unit.

Metal-only trial
----------------

``make bank-spare-trial`` takes one spare of each kind from group
``spare_band0`` of the routed partition, passes the scan link into
``spare_band0_flop_0`` through every logic spare (a NAND and an AND-OR held by
the spare tie-high, an OR-AND, a NOR and the multiplexer held by the spare
tie-low, two inverters and two buffers), joins the flop's ``D`` to the same
net, and reroutes the changed nets with every cell fixed:

.. code-block:: text

   spare_trial: link u_queue/entry\[2\]\[80\] into spare_band0_flop_0
   spare_trial: 15 nets to route again
   spare_trial: 23506 instances, 0 moved, added or changed; 0 routing violations; 0 antenna nets
   spare_trial: PASS

The scan shift simulation of the changed netlist then shifts all four chains
unchanged, which it can only do if every new connection carries the link's
value. The trial with one spare moved by a site (``make
bank-spare-trial-bad``) fails on the comparison, as it must. The trial's
database is not kept.

Not run
-------

The trial does not time the changed netlist. Its change lies on a scan path,
timed only in shift at 40 ns, and a real fix is timed by its own ECO sign-off.
No XOR of the changed layout against the released one was run.

The top with its spares was later routed and signed off (record
``l2p_engine clock balance and port hold``): ``SIGNOFF PASS``, 31 checks, with
structure, equivalence and LVS among them.
