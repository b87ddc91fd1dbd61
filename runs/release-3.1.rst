Release 3.1
===========

Release 3.1 is release 3.0's RTL with seven faults mended
(``speed/mend_rtl.patch``, ``speed/snoop_merge_rtl.patch``), with new tests
in the testbench (``speed/mend_bench.patch``,
``speed/snoop_merge_bench.patch``, ``speed/mutant_bench.patch``),
synthesized and laid out again with release 3.0's constraints, outline and
settings. Two settings of the clock tree and the ECO stage's repair rounds
changed. This record holds what was run on it. Its whole run at commit
beecd19 ended ``SIGNOFF PASS`` (below). The testbench phases of
``speed/mutant_bench.patch`` came after that run, and the sign-off's bench,
coverage and mutant checks ran again with them ("Surviving mutants"). The
sections under "Earlier layouts" record runs on layouts of the RTL before
the seventh mend.

Faults and tests
----------------

Each new test was run on release 3.0's RTL with the mended testbench
(``make fast-bench-faults``, four-state simulator) and printed the error listed for it in
``tests/cases/unmended_faults.txt``: 16 of 16 for the six faults of
``speed/mend_rtl.patch`` when it was written, and 17 of 17 with the
snoop test (``make fast-bench-faults`` at commit 015edc5 and its CI step),
among them:

.. code-block:: text

   PASS owned_lines fails on the unmended RTL: owned cap: 3 new lines, then owned line 0
   PASS merge_snoop fails on the unmended RTL: merge: full-line write recalled at once
   PASS mesh_reg_reset fails on the unmended RTL: sub-cycle mesh reset 1: request sent after the reset
   PASS multiline_read_poison fails on the unmended RTL: page read at offset 040 length 8191, last byte at page offset 203e: not dropped
   PASS owned_lines fails on the unmended RTL: idle writeback: line
   PASS workload fails on the unmended RTL: BAD_REQUEST after two reserved-kind requests on consecutive io cycles

On release 3.1's RTL all 12 runs pass in the four-state simulator (``make fast-bench-poppy``),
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

Snoop against a waiting merge
-----------------------------

The seventh fault was found on release 3.1's RTL before its sign-off: a
snoop that reaches stage four while a merge of its line waits in the line
stage for the write holding register takes the line store's old data, the
tracker answers RspFwd because it marked the line owned when the merge
started, and the merge then finishes and counts its write as committed, so
the write is lost. ``speed/snoop_merge_rtl.patch`` forwards any merge
registered in the line stage to stage four (``line_merge`` in place of
``line_merge_go``). The other places where a started merge or fill could
hide from stage four's capture were read in ``merge.v`` and ``tracker.v``,
not simulated one by one: a merge cannot start on a line that a snoop holds
in stage three or four (the head lock, and the snoop read's priority at the
line store), a fill or a used grant waits while stage three reads its line,
and the write holding register is forwarded until the line store takes it.
The pipeline model already forwarded from a waiting merge
(``MergeResult`` whenever ``mergeRead`` holds the line); the specification
now says so. ``reset_mark`` moved to ``rtl/reset_mark.v`` in the patched
copy, with no module changed.

The new phase of the ``merge_snoop`` run (``speed/snoop_merge_bench.patch``)
writes partial lines X, L and M and a full line F on consecutive io cycles,
answers L's RdOwn at once and X's and M's 20 to 23 mesh cycles late, and has
the home snoop L and then M 18 to 27 cycles after X's RdOwn: 160 points,
each of which must bring L's write to the home. In the four-state simulator,
seed 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - result of ``merge_snoop``
   * - release 3.1 without ``speed/snoop_merge_rtl.patch``
     - fails at the third point (X and M data at 20, snoop at 20): ``write
       ... is not visible, but the later write ... is``, then ``merge: write
       to line 0000400021 lost to a snoop against a waiting merge``; 10
       errors
   * - release 3.0
     - fails at the same point; 15 errors
   * - release 3.1
     - passes, 160 points, 303 RspFwd and 184 RspIGiveUp in the run

``make fast-bench-premerge-faults`` (release 3.1 without the mend) and
``make fast-bench-faults`` (release 3.0, now 17 lines) print every listed
error; both are CI steps.

Locked testbench and reference model
------------------------------------

The specification's corrected ``tb/ioc_tb.sv`` and ``model/ioc_ref.sv``
are copied unchanged. On release 3.1's RTL (with the snoop mend), in the
four-state simulator at the 1.0 ns period, the locked testbench passed
``mesh_reg_reset``, ``random`` at seeds 1 to 8, and each of its other ten
runs at seed 1. The mended testbench, which applies its patches to these
copies, passed the sign-off's ``bench`` (20 of 20 items) in the whole run
below.
Layout
------
``make fast-layout THREADS=8`` at commit 34e3861 built the layout from
synthesis to GDS in 37 minutes; the later commits change no input of it.
Routed DEF
``3cf70566bd094501e88902ae18122810d24a90cd3a31a07699c11a7f1fd3629e``.
Synthesis gave 51,201 cells and 24 macros; placement 60,406 cells, 8.2% of
them SLVT, at 64.34% start utilization. The flow's timing after the ECO
stage was +26.8 ps setup (FULL at SS) and +14.5 ps hold (FF); the ECO
stage's first round added 1,924 cells (1,920 ``HB1xp67`` hold buffers), its
second 402, and the router left no violation. The pictures
``runs/fast-placed.png`` and ``runs/fast-routed.png`` are of this layout
(``make fast-pictures``). Only one build was made, so its repeatability at
eight threads was not checked again.

Whole run
---------
``make signoff SIGNOFF_FLAGS=--record THREADS=12`` at commit beecd19, on the
layout above, with ``patience = 6`` and no pending rows: ``SIGNOFF PASS``,
28 checks passed. The timing audit took about 3 hours 40 minutes of the run's
13,787 s. Beside it ran the bench and mutant checks of the new testbench
phases, the benches of the older releases and a CI rehearsal.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 159 s
   PASS  crossings    15 of 15 items passed, 344 s
   PASS  bench        20 of 20 items passed, 384 s
   PASS  equiv        6 of 6 items passed, 542 s
   PASS  coverage     3 of 3 items passed, 608 s
   PASS  electrical   19 of 19 items passed, 783 s
   PASS  slack        72 of 72 items passed, 793 s
   PASS  lvs          7 of 7 items passed, 814 s
   PASS  rtl          6 of 6 items passed, 1062 s
   PASS  ir           2 of 2 items passed, 1657 s
   PASS  gatesim      24 of 24 items passed, 1715 s
   PASS  drc          3 of 3 items passed, 1723 s
   PASS  mutants      2 of 2 items passed, 1924 s
   PASS  exceptions   3 of 3 items passed, 13779 s
   PASS  clocks       27 of 27 items passed, 13780 s
   PASS  constrained  26 of 26 items passed, 13781 s
   PASS  sdc          34 of 34 items passed, 13787 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... period_ns=1 setup_slack_ns=0.020242 hold_slack_ns=0.01024 timed_endpoints=79827 exceptions=43 excepted_endpoints=1482 max_delays_ns=13 die_aspect=1.2491
   SIGNOFF PASS ioc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   port_skew/full/SS/clk_mesh | 0.014597 ns (at most 0.05), 0 of 2879 port registers over
   port_skew/shift/SS/tclk | 0.08751 ns (at most 0.5), 0 of 4324 port registers over
   slew/full/TT | 28.726 ps (at most 60); 0 of 11673 pins over
   exceptions reasons | 0 of 43 exceptions have no reason
   exceptions paths | 0 of 43 exceptions match no path in any mode
   mutants all | 86.667 % (at least 85), 26 of 30 caught
   mutants control | 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

``size``, ``structure``, ``placement``, ``grid``, ``macros``,
``parasitics``, ``corners``, ``power`` and ``routing`` passed as well
(excerpt shortened). Setup (+20.2 ps, FULL at SS), hold (+10.2 ps, SHIFT at
FF), IR drop (2.08%), power (263.6 mW) and coverage are those of the run at
commit 015edc5 below, on the same layout. ``runs/signoff.csv`` holds the 17
figures of this run for ``ioc_fast``, the audit's four among them.

The audit traces each of the 1,332 input bits on its own, before and after
the exceptions. Timed by hand on the routed layout at SS, one trace took 3
to 6 s in FULL and 3 to 10 s in SHIFT, whatever the bit's fan-out. At
``patience = 3`` (180 minutes) it had stopped the run at 015edc5; at
``patience = 6`` (360 minutes) it ended after about 3 hours 40 minutes.
The exceptions check notes that the multicycle and same-clock false paths
of ``constraints/crossings.sdc`` need the project's own proof or
assertion. The comment above each gives the argument, and the floorplan
check of ``make fast-checks`` tests its SHIFT part on the routed layout
(113 synchronizer first stages off the chains, each driving only a chained
flop's D).

Whole run at patience 3
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record THREADS=12`` at commit 015edc5, on
the same layout: ``SIGNOFF FAIL``, 24 passed. The four timing audits ended
in error after 12,130 s: ``openroad had not finished after 180 minutes
(patience = 3 triples every time-out)``. The audit had traced 1,474 (FULL),
1,546 (HALF) and 634 (SHIFT) bits of its second pass. Every other check
passed with the figures above, and the same seven mutants survived (7, 8,
20, 22, 98, 100, 106).

Surviving mutants
-----------------
The whole run's draw left seven mutants alive. Two new phases of the
testbench (``speed/mutant_bench.patch``) catch three of them. The other
four change no port behaviour that the interface bounds.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - now
   * - 8
     - a park place stays valid after its replay (``snoop.v``)
     - caught by ``snoop_latency_unaligned_write``: ``snoop latency: snoops never answered``
   * - 22
     - ``check_entry & at_check`` inverted in ``ev_unpark`` (``tracker.v``)
     - caught by ``snoop_latency_unaligned_write``: ``snoop latency: snoops never answered``
   * - 106
     - ``evict_done`` stuck at 0 in ``ev_giveup`` (``tracker.v``)
     - caught by ``owned_lines``: ``owned cap: writes pending on every owned line, round 0: 57 writes not at the home``
   * - 7
     - ``cmp_store`` keeps its contents through a mesh reset (``fab_rx.v``)
     - survives, changes no output
   * - 20
     - the set term of the mesh side's reset mark inverted (``reset_mark.v``)
     - survives, changes only how soon ``io_in_ready`` reopens
   * - 98, 100
     - the resets of ``list_index`` and ``queue_index`` held off (``tracker.v``)
     - survive, change no output ("Verification gaps", where they are numbered 99 and 102)

The earlier runs never used park places 2 and 3, parked snoops in only 16
of the 64 tracker entries and never wrote back a line with a write pending.
The first new phase ends ``snoop_latency``: 64 full-line writes whose grants
the home snoops at once, in 16 groups of four held snoops, so that every
entry and every park place holds a snoop that waits for its grant. Each
snoop must be answered within 16 mesh cycles of its grant. The second ends
the owned-line cap test with three rounds in which every owned line has a
write pending when the list is full. The line owned longest is then written
back with its write pending, and the write must ask for ownership again.
Both phases were run on copies of the RTL with the mutant in one park place
(each of 0 to 3) or one tracker entry (0, 17, 46 and 63) and in all of them,
and failed on each. How many entries the second phase reaches rests on the
fabric model's latencies. It was counted with temporary logging in the
RTL, which no port check repeats.

Survivor 7 changes no output. ``cmp_tag`` and ``cmp_id`` are read only
under ``cmp_valid``: directly in ``cmp_write_request`` and ``cmp_go``, and
through them in ``cmp_use_request``, ``park_grant_hold``,
``park_grant_valid``, ``commit_wb_id``, ``fill_index`` and the entry
updates. After a reset both pointers are 0, and the read pointer moves only
on a take, so every slot read while ``cmp_valid`` is 1 was written after
the reset. The twelve runs pass with it.

Survivor 20 releases the io side of the crossing buffers one mesh edge
earlier after a short mesh reset. With 60 short mesh pulses in a probe
outside the testbench, ``io_in_ready`` reopened 19 to 20 io edges after the
pulse instead of 21 to 22, at the release clocks. The interface bounds that
reopening for an io reset (N + 64 io cycles) but gives no bound after a mesh
reset, so no test of the ports can fail on it.

``signoff run signoff/ioc_fast.toml --only bench,coverage,mutants -j 8``
with the new phases:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 423 s
   coverage lines | 99.817 % (at least 90), 1091 of 1093 covered
   coverage branches | 98.899 % (at least 90), 449 of 454 covered
   mutants all | 93.333 % (at least 85), 28 of 30 caught
   mutants control | 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

``make fast-bench-faults`` and ``make fast-bench-premerge-faults`` still
pass with the new phases: all 17 lines on release 3.0's RTL, and the snoop
test's line on release 3.1's RTL without the snoop mend.

Project checks
--------------
After the whole run, ``make signoff`` ran ``make fast-checks`` on the same
layout, and every item passed: scan shift through the 16 chains (300 of 300
bits each), the switching simulation at 1.0 ns (100 round trips, 0 errors),
the four-state check of the RTL and of the routed netlist (0 unknown
outputs), the floorplan check (start utilization 64.77% against 65% +/- 1),
the hold classes (6,781 hold cells, 440.2 um2), the stand-alone SDCs (0
differences in 42 rows) and the Liberty views' arcs (nine views agree on
2,659 pins), with the same figures as after the run at commit 015edc5.
Its clock report at SS:

.. code-block:: text

   mode   corner domain source          sinks   min (ps)   max (ps)     skew  result
   full   ss    mesh   clk_mesh         9665      277.4      332.6     55.2  PASS
   half   ss    mesh   clk_mesh_half    9665      284.9      340.1     55.2  PASS
   shift  ss    mesh   tclk             9665      263.4      318.6     55.2  PASS
   half   ss    io     clk_io_g4        1560      241.3      269.6     28.3  PASS
   clocks: limits 350 ps insertion and 80 ps skew, 0 misses

CI rehearsal
------------
A clean clone of commit 2341264 ran ``bash .ci/run`` with ``HOME`` unset and
no environment beyond ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``, with the new testbench phases: 24 of 24 steps passed in
869 s, the sign-off's lock, design, bench, coverage and mutant checks of
release 3.1 the longest (788 s), the early sign-off 528 s. A clone with the
same files but for the records passed 24 of 24 in 710 s beside the whole
run's timing audits.

Earlier, a clean clone of commit 015edc5 ran ``bash .ci/run`` with ``HOME`` unset and
no environment beyond ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``, beside the whole run's timing audits: 24 of 24 steps passed
in 970 s, the sign-off's lock, design, bench, coverage and mutant checks of
release 3.1 the longest (886 s), the early sign-off 514 s.


Earlier, a clean clone of commit bac0853 ran ``bash .ci/run`` with ``HOME`` unset and
no environment beyond ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``: 23 of 23 steps passed in 816 s, the sign-off's lock,
design, bench, coverage and mutant checks of release 3.1 the longest
(762 s), beside the project checks of the second layout.

Before that, a clean clone of commit 01a5992 ran ``bash .ci/run`` with ``HOME`` unset and
no environment beyond ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``: 23 of 23 steps passed in 475 s, the early sign-off on the
placed layout the longest (351 s). An earlier rehearsal of commit d1fdbb2
failed the floorplan check on the start utilization (64.76% against 63%
+/- 1), which led to release 3.1's own target; its equivalence and early
sign-off steps were cut short by a stray kill of a side run and are not
counted.

Benches of releases 1.0 to 2.1
------------------------------
Every release's bench reads the specification's corrected
``tb/ioc_tb.sv`` and ``model/ioc_ref.sv``. At commit beecd19, in a second
checkout with an empty build folder, ``signoff run signoff/NAME.toml --only design,bench -j 4`` passed
for each older configuration. Their layouts and other checks were not run.

.. list-table::
   :header-rows: 1

   * - configuration
     - releases
     - design
     - bench
   * - ``signoff/ioc.toml``
     - 1.0
     - 14 of 14
     - 20 of 20, 49 s
   * - ``signoff/ioc_eco1.toml``
     - 1.1 and 2.0
     - 14 of 14
     - 20 of 20, 286 s
   * - ``signoff/ioc_eco2.toml``
     - 2.1
     - 14 of 14
     - 20 of 20, 459 s

What was not run
----------------
A release run from a fresh clone; a whole run with the testbench phases
of ``speed/mutant_bench.patch`` (only bench, coverage and mutants ran with
them); a test for survivor 20, which needs a bound in the interface; a
second build of the layout to show it repeats; and the layouts and other
checks of releases 1.0 to 2.1 on this machine (only their design and bench
checks ran).

Earlier layouts
---------------
These runs were made on layouts of release 3.1 before the seventh mend and
before the specification's corrected testbench and reference model were
copied; they are kept as the record of those runs.

Testbench build
~~~~~~~~~~~~~~~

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
file 1.5 MB; the 12 runs passed in that build and in the four-state simulator, with its
logs unchanged line for line and the Verilator logs unchanged but for the
counts of the non-held switch-traffic phase (the credit now always lands
before ERROR is read). The new tests still fail on release 3.0's RTL
(``make fast-bench-faults``, 16 of 16). In the record run below ``bench``
took 389 s and ``mutants`` 1,640 s.

Whole run on the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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

Sign-off of the second layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Runs that failed on the locked files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The locked testbench's ``mesh_reg_reset`` run, built with Verilator at
  -O0, fails on release 3.1's RTL with ``LINES_OUT reads 264 after a
  register reset, 265 to 270 beats since``. A trace put the beat that was
  not counted at 0.42 reg cycles after ``rst_reg_n`` rose, inside the window
  of five reg cycles in which the interface ("Resets") lets a beat go
  uncounted. The check takes its lower bound at the edge at which the reset
  rises, so it is stricter than the rule. The run passes in the four-state simulator, and
  the mended testbench's ``mesh_reg_reset`` passed in the sign-off's
  Verilator build above.
- In the four-state simulator, the locked ``random`` run failed at 7 of seeds 1 to 24 on
  release 3.0's RTL and 5 of seeds 1 to 32 on release 3.1's with ``write N
  ... is not visible, but the later write M is``. In every case the later
  write has no byte enable. The reference model moves a line's visible point
  onto the newest write that matches the data, and a write with no byte
  enable matches the data before it is committed. With that model line
  changed in a scratch copy, seeds 1 to 32 passed on both RTLs. The model is
  the specification's and was not changed. Seed 1, which the testbench runs,
  passes.

First layout
~~~~~~~~~~~~

``make fast-layout`` (8 threads) built the layout from synthesis to GDS in
22 minutes. A second build of the same sources gave the routed DEF
``108b7f080b5e306c1d3e01f1ace29c29053a96c02b9c517ce02f05253f560457``, the
same flow timing and the same clock report as the first, whose DEF hash
differed; the first build's synthesis had run while the patched copy was
being rewritten, and the placed DEF of the second equals the CI clone's
byte for byte. The pictures ``runs/fast-placed.png`` and
``runs/fast-routed.png`` are of the second layout (``make fast-pictures`` at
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

Project checks on the second layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
