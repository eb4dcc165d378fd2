l2p_engine clock balance and port hold
======================================

Partition clock pins
--------------------

In release 1.0 the western partitions' clock pins arrived 0.14 to 0.20 ns
before the eastern ones at the slow corner. The top's clock tree is built by
hand to the partitions: a trunk up the spine to a branch point, then four
branches of four ``sg13g2_buf_8`` each, one to each partition's clock pin. The
branch point lay just east of the park SRAM column, 201 um from the western
pins and 1,104 um from the eastern ones. With the same buffers on every
branch, each eastern stage drove 380 um of wire and each western one 154 um,
so the western pins came early.

The branch point now lies midway between the pins, across and in height
(1,655.5 um, 879.1 um), so all four branches run 1,068 um with the same
buffers. The western branches cross the SRAM column on their last stage, over
the SRAMs' halo. The SRAM branch, which started at the old branch point, now
reaches the SRAMs' leaf buffers through one more buffer east of the gap
between the SRAMs, and the clock tree stage still delays the SRAMs to 0.3 ns
ahead of the spine's flops.

.. list-table::
   :header-rows: 1

   * - Clock tree stage, slow corner
     - Release 1.0 flow, rebuilt
     - Branch point midway, same placement
     - Release 1.1 flow with spares
   * - Partition sinks (pin plus 1.486 ns)
     - 3.512, 3.753, 3.533, 3.777 ns
     - 3.841, 3.844, 3.851, 3.843 ns
     - 3.850, 3.847, 3.852, 3.852 ns
   * - Spread between the four pins
     - 0.265 ns
     - 0.010 ns
     - 0.005 ns
   * - Flops of the top, insertion
     - 3.438 to 3.708 ns
     - 3.660 to 3.930 ns
     - 3.677 to 3.903 ns
   * - Skew with the partitions
     - 0.339 ns
     - 0.271 ns
     - 0.226 ns

The figures are those the clock tree stage reports on placement parasitics.
The insertion grew by about 0.22 ns, because the longer trunk and branches
delay every sink alike, and it stays well under the limit of 5.1 ns.

The top with spares and the new branch point was routed and extracted
(build ``l2p_dev/l2p_engine``, flow of commit 95df55e, without the stricter
antenna stage and the port hold step). Its final report and flat timing over
both levels (``scripts/flat_timing``, 20 of 20 items) give:

.. list-table::
   :header-rows: 1

   * - Routed and extracted
     - Release 1.0
     - Release 1.1 flow
   * - Partition clock pins, slow, flat
     - western 0.14 to 0.20 ns early
     - 2.100 to 2.132 ns, within 0.032 ns
   * - Partition sinks, slow, top's final report
     - spread 0.198 ns
     - 3.599 to 3.630 ns, spread 0.031 ns
   * - Skew over the flops of both levels, slow / fast
     - 0.466 / 0.203 ns
     - 0.364 / 0.150 ns
   * - Insertion over the flops of both levels, slow
     - 3.127 to 3.593 ns
     - 3.406 to 3.769 ns (limit 5.1 ns)
   * - Partition insertion, flat against published, slow / fast
     - 1.538 against 1.486 / 0.667 against 0.653 ns
     - 1.542 against 1.493 / 0.670 against 0.658 ns
   * - Setup, slow, top's final report / flat
     - +0.557 / +0.557 ns
     - +0.557 / +0.392 ns
   * - Hold, fast, top's final report / flat
     - +0.029 (sign-off) / +0.015 ns
     - +0.075 / +0.049 ns

Flat setup is now 0.165 ns below the top's own figure, on the path from the
port ``host_rsp_ready`` into a response queue counter. Its input budget counts
from the reference register, whose late arrival in flat timing (3.927 ns)
includes the partitions' flops in the mean, as with port hold below. The
global-route figures of this build were +0.054 ns setup and +0.119 ns fast
hold after repair, against +0.558 ns and -0.003 ns extracted before the
routed ECO, which then repaired the one hold miss.

Port hold
---------

Release 1.0 signed off the top with +0.029 ns of hold at the fast corner, and
flat timing over both levels read +0.015 ns, both on the path from the scan
input ``scan_in[18]`` through its port buffer to
``u_rsp_merge.port_valid[1]``. The path has two cells, and its capture flop
is clocked 0.13 ns after the register that the port budgets count from.

The port budgets count from the register nearest the mean clock arrival over
the registers of the session, at its early arrival for ``-min``. That
register differs between sessions. On the release 1.0 top rebuilt at the
start of this work (routed database before the ECO, the flow's extraction),
the same path read:

.. list-table::
   :header-rows: 1

   * - Session
     - Mean arrival, fast
     - Reference, early arrival
     - Hold slack
   * - Flow, both corners loaded, function constraints with ``scan_en`` free
     - one register for both corners
     - not reported
     - +0.059 ns
   * - Top alone, fast corner, shift constraints, partitions by their views
     - 1.407 ns
     - 1.335 ns
     - +0.021 ns
   * - Flat, fast corner, shift constraints, both levels' netlists
     - 1.426 ns
     - 1.330 ns
     - +0.015 ns

Flat timing takes the partitions' 7,276 flops into the mean, which moves the
reference register, and the flow's session picks one register for both
corners where sign-off picks one at each. The routed ECO repaired hold with a
margin of 0.05 ns in the flow's view, so the port path never came up for
repair.

The top's ECO now checks the paths from the input ports on their own and
repairs them with a margin of their own, with every path from a register, a
partition or an SRAM set false for hold meanwhile, so that only the port paths
get delay cells. Both tries below ran the top's ECO, antenna and final stages,
extraction and flat timing on a copy of the routed top with spares and the
new branch point (build ``l2p_dev3/l2p_engine``, from its ``5_route.odb``).

.. list-table::
   :header-rows: 1

   * - Port hold step
     - Hold cells of the ECO
     - Top, final report: setup / fast hold
     - Flat: setup / fast hold
     - Flat: worst hold from an input port, shift, fast
   * - none (the build of the table above)
     - not counted
     - +0.557 / +0.075 ns
     - +0.392 / +0.049 ns
     - not measured
   * - 0.15 ns, no setup margin
     - 4 + 19
     - +0.107 / +0.074 ns
     - **-0.060** / +0.049 ns
     - not measured
   * - 0.1 ns, 0.2 ns of setup kept
     - 4 + 0
     - +0.557 / +0.075 ns
     - +0.392 / +0.049 ns
     - +0.18 ns

The first try put a 0.6 ns ``sg13g2_dlygate4sd3_1`` on ``host_req_valid``
paths, whose setup the flow saw at +0.107 ns and flat timing, with its later
reference register, at -0.060 ns. The flow now repairs port hold to 0.1 ns and
keeps 0.2 ns of setup on every path it repairs. On this build the ECO's
general hold repair (0.05 ns, four cells) had already lifted the one port path
under 0.1 ns, so the port step found nothing to do, and every path from an
input port keeps +0.18 ns of hold in flat timing at the fast corner. The flat
hold of +0.049 ns is on the output port ``rel_rsp_data[38]``, whose budget
counts from the same reference register.

The top with spares and the new branch point (before the port hold step)
signed off with ``SIGNOFF PASS`` (31 checks, build ``l2p_dev/l2p_engine``):
setup +0.576 ns, hold +0.067 ns (+0.080 ns at the fast corner), IR drop
0.121%, 153.4 mW, every recorded figure within 2% of release 1.0.
