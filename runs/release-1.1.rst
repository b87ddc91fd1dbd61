Release 1.1
===========

Release 1.1 is release 1.0's layout with ECO 1, the poisoned completion log
(record "ECO 1, poisoned completion log"). This record holds the whole
sign-off runs of its configuration ``signoff/ioc_eco1.toml`` and the release
run made from a fresh clone. All times are wall-clock times on this machine
(15 cores).

Whole run before the release run
--------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - outcome
   * - ``signoff run signoff/ioc_eco1.toml -j 7 --record``, in the working
       checkout
     - ``8_eco1`` of flow commit 926d634, with release 1.0's bench (the
       ECO's bench patch was not written yet)
     - ``SIGNOFF PASS`` in 6,830 s: 29 checks passed, none failed;
       ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
       applicable. The 16 figures of ``ioc_eco1`` were written to
       ``runs/signoff.csv``.
   * - ``signoff run signoff/ioc_eco1.toml -j 8 --only bench --record``,
       with the ECO's bench patch
     - the same
     - bench 20 of 20 items passed in 298 s; the three bench figures were
       written again, unchanged (1000, 1000 and 929)

Release run
-----------

The repository was cloned at commit cdcc6e6 into a new folder, with
``build/`` a link to an empty folder. The clone was then brought forward
with ``git pull`` as the ECO's flow and bench were committed, and make was
run at each step:

.. list-table::
   :header-rows: 1

   * - commit
     - command
     - time
     - outcome
   * - cdcc6e6
     - ``make build/route/7_eco.def``
     - 1,334 s
     - release 1.0's layout from synthesis to its ECO, at 8 threads a stage.
       Its DEF is byte for byte the DEF of the working checkout.
   * - 926d634
     - ``make eco1-handoff``
     - 1,301 s
     - the patched copy, its synthesis, the patch, the layout ECO, the GDS
       and the hand-off views of the ECO's layout. The ECO's DEF is byte for
       byte the working checkout's.
   * - 477e499
     - ``make signoff THREADS=13 SIGNOFF_FLAGS=--release``
     - 7,126 s: 6,611 s of sign-off at ``-j 13``, then the project's
       checks
     - ``SIGNOFF PASS``: 30 checks passed, none failed or pending;
       ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not applicable.
       ``frozen`` 5 of 5 items (0 changes to ports, pins, pin order, outline
       and placement), ``goals`` 9 of 9, ``record`` 18 of 18. Every project
       check after it passed (below).

At 477e499 make found every stage up to date by the content of its inputs,
apart from the patched copy, which took the bench patch. ``make signoff``
therefore did not itself run from an empty ``build/``: the stages ran in the
same clone at the two earlier commits, whose inputs to those stages are
unchanged at 477e499. The sign-off took ``--release`` in this run, so the
release bars and the record were judged in the same whole run.

Main figures against the record
-------------------------------

``record`` compared the release run with the rows of ``ioc_eco1`` in
``runs/signoff.csv``, written by the whole run before it. Every figure was
within its 2%:

.. list-table::
   :header-rows: 1

   * - figure
     - recorded
     - release run
   * - bench figures (inbound, outbound, unaligned)
     - 1000, 1000, 929
     - 1000, 1000, 929
   * - synth_cells
     - 47,695
     - 47,695
   * - die, core and cell area (um2)
     - 31,080.8; 29,942; 8,927.95
     - 31,080.8; 29,942; 8,927.95
   * - wire_length_um
     - 638,726
     - 638,726
   * - power_mw
     - 250.505
     - 250.47
   * - setup_slack_ns, hold_slack_ns
     - 0.02454, 0.006727
     - 0.02454, 0.006727
   * - timed_endpoints, exceptions, excepted_endpoints, max_delays_ns
     - 78,225; 43; 1,422; 14.176
     - the same

Power moved by 0.03 mW because the bench patch adds register reads to the
workload run, whose activity the power check reads.

Project checks of the release run
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result on the ECO's netlist and layout
   * - ``scan-shift``
     - PASS: 300 of 300 bits on every chain, chain 1 at 760 flops and chain 2
       at 380
   * - ``switch-sim``
     - PASS: 100 round trips, 2,593 snoops, 791 RspFwd
   * - ``check-floorplan``
     - PASS: nine items, start utilization 56.52%, chains within their
       domains (io 1,487, reg 380, mesh 9,328 flops), signal wires on M1 to
       M7
   * - ``clock-report``
     - PASS: 0 misses; latest 320.4 ps (mesh, SHIFT at SS), skew at most
       57.4 ps (io), reg 20.0 ps
   * - ``macro-hold-cells``, ``hold-cells``
     - 2,795 ahead of macro inputs; 6,987 in all (macro 2,800, scan 550,
       port 2,504, register 291, other 842)
   * - ``handoff-sdc-compare``, ``handoff-arcs``
     - PASS: the stand-alone SDCs give the project's slack, 0 differences in
       42 rows; the nine Liberty views, 0 failures
   * - ``eco1-xcheck``, ``eco1-xcheck-netlist``
     - PASS on both, with the patched reset bench: 800 mesh, 941 io and 92
       reg cycles, POISONED read after the resets, 0 unknown outputs

Not run for release 1.1
-----------------------

The ``-fault`` targets of the hand-off checks were not run on the ECO's
views. The protocol models were run once, for the line store order
(specification, protocol rules).

Targets of release 1.1
----------------------

"Release run" is the whole sign-off of release 1.1's release run, and
"release checks" are the project's own checks that ``make signoff`` ran after
it, both on the ECO's layout ``8_eco1`` of commit 477e499. Every other
row names its run and the commit it ran on.


.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
     - commit
   * - POISONED and ERROR.POISON_SENT
     - as the interface states
     - every rule checked in the patched bench: exact count at each quiesce in FULL, HALF and on ``tclk``, the six-cycle lag on every read, rw1c, each reset alone in mid-traffic, first reads after each reset; nine planted faults each caught
     - release run ``bench``; runs of ``make eco1-bench``
     - 477e499
   * - inbound throughput, lines per 1000 mesh cycles
     - 1000 or more
     - 1000
     - release run ``bench``, ``goals``
     - 477e499
   * - outbound throughput, lines per 1000 mesh cycles
     - 1000 or more
     - 1000
     - release run ``bench``, ``goals``
     - 477e499
   * - unaligned writes, lines per 1000 mesh cycles
     - 900 or more (testbench bound)
     - 929
     - release run ``bench``
     - 477e499
   * - both directions at once
     - 900 in total, 400 each
     - 923 (434 in, 489 out)
     - release 1.0's run ``workload``; the ECO changes no path of the data
     - 7ecefa0
   * - cells (ceiling 100,000)
     - about 50,000
     - 47,695 synthesized (release 1.0: 47,229); 62,742 placed on the routed layout, 656 of them added by the ECO (8,927.9 um2, 60.7% of the core with the macros)
     - release run ``size``, ``placement``, ``frozen``
     - 477e499
   * - ECO goals
     - cells added 800 or fewer, none moved or removed, nets rerouted 1,200 or fewer
     - 656 added, 0 moved, 0 removed, 0 resized, 934 nets rerouted
     - release run ``frozen``, ``goals``
     - 477e499
   * - pins, pin order, outline, placement of release 1.0
     - unchanged
     - 0 changes in each
     - release run ``frozen``
     - 477e499
   * - starting utilization
     - 56%
     - 56.06% (56.52% with taps), release 1.0's floorplan
     - release checks ``check-floorplan``
     - 477e499
   * - outline
     - 1.25:1
     - core 193.536 x 154.710 um (1.251:1), die 196.776 x 157.950 um, 31,081 um2
     - release run ``placement``, ``goals``
     - 477e499
   * - SLVT share
     - 35% or less
     - 2.6% (1,654 of 62,742 cells of the ECO's routed netlist); the ECO added no SLVT cell
     - count of the ``_SL`` cells in ``8_eco1.v`` of the release run
     - 477e499
   * - setup and hold after routing, every mode, SS, TT and FF
     - 0 ps or better
     - 63 of 63 items passed: setup +24.5 ps in FULL at SS (``io_out_ready`` to ``u_ob_xbuf.read_drop``, release 1.0 +26.7 ps), +365.5 ps in HALF and SHIFT; hold +6.7 ps in FULL at FF (a new scan hop into a synchronizer of the poisoned count, release 1.0 +11.0 ps), +6.7 ps in HALF and +6.7 ps in SHIFT at FF
     - release run ``slack``
     - 477e499
   * - insertion delay, every domain and mode
     - 350 ps or less
     - at most 320.4 ps (mesh, SHIFT at SS)
     - release checks ``clock-report``
     - 477e499
   * - clock skew, macro pins counted
     - 80 ps or less
     - at most 57.4 ps (io at SS); 48.5 ps mesh, 20.0 ps reg
     - release checks ``clock-report``
     - 477e499
   * - hold cells (design review R15)
     - 9,000 or fewer
     - 6,987 (468.4 um2): macro 2,800, scan 550, port 2,504, register 291, other 842; 2,795 ahead of macro inputs (release 1.0: 6,880)
     - release checks ``hold-cells``, ``macro-hold-cells``
     - 477e499
   * - slew, capacitance, fanout, port buffers
     - no miss
     - 19 of 19 items passed; every data port buffered, ``reg_wdata[5]`` by the ECO
     - release run ``electrical``
     - 477e499
   * - router markers, antennas
     - none
     - 0 and 0 in the ECO; 0 router violations, opens and shorts at sign-off
     - release run ``routing``; ECO stage
     - 477e499
   * - DRC (kit deck) and LVS
     - no class beyond a stock block's
     - DRC: no marker in a rule that stock blocks keep (on 64 of the die's 320 windows, as the check draws them); LVS: 7 of 7 items (no device extraction: the kit has no LVS deck)
     - release run ``drc``, ``lvs``
     - 477e499
   * - static IR drop, per rail
     - 3% (21 mV) or less
     - 2.17% (15.2 mV) worst rail, at the tag macro, as in release 1.0
     - release run ``ir``
     - 477e499
   * - power on the workload, FULL at TT
     - reported
     - 250.5 mW, of which 235.7 mW in the macros and 3.1 mW leakage (release 1.0: 250.4 mW)
     - release run ``power``
     - 477e499
   * - switching simulation, 100 round trips
     - passes, with snoop hits
     - passes on the ECO's routed netlist: 2,593 snoops, 791 RspFwd
     - release checks ``switch-sim``
     - 477e499
   * - scan shift through all 16 chains
     - passes
     - passes on the ECO's routed netlist, io chain 1 at 760 flops and reg chain 2 at 380
     - release checks ``scan-shift``
     - 477e499
   * - no unknown control output after reset, four states
     - passes
     - passes on the patched RTL and on the ECO's routed netlist, with POISONED read
     - release checks ``eco1-xcheck``, ``eco1-xcheck-netlist``
     - 477e499
   * - line and branch coverage
     - 90%
     - 99.7% of lines, 98.0% of branches, of the patched RTL
     - release run ``coverage``
     - 477e499
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 18 of 20 in control, on the patched RTL; survivors 8, 99 and 102. With the flood run of commit 92efdbf, every mutant of the draw over all modules is caught (``--only bench,mutants``)
     - release run ``mutants``
     - 477e499
   * - gate-level runs, synthesized and final netlists
     - every run passes
     - 24 of 24: twelve runs of the patched bench on each netlist
     - release run ``gatesim``
     - 477e499
   * - equivalence
     - proved
     - the ECO's netlist equal to the resynthesized patched RTL, and to the patched RTL (with ``scan_en`` at 0)
     - release run ``equiv``, ``rtl``
     - 477e499
   * - crossings, constraints, exceptions, clocks
     - no miss
     - crossings 13 of 13 (489 crossings, 467 in release 1.0), sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3, clocks 27 of 27
     - release run
     - 477e499
   * - stand-alone SDCs and Liberty views
     - same slack as the project's SDCs; every pin, clock and arc
     - 0 differences in 42 rows; nine views, 0 failures
     - release checks ``handoff-sdc-compare``, ``handoff-arcs``
     - 477e499
   * - CI on a clean clone
     - about 20 minutes
     - 16 of 17 steps passed; the two function checks ran one after the other in 508 s and 693 s (ECO 1), so CI takes about 1,200 s. The seventeenth step, a second build of the ECO's bench on two cores, was still compiling after 22 minutes and was then taken out of CI, because the ECO's sign-off bench check runs the same twelve runs
     - ``HOME=$(mktemp -d) bash .ci/run`` in a clean clone
     - 92efdbf


Figures that rest on the SRAM macros use their typical-only Liberty views
with a 10% derate, so they are estimates; the macros' power is the figure
that the specification gives for each.
