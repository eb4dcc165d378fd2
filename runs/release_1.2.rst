Release 1.2 build
=================

Release 1.2 is release 1.1's layout with STRAY_FILL (OCCUPANCY bit 31) and
the revision 0x32 in ID, made in metal only at the top (plan, section
Functional change in metal only). The build ran ``make signoff`` in a fresh
clone of commit ae7902e with an empty ``build/``, on 15 cores, with at most
four steps side by side and every tool's thread count pinned. It rebuilt both
levels of release 1.1 from the frozen RTL and flow, showed them equal to
release 1.1, patched the routed top and signed off both levels.

One step order was wrong in that commit. The patched top's sign-off started
when the ECO build had ended, but nothing had synthesized the changed RTL yet
(``files.synth``), so its ``size``, ``equiv`` and ``gatesim`` checks stopped
with "there is no file build/l2p_engine_eco/1_synth.v"; ``eco verify``, which
ran beside it, made the file 32 s later. The same step's digest check on its
bad input also failed, because it still expected the patched layout to differ
on Metal1, which this patch leaves alone in the top cell. That run was
stopped, commit aafe493 adds ``eco-synth`` to the ECO build step and makes the
bad input's expectation any metal or via layer and no other, and
``scripts/release_build --only`` then ran the ECO build (up to date, 10 s),
``eco verify``, both sign-off runs of the patched top and the clock report
again in the same build folder. Nothing of the layout was made again. Release
1.2 is marked on commit aafe493.

.. code-block:: text

   l2p_bank build: PASS (991 s)
   l2p_bank release: PASS (SIGNOFF PASS l2p_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults, exit 0, 321 s)
   l2p_bank signoff: PASS (SIGNOFF PASS l2p_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0, 451 s)
   spare-trial: PASS (792 s)
   l2p_engine build: PASS (4874 s)
   base equals release 1.1: PASS (20 s)
   eco build: PASS (460 s)
   eco floorplan: PASS (21 s)
   eco scan-shift: PASS (70 s)
   eco flat_timing: PASS (160 s)
   eco views: PASS (260 s)
   eco antenna-strict: PASS (461 s)
   eco xor: PASS (782 s)
   --- after commit aafe493, same build folder
   eco build: PASS (10 s)
   eco verify: PASS (50 s)
   l2p_engine_eco signoff: PASS (SIGNOFF PASS l2p_engine_eco: 31 passed; not applicable: rebuilt, faults, record, exit 0, 1941 s)
   eco clock_report: PASS (10 s)
   l2p_engine_eco release: PASS (SIGNOFF PASS l2p_engine_eco: 32 passed; not applicable: rebuilt, faults, exit 0, 720 s)

The partition's steps, the floorplan checks, the scan shift of the partition
and the reset X checks passed as well (``check-floorplan``,
``check-floorplan-routed``, ``scan-shift-bank``, ``check-floorplan-engine``,
``xprop-reset``, 10 to 20 s each).

Duration
--------

The first run took 6,355 s from its start to the start of the patched top's
sign-off, and its last layout check ended at 7,137 s. The second run took
2,671 s. Had the first run synthesized the changed RTL in its ECO build
step (about 30 s), the whole build would have taken about 9,050 s (2 h 31 min),
against 5 h 38 min for release 1.1 and the aimed 4 h 30 min. The stage times,
beside release 1.1's:

.. list-table::
   :header-rows: 1

   * - Step or stage
     - Release 1.2 build
     - Release 1.1 build
   * - Partition build
     - 991 s (detailed route 365, stricter antenna stage 338)
     - 2,261 s (stricter antenna stage 946)
   * - Top build
     - 4,874 s
     - 12,634 s
   * - Top detailed route and its antenna repair
     - 2,175 s
     - about 4,800 s
   * - Top routed ECO (hold and antenna)
     - 755 s
     - not recorded
   * - Top stricter antenna stage
     - 915 s
     - 3,477 s
   * - Top placement, tree, global route
     - 297 + 109 + 216 + 170 s
     - not recorded
   * - Metal-only stage with GDS and parasitics
     - 460 s (``eco_metal`` 370)
     - not in 1.1
   * - Partition sign-off, ``--record`` / ``--release``
     - 451 / 321 s, side by side
     - 1,285 / 501 s, one after the other
   * - Top sign-off, ``--record`` / ``--release``
     - 1,941 / 720 s, one after the other (patched top)
     - 3,874 / 1,481 s (base top)
   * - Stricter antenna check of the final top GDS
     - 461 s (eight processes)
     - 1,982 s

The stricter deck in eight processes accounts for about 55 minutes of the
saving (the top's stage and the final check), and the partition's two
sign-off runs side by side for about 20. The rest, mostly in detailed
routing (36 against about 80 minutes at the same thread count and with the
same result, since the layer digests are equal), comes from the machine: the
release 1.1 build ran beside other work, and this one ran beside a CI run
only. That part is not a fix and should not be counted on.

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

The layer XOR of the patched GDS against the base's (``make eco-xor``, 772 s)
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
lose one wire and its vias. The top cell's own Metal1 shapes are equal (its
layer digest), so the 30 Metal1 polygons that differ in the flat XOR lie in
cells that the top references, which this record has not traced further.

The patch
---------

The ECO stage joined 13 logic spares and one spare flop
(``eco/stray_fill_edits.tcl``) and routed 33 nets again, with no router
violation and no antenna fault, so no jumper was needed. The floorplan check
on the routed database counts 14 spares as used (12 of the response groups'
112, 2 of the router's 80; release 1.1: none used of 496) and every logic
cell still within 473.5 um of a free spare of each kind (92 of 92 items).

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
     - MANIFEST "ae7902e clean build/l2p_engine_eco+build/l2p_bank"

Not done
--------

``make signoff`` of commit aafe493 has not run from an empty folder in one
piece: its layout steps ran at ae7902e, whose scripts differ from aafe493's
only in the two lines named above, and the patched top's sign-off steps ran
at aafe493 in the same folder. The views' MANIFEST names ae7902e for that
reason.
