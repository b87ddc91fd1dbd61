Release 1.0
===========

This record holds the whole sign-off runs on the layout ``eco`` whose chains
are ordered by clock leaf (record "Hold cells by class, flow against
sign-off, and the thinnest setup path"), and the release runs made from a
fresh clone. All times are wall-clock times on this machine (15 cores).

Whole runs before the release run
---------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - outcome
   * - ``signoff run signoff/ioc.toml --record``, in the working checkout
     - ``eco`` of flow commit 60c02d9 (leaf-ordered chains, the new margins)
     - ``SIGNOFF FAIL``: every check passed but ``electrical``, whose item
       ``port_buffers`` found ``rst_io_n`` driving the two flops of its reset
       synchroniser directly. Repair at the tree stage had moved them off
       the port buffer. The ECO now buffers again every input port whose net
       drives more than one load or a load that is no buffer (7ecefa0). That
       run's report was overwritten by the next run, so its other figures
       are not kept.
   * - the same, in the working checkout
     - ``eco`` of commit 7ecefa0
     - stopped when the machine was replaced, after 20 checks had passed
       (``electrical`` 19 of 19 and ``slack`` 63 of 63 among them). Its report
       was lost with the build folder.

Release run
-----------

The repository was cloned at commit 7ecefa0 into a new folder, with
``build/`` a link to an empty folder, and these were run one after the other:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - outcome
   * - ``make handoff``
     - 2,114 s (synthesis to the ECO, GDS and the hand-off views)
     - built: GDS, LEF, nine Liberty views, netlist, SPEF, the mode SDCs and
       the three stand-alone SDCs
   * - ``make signoff THREADS=13 SIGNOFF_FLAGS="--record --release"``
     - under a minute, stopped by hand during its project checks
     - ``SIGNOFF ERROR: CI and releases compare figures with the record;
       write it in a run of your own``. The sign-off takes ``--record`` and
       ``--release`` only in separate runs.
   * - ``make signoff THREADS=13 SIGNOFF_FLAGS=--record``
     - 6,392 s: 5,939 s of sign-off at ``-j 13``, then the project's checks
     - ``SIGNOFF PASS``: 28 checks passed, none failed; ``frozen``,
       ``antenna`` (no antenna rules in the kit), ``rebuilt``, ``levels``,
       ``faults`` and ``record`` not applicable. Every project check passed.
       ``runs/signoff.csv`` was written by this run.

The layout stages took 8 threads each, as the flow pins them. The layout came
out as on the same commit in the working checkout before the machine was
replaced: 3,024 hold cells at the tree, 1,917 at routing and 1,912 cells in
the ECO (one of them the port buffer of ``rst_io_n``), no router marker or
antenna violation at any stage, and +31.7 ps setup and +14.5 ps hold by the
flow's own timing after the ECO.

Main figures against the previous record
----------------------------------------

``runs/signoff.csv`` held the figures of the layout ``eco`` of commit a3e68ab
(record "First whole sign-off") until this run. The figures that moved:

.. list-table::
   :header-rows: 1

   * - figure
     - previous record
     - release run
     - why
   * - ``setup_slack_ns``
     - 0.003137
     - 0.026707
     - no hold cell on the ``io_out_ready`` trunk (hold-cell record,
       section "Thinnest setup path")
   * - ``hold_slack_ns``
     - 0.010004
     - 0.010989
     - margins set from the measured gap between the flow and sign-off
   * - ``cell_area_um2``
     - 9,073.69
     - 8,835.65
     - 3,616 fewer hold cells
   * - ``wire_length_um``
     - 609,487
     - 633,421
     - most likely the chains ordered by clock leaf, whose hops join flops
       of one leaf rather than neighbours; the scan nets' length was not
       measured apart
   * - ``power_mw``
     - 250.471
     - 250.426
     -

The other eleven figures (the bench rates, ``synth_cells``, die and core
area, period, timed and excepted endpoints, exceptions and
``max_delays_ns``) are unchanged.

Figures of the release run
--------------------------

From the sign-off's ``report.json`` and the project checks' output:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - ``slack``
     - 63 of 63 items. Setup +26.7 ps in FULL at SS (``io_out_ready`` to
       ``u_ob_xbuf.read_drop``), +141.3 ps at TT, +197.7 ps at FF; +365.5 ps
       in HALF and SHIFT at SS. Hold +11.0 ps in FULL at FF
       (``io_in_hdr[76]`` to ``u_io_rx.beat_hdr[76]``), +11.7 ps in HALF and
       +12.8 ps in SHIFT at FF
   * - ``electrical``
     - 19 of 19 items; worst slew 273.8 ps of 320 (``scan_en`` tree, SS),
       worst load 13.2 fF of 23.0; 0 ports meet logic with no buffer
   * - ``clocks``
     - 27 of 27 items; clock slew at most 53.7 ps of 60; port register skew
       at most 11.5 ps of 58.8 (``clk_mesh``) and 10.5 ps of 50
       (``clk_io_g5``)
   * - ``placement``
     - 62,086 placed cells, 8,835.7 um2 of cells and 9,098.8 um2 of macros,
       60.4% of the core
   * - ``routing``
     - 633,421 um of wire, 697,329 vias, 0 router violations, 0 opens, 0
       shorts
   * - ``drc``
     - no marker in a judged rule (258 rules on 64 of the 320 windows);
       35,996 markers in 18 rules that stock blocks break too
   * - ``lvs``
     - 7 of 7 items; 0 of 2,661 ports without their label, 0 of 65,544 nets
       open
   * - ``ir``
     - 1.93% (13.5 mV) on VDD, 2.17% (15.2 mV) on VSS, at the tag macro
   * - ``power``
     - 250.4 mW on the workload in FULL at TT, of which 235.7 mW in the
       macros and 3.1 mW leakage
   * - ``gatesim``
     - 24 of 24 runs, from three random starts and from all ones, on the
       synthesized and the final netlist
   * - ``coverage``
     - 99.7% of lines, 98.2% of branches
   * - ``mutants``
     - 29 of 30 caught, 18 of 20 in control; survivors 16, 99 and 102
       (record "Snoop hits across switches and the mutant survivors")
   * - ``bench``
     - 20 of 20 items; 1000 lines in and out per 1000 mesh cycles, 929 for
       unaligned writes; ``workload`` printed "both directions: 434 in and
       489 out per 1000 mesh cycles, 923 together"
   * - ``equiv``, ``rtl``
     - 1,266 outputs, 11,226 registers and 3,633 macro inputs proved equal,
       final netlist to synthesized netlist and synthesized netlist to RTL,
       with ``scan_en`` at 0
   * - ``crossings``, ``sdc``, ``constrained``, ``exceptions``
     - 13 of 13 (467 crossings), 34 of 34, 26 of 26, 3 of 3
   * - ``goals``
     - 5 of 5: die 31,081 um2 (at most 31,081), 196.78 x 157.95 um
   * - ``xcheck``
     - 783 mesh, 921 io and 90 reg cycles, 0 unknown outputs
   * - ``scan-shift``
     - 16 of 16 chains return 300 of 300 bits
   * - ``switch-sim``
     - 100 round trips, 2,593 snoops, 791 RspFwd
   * - ``check-floorplan``
     - every item passed; 56.52% at the start, 11 channels
   * - ``clock-report``
     - insertion at most 320.4 ps (mesh, SHIFT at SS), skew at most 57.4 ps
       (io at SS)
   * - ``hold-cells``
     - 6,880 cells, 461.5 um2: macro 2,800, scan 475, port 2,504, register
       268, other 833
   * - ``macro-hold-cells``
     - 2,795 cells (197.0 um2) ahead of 1,858 of the 3,588 macro data,
       address and enable pins
   * - ``handoff-sdc-compare``
     - 0 differences in 42 rows
   * - ``handoff-arcs``
     - 0 failures in the nine views

The SLVT share was counted on the release run's ``build/route/7_eco.v`` by
the suffix of each cell name: 1,654 SLVT, 13,523 LVT and 46,909 RVT of 62,086
cells (2.7% SLVT).

Release sign-off
----------------

The clone was then brought to the tagged commit ``v1.0`` (bf214bb), whose
build inputs equal those of 7ecefa0: ``make handoff`` found every stage up to
date (4 s, no stage rerun). ``signoff run signoff/ioc.toml -j 13 --release``
then ran there, in 5,849 s, and gave ``SIGNOFF PASS`` with the release bars:
29 checks passed, none failed, nothing pending, and ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` not applicable. ``record`` now ran and
passed 18 of 18 items: each of the 16 figures equalled the one that the
record run had written to ``runs/signoff.csv`` within its rounding, and none
was missing. Nothing differed from the record run. The check lines of its
log were::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  placement    4 of 4 items passed, 93 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  grid         7 of 7 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  bench        20 of 20 items passed, 373 s
    PASS  coverage     3 of 3 items passed, 484 s
    PASS  crossings    13 of 13 items passed, 635 s
    PASS  lvs          7 of 7 items passed, 681 s
    PASS  rtl          6 of 6 items passed, 724 s
    PASS  macros       15 of 15 items passed, 829 s
    PASS  parasitics   3 of 3 items passed, 979 s
    PASS  electrical   19 of 19 items passed, 980 s
    PASS  slack        63 of 63 items passed, 989 s
    PASS  power        8 of 8 items passed, 992 s
    PASS  corners      14 of 14 items passed, 992 s
    PASS  gatesim      24 of 24 items passed, 1027 s
    PASS  ir           2 of 2 items passed, 1275 s
    PASS  drc          3 of 3 items passed, 1378 s
    PASS  mutants      2 of 2 items passed, 1426 s
    PASS  routing      6 of 6 items passed, 1498 s
    PASS  clocks       27 of 27 items passed, 5830 s
    PASS  constrained  26 of 26 items passed, 5830 s
    PASS  exceptions   3 of 3 items passed, 5830 s
    PASS  sdc          34 of 34 items passed, 5835 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Between the record run and this one, still at 7ecefa0, ``make
handoff-insertion handoff-sdc-compare-fault handoff-arcs-fault`` in the same
clone gave the insertion table of the
integration notes unchanged, and both fault targets failed their checks as
they must (the comparison found 2 differences in 14 rows, the arc check 1
missing hold arc).
