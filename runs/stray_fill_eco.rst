STRAY_FILL in metal only, trial on the release 1.1 build
========================================================

Release 1.2 adds STRAY_FILL and the revision in ID (Interface of l2p_engine,
section Registers) to the top in metal only. Before a release build, the
change was made with the ``eco-*`` targets on the databases of the release 1.1
build of commit a08ed31 (its ``build/l2p_engine`` and ``build/l2p_bank``
taken as the base), so that the patch, the layout stage and the sign-off of
the patched top could be tried at full size. Four patches were made in turn.
This record gives what each showed. The plan's section Functional change in
metal only describes the method.

The change by register
----------------------

``make eco-diff`` on the base's synthesized netlist and that of the changed
RTL:

.. code-block:: text

   eco_diff: 28 old and 29 new flops matched by function in 2 rounds
   eco_diff: 1 registers added, 0 removed, 6 changed, 0 output ports changed, 18 s
   added u_config.stray_fill instance u_config.stray_fill$_SDFFE_PN0P_ cone 100 gates, 14 with a function that the old netlist lacks
   changed u_rsp_merge.g_port[0].u_local.store[0][39] ... cone 142 gates, 18 with a function that the old netlist lacks

The six changed registers are bits 8, 9 and 39 of the host port's two local
response words. The base compared with itself gives no difference
(``make eco-diff-bad``).

Patches
-------

.. list-table::
   :header-rows: 1

   * - Patch
     - Spares
     - What it showed
   * - 1
     - 18 gates, 1 flop
     - Routed clean, but the patched netlist's STRAY_FILL flop matched no
       register of the changed RTL's netlist (``eco_diff`` on the routed
       netlist). The anchor ``local_room`` had been written as the local
       queue's count below 2, where the RTL's room is a count other than 2,
       which differs only in the unreachable count 3. The anchor was
       corrected, and ``make eco-precheck`` now checks the patch's function on
       the changed netlist before any routing.
   * - 2
     - 18 gates (10 of them inverters), 1 flop
     - Routed clean in 17.5 minutes. Its sign-off passed equivalence, the RTL
       comparison and ``frozen`` (9 of 9), and failed ``electrical`` on two
       nets that the patch took past the library's fanout of 8 (the
       registered reset and one CONFIG decode net, 9 loads each). Its LVS
       gave an error because the partition's own sign-off run was not in
       ``build/signoff``, which the release build provides. The run was
       stopped before its DRC ended.
   * - 3
     - 13 gates, 1 flop
     - Each patch input takes a net with room under the fanout limit, and an
       inverter on a patch input is replaced by an existing net of the
       opposite value. The routed patch had one antenna fault, on the local
       queue's room net (cumulative ratio 299.65 against 200 on Metal4), which
       one round of jumpers from ``repair_antennas -jumper_only`` mended with
       no cell added. Sign-off: SIGNOFF FAIL, with 29 checks passed and
       equivalence and the RTL comparison failed (below).
   * - 4
     - 13 gates, 1 flop
     - A value's nets are taken only from one buffer and inverter tree. It
       routed clean in one round with no antenna fault, and its sign-off
       passes equivalence (6 of 6, the STRAY_FILL flop paired with
       ``u_config.stray_fill``), the RTL comparison (6 of 6), ``frozen``,
       ``electrical`` and every other check that had ended when this record
       was written; DRC was still running (below).

Patch 3's failure
-----------------

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1945 s
        fail registers: 2 of 7761 registers' next states differ from the synthesised netlist: u_rsp_merge.g_port[0].u_local.store[0][39], u_rsp_merge.g_port[0].u_local.store[1][39]
        note: 1 registers of the synthesised netlist have no partner: u_config.stray_fill
        note: 1 registers of the final netlist have no partner: spare_response3_flop_0
   FAIL  rtl          4 of 6 items passed, 2482 s
        fail registers: 1252 of 8027 registers' next states differ from the RTL: u_router.unresolved[0][0], ...
   SIGNOFF FAIL l2p_engine_eco (not signed off): 29 passed; failed: equiv, rtl

The STRAY_FILL flop found no partner, so its output counts as free and the
two response bits that read it differ. Its ``D`` took the inverted reset from
net ``_37396_``, an ``o21ai`` of the router that equalled the inverted
registered reset on all 16,384 and 65,536 random vectors of the patch's own
checks, but is not the same function in every state. Sign-off's proof holds
every state, so it did not pair the flop. Patch 2, which inverted the reset
with a spare, passed both checks. Why the RTL comparison also lists 1,252
other registers was not worked out. The same comparison passed on patch 2,
with the same RTL, and patch 4 will show whether it follows the flop.

Patch 4 therefore takes, for each value, only the nets of the largest buffer
and inverter tree that has it, so that a net of other logic that merely
matched on the vectors is never joined, and drops an inverter only where the
opposite net hangs from the same tree. Its ``D`` takes the reset from an
inverter of the reset tree. With the flop paired, the RTL comparison passed
too, so its 1,252 other registers followed from the unpaired flop.

Patch 4
-------

Its sign-off (``signoff/l2p_engine_eco.toml`` with ``--record``) had passed
28 checks when this record was written, among them ``equiv``, ``rtl``,
``frozen`` (9 of 9), ``electrical`` (19 of 19), ``slack``, ``bench``,
``coverage``, ``mutants`` and ``gatesim``; its DRC, which took 97 minutes on
patch 3 with the machine loaded, had not ended, so it is not signed off yet.
Its own checks: ``eco-verify`` passes, the floorplan check 92 of 92 (18 used
spares now, none from the miss groups), the scan shift 47 of 47, flat timing
20 of 20 (setup +0.410 ns, hold +0.051 / +0.056 ns). Setup at the patched
pins, slow corner: bits 8 +1.129 / +1.140 ns, bits 9 +1.269 / +1.322 ns,
bits 39 +2.897 / +2.895 ns, the STRAY_FILL flop +2.183 ns, with hold at the
flop +1.809 / +0.582 ns. Its layer XOR and stricter antenna check were
running.

Patch 3, other results
----------------------

Every other check of the sign-off passed, among them ``frozen`` with no cell
added, removed, resized or moved and 46 nets routed again, ``electrical`` 19
of 19, ``slack`` 30 of 30, DRC, LVS (the partition taken from its release 1.1
sign-off) and ``levels``. Its figures beside release 1.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Patch 3
     - Release 1.1
   * - Setup slack, slow
     - +0.571 ns
     - +0.569 ns
   * - Hold slack, slow / fast
     - +0.050 / +0.068 ns
     - +0.050 / +0.068 ns
   * - Static IR drop
     - 0.139%
     - 0.139%
   * - Power, typical
     - 153.4 mW
     - 153.4 mW
   * - Cell area
     - 1,033,575 um²
     - 1,033,575 um²

The project's own checks on patch 3: ``make eco-verify`` (the patched netlist
against the changed RTL's netlist, by random simulation) passes; the floorplan
check passes 92 of 92, with 19 of the top's 496 spares used (16 in the response
groups, 2 in the router's, 1 in the miss table's) and every logic cell within
473.5 um of a free spare of each kind; the scan shift passes 47 of 47 through
all 20 chains and 15,147 flops, the used spare flop among them; flat timing
passes 20 of 20 (setup +0.409 ns, hold +0.050 / +0.055 ns, release 1.1:
+0.411, +0.050 / +0.055); the stricter antenna deck finds no gate over 200 on
the patched GDS. The layer XOR against the base's GDS took 33 minutes:

.. code-block:: text

   pass  base layer Activ.drawing 1/0: 18124424 and 18124424 polygons, 0 differ
   pass  held layer TopMetal2.drawing 134/0: 5616 and 5616 polygons, 0 differ
   pass  routing layer Metal2.drawing 10/0: 14089289 and 14089513 polygons, 192 differ (55.985 um2 removed, 213.356 um2 added)
   pass  routing layer Metal4.drawing 50/0: 806071 and 806176 polygons, 72 differ (276.891 um2 removed, 532.829 um2 added)
   pass  routing layer TopMetal1.drawing 126/0: 52358 and 52355 polygons, 1 differ (67.437 um2 removed, 0.000 um2 added)
   gds_xor: PASS, 45 checks

Every base layer, TopVia2 and TopMetal2 are equal. Metal1 to Metal5, Via1 to
Via4, TopVia1 and TopMetal1 differ, the last two because one rerouted net of
the base left TopMetal1 for lower layers. The slack at the patched pins
(``flat/pins.txt``), slow corner, setup:

.. list-table::
   :header-rows: 1

   * - Pin
     - Patch 3
     - Release 1.1
   * - ``store[0..1][8]``
     - +1.124 / +1.136 ns
     - +2.169 / +2.180 ns
   * - ``store[0..1][9]``
     - +1.269 / +1.322 ns
     - +2.391 / +2.439 ns
   * - ``store[0..1][39]``
     - +2.908 / +2.906 ns
     - +3.335 / +3.292 ns
   * - STRAY_FILL flop ``D``
     - +2.175 ns
     - not timed (tied)

The response bits lose about 1.0 ns, which leaves more than 1.1 ns. Hold at
these pins is as in release 1.1 to within 0.01 ns at both corners, and the
flop's ``D`` has +1.595 / +0.527 ns of hold (slow / fast). Hold at the park
SRAM inputs, the top's tightest, stays at +0.050 ns.

Not done
--------

The release 1.2 build from a fresh clone, which makes the base from the
committed files and shows it equal to release 1.1 before patching, has not
been run. A rebuild of the base in another clone of commit a08ed31 gave a
partition equal to release 1.1 in every layer digest and view, and a top
equal in cells, places and connections at global routing; its top had not
finished detailed routing when this record was written.

The release 1.2 build has since been run (record `release 1.2 build
<release_1.2.rst>`_). It made patch 4 again from the rebuilt base, and the
patched top's sign-off passed there, DRC included.
