Release 3.0
===========

Release 3.0 is the 1 GHz speed grade: release 2.1's patched RTL
synthesized and laid out again with ``clk_mesh`` at 1.000 ns and
``clk_mesh_half`` at 2.000 ns, on release 2.0's outline (plan "Release 3.0:
plan of the 1 GHz speed grade", record "Release 3.0 speed grade closure").
This record holds the whole sign-off of ``signoff/ioc_fast.toml`` with
``--record``, the project's own checks, the comparison with release 2.1,
the check that releases 1.0 to 2.1 still build unchanged, the CI rehearsal
and the release run. All times are wall-clock times on this machine (15
cores). Release 3.0's layout is built by ``make signoff`` at commit af517ef.
Later commits build release 3.1 in its place, which carries release 3.0's
RTL with six faults mended.

Targets
-------

"Record run" is the whole sign-off of ``signoff/ioc_fast.toml`` with
``--record`` on the layout of commit af517ef, and "checks" the project's own
checks that ``make fast-checks`` ran on it.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
     - commit
   * - mesh clock periods
     - ``clk_mesh`` 1.000 ns, ``clk_mesh_half`` 2.000 ns; setup uncertainty 3% of each period, hold 10 ps
     - as specified in ``constraints/fast/``; record run ``sdc`` 34 of 34
     - record run ``sdc``
     - af517ef
   * - setup and hold after routing, every mode, SS, TT and FF
     - 0 ps or better
     - 63 of 63 items passed: setup +19.8 ps in FULL at SS (``mesh_rdat_tag[3]`` to ``u_fab_rx``), +364.7 ps in HALF and SHIFT; hold +11.8, +12.8 and +11.5 ps at FF in FULL, HALF and SHIFT
     - record run ``slack``
     - af517ef
   * - mesh port budgets
     - 45% of the period (450 ps in FULL, 900 ps in HALF)
     - 450.0 and 900.0 ps on 602 inputs and 591 outputs; controller 50%, register port 5 ns
     - record run ``sdc``; ``make fast-handoff-tables``
     - af517ef
   * - insertion delay, every domain and mode
     - 350 ps or less
     - **missed**: 371.3 ps for mesh in SHIFT at SS (FULL 335.9, HALF 344.7 ps); io and reg at most 317.0 ps
     - checks ``clock-report``
     - af517ef
   * - clock skew, macro pins counted
     - 80 ps or less
     - at most 69.0 ps (mesh at SS), io 29.7 ps, reg 8.0 ps
     - checks ``clock-report``
     - af517ef
   * - clock slew at TT
     - 60 ps or less
     - 28.8 ps, 0 of 11,446 pins over (66.8 ps on layout b, before the port wire fix)
     - record run ``clocks``
     - af517ef
   * - SLVT share
     - 35% or less
     - 2.92% of the 64,936 cells of the routed netlist (9.1% after placement)
     - count of ``_SL`` cells in ``7_eco.v``; placement log
     - af517ef
   * - static IR drop, per rail
     - 3% (21 mV) or less
     - 2.08% (14.6 mV) on VSS, 1.41% on VDD, at the tag macro
     - record run ``ir``
     - af517ef
   * - signal layers
     - M1 to M7, M8 and M9 supply only
     - signal pins and wires on M1 to M7
     - record run ``routing``; checks ``check-floorplan``
     - af517ef
   * - die area and shape
     - at most 27,972 um2; width over height 1.225 to 1.275
     - 27,947.5 um2, 1.249 (release 2.0's outline)
     - record run ``goals``
     - af517ef
   * - inbound and outbound throughput at the 1.0 ns period
     - 1000 or more lines per 1000 mesh cycles
     - 1000 and 1000 lines per 1000 mesh cycles in the testbench's ``workload`` run: 2,300 back-to-back full-line writes (counted as WbData), then 36 aligned 4 KB reads (counted as ``mesh_rdat`` data), each counted over 2,000 mesh cycles from 150 cycles into the burst; the workload log names the 1.000 ns period
     - record run ``bench``, ``goals``
     - af517ef
   * - release 2.1's function
     - the locked bench, reference model and both bench patches pass, ``snoop_latency`` among them
     - 12 runs, 20 of 20 items; longest snoop to SnpData 5 mesh cycles
     - record run ``bench``; ``make fast-bench``
     - af517ef
   * - line and branch coverage
     - 90%
     - 99.7% of lines, 98.9% of branches
     - record run ``coverage``
     - af517ef
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 18 of 20 in control; survivors 22, 99 and 102
     - record run ``mutants``
     - af517ef
   * - gate-level runs, synthesized and final netlists
     - every run passes
     - 24 of 24
     - record run ``gatesim``
     - af517ef
   * - equivalence
     - proved
     - final netlist equal to the synthesized one and to the RTL, 11,401 of 11,401 registers
     - record run ``equiv``, ``rtl``
     - af517ef
   * - crossings, constraints, exceptions
     - no miss
     - crossings 13 of 13, constrained 26 of 26, exceptions 3 of 3 (43, each with its reason)
     - record run
     - af517ef
   * - spare cells
     - as release 2.0, by domain, inputs tied
     - 774 cells in 43 clusters (mesh 34, io 7, reg 2), every input tied low
     - checks ``check-floorplan``
     - af517ef
   * - scan: chains, first stages, shift
     - 16 chains within their domains; no synchronizer first stage on a chain; shift passes
     - 16 chains (chain 2 at 382 flops); none of 109 first stages on a chain; all chains shift on the routed netlist
     - checks ``check-floorplan``, ``scan-shift``; CI ``fast-scan-rule-fault``
     - af517ef
   * - switching simulation, 100 FULL/HALF round trips at 1.0 and 2.0 ns
     - passes, with snoop hits, no pulse under 500 ps
     - passes on the routed netlist: 2,601 snoops, 792 RspFwd
     - checks ``switch-sim``
     - af517ef
   * - no unknown control output after reset, four states
     - passes
     - passes on the RTL and on the routed netlist
     - checks ``fast-xcheck``, ``fast-xcheck-netlist``
     - af517ef
   * - hold cells by class
     - reported
     - 7,280 (495.9 um2): macro 2,188, port 2,610, scan 1,486, register 169, other 827
     - checks ``hold-cells``, ``macro-hold-cells``
     - af517ef
   * - router markers, DRC (kit deck), LVS
     - none; no class beyond a stock block's
     - 0 markers after the ECO; DRC 3 of 3 (258 rules); LVS 7 of 7
     - record run ``routing``, ``drc``, ``lvs``
     - af517ef
   * - power on the workload, FULL at TT
     - reported
     - 262.7 mW, of which 245.4 mW in the macros and 3.2 mW leakage
     - record run ``power``
     - af517ef
   * - stand-alone SDCs and Liberty views
     - same slack as the project's SDCs; every pin, clock and arc
     - 0 differences in 42 rows; nine views agree on 2,659 pins
     - checks ``handoff-sdc-compare``, ``handoff-arcs``
     - af517ef
   * - releases 1.0 to 2.1
     - still build, routed DEFs unchanged
     - all four DEFs byte for byte from a clone
     - ``make -j 2 eco1-layout eco2-layout`` in a clone
     - af517ef
   * - release run
     - one ``make signoff`` with ``--release`` from a fresh clone, ``build/`` empty
     - **not finished**: the layout was rebuilt byte for byte and 23 sign-off checks passed, ``lock`` among them; the timing audits had not ended at hand-in
     - release run in a clone (af517ef, then a7ee438)
     - a7ee438
   * - CI on a clean clone
     - about 20 minutes
     - 20 of 20 steps in 426 s with ``HOME`` unset
     - ``bash .ci/run`` in a clean clone
     - af517ef

Whole run with --record
-----------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=12`` on commit af517ef built
the hand-off views of the layout of record (layout c of the closure record)
and ran ``signoff run signoff/ioc_fast.toml -j 12 --record``: ``SIGNOFF
PASS`` in 6,066 s, 28 checks passed, none failed; ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. It wrote
the 17 rows of ``ioc_fast`` to ``runs/signoff.csv`` (commit a7ee438). The
clone of the older releases and a CI rehearsal ran beside its timing audits.
Lines from its report:

.. code-block:: text

   SIGNOFF PASS ioc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/full/SS | 0.019811 ns (at least 0), mesh_rdat_tag[3] to u_fab_rx.g_rdat[0].word[535]$_SDFF_PP0_/D
   slack setup/full/TT | 0.14111 ns (at least 0), io_out_ready to u_ob_xbuf.u_data7.u_macro/raddr_in[4]
   slack setup/half/SS | 0.36473 ns (at least 0), u_mesh_ckmux.u_sync_sel_a.stage[1]$_DFF_PP0_/QN to u_mesh_ckmux.enable_a$_DFF_NP1_/D
   slack hold/full/FF | 0.011814 ns (at least 0), io_in_data[318] to u_io_rx.beat_data[318]$_DFFE_PP_/D
   slack hold/shift/FF | 0.011506 ns (at least 0), mesh_rdat_data[41] to u_fab_rx.g_rdat[0].word[41]$_SDFF_PP0_/D
   clocks slew/full/TT | 28.831 ps (at most 60), u_mesh_ckmux.u_sync_sel_b.stage[0]$_DFF_PP0_/CLK; 0 of 11446 pins over
   equiv registers | 11401 of 11401 registers' next states proved equal to the synthesised netlist
   rtl registers | 11401 of 11401 registers' next states proved equal to the RTL
   ir drop/VSS | 2.0809 % (at most 3), 14.6 mV at u_tracker.u_tag.u_macro (93.42, 132.336)
   power total | 262.7 mW on the run test=workload, mode full, corner TT
   power period/clk_mesh | the workload test=workload runs clk_mesh at 1 ns, and the mode full signs it off at 1 ns
   coverage branches | 98.866 % (at least 90), 436 of 441 covered
   mutants all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control | 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   figures: bench_inbound_lines_per_kcycle=1000 bench_outbound_lines_per_kcycle=1000 ... period_ns=1 setup_slack_ns=0.019811 hold_slack_ns=0.011506

The bench check ran the twelve runs of release 2.1's patched design at the
1.0 ns period (20 of 20 items); its workload log names the period
(``test workload, seed 1, mesh period 1.000 ns``). ``gatesim`` ran them on
the synthesized and final netlists from three random starts and from all
ones (24 of 24). The mutant draw left survivor 22 (bit 1 of the tracker's
``slot_age`` increment stuck at 1) besides release 2.1's survivors 99 and
102; release 2.1's run at 1.176 ns had caught all 30 of its draw.

The first whole run of release 3.0 (layout b, commit 3245a22) failed only
``clocks``, on the clock slew at TT of twelve clock switch flops (66.8 ps
against 60 ps); the closure record gives the cause and the fix.

Project checks
--------------

``make fast-checks`` ran in the same make after the sign-off. Every check
passed but the insertion delay:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock-report``
     - FAIL: mesh in SHIFT at SS reaches 371.3 ps against the 350 ps limit (earliest ``u_ob_xbuf.u_hdr1.u_macro/wclk``, latest ``spare_mesh_14_flop_1/CLK``); FULL 335.9 ps and HALF 344.7 ps. Skew at most 69.0 ps (mesh), 29.7 ps (io), 8.0 ps (reg)
   * - ``scan-shift``
     - PASS: all 16 chains of the routed netlist, chain 2 at 382 flops
   * - ``switch-sim``
     - PASS at 1.0 and 2.0 ns on the routed netlist: 100 round trips, 2,601 snoops (792 RspFwd)
   * - ``check-floorplan``
     - PASS, with the scan rule: none of 109 synchronizer first stages on a chain; 774 spare cells in 43 clusters, every input tied low
   * - ``hold-cells``, ``macro-hold-cells``
     - 7,280 hold cells (495.9 um2): macro 2,188, scan 1,486, port 2,610, register 169, other 827; 2,124 ahead of 1,564 macro pins
   * - ``handoff-sdc-compare``, ``handoff-arcs``
     - PASS: 0 differences in 42 rows; the nine Liberty views agree on 2,659 pins
   * - ``fast-xcheck``, ``fast-xcheck-netlist``
     - PASS on the RTL and on the routed netlist

The miss comes from the fix for the clock slew: the second buffer on each
clock port wire adds about 21 ps of insertion delay (the latest mesh arrival
in FULL at SS, by ``make fast-handoff-tables``, went from 286.3 ps on layout
b to 307.0 ps), and ``tclk``'s wire to the mesh switch got one too. Only
the wires of the mission clocks feed switch flops, whose slew was the
problem; ``tclk`` feeds the switches' NAND gates alone. A trial layout in a separate clone, with the tree stage skipping the
``tclk`` wires (one ``continue`` in the split loop of ``flow/cts.tcl``, not
committed), ended at +28.0 ps setup and +12.6 ps hold by the flow's
extraction, and ``clock-report`` found 0 misses on it: mesh 333.1 ps in
FULL, 339.0 ps in HALF and 317.2 ps in SHIFT at SS, skew at most 70.7 ps.
That layout was not signed off: a whole sign-off takes about 100 minutes and
a release run as long again, which did not fit before this release was
handed in. The miss stays open, and release 3.0 is the layout above.

Before and after
----------------

Release 2.1's figures are those of its record run (commit 974b38d) and its
release record; release 3.0's are from the run above and ``make
fast-checks``. Cell counts and threshold shares count the ``_L``, ``_R`` and
``_SL`` cells of the routed netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (850 MHz)
     - release 3.0 (1 GHz)
   * - setup at SS: FULL, HALF, SHIFT
     - +14.0, +358.7, +358.7 ps
     - +19.8, +364.7, +364.7 ps
   * - setup in FULL at TT and FF
     - +138.9, +202.5 ps
     - +141.1, +204.6 ps
   * - hold at FF: FULL, HALF, SHIFT
     - +11.4, +11.4, +12.6 ps
     - +11.8, +12.8, +11.5 ps
   * - hold in FULL at SS and TT
     - +27.1, +19.1 ps
     - +31.2, +20.6 ps
   * - cells of the routed netlist
     - 62,954
     - 64,936
   * - LVT, RVT, SLVT
     - 21.7%, 77.1%, 1.13%
     - 33.6%, 63.4%, 2.92%
   * - cell area (sign-off)
     - 8,997.4 um2
     - 9,146.0 um2
   * - die area, aspect
     - 27,947.5 um2, 1.249
     - 27,947.5 um2, 1.249
   * - hold cells: macro, port, scan, register, other, all
     - 2,407; 2,731; 571; 432; 441; 6,582
     - 2,188; 2,610; 1,486; 169; 827; 7,280
   * - wire length (sign-off)
     - 627,769 um
     - 647,734 um
   * - power on the workload, FULL at TT
     - 250.7 mW (235.7 in the macros, 3.1 leakage)
     - 262.7 mW (245.4 in the macros, 3.2 leakage)
   * - static IR drop: VSS, VDD
     - 1.91% (13.3 mV), 1.30%
     - 2.08% (14.6 mV), 1.41%
   * - latest clock arrival (``clock-report``)
     - 307.0 ps (mesh, SHIFT at SS)
     - 371.3 ps (mesh, SHIFT at SS), over the limit
   * - skew at SS: mesh, io, reg
     - 61.5, 29.0, 7.1 ps
     - 69.0, 29.7, 6.9 ps
   * - unaligned writes, lines per 1000 mesh cycles
     - 929
     - 981

The macros' share of the power is the sign-off's own: their Liberty power
at the workload's activity plus the fixed figures of the specification
(121 mW for the 24 macros). The cells' own power rose from 15.0 to 17.3 mW
with the faster clock; leakage barely moved, because the macros carry most
of it. The worst drop stays at the tag macro. The unaligned write rate
rose because the io side now runs at the mesh's rate; the cause was not
analysed further.

Releases 1.0 to 2.1 unchanged
-----------------------------

A clone of commit af517ef with ``build/`` a link to an empty folder ran
``make -j 2 eco1-layout eco2-layout`` in 1,056 s, beside the run above. Its
four routed DEFs equal the recorded ones byte for byte:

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
   * - 2.0
     - ``build/compact/route/7_eco.def``
     - ``edecd22ccf6961ff56b5103d4f87ae573967bdab9527f4e2c745c6611f49a854``
   * - 2.1
     - ``build/eco2/route/8_eco2.def``
     - ``e456f082a94ce41d433e3ebd73b1bb6a9b4b82f742940507156d5a93ba141531``

CI rehearsal
------------

A clean clone of commit af517ef ran ``bash .ci/run`` with ``HOME`` unset
and no environment beyond ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``: 20 of 20 steps passed in 426 s, beside the record run's
timing audits. The longest step was release 3.0's lock, design, bench,
coverage and mutant checks (397 s); release 3.0's early sign-off took
201 s. An earlier rehearsal of commit f652fc5, before the clock port fix,
passed 20 of 20 in 445 s.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--release THREADS=12`` started in a fresh
clone of commit af517ef, beside the specification's lock folder, with
``build/`` a link to an empty folder. While its layout was being built, the
clone was moved forward to commit a7ee438, which adds only the recorded
figures of ``runs/signoff.csv``, so that its ``record`` check could read
them. The clone built release 3.0 from synthesis to GDS in 11 minutes, and
its routed DEF equals the record run's byte for byte
(``3203caaf7a33f34b46c4e960ffa864d1b81dcf7949f5a9cda3501de13767e362``).
Its sign-off passed 23 checks, ``lock`` among them with the lock folder
compared, ``slack``, ``bench``, ``mutants``, ``drc`` and ``ir``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  slack        63 of 63 items passed, 436 s
   PASS  bench        20 of 20 items passed, 744 s
   PASS  mutants      2 of 2 items passed, 990 s
   PASS  ir           2 of 2 items passed, 1033 s

Its timing audits (``clocks``, ``constrained``, ``exceptions``, ``sdc``), its
``goals`` and ``record`` checks and the project checks after it had not
ended when this release was handed in, and the run was stopped with the
session; it has no verdict. The project checks would have failed on the
insertion delay above in any case, so ``make signoff`` would have exited
with 1. The release run is to be made again on the layout that meets the
insertion limit.
