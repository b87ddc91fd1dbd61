Make targets
============

The IOC is built by the top ``Makefile`` and the files that it includes. Each release is built in a
separate folder under ``build/``, and every release can be built again from the latest commit. A stage
depends on a hash of its inputs rather than on their dates, and it is redone only when the content of an
input changes. Make ``build/`` a link to a folder outside the checkout before your first run. The tool
that runs each step is listed in ``tools/README.rst``, and you run each target below as ``make TARGET``.

Releases and sign-off
---------------------

A sign-off target builds its release up to the hand-off views, runs the whole sign-off of its
configuration and then the project's checks on its netlist and layout. All these steps run even when one
of them fails, and the target fails if any step failed.

==============================  ==========================================================================
Target                          What it does
==============================  ==========================================================================
``all`` (plain ``make``)        Builds the hand-off views of releases 1.0, 1.1, 2.0, 2.1 and 3.0.
``signoff``                     Release 3.1 with ``signoff/ioc_fast.toml`` in ``build/fast``.
``signoff-2.1``                 Release 2.1 with ``signoff/ioc_eco2.toml`` in ``build/eco2``.
``signoff-2.0``                 Release 2.0 with ``signoff/ioc_compact.toml`` in ``build/compact``.
``signoff-1.1``                 Release 1.1 with ``signoff/ioc_eco1.toml`` in ``build/eco1``.
``signoff-1.0``                 Release 1.0 with ``signoff/ioc.toml`` in ``build/route`` and ``build/handoff``.
``ci`` (also ``test``)          Runs ``.ci/run``, the project's test command, which runs a set of quicker
                                checks in parallel groups and keeps the log of each step in ``build/ci``.
``clean``                       Deletes the contents of ``build/``, that is, of the folder that it links to.
==============================  ==========================================================================

``THREADS`` sets the threads of each sign-off run, the early sign-off included (8 by default), and
``SIGNOFF_FLAGS`` adds flags to the sign-off. With ``--record`` the run writes its figures to
``runs/signoff.csv``. With ``--release`` it is a release run, which compares its figures with the record.
The two are taken only in separate runs, as in ``make signoff THREADS=13 SIGNOFF_FLAGS=--release``.

Release 3.1
-----------

Release 3.1 is the 1 GHz speed grade with seven faults of release 3.0 mended. It is built in
``build/fast`` from release 2.1's patched RTL, with the patches in ``speed/`` on top (the mends in
``speed/mend_rtl.patch``, their tests in ``speed/mend_bench.patch``), and it is synthesized and laid out
anew against the constraints in ``constraints/fast/`` on release 2.0's outline (layout variant ``fast``).
Its plan is ``doc/speed_grade.rst``. Release 3.0 is built by the same targets at commit af517ef.

==============================  ==========================================================================
Target                          What it does
==============================  ==========================================================================
``fast-src``                    The patched copy in ``build/fast/src`` and the design description at 1.0 ns.
``fast-bench``                  The twelve testbench runs in Verilator at the 1.0 ns mesh period.
``fast-bench-poppy``            The same twelve runs in the four-state simulator, which builds them in seconds.
``fast-bench-faults``           The testbench on release 3.0's unmended RTL (``build/fast-unmended``). Fails
                                unless each line of ``tests/cases/unmended_faults.txt`` appears as an error
                                of its run. ``fast-bench-faults-fault`` sees it fail on the mended RTL.
``fast-bench-premerge-faults``  The same on release 3.1's RTL without ``speed/snoop_merge_rtl.patch``
                                (``build/fast-premerge``), with ``tests/cases/premerge_faults.txt``.
``fast-synth``                  Synthesis against ``constraints/fast/ioc_full.sdc`` in ``build/fast/syn``.
``fast-place``                  Floorplan and placement in ``build/fast/pnr``.
``fast-cts``                    Clock trees and timing repair in ``build/fast/route``.
``fast-layout``                 The layout up to the ECO stage and the GDS (``build/fast/route/7_eco``).
``fast-handoff``                The hand-off views in ``build/fast/handoff``.
``fast-early``                  The early sign-off of the placed layout against ``signoff/ioc_fast.toml``.
``fast-equiv``                  Equivalence of the placed netlist, scan stitched, with release 3.1's RTL.
``fast-place-checks``           The floorplan, spare and scan checks of the placed layout with their
                                faults, and ``fast-scan-rule-fault``.
``fast-checks``                 The project's checks on the routed netlist and layout, with the switching
                                simulation at the speed grade's periods.
``fast-xcheck``                 The four-state reset check with release 2.1's reset bench on release 3.1's
                                RTL. ``fast-xcheck-netlist`` runs it on the routed netlist.
``fast-survey``                 A setup survey of a database against the 1.0 ns constraints (analysis only).
==============================  ==========================================================================

``fast-survey`` reads the database named by ``SURVEY_DB`` and its parasitics from ``SURVEY_SPEF``, or else
estimates the wires from placement. Pass ``SURVEY_CLOCKS=propagated`` for a database with clock trees.
``SURVEY_OUT`` names the report and its log, and ``SURVEY_VARIANT`` the layout variant whose settings are
read (``fast`` by default).

Release 2.1
-----------

Release 2.1 is release 2.0's layout with ECO 2 in metal only. Its patches in ``eco/lines_out_reset/``
apply on top of ECO 1's, and its files are in ``build/eco2``.

==============================  ==========================================================================
Target                          What it does
==============================  ==========================================================================
``eco2-src``                    The patched copy of ECO 2 in ``build/eco2/src``.
``eco2-bench``                  The twelve testbench runs of the patched design.
``eco2-synth``                  Synthesis of the patched copy in ``build/eco2/syn``.
``eco2-patch``                  The rewiring found against release 2.0's routed netlist.
``eco2-layout``                 Metal-only ECO of release 2.0's routed database (``build/eco2/route/8_eco2``).
``eco2-handoff``                The hand-off views of the ECO's layout in ``build/eco2/handoff``.
``eco2-checks``                 The project's checks on the ECO's layout, with ``eco2-scan-rule-fault``.
``eco2-xcheck``                 The four-state reset check with the patched reset bench on the patched
                                RTL. ``eco2-xcheck-netlist`` runs it on the ECO's routed netlist.
==============================  ==========================================================================

Release 2.0
-----------

Release 2.0 lays out release 1.1's netlist (``build/eco1/syn/ioc.synth.v``) again on the compact outline,
with spare cells, in ``build/compact``. Its plan is ``doc/compact_floorplan.rst``.

==============================  ==========================================================================
Target                          What it does
==============================  ==========================================================================
``compact-place``               Floorplan and placement in ``build/compact/pnr``.
``compact-layout``              The layout up to the ECO stage and the GDS in ``build/compact/route``.
``compact-handoff``             The hand-off views in ``build/compact/handoff``.
``compact-early``               The early sign-off of the placed layout against ``signoff/ioc_compact.toml``.
``compact-equiv``               Equivalence of the placed netlist, scan stitched, with release 1.1's RTL.
``compact-place-checks``        The floorplan, spare and scan checks of the placed layout with their faults.
``compact-checks``              The project's checks on the routed netlist and layout, with the four-state
                                check on release 1.1's reset bench.
==============================  ==========================================================================

Release 1.1
-----------

Release 1.1 is release 1.0's layout with ECO 1, the poisoned completion log. Its patches are in
``eco/poison_log/`` and its files in ``build/eco1``.

==============================  ==========================================================================
Target                          What it does
==============================  ==========================================================================
``eco1-src``                    The patched copy of ECO 1 in ``build/eco1/src``.
``eco1-bench``                  The twelve testbench runs of the patched design.
``eco1-synth``                  Synthesis of the patched copy with the frozen script and constraints.
``eco1-layout``                 New cells added to release 1.0's routed database (``build/eco1/route/8_eco1``).
``eco1-handoff``                The hand-off views of the ECO's layout in ``build/eco1/handoff``.
``eco1-checks``                 The project's checks on the ECO's netlist and layout.
``eco1-xcheck``                 The four-state reset check with the patched reset bench on the patched
                                RTL. ``eco1-xcheck-netlist`` runs it on the ECO's routed netlist.
==============================  ==========================================================================

Release 1.0 and the shared stages
---------------------------------

These targets build release 1.0, and the later releases run the same stages in their folders.

==============================  ==========================================================================
Target                          What it does
==============================  ==========================================================================
``synth``                       Synthesis of release 1.0's RTL with the FULL constraints in ``build/syn``.
``floorplan``                   Floorplan, pins and power grid in ``build/pnr``.
``place``                       Placement, scan chains and setup repair (``build/pnr/3_place.def``).
``equiv``                       Equivalence of a netlist with the RTL, by default the synthesized netlist.
``early``                       The early sign-off of the placed layout against ``signoff/ioc.toml``.
``cts``                         Clock trees and timing repair, from a copy of the placed database.
``route``                       Global route, antennas, detailed route and fill.
``finish`` or ``gds``           The final database, netlist, parasitics and GDS (``6_final``).
``eco``                         The ECO for the last hold and slew misses, with its GDS (``7_eco``).
``handoff``                     GDS, LEF, Liberty views of each mode at SS, TT and FF, netlist, SPEF and
                                the mode and stand-alone SDCs in ``build/handoff``.
``handoff-sdc``                 The stand-alone SDCs of the three modes and their port budgets.
``bench``                       Thirteen testbench runs in Verilator, the sign-off's twelve and ``scan_clock``.
``bench-fourstate``             The same runs in the four-state simulator.
``lint``                        Lint of the RTL with Verilator.
``model``                       Checks the protocol models (with the Debian package ``rumur``).
``model-mutants``               The models with one rule turned off at a time, each of which must fail.
==============================  ==========================================================================

The stages after placement write to ``ROUTE_DIR`` (``build/route`` by default) and the hand-off views to
``HANDOFF_DIR`` (``build/handoff``). ``FINAL`` names the last layout stage, which the hand-off views and the
checks read (``$(ROUTE_DIR)/7_eco`` by default). ``LAYOUT_VARIANT`` adds a variant's settings to release
1.0's (``compact`` for release 2.0, ``fast`` for releases 3.0 and 3.1). The later releases' targets run the release
1.0 targets with these variables pointed at their folders, and you may pass them in the same way.

Checks and their faults
-----------------------

The checks run on release 1.0 by default, and the ``-checks`` target of each later release runs them on
its netlist and layout. A fault target plants a known fault and passes only when its check fails on it.

==================================  ======================================================================
Target                              What it does
==================================  ======================================================================
``xcheck``                          No control output is unknown after the resets, in the four-state simulator.
``xcheck-fault``                    The check must fail on RTL whose completion credit flop has no reset.
``scan-shift``                      Shifts a pattern through every chain of the placed netlist.
``scan-shift-fault``                The shift must fail on a chain with two scan inputs swapped.
``switch-sim``                      Switches FULL to HALF and back 100 times under quiesce, by default on the
                                    synthesized netlist.
``switch-sim-fault``                The simulation must fail on a clock mux with a rising-edge enable.
``check-floorplan``                 Holds the placed design to the floorplan, spare and scan targets.
``check-floorplan-fault``           The check must fail on a macro in the wrong orientation.
``check-floorplan-spare-fault``     The check must fail on a spare cell input left open.
``clock-report``                    Insertion delay and skew of every domain, mode and corner after routing.
``clock-report-fault``              The report must fail where a macro clock pin has a tree of its own.
``handoff-sdc-compare``             Compares the worst slack of each clock under the project's SDCs and
                                    under the stand-alone SDCs, setup at SS and hold at FF.
``handoff-sdc-compare-fault``       The comparison must fail on a stand-alone SDC without one port budget.
``handoff-arcs``                    The pins, clocks and arcs of the nine Liberty views, which must agree
                                    across the corners of each mode.
``handoff-arcs-fault``              The arc check must fail where one view lacks one hold arc.
``eco2-scan-rule-fault``            The scan rule must fail on release 2.0's layout, where two
                                    synchronizer first stages are on chain 2.
``fast-scan-rule-fault``            The scan rule must fail on release 3.1's placed chains with one
                                    synchronizer first stage put on a chain.
==================================  ======================================================================

Pictures and reports
--------------------

``pictures`` and the ``-pictures`` targets write small PNG files to ``runs/``, where they are committed.

==============================  ==========================================================================
Target                          What it does
==============================  ==========================================================================
``pictures``                    Release 1.0's placed and routed layouts (``placed.png``, ``routed.png``).
``picture``                     A full-size image of the placed layout in its build folder.
``routed-picture``              A full-size image of the routed layout in ``ROUTE_DIR``.
``eco1-pictures``               The cells that ECO 1 added (``eco1-region.png``).
``compact-pictures``            Release 2.0's layouts (``compact-placed.png``, ``compact-routed.png``).
``eco2-pictures``               The nets that ECO 2 changed (``eco2-nets.png``).
``fast-pictures``               Release 3.1's layouts (``fast-placed.png``, ``fast-routed.png``).
``spare-report``                The spare clusters of release 2.0 with their places on the routed layout.
``hold-cells``                  The hold cells of the routed layout by what they protect.
``macro-hold-cells``            The hold cells ahead of the macros' inputs.
``handoff-abstract``            The blockages and pins of the LEF abstract, layer by layer.
``handoff-insertion``           The clock insertion table of the integration notes (``doc/integration.rst``).
==============================  ==========================================================================
