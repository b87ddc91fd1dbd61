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

