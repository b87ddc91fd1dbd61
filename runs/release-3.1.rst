Release 3.1
===========

Release 3.1 is release 3.0's RTL with six faults mended
(``speed/mend_rtl.patch``), with new tests in the testbench
(``speed/mend_bench.patch``), synthesized and laid out again with release
3.0's constraints, outline and settings. Two settings of the clock tree and
the ECO stage's repair rounds changed. This record holds what was run on it.
It has **not been signed off**: the one whole run of ``signoff/ioc_fast.toml``
(on the layout before the ECO change) failed ``electrical`` and was killed
before its timing audits ended, and the run on the final layout covered 19
checks, not the audits (below).

Faults and tests
----------------

Each new test was run on release 3.0's RTL with the mended testbench
(``make fast-bench-faults``, Poppy) and printed the error listed for it in
``tests/cases/unmended_faults.txt``, 16 of 16, among them:

.. code-block:: text

   PASS owned_lines fails on the unmended RTL: owned cap: 3 new lines, then owned line 0
   PASS merge_snoop fails on the unmended RTL: merge: full-line write recalled at once
   PASS mesh_reg_reset fails on the unmended RTL: sub-cycle mesh reset 1: request sent after the reset
   PASS multiline_read_poison fails on the unmended RTL: page read at offset 040 length 8191, last byte at page offset 203e: not dropped
   PASS owned_lines fails on the unmended RTL: idle writeback: line
   PASS workload fails on the unmended RTL: BAD_REQUEST after two reserved-kind requests on consecutive io cycles

On release 3.1's RTL all 12 runs pass in Poppy (``make fast-bench-poppy``),
and ``make fast-bench-faults-fault`` sees the fault check fail there, as it
must. Before the mends the first errors were, for example, 19 lines owned
100 mesh cycles after the last RdOwn data, writes given up 12 grants in a
row while the CPU kept asking, an idle line written back 406 to 503 mesh
cycles after its RdOwn data, and a request sent after a 40 ps mesh reset
with no request accepted since.

The protocol models were changed with the held-snoop rule. ``make model
MODEL_THREADS=4`` passed with 177,038 states (message model, 6.9 s) and
1,466,391 states (pipeline model, 51 s), and ``make model-mutants`` caught
16 of 16 mutants, among them the old rule, which fails the bound on the
grants that the oldest write loses in 14 steps.

Testbench build
---------------

The sign-off's build of the mended testbench took 53 minutes (``signoff run
--only design,bench`` passed ``design`` 14 of 14 and ``bench`` 20 of 20 in
3,210 s). Two causes were found. A ``fork ... join_none`` in the new
switch-traffic test made the simulator keep the testbench top out of its
root (its inlining pass reported the top as holding a class), and every
test was called from one initial process, which the simulator builds as one
coroutine: 339,600 lines of C++ in one function, which the compiler had not
finished after 40 minutes even with the top inlined. The testbench now joins
the credit process with the MODE write and STATUS poll, and starts each test
in an initial process of its own through ``test_go``, inside an ``if`` (a
first try without it built a function whose fork lost its join counter to
the simulator's function split). The sign-off's build command, run by hand
on that copy, verilated and compiled in 2 minutes 8 seconds, its largest
file 1.5 MB; the 12 runs passed in that build and in Poppy, with Poppy's
logs unchanged line for line and the Verilator logs unchanged but for the
counts of the non-held switch-traffic phase (the credit now always lands
before ERROR is read). The new tests still fail on release 3.0's RTL
(``make fast-bench-faults``, 16 of 16). In the record run below ``bench``
took 389 s and ``mutants`` 1,640 s.

Whole run on the first layout
-----------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=12`` at commit 2e1ff85
rebuilt the first layout byte for byte (routed DEF
``108b7f080b5e306c1d3e01f1ace29c29053a96c02b9c517ce02f05253f560457``) and
its hand-off views, and ran the whole sign-off. Every check that ended
passed but ``electrical``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  crossings    15 of 15 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  bench        20 of 20 items passed, 389 s
   PASS  coverage     3 of 3 items passed, 464 s
   FAIL  electrical   16 of 19 items passed, 644 s
           fail slew/full/SS: 1 pins over; worst hold22886/Y 0.38 ns (at most 0.32)
   PASS  slack        72 of 72 items passed, 650 s
   PASS  rtl          6 of 6 items passed, 890 s
   PASS  gatesim      24 of 24 items passed, 1479 s
   PASS  mutants      2 of 2 items passed, 1640 s
   PASS  ir           2 of 2 items passed, 1758 s

``placement``, ``size``, ``structure``, ``grid``, ``design``, ``lvs``,
``parasitics``, ``corners``, ``macros``, ``routing``, ``drc`` and ``power``
passed as well. Its timing audits (``clocks``, ``sdc``, ``constrained``,
``exceptions``) were still running after 2 hours 30 minutes when the
sign-off process was killed for want of memory, while a trial of the ECO
stage and a second sign-off run shared the machine with it; ``goals`` and
``record`` never ran, and it wrote no report. It has no verdict.

Mutants caught there (``mutants.csv`` of the run): 26 of 30 in the whole
draw and 17 of 20 in the control draw (one more proved equivalent), over the
limits of 85% and 70%. The survivors:

- 7: ``fab_rx.v`` line 79, the reset of ``cmp_store[i]`` to 0 removed;
- 8: ``snoop.v`` line 326, a constant bit of ``park_valid``'s replay term
  inverted;
- 20: ``reset_sync.v`` line 56, the set term of ``u_mesh_mark`` inverted, so
  the mesh side's mark is set at the first edge after the port rises. With
  both clocks at 1.0 ns the io side of the buffers still leaves reset after
  the mesh side cleared its pointers, so no run saw a difference;
- 22: ``tracker.v`` line 1077, ``check_entry & at_check`` inverted in
  ``ev_unpark``;
- 98 and 100 (control): the tracker's ``list_index`` and ``queue_index``
  reset, as in earlier releases (verification gaps);
- 106 (control): ``tracker.v`` line 1072, ``evict_done`` stuck at 0 in
  ``ev_giveup``.

No better test was written for them in this release.

The ECO's slew repair
---------------------

The slew miss was a hold buffer that the ECO stage's hold repair added: an
``HB1xp67`` driving the ``waddr_in[5]`` pins of three inbound data macros
(21.2 fF), at 390 ps on the flow's own extraction and 382 ps on the
placement estimate. The ECO stage repaired slew before hold only. Release
3.1's variant now repairs slew and load again after each hold repair, and
runs a second round on the first round's extraction (``eco_rounds``,
``eco_slew_after_hold`` in ``flow/settings_eco.tcl``); releases 1.0 and 2.0
keep one round without it, so their ECO stage runs the commands it ran. A
first trial with two rounds but no repair after hold moved the miss to the
second round's hold buffers (``hold23515``, 396 ps). With the repair after
hold, the first round resized one buffer, the second round's hold repair
added 229 ``HB1xp67`` where the tool pads endpoints that meet hold narrowly,
and its slew repair resized one more. The flow's extraction then showed no
pin over the limit (worst 248.7 ps at SS) and the same worst setup and hold
(+29.6 and +14.4 ps). ``make fast-layout`` and a scratch run at eight
threads both gave the routed DEF
``b022b9b7599c50669c462626f35195c65b9bf6828b0396032b2c9eaa4312f132``.

Sign-off of the final layout
----------------------------

``signoff run signoff/ioc_fast.toml -j 10 --out build/signoff/eco-layout``
with every check that reads the layout but the timing audits, at commit
85a47dc (the DEF above): ``SIGNOFF PARTIAL``, 19 passed, none failed, in
1,800 s. ``bench``, ``coverage``, ``mutants`` and ``rtl`` were left out,
since they read only the RTL and the testbench, which did not change after
the whole run above.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  lvs          7 of 7 items passed, 498 s
   PASS  electrical   19 of 19 items passed, 912 s
   PASS  slack        72 of 72 items passed, 917 s
   PASS  gatesim      24 of 24 items passed, 1717 s
   PASS  drc          3 of 3 items passed, 1728 s
   PASS  ir           2 of 2 items passed, 1794 s
   figures: synth_cells=51153 die_area_um2=27948 core_area_um2=26868 cell_area_um2=9509.1 wire_length_um=6.7706e+05 power_mw=263.57 period_ns=1 setup_slack_ns=0.026063 hold_slack_ns=0.013631
   SIGNOFF PARTIAL ioc_fast (not signed off): 19 passed; not run: bench, coverage, mutants, rtl, frozen, antenna, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   slack setup/full/SS | 0.026063 ns (at least 0), io_out_ready to u_ob_xbuf.read_drop$_DFFE_PP_/D
   slack hold/full/FF | 0.013631 ns (at least 0), u_tracker.entry_read[47]$_SDFFE_PP0P_/QN to u_tracker.entry_read[63]$_SDFFE_PP0P_/SI
   equiv registers | 11631 of 11631 registers' next states proved equal to the synthesised netlist
   ir drop/VSS | 2.0809 % (at most 3), 14.6 mV at u_tracker.u_tag.u_macro (93.42, 132.336)
   power total | 263.6 mW on the run test=workload, mode full, corner TT

``placement``, ``size``, ``structure``, ``design``, ``grid``, ``crossings``,
``parasitics``, ``corners``, ``macros``, ``power`` and ``routing`` passed
too.

Runs that failed or were not made
---------------------------------

- The locked testbench's ``mesh_reg_reset`` run, built with Verilator at
  -O0, fails on release 3.1's RTL with ``LINES_OUT reads 264 after a
  register reset, 265 to 270 beats since``. A trace put the beat that was
  not counted at 0.42 reg cycles after ``rst_reg_n`` rose, inside the window
  of five reg cycles in which the interface ("Resets") lets a beat go
  uncounted. The check takes its lower bound at the edge at which the reset
  rises, so it is stricter than the rule. The run passes in Poppy, and
  the mended testbench's ``mesh_reg_reset`` passed in the sign-off's
  Verilator build above.
- In Poppy, the locked ``random`` run failed at 7 of seeds 1 to 24 on
  release 3.0's RTL and 5 of seeds 1 to 32 on release 3.1's with ``write N
  ... is not visible, but the later write M is``. In every case the later
  write has no byte enable. The reference model moves a line's visible point
  onto the newest write that matches the data, and a write with no byte
  enable matches the data before it is committed. With that model line
  changed in a scratch copy, seeds 1 to 32 passed on both RTLs. The model is
  the specification's and was not changed. Seed 1, which the testbench runs,
  passes.

Layout
------

``make fast-layout`` (8 threads) built the layout from synthesis to GDS in
22 minutes. A second build of the same sources gave the routed DEF
``108b7f080b5e306c1d3e01f1ace29c29053a96c02b9c517ce02f05253f560457``, the
same flow timing and the same clock report as the first, whose DEF hash
differed; the first build's synthesis had run while the patched copy was
being rewritten, and the placed DEF of the second equals the CI clone's
byte for byte. The pictures ``runs/fast-placed.png`` and
``runs/fast-routed.png`` are of the final layout (``make fast-pictures`` at
commit bac0853), whose placement is the second build's. Figures of the
first layout's flow and of ``make clock-report`` on it:

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0 (record run, af517ef)
     - release 3.1 (flow only)
   * - synthesized cell area
     - 7,807 um2
     - 8,187 um2
   * - cells after placement, SLVT share
     - 56,806, 7.4%
     - 60,058, 12.2%
   * - setup, FULL at SS, after the ECO
     - +19.8 ps (sign-off)
     - +29.6 ps (flow)
   * - hold at FF after the ECO
     - +11.5 ps (sign-off)
     - +14.4 ps (flow)
   * - mesh insertion delay at SS, FULL / HALF / SHIFT
     - 335.9 / 344.7 / 371.3 ps
     - 322.6 / 326.6 / 308.6 ps
   * - mesh skew at SS
     - 69.0 ps
     - 49.0 ps
   * - router markers after the ECO
     - 0
     - 0

The insertion delay came down through two changes of the tree stage. A
layout of release 3.0's netlist with ``tclk``'s port wires whole measured
348.2, 354.5 and 336.7 ps in FULL, HALF and SHIFT after routing, so HALF
missed instead of SHIFT. Its leaf stage ran up to 71 ps from a
``BUFx16f`` on a long wire. Three trials of the tree stage on the same
placement, judged by the tree stage's estimate (HALF 357.4 ps before):

.. list-table::
   :header-rows: 1

   * - trial
     - HALF mesh insertion (estimate)
     - skew
     - setup after the tree stage
   * - non-default rule on every tree level
     - 348.1 ps
     - 68.0 ps
     - +8.0 ps
   * - leaves aimed at 30 ps of slew
     - 341.8 ps
     - 51.8 ps
     - +21.0 ps
   * - 60 um between tree buffers
     - 359.5 ps
     - 50.4 ps
     - +10.5 ps

The leaf slew aim was kept. Release 3.1's start utilization is 64.76%,
over the 63% +/- 1 that the compact floorplan was sized for, because the
mends take the synthesized cells from 7,807 to 8,187 um2; the floorplan
check now expects 65% for it.

CI rehearsal
------------

A clean clone of commit bac0853 ran ``bash .ci/run`` with ``HOME`` unset and
no environment beyond ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``: 23 of 23 steps passed in 816 s, the sign-off's lock,
design, bench, coverage and mutant checks of release 3.1 the longest
(762 s), beside the project checks of the final layout.

Before that, a clean clone of commit 01a5992 ran ``bash .ci/run`` with ``HOME`` unset and
no environment beyond ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``: 23 of 23 steps passed in 475 s, the early sign-off on the
placed layout the longest (351 s). An earlier rehearsal of commit d1fdbb2
failed the floorplan check on the start utilization (64.76% against 63%
+/- 1), which led to release 3.1's own target; its equivalence and early
sign-off steps were cut short by a stray kill of a side run and are not
counted.

Project checks on the final layout
----------------------------------

``make fast-checks THREADS=8`` at commit bac0853 rebuilt the ECO stage
(same routed DEF ``b022b9b7...``) and the hand-off views, and every item
passed: scan shift through the 16 chains (300 of 300 bits each), the
switching simulation at 1.0 ns, the four-state check of the RTL and of the
routed netlist (0 unknown outputs), the floorplan check (start utilization
64.76% against 65% +/- 1), the hold classes (6,748 hold cells, 449.9 um2),
the stand-alone SDCs (0 differences in 42 rows) and the Liberty views' arcs
(nine views agree on 2,659 pins). Its clock report:

.. code-block:: text

   mode   corner domain source          sinks   min (ps)   max (ps)     skew  result
   full   ss    mesh   clk_mesh         9665      284.4      340.7     56.3  PASS
   half   ss    mesh   clk_mesh_half    9665      288.9      345.2     56.3  PASS
   shift  ss    mesh   tclk             9665      268.7      324.9     56.3  PASS
   half   ss    io     clk_io_g4        1560      245.3      277.6     32.3  PASS
   clocks: limits 350 ps insertion and 80 ps skew, 0 misses

The mesh insertion delay is 18.6 ps over the first layout's figure in the
table above (326.6 ps), with 4.8 ps left to the limit; the cause of the
difference was not examined.

What was not run
----------------

The timing audits (``clocks``, ``sdc``, ``constrained``, ``exceptions``) to
their end on either layout, ``goals`` and ``record``, so no ``SIGNOFF PASS``
and no row of ``runs/signoff.csv`` for release 3.1; a release run from a
fresh clone; better tests for the surviving mutants; and a rebuild of
releases 1.0 to 2.1 on this machine (the ECO change keeps their commands,
by reading of the script, not by a run).
