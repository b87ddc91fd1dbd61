ECO 2, LINES_OUT across io and mesh resets
==========================================

ECO 2 changes release 2.0's routed layout (the layout ``eco`` of commit
8dce5c3, released as d51f90c) in metal alone, as its plan says (LINES_OUT
across io and mesh resets). The stage ``make eco2-layout`` reads release
2.0's database and writes ``build/eco2/route/8_eco2``. No cell was added,
removed, moved, turned or resized, fill and spares included.

Logic difference
----------------

``make eco2-patch`` synthesized the patched RTL with the frozen script
(47,890 cells, 11,360 registers, the same register count as release 1.1)
and ran ``scripts/eco_rewire.py`` on release 2.0's routed DEF and that
netlist. From ``build/eco2/patch/report.txt``:

.. code-block:: text

   routed layout: 62978 cells, 65854 nets; new netlist: 47890 cells
   32 endpoints of the layout change their function
   127 nets in the cone of the changed endpoints, 88 nets of the layout match nets of the new cones
   3 single rewirings make their endpoints match
   net _040223_ (driver _076618_, 2 loads) takes _008924_, the new netlist's _008908_; 32 changed endpoints, 31.1 um
   1 rewirings, 2 pins moved, 0 spare inverters used

The 32 endpoints are the D inputs of ``u_io_tx.count[15:0]`` and
``u_io_tx.count_gray[15:0]``. ``_040223_`` is the AND of the QN outputs of
``u_io_rst.hold[1]`` and ``u_buf_rst.hold[1]``, and ``_008924_`` is the QN
output of ``u_io_count_rst.hold[1]``. The two other rewirings that the
script found move the 45 loads of the clear's inverter instead, and cost
more pins.

Changes to the layout
---------------------

From the stage's log (``build/eco2/route/8_eco2.log``):

.. code-block:: text

   eco2: _076619_/C moved from _040223_ to _008924_
   eco2: _076623_/A moved from _040223_ to _008924_
   eco2: u_regs.u_sync_mesh_on_b.stage\[0\]$_DFF_P_ off chain 2, its scan pins on spare_mesh_07_tie_2 14.6 um away, u_regs.u_sync_io_on_b.stage\[0\]$_DFF_P_ now on _011132_
   eco2: u_regs.u_sync_io_on_b.stage\[0\]$_DFF_P_ off chain 2, its scan pins on spare_io_03_tie_2 12.4 um away, u_regs.u_sync_io_on_b.stage\[1\]$_DFF_P_ now on _011132_
   eco2: 9 nets to route again: _008924_ _011132_ _011133_ _011134_ _040223_ scan_en_net_0_117 scan_en_net_0_77 spare_io_03_tie_2 spare_mesh_07_tie_2
   eco2: 0 violations left by the router
   eco2: no cell added, removed, moved or resized

.. image:: eco2-nets.png

The picture (``make eco2-pictures``) shows the nine touched nets and the
cells on them among the macros: the count's clear in the south-west, at
the completion sender, and chain 2's hop and tie nets west of the second
crossing pair, at the register file.

Spares
------

.. list-table::
   :header-rows: 1

   * - spare
     - kind
     - new function
   * - ``spare_mesh_07_tie_2`` (tie cell ``spare_mesh_07_tielo_2``)
     - TIELOx1
     - also holds SE and SI of ``u_regs.u_sync_mesh_on_b.stage[0]`` low (6 loads)
   * - ``spare_io_03_tie_2`` (tie cell ``spare_io_03_tielo_2``)
     - TIELOx1
     - also holds SE and SI of ``u_regs.u_sync_io_on_b.stage[0]`` low (6 loads)

No spare gate or flop was used. All 774 spare cells (mesh 612, io 126, reg
36) stay tied low and unused for the next ECO, and ``check-floorplan``
still finds every spare input tied low.

Nets and layers
---------------

Nine nets were routed again, on M2 to M4. Their old wires reached M5 on
two chain nets, so M1 to M5 and V1 to V4 change. V5, M6 to M9 and V6 to V9
keep their masks, which the sign-off's ``frozen`` check holds.

A first trial let the router work on every net. Its last iterations moved
three vias on V5 to V7 of the clock port nets ``clk_io_g4_wire9714``,
``net8020`` and ``tclk_reg_wire9718`` and rerouted ``net8844``, so 13 nets
changed and ``frozen`` failed on V5, M6, V6 and M7:

.. code-block:: text

   FAIL  frozen       11 of 15 items passed, 513 s
           fail layer/V5: 3 changes: clk_io_g4_wire9714 (VIA56 new at 87.132 11.536), net8020 (VIA56 new at 86.508 12.944), tclk_reg_wire9718 (VIA56 new at 31.932 30.672)

The stage now marks every other routed net FIXED for the detailed route and
puts it back after, and exactly the nine nets change.

Before and after
----------------

Release 2.0's figures are those of its record run (commit 8dce5c3), release
2.1's those of the whole sign-off with ``--record`` on the ECO's layout
(commit 974b38d) and of ``make eco2-checks``. The two io_out_ready rows
come from ``scripts/io_out_ready_paths.tcl`` on each run's sign-off
database and SS parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup, FULL at SS, TT, FF (ps)
     - +14.01, +138.95, +202.54
     - +14.01, +138.95, +202.54
   * - setup, HALF and SHIFT at SS (ps)
     - +358.74
     - +358.74
   * - hold, FULL at SS, TT, FF (ps)
     - +27.14, +19.07, +11.44
     - +27.14, +19.07, +11.44
   * - hold, HALF at SS, TT, FF (ps)
     - +28.32, +20.10, +11.44
     - +28.32, +20.10, +11.44
   * - hold, SHIFT at SS, TT, FF (ps)
     - +33.47, +20.15, +12.58
     - +33.24, +20.15, +12.58
   * - ``io_out_ready`` to ``u_ob_xbuf.read_poisoned``, FULL at SS (ps)
     - +14.01
     - +14.01
   * - ``io_out_ready`` to ``u_io_tx.count_gray[3]``, FULL at SS (ps)
     - +48.32
     - +48.09
   * - hold cells (macro, port, scan, register, other)
     - 6,582 (2,407, 2,731, 571, 432, 441)
     - 6,582, the same cells
   * - static IR drop, VSS and VDD
     - 1.91%, 1.30%
     - 1.91%, 1.30%
   * - power on the workload, FULL at TT
     - 250.74 mW
     - 250.74 mW
   * - wire length
     - 627,782 um
     - 627,769 um
   * - scan chain 2
     - 384 flops
     - 382 flops
   * - branch coverage
     - 98.0%
     - 98.9%
   * - mutants caught
     - 30 of 30, 18 of 20 in control
     - 30 of 30, 18 of 20 in control (survivors 99 and 102)

The only slack that moved is hold in SHIFT at SS, by 0.2 ps, on a scan hop
from ``scan_in[4]``, and the count's setup path lost 0.23 ps to the new
wire of its clear. The ``frozen`` check of the same run read 0 changes in
the base layers, clock tree, ports, pins, pin order, outline and each of
V5 to V9, with 0 cells added, removed, moved or resized and 9 nets
rerouted.

Checks of the ECO
-----------------

``make eco2-checks`` ran every project check on the ECO's layout and netlist
(commit 974b38d), with the hand-off views of ``make eco2-handoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - PASS on the ECO's routed netlist with the new chain list: 300 of 300
       bits on each of the 16 chains, chain 2 at 382 flops
   * - ``switch-sim``
     - PASS: 100 round trips, 2,593 snoops, 791 RspFwd
   * - ``check-floorplan`` (with the scan rule)
     - every item passed: 16 chains, reg 382 flops, 2 scan flops off the
       chains with SE and SI tied low, none of 109 first stages on a chain,
       774 spares tied low
   * - ``eco2-scan-rule-fault``
     - the scan rule fails on release 2.0's layout, as it must:
       ``FAIL synchroniser first stages off the chains: 2 on a chain``
   * - ``clock-report``
     - 0 misses of 350 ps insertion and 80 ps skew
   * - ``hold-cells``, ``macro-hold-cells``
     - 6,582 and 2,395, as release 2.0
   * - ``handoff-sdc-compare``, ``handoff-arcs``
     - 0 differences in 42 rows; 0 failures on 2,659 pins
   * - ``eco2-xcheck``, ``eco2-xcheck-netlist``
     - PASS on the patched RTL and on the ECO's routed netlist

Before the scan flops off the chains were accepted with SE and SI tied low,
``check-floorplan`` failed on the ECO's layout with ``FAIL scan chains: 2
scan flops are on no chain``, which is the check's own fault case for that
rule.

The bench patch was written from the interface by an engineer who had not
written the RTL patch. ``make eco2-bench`` passed its twelve runs on the
patched RTL. On release 1.1's RTL the same bench fails both new runs:

.. code-block:: text

   ERROR 81630.421 ns: LINES_OUT reads 65536, expected 65484 to 65484 (65484 completion beats sent)
   81660.411 ns: io and mesh reset 1: io side's count 65484 at the overlap, 52 below the wrap, then LINES_OUT 65536 and POISONED 36
   ERROR 81660.411 ns: io and mesh reset 1: LINES_OUT reads 65536 after overlapping io and mesh resets, expected 65484

Only the first overlap of each run was shown failing on release 1.1's RTL
(io first in ``io_reset``, mesh first in ``mesh_reg_reset``); the later
overlaps fail there through the error that the first one left. A reset
during a mode change was not tested.
