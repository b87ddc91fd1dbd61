Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at SS with 5% OCV and the specification's uncertainty, in FULL,
on the mesh and io clocks, with ideal clocks before the tree. TNS is the sum
of negative setup slack over both FULL clocks. Overflow is the global routing
estimate after placement. The records beside this file give the cause and fix
of each.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS mesh / io (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - ``first-synthesis``
     - 1d30fc5
     - synthesis
     - +1 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 53,991
     - 8,644
   * - ``first-placement``
     - 1d30fc5
     - placement
     - +60.2 / +66.0
     - 0
     - not run
     - 0 (1 gcell at 122%)
     - not run
     - 53,967 (synthesis)
     - not recorded
   * - ``outbound-header``
     - ca175e2
     - synthesis
     - +1 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 47,264
     - 6,878
   * - ``scan-ports-lvt``
     - 88b8bda
     - placement
     - +51.7 / +54.8
     - 0
     - not run
     - 2 tracks on 2 edges
     - not run
     - 52,225 (placed)
     - 7,686 (floorplan)
   * - ``clock-tree-and-route`` (channel leaf buffers)
     - 1d30fc5
     - routing
     - +18.9 (SS, propagated)
     - 0
     - +5.3 (FF)
     - 0
     - 18
     - not recorded
     - not recorded
   * - ``clock-tree-and-route`` (last, 10 ps hold margin)
     - d0ee189
     - routing and GDS
     - +12.3 (sign-off, SS)
     - 0
     - +1.8 (sign-off, SHIFT at FF)
     - 0
     - 0
     - 10,088 hold cells added
     - not recorded
   * - ``ports`` (every data port buffered)
     - ca175e2 (flow c7a79b5)
     - routing, GDS, whole sign-off
     - +15.9 (sign-off, SS)
     - 0
     - +0.002 (sign-off, SHIFT at FF)
     - 0
     - 231 (M7.W.2)
     - 61,472; 7,490 hold cells
     - 8,889 (sign-off)
   * - ``ports-m7`` (supply stacks of two cut columns, M9 at 5.4 um)
     - ca175e2 (flow a42cce5)
     - routing, GDS, whole sign-off stopped before the timing audit
     - +3.9 (sign-off, SS)
     - 0
     - -3.1 (sign-off, SHIFT at FF, 6 endpoints)
     - 0
     - 0
     - 61,284; 7,672 hold cells
     - not recorded
   * - ``eco`` (hold and slew ECO on ``ports-m7``)
     - ca175e2 (flow 3a555ef, run at a3e68ab)
     - ECO, GDS, whole sign-off: SIGNOFF PASS
     - +3.1 (sign-off, SS)
     - 0
     - +10.0 (sign-off, FULL at FF)
     - 0 (incremental)
     - 0
     - 65,542; 10,471 hold cells
     - 9,074 (sign-off)
   * - ``eco`` (chains ordered by clock leaf, margins from the flow's gap to
       sign-off, ports buffered again in the ECO)
     - ca175e2 (flow 7ecefa0, release run)
     - ECO, GDS, hand-off views, whole sign-off: SIGNOFF PASS
     - +26.7 (sign-off, SS)
     - 0
     - +11.0 (sign-off, FULL at FF)
     - 0 (incremental)
     - 0
     - 62,086; 6,880 hold cells
     - 8,836 (sign-off)

   * - ``8_eco1`` (ECO 1, the poisoned completion log, on release 1.0's
       layout)
     - ECO 1 patch (release 1.0's RTL ca175e2 patched; flow 926d634)
     - ECO, GDS, hand-off views, whole sign-off: SIGNOFF PASS
     - +24.5 (sign-off, SS)
     - 0
     - +6.7 (sign-off, FULL at FF)
     - 0 (incremental)
     - 0
     - 62,742; 656 cells added by the ECO
     - 8,928 (sign-off)

   * - ``compact-A`` (release 2.0's outline, rows with a west edge
       channel)
     - ECO 1 patch (flow 911d8f6)
     - placement
     - +104.5 / +72.4
     - 0
     - not run
     - 0 (1.5% of the die over 100%, tightest 117%)
     - not run
     - 56,001 (placed)
     - not recorded
   * - ``compact-B`` (byte-enable macro stacked on a header macro)
     - ECO 1 patch (flow of trial B, not kept)
     - placement
     - +42.2 / +70.0
     - 0
     - not run
     - 0 (2.1% over 100%, tightest 119%)
     - not run
     - 56,048 (placed)
     - not recorded
   * - ``compact-C`` (A with a lower io band)
     - ECO 1 patch (flow of trial C, not kept)
     - placement
     - +38.4 / +68.0
     - 0
     - not run
     - 0 (1.5% over 100%, tightest 117%)
     - not run
     - 55,602 (placed)
     - not recorded

   * - ``compact`` (release 2.0: trial A's floorplan, the macro clock
       feed of trial T2, the ECO's marker reroute)
     - ECO 1 patch (flow 8dce5c3)
     - ECO, GDS, hand-off views, whole sign-off: SIGNOFF PASS
     - +14.0 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FULL at FF)
     - 0 after the tree (12 markers after routing, 0 after the ECO)
     - 0
     - 62,954; 6,582 hold cells, 774 spares
     - 8,997 (sign-off)

   * - ``eco2-trial`` (ECO 2 with the router free on every net)
     - ECO 2 patch (flow 7ed2784)
     - metal-only ECO, part of a sign-off: ``frozen`` failed
     - +18.2 (flow)
     - 0
     - +14.0 (flow, FF)
     - not run
     - 0
     - 62,954, unchanged; 13 nets rerouted
     - 8,997

   * - ``eco2`` (release 2.1: other nets held while routing)
     - ECO 2 patch (flow 974b38d)
     - metal-only ECO, GDS, hand-off views, whole sign-off: SIGNOFF PASS
     - +14.0 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FULL at FF)
     - not run
     - 0
     - 62,954, unchanged; 9 nets rerouted
     - 8,997 (sign-off)

   * - ``fast-a1-first`` (release 3.0, attempt 1: release 2.0's flow at 1.0 ns with setup aims of 40, 20 and 10 ps)
     - release 2.1's patched RTL (flow 8609d5e)
     - ECO stage and GDS; sign-off ``slack`` and ``electrical`` only
     - +89.4 / +96.3 at placement; +26.7 (sign-off, SS)
     - 0
     - +11.6 (sign-off, FULL at FF)
     - 20 tracks on 18 edges after repair, none short
     - 0 after the ECO
     - 48,188 synthesized; 2,716 hold cells behind the tree
     - not recorded

   * - ``fast-a1`` (release 3.0: attempt 1 again with the scan rule kept in the stitch)
     - release 2.1's patched RTL (flow 3245a22)
     - ECO stage, GDS, hand-off views, whole sign-off
     - +111.0 / +75.7 at placement; see the release record after routing
     - 0
     - see the release record
     - 21 tracks on 19 edges after repair, none short
     - 0 after the ECO
     - 64,820 on the routed netlist; 3,396 hold cells behind the tree
     - see the release record

   * - ``fast-mended`` (release 3.1: release 3.0's RTL with six faults mended; tree leaves aimed at 30 ps, ``tclk`` port wires whole)
     - 52625c3 (flow f6bb97f)
     - ECO stage and GDS; no sign-off
     - +124.0 / +71.6 at placement; +29.6 after the ECO (flow, SS)
     - 0
     - +14.4 (flow, FF)
     - 33 tracks on 28 edges after repair, none short
     - 0 after the ECO
     - 60,058 after placement
     - 8,187 synthesized
   * - ``fast-snoop-mend`` (release 3.1: as ``fast-mended``, with the seventh mend; two ECO rounds with slew repair after hold)
     - 34e3861 (sign-off beecd19)
     - ECO, GDS, hand-off views, whole sign-off: SIGNOFF PASS, 28 checks passed (at 015edc5 the timing audits timed out at patience 3)
     - +26.8 after the ECO (flow, SS); +20.2 (sign-off, SS)
     - 0
     - +14.5 (flow, FF); +10.2 (sign-off, FF)
     - not recorded
     - 0 after the ECO
     - 60,406 after placement
     - 8,187.7 in the floorplan's count

The routed rows from ``ports`` to the first ``eco`` are recorded in
``first-signoff.rst``, and the last in the records "Hold cells by class,
flow against sign-off, and the thinnest setup path" and "Release 1.0", with
each sign-off miss, its cause and its fix. The ECO's row is recorded in
"ECO 1, poisoned completion log" and "Release 1.1". ``signoff.csv`` holds
the main figures of the last whole run of each configuration (``ioc``,
``ioc_eco1``, ``ioc_compact``, ``ioc_eco2`` and ``ioc_fast``), written by ``signoff run
--record``. The compact rows are recorded in "Compact floorplan trials",
"Release 2.0 closure" and "Release 2.0", and the ECO 2 rows in "ECO 2,
LINES_OUT across io and mesh resets" and "Release 2.1", whose release run rebuilt both layouts byte for byte. The ``fast`` rows are recorded in "Release 3.0 speed grade closure" and "Release 3.0", and ``fast-mended`` and ``fast-snoop-mend`` in "Release 3.1".
