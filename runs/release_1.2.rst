Release 1.2 build
=================

Release 1.2 is release 1.1's layout with STRAY_FILL (OCCUPANCY bit 31) and
the revision 0x32 in ID, made in metal only at the top (plan, section
Functional change in metal only). The build ran ``make signoff`` in one piece
in a fresh clone of commit 1100198 with an empty ``build/``, on 15 cores, with
at most four steps side by side and every tool's thread count pinned. It
rebuilt both levels of release 1.1 from the frozen RTL and flow, showed them
equal to release 1.1, patched the routed top in metal only and signed off
both levels. Every step passed in 7,814 s (2 h 10 min).

.. code-block:: text

   l2p_bank build: PASS (780 s)
   l2p_bank signoff: PASS (SIGNOFF PASS l2p_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0, 311 s)
   l2p_bank release: PASS (SIGNOFF PASS l2p_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults, exit 0, 251 s)
   check-floorplan: PASS (10 s)
   check-floorplan-routed: PASS (10 s)
   scan-shift-bank: PASS (20 s)
   spare-trial: PASS (601 s)
   l2p_engine build: PASS (4152 s)
   base equals release 1.1: PASS (20 s)
   check-floorplan-engine: PASS (10 s)
   xprop-reset: PASS (10 s)
   eco build: PASS (440 s)
   eco verify: PASS (40 s)
   l2p_engine_eco signoff: PASS (SIGNOFF PASS l2p_engine_eco: 31 passed; not applicable: rebuilt, faults, record, exit 0, 1741 s)
   l2p_engine_eco release: PASS (SIGNOFF PASS l2p_engine_eco: 32 passed; not applicable: rebuilt, faults, exit 0, 671 s)
   eco xor: PASS (661 s)
   eco floorplan: PASS (20 s)
   eco scan-shift: PASS (70 s)
   eco flat_timing: PASS (131 s)
   eco clock_report: PASS (10 s)
   eco views: PASS (241 s)
   eco antenna-strict: PASS (370 s)
   total: 7814 s
   release_build: every step passed

Both ``--record`` runs left ``runs/signoff.csv`` as it was, so every recorded
figure of both levels repeats the earlier build's to the last digit.

An earlier build of commit ae7902e made the same layout but stopped in the
patched top's sign-off, because its ECO build step did not synthesize the
changed RTL before the sign-off read it (``files.synth``). Commit aafe493
fixed the step order, and the patched top's sign-off steps then ran in that
build's folder with the same figures as below. The build of commit 1100198 is
the one that this record gives. Its commit also carries the bench's write
attempts to OCCUPANCY around a dropped fill and its check of the edge at
which ``be_fill_ready`` rises after reset, so the sign-off's bench ran them.

Duration
--------

The partition's build, the top's build, the ECO build and the patched top's
two sign-off runs lie on the critical path and took 7,784 of the 7,814 s.
The stage times, beside release 1.1's:

.. list-table::
   :header-rows: 1

   * - Step or stage
     - Release 1.2 build
     - Release 1.1 build
   * - Partition build
     - 780 s (detailed route 294, stricter antenna stage 258)
     - 2,261 s (stricter antenna stage 946)
   * - Top build
     - 4,152 s
     - 12,634 s
   * - Top placement with spares, clock tree, global route
     - 278, 171, 108 s
     - not recorded
   * - Top detailed route and its antenna repair
     - 1,878 s
     - about 4,800 s
   * - Top routed ECO (hold and antenna)
     - 694 s
     - not recorded
   * - Top stricter antenna stage
     - 855 s
     - 3,477 s
   * - Metal-only stage with GDS and parasitics
     - 440 s
     - not in 1.1
   * - Partition sign-off, ``--record`` / ``--release``
     - 311 / 251 s, side by side
     - 1,285 / 501 s, one after the other
   * - Top sign-off, ``--record`` / ``--release``
     - 1,741 / 671 s, one after the other (patched top)
     - 3,874 / 1,481 s (base top)
   * - Stricter antenna check of the final top GDS
     - 370 s (eight processes, beside the sign-off)
     - 1,982 s

The stricter deck in eight processes saves about 55 minutes (the top's stage
and the final check, the latter now off the critical path), and the
partition's two sign-off runs side by side about 20. Detailed routing took
31 minutes against about 80 in release 1.1 at the same thread count and with
the same result, since the layer digests are equal. That part comes from the
machine's load, not from a change of the flow: release 1.1's build ran beside
other work, this one beside two CI runs and a short proof. It should not be
counted on. The aim was 4 h 30 min.

Base equals release 1.1
-----------------------

``make eco-base-check`` compared the rebuilt GDS of both levels with the
layer digests recorded from the release 1.1 build, and the partition's views
with their recorded sums:

.. code-block:: text

   layout_digest: PASS, all 41 keys equal eco/release_1.1_l2p_engine.digest

The partition's layer digests, its GDS, LEF and Liberty of each corner are
equal too, and its sign-off figures in ``runs/signoff.csv`` are unchanged by
its ``--record`` run.

Sign-off of the patched top
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2p_engine`` 1.2 (patched)
     - ``l2p_engine`` 1.1
   * - Sign-off, ``--record``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks
   * - Sign-off, ``--release``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 31 checks
   * - ``frozen``: cells added, removed, resized, moved
     - 0, 0, 0, 0 (9 of 9 items)
     - not configured
   * - ``frozen``: nets routed again
     - 49
     - not configured
   * - Setup slack, slow corner
     - +0.578 ns
     - +0.569 ns
   * - Hold slack, slow / fast corner
     - +0.051 / +0.068 ns
     - +0.050 / +0.068 ns
   * - Static IR drop, VDD
     - 0.139%
     - 0.139%
   * - Power, workload, typical corner
     - 153.4 mW
     - 153.4 mW
   * - Standard-cell area
     - 1,033,575 um²
     - 1,033,575 um²
   * - Wire length
     - 5,019,129 um
     - 5,015,590 um
   * - Synthesized cells, registers
     - 55,288, 7,762
     - 55,023, 7,761
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Mutants (sign-off's draw)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

``equiv`` proves the patched layout's netlist against the changed RTL's
synthesized netlist and ``rtl`` against the changed RTL. The synthesized
cell count is the changed RTL's, so it differs from the layout's, which kept
release 1.1's cells.

Masks that differ
-----------------

The layer XOR of the patched GDS against the base's (``make eco-xor``, 661 s)
finds every one of the 14 base layers and the held layers TopMetal2 and
TopVia2 equal. The patch changed these routing layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Polygons, base / patched
     - Polygons that differ
   * - Metal1 (8/0)
     - 30,091,967 / 30,091,995
     - 30
   * - Via1 (19/0)
     - 11,622,876 / 11,622,904
     - 57
   * - Metal2 (10/0)
     - 14,089,289 / 14,089,560
     - 218
   * - Via2 (29/0)
     - 5,785,612 / 5,785,758
     - 255
   * - Metal3 (30/0)
     - 5,828,532 / 5,828,849
     - 188
   * - Via3 (49/0)
     - 2,945,576 / 2,945,630
     - 119
   * - Metal4 (50/0)
     - 806,071 / 806,193
     - 97
   * - Via4 (66/0)
     - 613,418 / 613,436
     - 69
   * - Metal5 (67/0)
     - 235,114 / 235,133
     - 34
   * - TopVia1 (125/0)
     - 104,650 / 104,648
     - 2
   * - TopMetal1 (126/0)
     - 52,358 / 52,355
     - 1 (67.4 um² removed, none added)

The patch's own wires stay below TopMetal1. One net of the base that the
stage routed again left TopMetal1 for lower layers, so TopMetal1 and TopVia1
lose one wire and its vias. The top cell's own 886 Metal1 shapes are equal.
The Metal1 that differs lies in the router's via cells: the patched top places
14 more Via1 vias (``VIA_Via1_YY`` 113,812 to 113,824, ``VIA_Via1_XY``
83,506 to 83,508), each with two Metal1 shapes, which are the 28 Metal1 and
28 Via1 polygons that the flat counts gain. No standard cell's Metal1
changed.

The patch
---------

The ECO stage joined 13 logic spares and one spare flop
(``eco/stray_fill_edits.tcl``) and routed 33 nets again, with no router
violation and no antenna fault, so no jumper was needed. The floorplan check
on the routed database counts 14 spares as used (12 of the response groups'
112, 2 of the router's 80; release 1.1: none used of 496) and every logic
cell still within 473.5 um of a free spare of each kind (92 of 92 items).

Sign-off's ``frozen`` check counts 49 nets routed again. ``make eco-net-diff``,
run in this build's folder after the build (a comparison of each net's connections and wires in the base's and the
patched top's DEF), gives the same 49: the patch's 13 new nets, the 13 nets of
the base that it joins to the spares, 7 tie nets that let go of spare inputs,
and 16 nets whose wires the detailed router moved beside the patch without a
change of connection. Three of the 16 are clock nets of the spine's tree
(``clknet_2_0_0_clk_spine_net_0`` to ``clknet_2_2_0_clk_spine_net_0``). The
``frozen`` check's clock_tree item passes with these wires moved, and flat
timing on the patched top puts the partition clock pins within 0.003 ns of the
base's and the skew at 0.344 against 0.343 ns.

.. code-block:: text

   nets: 57059 base, 57072 changed, 13 added, 0 removed
   nets of the base with other connections: 20
   nets of the base with other wires: 36
   nets added or with other wires: 49

Slack at the patched pins, flat over both levels (``make eco-flat``), slow
corner, beside the same pins of the base:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup, 1.2
     - Setup, 1.1
     - Hold slow / fast, 1.2
     - Hold slow / fast, 1.1
   * - ``store[0][8]``, ``store[1][8]``
     - +1.129, +1.140 ns
     - +2.169, +2.180 ns
     - +0.819 / +0.284, +0.802 / +0.279 ns
     - +0.819 / +0.284, +0.802 / +0.279 ns
   * - ``store[0][9]``, ``store[1][9]``
     - +1.269, +1.322 ns
     - +2.391, +2.439 ns
     - +0.823 / +0.284, +0.847 / +0.293 ns
     - +0.823 / +0.283, +0.846 / +0.293 ns
   * - ``store[0][39]``, ``store[1][39]``
     - +2.897, +2.895 ns
     - +3.335, +3.292 ns
     - +0.745 / +0.262, +0.774 / +0.270 ns
     - +0.745 / +0.262, +0.774 / +0.270 ns
   * - STRAY_FILL flop ``D``
     - +2.183 ns
     - not timed (tied)
     - +1.809 / +0.582 ns
     - not timed

Bits 8 and 9 lose about 1.1 ns to the spares' reach and keep more than
1.1 ns. Flat timing passes 20 of 20 (setup +0.410 ns, hold +0.051 / +0.056
ns; base +0.411, +0.050 / +0.055). The top's tightest hold, at the park
SRAM's ``A_DIN[17]``, is +0.050 ns at sign-off's slow corner in release 1.1
and +0.051 ns on the patched top, so the patch leaves it where it was.

Own checks on the patched top
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-verify`` and its bad input
     - The patched netlist equals the changed RTL's by register on random vectors; the base's fails with 7 differences, as it must
   * - Flat timing (``make eco-flat``)
     - 20 of 20, skew 0.344 / 0.155 ns
   * - Clock report (``make eco-clock-report``)
     - 4 of 4, IR sums 0.222% (VDD) and 0.167% (VSS) as in release 1.1
   * - Scan shift (``make eco-scan-shift``)
     - 47 of 47, 20 chains, 15,147 flops, the used spare flop in place
   * - Reset X check on the changed RTL
     - 36,640 samples of 24 control signals over 1,528 cycles, none unknown
   * - Floorplan check with the used spares (``make eco-floorplan``)
     - 92 of 92
   * - Stricter antenna deck on the patched GDS (``make eco-antenna-strict``)
     - no gate over a limit
   * - Hand-off views (``make views`` of the patched top)
     - MANIFEST "1100198 clean build/l2p_engine_eco+build/l2p_bank", 241 s

Pictures
--------

``make eco-picture``, run in this build's folder after the build, draws the
patch on the patched top: its 26
nets in red, widened by 1.5 um so that they show at the die's scale, and the
14 spares that it takes boxed in blue, over the partitions, the park SRAMs and
Metal5 drawn pale. The patch lies in the spine south of the die's middle,
over 583 by 761 um.

.. image:: l2p_engine_eco.png

.. image:: l2p_engine_eco_patch.png

Not checked here
----------------

``make eco-mutant-proof``, which proves the three mutants of the new logic
that ``make eco-mutants`` lists as equivalent, came after commit 1100198. It
runs in CI, not in this build. The trace checker alone does not catch a
STRAY_FILL set one edge early, because the edge at which a CONFIG executes
is not seen at the ports; the bench checks that edge on its own.
