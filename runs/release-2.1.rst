Release 2.1
===========

Release 2.1 is release 2.0's routed layout with ECO 2 in metal only (plan
"LINES_OUT across io and mesh resets", record "ECO 2, LINES_OUT across io
and mesh resets"). This record holds the whole sign-off of its
configuration ``signoff/ioc_eco2.toml`` with ``--record``, the check that
releases 1.0, 1.1 and 2.0 still build unchanged, the CI rehearsal, the
comparison with release 2.0 and the release run made from a fresh clone.
All times are wall-clock times on this machine (15 cores).

Whole run with --record
-----------------------

``signoff run signoff/ioc_eco2.toml -j 11 --record`` on the ECO's layout
``build/eco2/route/8_eco2`` of commit 974b38d gave ``SIGNOFF PASS`` in
7,971 s: 29 checks passed, none failed; ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable. It wrote the 17 rows
of ``ioc_eco2`` to ``runs/signoff.csv`` (commit 7dbc8d7). The CI rehearsal
and the clone of releases 1.0 and 1.1 ran beside it, so its timing audits
took longer than release 2.0's (7,152 s). Lines from its report:

.. code-block:: text

   SIGNOFF PASS ioc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       15 of 15 items passed, 544 s
   goals cells_added | 0 (at most 0)
   goals cells_removed | 0 (at most 0)
   goals cells_moved | 0 (at most 0)
   goals cells_resized | 0 (at most 0)
   goals nets_rerouted | 9 (at most 9)
   frozen layer/V5 | 0 changes   (and likewise M6, V6, M7, V7, M8, V8, M9, V9)
   slack setup/full/SS | 0.014011 ns (at least 0), io_out_ready to u_ob_xbuf.read_poisoned$_DFFE_PP_/D
   slack hold/full/FF | 0.011443 ns (at least 0), reg_wdata[0] to u_regs.quiesce_bit$_DFFE_PP_/D
   equiv | 11402 of 11402 registers' next states proved equal to the synthesised netlist
   rtl | 11402 of 11402 registers' next states proved equal to the RTL
   ir drop/VSS | 1.9067 % (at most 3), 13.3 mV at u_tracker.u_tag.u_macro (93.42, 132.336)
   power total | 250.7 mW on the run test=workload, mode full, corner TT
   coverage branches | 98.866 % (at least 90), 436 of 441 covered
   mutants all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mutants control | 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The bench check ran the twelve runs of the patched design, the overlap
tests among them, on the patched RTL (20 of 20 items), and ``gatesim`` ran
them on the resynthesized and the ECO's netlists (24 of 24). Survivors 99
and 102 remain as in release 2.0. ``make eco2-checks`` passed on the same
layout, as the ECO's record lists.

Releases 1.0, 1.1 and 2.0 unchanged
-----------------------------------

A clone of commit 389ebb0 with ``build/`` a link to an empty folder ran
``make eco1-layout build/route/7_eco.gds`` in 2,359 s. Its routed DEFs equal
the recorded ones byte for byte:

.. list-table::
   :header-rows: 1

   * - release
     - DEF
     - SHA-256
   * - 1.0
     - ``build/route/7_eco.def``
     - ``c597026d429e91ab8b7f7511350ee16d6661c566884035c090df0571f832ccfd``
   * - 1.1
     - ``build/eco1/route/8_eco1.def``
     - ``1997768f9c9a1e71396d607e49a1877a46b422a929a371913a560c753fe4f195``

Release 2.0's routed DEF is rebuilt by the release run below, which starts
from it.

CI rehearsal
------------

A clean clone of commit 4c427ce ran ``bash .ci/run`` with an empty ``HOME``
and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, while the whole
sign-off above ran beside it: 18 of 18 steps passed in 1,033 s. The longest
chain was release 2.1's sign-off lock, design, bench, coverage and mutant
checks (971 s). Commit 389ebb0 then moved the lock loop of the older
releases inside its step, so that the step's time counts it.

Release 2.1 against release 2.0
-------------------------------

The ECO's record ("Before and after") compares every mode and corner, the
hold cells, the drop and the power with release 2.0's record run. Nothing
moved but hold in SHIFT at SS (0.2 ps) and the count's setup path (0.23 ps),
and chain 2 lost its two first stages.

Release run
-----------

The repository was cloned at commit acc623b, which adds this record's
first parts and the README to commit 7dbc8d7's design and rows, into a new
folder beside the project's lock folder, with ``build/`` a link to an empty
folder. One invocation, ``make -j 4 signoff THREADS=13
SIGNOFF_FLAGS=--release``, started at 11:35:43 and ended at 12:26:25
(3,042 s) with status 0. It applied the patches of ECO 1 and ECO 2,
synthesized release 1.1's RTL, built release 2.0's compact layout from
floorplan to its ECO, found ECO 2's rewiring against it, ran ECO 2 on its
routed database, wrote the hand-off views, ran the whole sign-off with
``--release`` (its last check, ``sdc``, ended 2,213 s after the start) and
then ``make eco2-checks``. This machine had been replaced since the record
run, and it is faster: the record run took 7,971 s beside other runs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       15 of 15 items passed, 124 s
   PASS  slack        63 of 63 items passed, 169 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ioc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared the 17 figures with the rows of ``ioc_eco2`` and found
each equal to its recorded value (19 of 19 items with the two list
items): the bench figures (1000, 1000, 929), synthesized cells (47,866),
die, core and cell area (27,948, 26,868 and 8,997.4 um2), the die shape
(1.2491), wire length (627,769 um), power (250.74 mW), setup and hold slack
(+14.011 and +11.443 ps), timed endpoints (78,483), exceptions (43),
excepted endpoints (1,422), the longest bound (14.176 ns) and the period.
Both routed DEFs equal the recorded ones byte for byte:

.. list-table::
   :header-rows: 1

   * - release
     - DEF
     - SHA-256
   * - 2.0
     - ``build/compact/route/7_eco.def``
     - ``edecd22ccf6961ff56b5103d4f87ae573967bdab9527f4e2c745c6611f49a854``
   * - 2.1
     - ``build/eco2/route/8_eco2.def``
     - ``e456f082a94ce41d433e3ebd73b1bb6a9b4b82f742940507156d5a93ba141531``

Every project check after it passed with the figures of the ECO's record:
scan shift through the 16 chains (chain 2 at 382 flops), the switching
simulation (2,593 snoops, 791 RspFwd), the floorplan and scan check (774
spares with every input tied low, none of 109 synchronizer first stages on
a chain), the clock report, macro hold cells (2,395), hold cells by class
(6,582), the stand-alone SDC comparison (0 differences in 42 rows), the
Liberty arcs (0 failures), the four-state check on the patched RTL and on
the routed netlist, and the scan rule's fault, which failed on release
2.0's layout as it must.

An earlier release run of the same commit, from a clone with no lock folder
beside it, also passed (status 0, 09:27:20), with ``lock`` not applicable
and the same DEFs; it is not counted as the release run, because it could
not compare the lock. The release run that the previous machine started
from commit 7dbc8d7 was lost with that machine and has no result.

CI rehearsal on this machine
----------------------------

A clean clone of commit acc623b ran ``bash .ci/run`` with an empty ``HOME``
and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, beside the earlier
release run: 18 of 18 steps passed in 294 s. The longest step was release
2.1's sign-off lock, design, bench, coverage and mutant checks (282 s).

Targets of release 2.1
----------------------

"Record run" is the whole sign-off of ``signoff/ioc_eco2.toml`` with
``--record`` on the ECO's layout of commit 974b38d, and "checks" the
project's own checks that ``make eco2-checks`` ran on it (records
"ECO 2" and "Release 2.1"). Figures
that the ECO does not move were measured again on its layout; the targets
of earlier releases are in their release records.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
     - commit
   * - LINES_OUT across io and mesh resets
     - unchanged while ``rst_reg_n`` stays high, in either order and nested (interface, Resets)
     - exact after four overlaps at the count's wrap in each of two runs, and 0 after all three resets together; release 1.1's RTL reads 65,536 for 65,484
     - record run ``bench``; bench on release 1.1's RTL (record "ECO 2")
     - 974b38d
   * - synchronizer first stages on scan chains
     - none (specification, scan rule)
     - none of 109; chain 2 at 382 flops, the two stages' SE and SI tied low; release 2.0's layout fails the rule
     - checks ``check-floorplan``, ``eco2-scan-rule-fault``
     - 974b38d
   * - ECO in metal only
     - 0 cells added, removed, moved or resized; nets rerouted at most the plan's 9; base layers, clock tree, ports, pins, pin order, outline and V5 to V9 unchanged
     - 0, 0, 0, 0; 9 nets; 0 changes in each frozen item
     - record run ``frozen``, ``goals``
     - 974b38d
   * - spare cells
     - left for the next ECO
     - 774 cells in 43 clusters, every input still tied low; two tie nets took two loads each
     - checks ``check-floorplan``
     - 974b38d
   * - die area and shape
     - at most 27,972 um2; width over height 1.225 to 1.275
     - 27,947.5 um2, 1.249 (release 2.0's outline)
     - record run ``goals``
     - 974b38d
   * - inbound and outbound throughput, lines per 1000 mesh cycles
     - 1000 or more
     - 1000 and 1000 (unaligned writes 929)
     - record run ``bench``, ``goals``
     - 974b38d
   * - setup and hold after routing, every mode, SS, TT and FF
     - 0 ps or better
     - 63 of 63 items passed: setup +14.0 ps in FULL at SS (``io_out_ready`` to ``u_ob_xbuf.read_poisoned``), +358.7 ps in HALF and SHIFT; hold +11.4 ps in FULL and HALF and +12.6 ps in SHIFT at FF
     - record run ``slack``
     - 974b38d
   * - insertion delay and skew, every domain and mode
     - 350 ps and 80 ps or less
     - 0 misses; the clock tree unchanged from release 2.0 (at most 307.0 ps and 61.5 ps)
     - checks ``clock-report``; record run ``frozen``
     - 974b38d
   * - hold cells by class
     - reported
     - 6,582: macro 2,407, port 2,731, scan 571, register 432, other 441
     - checks ``hold-cells``, ``macro-hold-cells``
     - 974b38d
   * - slew, capacitance, fanout, port buffers
     - no miss
     - 19 of 19 items passed
     - record run ``electrical``
     - 974b38d
   * - router markers, DRC (kit deck) and LVS
     - none; no class beyond a stock block's
     - 0 router violations in the ECO; routing 6 of 6, DRC 3 of 3 (258 rules), LVS 7 of 7
     - ECO stage; record run ``routing``, ``drc``, ``lvs``
     - 974b38d
   * - static IR drop, per rail
     - 3% (21 mV) or less
     - 1.91% (13.3 mV) on VSS, 1.30% on VDD
     - record run ``ir``
     - 974b38d
   * - power on the workload, FULL at TT
     - reported
     - 250.7 mW
     - record run ``power``
     - 974b38d
   * - switching simulation, 100 round trips
     - passes, with snoop hits
     - passes on the ECO's routed netlist: 2,593 snoops, 791 RspFwd
     - checks ``switch-sim``
     - 974b38d
   * - scan shift through all 16 chains
     - passes
     - passes on the ECO's routed netlist with the new chain list
     - checks ``scan-shift``
     - 974b38d
   * - no unknown control output after reset, four states
     - passes
     - passes on the patched RTL and on the ECO's routed netlist
     - checks ``eco2-xcheck``, ``eco2-xcheck-netlist``
     - 974b38d
   * - line and branch coverage
     - 90%
     - 99.7% of lines, 98.9% of branches, of the patched RTL
     - record run ``coverage``
     - 974b38d
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 18 of 20 in control; survivors 99 and 102
     - record run ``mutants``
     - 974b38d
   * - gate-level runs, synthesized and final netlists
     - every run passes
     - 24 of 24
     - record run ``gatesim``
     - 974b38d
   * - equivalence
     - proved
     - the ECO's netlist equal to the resynthesized patched RTL and to the patched RTL, 11,402 of 11,402 registers
     - record run ``equiv``, ``rtl``
     - 974b38d
   * - crossings, constraints, exceptions, clocks
     - no miss
     - crossings 13 of 13, sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 (43, each with its reason), clocks 27 of 27
     - record run
     - 974b38d
   * - stand-alone SDCs and Liberty views
     - same slack as the project's SDCs; every pin, clock and arc
     - 0 differences in 42 rows; nine views agree on 2,659 pins
     - checks ``handoff-sdc-compare``, ``handoff-arcs``
     - 974b38d
   * - releases 1.0, 1.1 and 2.0
     - still build, routed DEFs unchanged
     - 1.0 and 1.1 byte for byte from a clone; 2.0 byte for byte in the release run
     - ``make eco1-layout build/route/7_eco.gds`` in a clone (389ebb0); release run (acc623b)
     - 389ebb0, acc623b
   * - CI on a clean clone
     - about 20 minutes
     - 18 of 18 steps passed in 294 s with an empty ``HOME`` on this machine (1,033 s for commit 4c427ce on the previous one, beside the record run)
     - ``bash .ci/run`` in a clean clone
     - acc623b


Figures that rest on the SRAM macros use their typical-only Liberty views
with a 10% derate, so they are estimates; the macros' power is the figure
that the specification gives for each.
