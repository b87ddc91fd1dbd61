First whole sign-off
====================

Two whole runs of ``signoff run signoff/ioc.toml --record`` were made, in all
three modes (FULL, HALF, SHIFT) at SS, TT and FF, on two routed layouts of the
frozen RTL (commit ca175e2). The first found the misses below; the second ran
on the layout with their fixes.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - flow commit
     - what changed
     - cells (finish)
     - hold cells (tree, route)
     - own timing after extraction
   * - ``ports``
     - c7a79b5
     - every data port buffered at placement
     - 61,472
     - 4,978 and 2,512
     - +20.4 ps setup, +4.5 ps hold (SHIFT at FF)
   * - ``ports-m7``
     - a42cce5
     - two cut columns in the M6-to-M9 supply stacks, M9 straps at 5.4 um,
       no buffer on an unread input, final netlist without taps and fill
     - 61,284
     - 4,903 and 2,769
     - +9.0 ps setup, +3.3 ps hold (SHIFT at FF)

Both layouts routed with no overflow, no router marker and no antenna
violation. Each took 13 to 19 minutes from placement to GDS at 8 threads.

First run: layout ``ports``
---------------------------

``SIGNOFF FAIL``, 94 minutes at ``-j 10``: 20 checks passed, 8 failed. The
failures and their causes:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
     - fix
   * - ``structure``
     - ``fail unread_input: 35 unread inputs not listed under [[allow]]``
       (``io_in_hdr[126]``, ``io_in_hdr[127]``, ``mesh_cmp_opcode``,
       ``mesh_snp_opcode``, ``reg_addr[1:0]``, ``reg_wdata[31:5]``)
     - bits that the interface lets the IOC ignore; placement had also put a
       buffer with no load on each
     - listed under ``[[allow]]`` with the interface rule for each; the
       interface specification now states the two that it had left implicit;
       placement removes the dead buffers (a42cce5, ee9c05d)
   * - ``parasitics``
     - ``35 of 66256 loaded nets have no or partial parasitics``, at SS, TT
       and FF
     - the nets from those 35 ports to their dead buffers
     - the dead buffers are gone (a42cce5)
   * - ``power``, ``ir``
     - ``error run: the parasitics do not fit the layout (instance
       io_in_hdr\[126\]_port_buffer8236:A not found)``
     - a dead buffer named after its bus bit, which the power run could not
       match
     - the dead buffers are gone (a42cce5)
   * - ``crossings``
     - ``1 crossings with no [[crossing]] entry: u_regs.switch_bit (clk_reg)
       to u_switch_sync.stage[0] (clk_mesh)``, in FULL and HALF
     - the registered switch window, added by an RTL fix of the trial
       netlist, was never listed
     - listed with the mode select and the switch enables (ee9c05d)
   * - ``electrical``
     - ``nothing fails under the pending row ioc:electrical:port_buffers``
     - the port buffers mended the last miss
     - row removed (4af4015)
   * - ``drc``
     - ``fail rule/M7.W.2: 231 of 'Max. horizontal width of M7 : 640nm'``
       at (69.12, 100.17) and 230 more
     - each M6-to-M9 supply stack left a 0.712 x 0.232 um M7 pad under the
       0.8 um M9 strap (read from the GDS at the first marker)
     - two columns of cuts in those stacks, and M9 straps twice as dense to
       keep the drop: 7.62 mV in the grid stage against 8.76 (a42cce5)
   * - ``gatesim``
     - 24 of 24 runs fail from all ones: ``ERROR 1.147 ns: completion with
       no read outstanding (tag 1023 address 3fffffffffff)``, then
       ``LINES_OUT ... reads 00000fa5, expected 00000fa6``
     - the controller model took the all-ones ``io_out_valid`` before the
       reset synchronizers had passed the power-up reset; the runs from three
       random starts passed
     - the model judges no io output until both resets have acted (eba199d)

Checks that passed on the first run, with their main figures: ``slack``
(63 items; +15.9 ps setup in FULL at SS, +0.002 ps hold in SHIFT at FF),
``clocks`` (27), ``sdc`` (34), ``constrained`` (26), ``exceptions`` (3),
``lvs`` (7), ``routing`` (6), ``grid`` (7), ``macros`` (15), ``placement``,
``equiv``, ``rtl``, ``bench`` (20), ``coverage`` (99.7% lines, 98.2%
branches), ``mutants`` (93.3% of all, 85% of control), ``size``, ``design``,
``goals`` and ``lock``. The ``drc`` check ran its deck on 64 of the die's 320
windows, as it does by default.

The timing audit behind ``sdc``, ``constrained`` and ``exceptions`` took 78
minutes in each mode, most of it tracing paths from each of the 2,613 data
ports after the exceptions are applied.

A run of the layout and deck checks alone (``--only layout,decks``) on the
last routed layout without port buffers (flow of d0ee189) gave the power
figures that the first whole run could not: 250.2 mW on the workload in FULL
at TT, of which 235.7 mW in the macros, and a static drop of 2.49% (17.4 mV)
on VDD and 2.76% (19.3 mV) on VSS, both at the tag macro. It found the same
230 M7.W.2 markers.

Second run: layout ``ports-m7``
-------------------------------

The fixes of the first run all held: ``structure``, ``parasitics``,
``crossings``, ``power``, ``ir``, ``drc`` and ``gatesim`` (24 of 24 runs,
all ones included) passed, and the drop fell to 1.93% (13.5 mV) on VDD and
2.17% (15.2 mV) on VSS, at the tag macro, with 36 supply pin shapes on M9
for each rail. Two checks failed:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
     - fix
   * - ``slack``
     - ``fail hold/shift/FF: -0.003076 ns (at least 0), mesh_rdat_data[496]
       to u_fab_rx.g_rdat[3].word[496]$_SDFF_PP0_/D; 6 of 24399 endpoints
       miss, by 0.009846 ns in all``
     - input ports whose registers sit behind a clock gate, clocked 44 ps
       later than the mean port register; routing had repaired hold on
       global-route estimates with 10 ps in hand, and the flow's own
       extraction read this path at +3.3 ps
     - an ECO on the routed database (3a555ef), which repairs hold on the
       extracted wires with 15 ps in hand
   * - ``electrical``
     - ``fail slew/full/SS: 2 pins over; worst hold22399/Y 0.3428 ns (at
       most 0.32), hold22407/Y 0.3298 ns``, in every mode
     - two delay cells from routing's hold repair that drive long wires
     - the same ECO repairs slew first, with 10% of each limit in hand

Setup in FULL at SS was +3.9 ps, from ``io_out_ready`` to
``u_ob_xbuf.read_drop``. The run was stopped during the timing audit (the
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks, which had
passed on the first run with the same constraints) to start the run on the
ECO's layout; it recorded no figures.

The ECO
-------

``make eco`` (``flow/eco.tcl``) read ``6_final.odb`` and its extracted
parasitics, removed the fill, repaired slew (2 cells resized) and hold (2,799
delay cells at 1,127 endpoints, 521 cells resized), placed the new cells,
freed the wires of the 6,619 nets whose pins changed or moved, routed them
again (an overflow of 19 in the incremental global route, cleared by its
own reroute; no marker after detailed routing), filled, and extracted again:
+8.8 ps setup and +15.0 ps hold by its own timing. It took 8 minutes at 8
threads.

Third run: layout ``eco``
-------------------------

``SIGNOFF PASS``, 93 minutes at ``-j 12``, on the content of commit a3e68ab:
28 checks passed and none failed, with ``frozen``, ``antenna`` (the kit has
no antenna rules), ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable. The timing audit passed as on the first run (``clocks`` 27,
``sdc`` 34, ``constrained`` 26, ``exceptions`` 3 items), and the outline
goals held. The main figures:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - ``slack``
     - 63 of 63 items; setup +3.1 ps in FULL at SS (``io_out_ready`` to
       ``u_ob_xbuf.read_drop``), +365.6 ps in HALF and SHIFT; hold +10.0 ps
       in FULL at FF (``io_in_data[321]`` to ``u_io_rx.beat_data[321]``),
       +10.7 ps in HALF and +11.3 ps in SHIFT at FF
   * - ``electrical``
     - 19 of 19 items; worst slew 245 ps of 320 on the ``scan_en`` tree,
       worst load 13.0 fF of 23.0
   * - ``drc``
     - no marker in a judged rule (258 rules on 64 of 320 windows); 34,133
       markers in 18 rules that stock blocks break too
   * - ``lvs``
     - 7 of 7 items; 0 of 2,661 ports without their label, 0 of 69,002 nets
       open
   * - ``ir``
     - 1.93% (13.5 mV) on VDD, 2.17% (15.2 mV) on VSS, at the tag macro
   * - ``power``
     - 250.5 mW on the workload in FULL at TT
   * - ``gatesim``
     - 24 of 24 runs, from three random starts and from all ones
   * - ``coverage``
     - 99.7% of lines, 98.2% of branches
   * - ``mutants``
     - 28 of 30, 17 of 20 in control
   * - cells, area
     - 65,542 placed cells, 9,073.7 um2 of cells and 9,098.8 um2 of macros,
       61.2% of the core

The testbench changed after this run (next section). On the new testbench
``--only lock,design`` passed, ``--only bench,coverage,mutants`` passed (21
bench items, 99.7% of lines, 98.2% of branches) and ``--only gatesim``
passed 26 of 26 runs on both netlists of this layout, the last two with
``scan_clock`` still listed in ``design.json``.

Mutants
-------

The mutants that survived the whole runs, and what was done:

.. list-table::
   :header-rows: 1

   * - survivor
     - reason
     - outcome
   * - 16: the ``tclk`` input of the mesh switch's tclk gate stuck at 1
     - no run used scan mode
     - caught by the new ``scan_clock`` run (eaafc1f), which also fails with
       the same fault in the io or register switch (each tried on a copy of
       the RTL): 29 of 30 caught in ``signoff run --only
       bench,coverage,mutants`` on commit bc6285b. The ``design`` check then
       failed in a CI rehearsal, because the sign-off takes at most 12 bench
       runs, so ``scan_clock`` was taken out of ``design.json`` and runs in
       ``make bench`` and CI alone. The sign-off's own count stays 28 of 30
       with this survivor
   * - 15: a reset value bit of the ``mesh_wdat`` data register
     - the data is not specified while ``mesh_wdat_valid`` is 0
     - left; no test can see it through the ports
   * - 99 and 102: the reset of ``list_index`` and ``queue_index`` in the
       tracker held off
     - each slot's index is written when the slot is filled and read only
       with its valid bit, which the reset clears (``rtl/tracker.v``, read
       for this record)
     - left; no test can see it through the ports
   * - 106: the read priority of the line store (``u_merge.read_turn``)
     - the order between the two readers changes only latency, which no
       specified bound reaches
     - left, as a known weakness of the testbench

A fourth whole run, on commit 0d10a2e with the new testbench and the same
layout, gave ``SIGNOFF PASS`` again (28 checks, 95 minutes at ``-j 10``), and
wrote the same 16 figures to ``signoff.csv``.
