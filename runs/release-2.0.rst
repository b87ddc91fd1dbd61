Release 2.0
===========

Release 2.0 is release 1.1's netlist on the compact outline (records
"Compact floorplan trials" and "Release 2.0 closure"). This record holds the
whole sign-off of its configuration ``signoff/ioc_compact.toml`` with
``--record``, the project's checks, the check that releases 1.0 and 1.1
still build unchanged, the comparison with release 1.1, and the release run
made from a fresh clone. All times are wall-clock times on this machine (15
cores).

Whole run with --record
-----------------------

``signoff run signoff/ioc_compact.toml -j 11 --record`` on the closing
layout ``build/compact/route/7_eco`` of commit 8dce5c3 gave ``SIGNOFF PASS``
in 7,152 s: 28 checks passed, none failed; ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. It wrote
the 17 rows of ``ioc_compact`` to ``runs/signoff.csv`` (commit d51f90c).
Lines from its report:

.. code-block:: text

   goals die_area_um2 | 27948 (at most 27972)
   goals die_aspect/min | 1.2491 (at least 1.225)
   goals die_aspect/max | 1.2491 (at most 1.275)
   slack setup/full/SS | 0.01401 ns (at least 0), io_out_ready to u_ob_xbuf.read_poisoned$_DFFE_PP_/D
   slack hold/full/SS | 0.02714 ns (at least 0), io_out_ready to u_io_tx.out_valid$_DFF_P_/D
   ir drop/VSS | 1.9067 % (at most 3), 13.3 mV at u_tracker.u_tag.u_macro (93.42, 132.336)
   power total | 250.7 mW on the run test=workload, mode full, corner TT
   mutants all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mutants control | 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   drc deck | ran 258 rules
   exceptions reasons | 0 of 43 exceptions have no reason

The sign-off's note on the exceptions still lists the hold false paths into
the synchronizer first stages, into the held data's read registers and into
the clock switches' synchronizers as in need of the project's proof. Their
proof is in ``constraints/crossings.sdc`` and the integration notes ("Timing
exceptions"), and ``make check-floorplan`` holds its premise on the layout.
Mutant survivor 8 of release 1.1 is caught here, by the flood of poisoned
beats that commit 92efdbf added to the bench; survivors 99 and 102 remain.

Project checks
--------------

``make compact-checks`` on the same layout (commit 8dce5c3, with the
hand-off views of ``make compact-handoff``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - PASS: 300 of 300 bits on each of the 16 chains of the routed netlist,
       the longest 752 flops
   * - ``switch-sim``
     - PASS: 100 round trips on the routed netlist, 2,593 snoops, 791 RspFwd
   * - ``check-floorplan``
     - PASS: 13 items on the routed layout, among them start utilization
       63.18% (cells, taps and macros), core 183.600 x 146.340 um, die
       27,947.5 um2, the channels and the 8.00 um edge channel, 774 spare
       cells in 43 clusters with every input tied low, and the crossing
       exceptions' premise (109 first stages, 2 of them on a chain)
   * - ``clock-report``
     - PASS: 0 misses; latest 307.0 ps (mesh, SHIFT at SS), skew at most
       61.5 ps (mesh), io 33.3 ps, reg 7.4 ps
   * - ``macro-hold-cells``, ``hold-cells``
     - 2,395 ahead of macro inputs; 6,582 in all (macro 2,407, scan 571,
       port 2,731, register 432, other 441)
   * - ``handoff-sdc-compare``, ``handoff-arcs``
     - PASS: 0 differences in 42 rows; the nine Liberty views agree on 2,659
       pins, 0 failures
   * - ``eco1-xcheck``, ``eco1-xcheck-netlist``
     - PASS on release 1.1's RTL and on release 2.0's routed netlist: 800
       mesh, 941 io and 92 reg cycles, 0 unknown outputs

The checks that changed for this layout were each seen to fail on a bad
input: ``check-floorplan-fault`` (a macro turned the other way) and
``check-floorplan-spare-fault`` (an open spare input) on trial A's placement
and in CI, and ``scan-shift-fault`` in CI.

Releases 1.0 and 1.1 unchanged
------------------------------

A clone of commit 8dce5c3 with an empty ``build/`` ran ``make eco1-layout
build/route/7_eco.gds``, which built release 1.0's layout and ECO 1 from
synthesis, in 1,944 s on 8 threads a stage, beside the whole run above. Both routed DEFs are byte for
byte the recorded ones:

.. code-block:: text

   c597026d429e91ab8b7f7511350ee16d6661c566884035c090df0571f832ccfd  build/route/7_eco.def
   1997768f9c9a1e71396d607e49a1877a46b422a929a371913a560c753fe4f195  build/eco1/route/8_eco1.def

Their GDS files differ from the recorded ones, because each carries the time
at which it was written; their content was not compared.

Release 2.0 against release 1.1
-------------------------------

Release 1.1's figures are those of its release run, release 2.0's those of
the whole run above and the project's checks on the same layouts. Cells by
kind are counted from the COMPONENTS of ``8_eco1.def`` and ``7_eco.def`` by
name and master, fill and taps aside.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - die
     - 196.776 x 157.950 um, 31,080.8 um2
     - 186.840 x 149.580 um, 27,947.5 um2 (-10.08%)
   * - core
     - 29,942.0 um2
     - 26,868.0 um2
   * - utilization with the macros (sign-off)
     - 60.67%
     - 67.78%
   * - cell area (sign-off)
     - 8,927.9 um2
     - 8,997.4 um2
   * - cells
     - 62,742
     - 62,954
   * - logic, flops and clock gates, buffers, clock buffers, ties
     - 38,180; 11,368; 4,257; 489; 1,461
     - 37,701; 11,368; 4,574; 493; 1,462
   * - spare cells
     - none
     - 774 (86 flops, 559 gates, 129 ties)
   * - hold cells: macro, port, scan, register, other, all
     - 2,800; 2,504; 550; 291; 842; 6,987
     - 2,407; 2,731; 571; 432; 441; 6,582
   * - SLVT share of the routed netlist
     - 2.64%
     - 1.13%
   * - wire length, vias (sign-off)
     - 638,726 um; 705,002
     - 627,782 um; 708,482
   * - setup at SS: FULL, HALF, SHIFT
     - +24.5, +365.5, +365.5 ps
     - +14.0, +358.7, +358.7 ps
   * - setup at TT and FF, FULL
     - +139.5, +196.3 ps
     - +138.9, +202.5 ps
   * - hold at FF: FULL, HALF, SHIFT
     - +6.7, +6.7, +6.7 ps
     - +11.4, +11.4, +12.6 ps
   * - hold at SS and TT, FULL
     - +28.8, +15.3 ps
     - +27.1, +19.1 ps
   * - latest clock arrival (``clock-report``)
     - 320.4 ps (mesh, SHIFT at SS)
     - 307.0 ps (mesh, SHIFT at SS)
   * - skew at SS: mesh, io, reg
     - 48.5, 57.4, 20.3 ps
     - 61.5, 29.0, 7.1 ps
   * - static IR drop, worst rail
     - 2.17% (15.2 mV)
     - 1.91% (13.3 mV)
   * - power on the workload, FULL at TT
     - 250.5 mW (235.7 in the macros, 3.13 leakage)
     - 250.7 mW (235.7 in the macros, 3.12 leakage)

The worst drop stays at the tag macro, and it fell although the cells
stand closer; the cause was not analysed. The mesh skew rose because the macro clock pins are now clocked
early rather than late; io and reg skew fell for the same reason.

CI rehearsal
------------

A clean clone of commit 1cb55f6 ran ``bash .ci/run`` with an empty ``HOME``
and no environment beyond ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``: 19 of 19 steps passed in 1,120 s, while the release run's
timing audits ran beside it. The longest group was the function checks of
releases 1.0 and 1.1 (482 s and 618 s, one after the other), and release
2.0's early sign-off took 492 s. An earlier rehearsal of commit 7ce6081
failed one step, a sign-off run of release 2.0's lock check alone, which
judges nothing where the checkout has no lock folder beside it; commit
1cb55f6 runs the design check with it.

Release run
-----------

The repository was cloned at commit d51f90c, which adds the record's rows to
``runs/signoff.csv``, into a new folder with ``build/`` a link to an empty
folder. One invocation, ``make -j 4 signoff THREADS=13
SIGNOFF_FLAGS=--release``, started at 01:08:51 and ended at 03:27:00
(8,289 s). It applied the ECO's patches, synthesized release 1.1's RTL, built
the compact layout on 8 threads a stage and its hand-off views, ran the whole
sign-off with ``--release`` (6,621 s) and then the project's checks.

.. code-block:: text

   SIGNOFF PASS ioc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed DEF equals the closing run's byte for byte
(``edecd22ccf6961ff56b5103d4f87ae573967bdab9527f4e2c745c6611f49a854``).
``record`` compared 17 figures with the rows of ``ioc_compact`` and found
each equal to its recorded value (19 of 19 items with the two list items):
the bench figures (1000, 1000, 929), synthesized cells (47,695), die, core
and cell area (27,947.5, 26,868.0 and 8,997.4 um2), the die shape (1.2491),
wire length (627,782 um), power (250.74 mW), setup and hold slack (+14.01
and +11.44 ps), timed endpoints (78,489), exceptions (43), excepted
endpoints (1,422), the longest bound (14.176 ns) and the period. Every
project check after it passed with the figures of the section above:
scan-shift, switch-sim, check-floorplan, clock-report (0 misses),
macro-hold-cells (2,395), hold-cells (6,582), handoff-sdc-compare (0
differences in 42 rows), handoff-arcs (0 failures), and the four-state check
on the RTL and on the routed netlist.

Not run for release 2.0
-----------------------

The ``-fault`` targets of the hand-off checks and of the clock report were
not run on release 2.0's views. The protocol models were not run, since the
function is release 1.1's. No useful skew or other change for the port hold
class was tried.

Targets of release 2.0
----------------------

"Record run" is the whole sign-off of ``signoff/ioc_compact.toml`` with
``--record`` on the closing layout of commit 8dce5c3, and "checks" the
project's own checks that ``make compact-checks`` ran on it (record
release 2.0). The release run of commit d51f90c repeated every sign-off figure exactly and passed every check again.


.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
     - commit
   * - die area
     - at most 27,972 um2 (10% under release 1.0's 31,081)
     - 27,947.5 um2, 186.840 x 149.580 um
     - record run ``goals``
     - 8dce5c3
   * - die shape
     - width over height 1.225 to 1.275
     - 1.249
     - record run ``goals``
     - 8dce5c3
   * - starting utilization
     - from the measured areas (plan: 62.75% of the core for cells and macros)
     - 63.18% with taps and macros
     - checks ``check-floorplan``
     - 8dce5c3
   * - final utilization, cell area
     - reported
     - 67.78% of the core with the macros; cells 8,997.4 um2, macros 9,098.8 um2
     - record run ``placement``
     - 8dce5c3
   * - cells (ceiling 100,000)
     - about 50,000
     - 47,695 synthesized; 62,954 placed on the routed layout, 774 of them spares
     - record run ``size``, ``placement``
     - 8dce5c3
   * - spare cells
     - about 1% of the cell area, clustered by domain, inputs tied, named apart
     - 774 cells in 43 clusters (mesh 34, io 7, reg 2), 90.9 um2; 86 scan flops on the chains; every input tied low
     - checks ``check-floorplan``; placement log
     - 8dce5c3
   * - inbound and outbound throughput, lines per 1000 mesh cycles
     - 1000 or more
     - 1000 and 1000 (unaligned writes 929)
     - record run ``bench``, ``goals``
     - 8dce5c3
   * - SLVT share
     - 35% or less
     - 1.13% (711 of 62,954 cells of the routed netlist)
     - count of the ``_SL`` cells in ``7_eco.v``
     - 8dce5c3
   * - setup and hold after routing, every mode, SS, TT and FF
     - 0 ps or better
     - 63 of 63 items passed: setup +14.0 ps in FULL at SS (``io_out_ready`` to ``u_ob_xbuf.read_poisoned``), +358.7 ps in HALF and SHIFT; hold +11.4 ps in FULL and HALF and +12.6 ps in SHIFT at FF, +27.1 ps at SS
     - record run ``slack``
     - 8dce5c3
   * - insertion delay, every domain and mode
     - 350 ps or less
     - at most 307.0 ps (mesh, SHIFT at SS)
     - checks ``clock-report``
     - 8dce5c3
   * - clock skew, macro pins counted
     - 80 ps or less
     - at most 61.5 ps (mesh at SS); io 33.3 ps, reg 7.4 ps
     - checks ``clock-report``
     - 8dce5c3
   * - hold cells by class
     - plan: about 6,600 (macro 2,300, port 2,600, scan 580, register 300, other 850)
     - 6,582 (441.0 um2): macro 2,407, port 2,731, scan 571, register 432, other 441; 2,395 ahead of macro inputs
     - checks ``hold-cells``, ``macro-hold-cells``
     - 8dce5c3
   * - slew, capacitance, fanout, port buffers
     - no miss
     - 19 of 19 items passed
     - record run ``electrical``
     - 8dce5c3
   * - signal and supply layers
     - signal on M1 to M7, M8 and M9 supply only
     - signal pins and wires on M1 to M7
     - checks ``check-floorplan``
     - 8dce5c3
   * - router markers, DRC (kit deck) and LVS
     - none; no class beyond a stock block's
     - 0 markers after the ECO; DRC: no marker in a rule that stock blocks keep (258 rules, on 57 of the die's 285 windows as the check draws them); LVS 7 of 7 items
     - record run ``routing``, ``drc``, ``lvs``
     - 8dce5c3
   * - static IR drop, per rail
     - 3% (21 mV) or less
     - 1.91% (13.3 mV) on VSS, 1.30% on VDD, at the tag macro
     - record run ``ir``
     - 8dce5c3
   * - power on the workload, FULL at TT
     - reported
     - 250.7 mW, of which 235.7 mW in the macros and 3.1 mW leakage
     - record run ``power``
     - 8dce5c3
   * - switching simulation, 100 round trips
     - passes, with snoop hits
     - passes on the routed netlist: 2,593 snoops, 791 RspFwd
     - checks ``switch-sim``
     - 8dce5c3
   * - scan shift through all 16 chains
     - passes
     - passes on the routed netlist, the longest chain 752 flops
     - checks ``scan-shift``
     - 8dce5c3
   * - no unknown control output after reset, four states
     - passes
     - passes on release 1.1's RTL and on the routed netlist
     - checks ``eco1-xcheck``, ``eco1-xcheck-netlist``
     - 8dce5c3
   * - line and branch coverage
     - 90%
     - 99.7% of lines, 98.0% of branches
     - record run ``coverage``
     - 8dce5c3
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 18 of 20 in control; survivors 99 and 102
     - record run ``mutants``
     - 8dce5c3
   * - gate-level runs, synthesized and final netlists
     - every run passes
     - 24 of 24
     - record run ``gatesim``
     - 8dce5c3
   * - equivalence
     - proved
     - the routed netlist equal to release 1.1's synthesized netlist and RTL; the placed netlist equal to the RTL by the equivalence checker
     - record run ``equiv``, ``rtl``; ``make compact-equiv``
     - 8dce5c3
   * - crossings, constraints, exceptions, clocks
     - no miss
     - crossings 13 of 13 (489 crossings), sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 (43 exceptions, each with its reason), clocks 27 of 27
     - record run
     - 8dce5c3
   * - stand-alone SDCs and Liberty views
     - same slack as the project's SDCs; every pin, clock and arc
     - 0 differences in 42 rows; nine views agree on 2,659 pins, 0 failures
     - checks ``handoff-sdc-compare``, ``handoff-arcs``
     - 8dce5c3
   * - releases 1.0 and 1.1
     - still build, routed DEFs unchanged
     - both DEFs byte for byte the recorded ones, rebuilt from a clone
     - ``make eco1-layout build/route/7_eco.gds`` in a clone
     - 8dce5c3
   * - CI on a clean clone
     - about 20 minutes
     - 19 of 19 steps passed in 1,120 s with an empty ``HOME``: the function checks of releases 1.0 and 1.1 in 482 s and 618 s one after the other, release 2.0's synthesis, placement (143 s), placed-netlist equivalence, early sign-off (492 s), floorplan, spare and scan checks with their faults
     - ``HOME=$(mktemp -d) bash .ci/run`` in a clean clone
     - 1cb55f6


Figures that rest on the SRAM macros use their typical-only Liberty views
with a 10% derate, so they are estimates; the macros' power is the figure
that the specification gives for each.
