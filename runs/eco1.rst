ECO 1, poisoned completion log
==============================

ECO 1 adds ERROR.POISON_SENT and the POISONED counter (Poisoned completion
log) to the routed layout of release 1.0, the layout ``eco`` of commit
7ecefa0. The stage ``make eco1-layout`` reads that database and writes
``build/eco1/route/8_eco1``. Release 1.0's ports, pins, outline and placed
cells stay as they were, and no release cell changed size.

How the patch was found
-----------------------

The patched RTL was synthesized with release 1.0's script and constraints
(47,695 cells, 11,360 registers, against 47,229 and 11,226). The patch script
(``scripts/eco_patch.py``) simulated both that netlist and the routed netlist
with 8,192 random patterns, from random register states and inputs, once
with ``scan_en`` at 0 and once with it free. It took every register input
whose function differed, walked its cone in the new netlist back to nets that
the layout already has, and wrote the cells in between as the patch.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - release inputs with a new function
     - 32, the data inputs of ``u_regs.rdata``
   * - new registers
     - 134 (37 io, 97 reg)
   * - patch cells
     - 539, of which 134 flops, one port buffer (``reg_wdata[5]``, unread in
       release 1.0) and one tie cell
   * - new nets
     - 559
   * - release nets read by the patch
     - 126

The patch's cells by kind, from ``build/eco1/patch/report.txt``: 134 flops
(132 DFFHQNx1, of which 114 became SDFHx1 on the chains, and two
DFFASRHQNx1 in the reset synchronizer), 156 inverters, 20 full adders, 15
XOR and XNOR gates, 202 AND, OR, AO and OA gates, 10 NAND and NOR gates, the
port buffer and the tie cell. Each of the 32 read data registers
``u_regs.rdata[i]`` took a new data net from the patch. The release cells
that fed only the old inputs stay in place, with no load.

A first patch let the constant input of the new reset synchronizer, and its
power-on reset, take release nets that only equal them while ``scan_en`` is
0. Timing then found paths from mesh registers into the new synchronizer
(-6.5 ns). Nets are now reused only when they also equal with ``scan_en``
free, and a constant gets a tie cell of its own.

On the release netlist against release 1.0's own synthesized netlist the
script finds no input with a new function and no cell to add.

Where the cells went
--------------------

Each new register was placed beside the release register of the same role
(the rules are in ``eco/poison_log/siblings.txt``), and each other cell at
the mean place of the cells that it joins. Fill was taken out, every release
cell was held, and the legalizer moved no new cell more than 8.8 um. Both
stages of each new synchronizer sit beside the LINES_OUT synchronizer of the
same bit, which release 1.0 placed near the completion sender.

.. image:: eco1-region.png

The picture shows the patch's cells alone among the macros, in the south-west
of the die: the completion sender's counter at the bottom and the register
file's logic in the channel at the west edge.

The 134 new registers hang on 22 clock leaves of release 1.0, 8 at most a
leaf. The 33 io flops on chains went into chain 1 (727 to 760 flops) and the
81 reg flops into chain 2 (299 to 380), each as one run between two
neighbouring flops of the chain. The 16 synchronizer first stages and the
four flops of the new reset synchronizer stay off the chains. Each group of
new chain flops has a new scan enable leaf buffer fed from the trunk of the
nearest release leaf: a first layout that put them on release leaves broke
the slew limit at 68 scan enable pins (0.399 ns against 0.32). The crossing
pattern of the constraints found 93 synchronizer first stages before the
patch and 109 after it.

Repair and routing
------------------

Repair then ran with every release cell held in size and place and every
release net that the patch did not touch held as it was. It added 112 cells:
107 hold buffers (86 of them HB1) on the new scan hops and new paths, four
buffers and a tie cell. A first repair without the nets held added 1,340
hold buffers, most of them on release paths, and 3,271 nets to route again.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 656: 539 of the patch, 5 scan enable leaves, 112 from repair
   * - release cells moved, resized or removed
     - 0, 0, 0
   * - nets routed again
     - 861 by the stage's own count
   * - router markers, antenna violations
     - 0, 0
   * - flow timing after the ECO
     - setup +29.9 ps (FULL at SS), hold +8.0 ps (FULL at FF)

Sign-off before and after
-------------------------

Release 1.0's figures are those of its release run (record "Release 1.0").
The ECO's are those of the release run of release 1.1 (record "Release
1.1"), which signed the layout off with ``--release`` and gave the same
timing figures as the whole run with ``--record`` before it.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, release 1.0 (ps)
     - setup, ECO 1 (ps)
     - hold, release 1.0 (ps)
     - hold, ECO 1 (ps)
   * - FULL
     - SS
     - +26.7
     - +24.5
     - +37.5
     - +28.8
   * - FULL
     - TT
     - +141.3
     - +139.5
     - +21.0
     - +15.3
   * - FULL
     - FF
     - +197.7
     - +196.3
     - +11.0
     - +6.7
   * - HALF
     - SS
     - +365.5
     - +365.5
     - +37.5
     - +28.8
   * - HALF
     - TT
     - +395.7
     - +395.7
     - +21.0
     - +15.3
   * - HALF
     - FF
     - +414.5
     - +414.5
     - +11.7
     - +6.7
   * - SHIFT
     - SS
     - +365.5
     - +365.5
     - +37.0
     - +28.8
   * - SHIFT
     - TT
     - +395.7
     - +395.7
     - +22.2
     - +15.3
   * - SHIFT
     - FF
     - +414.5
     - +414.5
     - +12.8
     - +6.7

The worst setup path is still ``io_out_ready`` to ``u_ob_xbuf.read_drop``,
2.2 ps slower: the port's buffered net gained the input of the new
``sent & ep`` gate. The worst hold paths are new scan hops into the
synchronizers of the poisoned count (``u_regs.poisoned_last[6]`` to
``u_regs.g_count_sync[0].u_sync_poisoned.stage[1]``, +6.7 ps in FULL at FF,
and ``poisoned_last[12]`` to the next synchronizer, +7.1 ps), which repair
had taken to the flow's margin of 12 ps; sign-off reads them about 5 ps
worse, as the record "Hold cells by class" found for release paths. Next come release paths from
``io_in_data`` and ``io_in_hdr`` into ``u_io_rx`` (+8.8 ps, +11.0 ps in
release 1.0), whose io leaves took new flops and so clock a little later.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - placed cells
     - 62,086
     - 62,742
   * - cell area (um2)
     - 8,835.7
     - 8,927.9
   * - utilization with the macros
     - 60.36%
     - 60.67%
   * - hold cells (``make hold-cells``)
     - 6,880: macro 2,800, scan 475, port 2,504, register 268, other 833
     - 6,987: macro 2,800, scan 550, port 2,504, register 291, other 842
   * - wire length (um)
     - 633,421
     - 638,726
   * - static IR drop, VDD and VSS
     - 1.93% and 2.17%
     - 1.93% and 2.17% (15.2 mV worst, at the tag macro)
   * - power on the workload, FULL at TT
     - 250.4 mW
     - 250.5 mW (250.47 mW with the ECO's bench)
   * - crossings found
     - 467
     - 489
   * - timed endpoints
     - 77,478
     - 78,225
   * - frozen figures
     - 
     - 656 cells added, 0 removed, 0 resized, 0 moved, 934 nets rerouted
   * - clock insertion, latest (``make clock-report``)
     - 320.4 ps (mesh, SHIFT at SS)
     - 320.4 ps; reg 201.2 ps in SHIFT at SS
   * - clock skew, reg domain
     - 17.3 ps
     - 20.0 ps

The goals of the ECO's configuration (800 cells added, 0 moved, 0 removed,
1,200 nets rerouted) were set from the plan's estimate before the first ECO
run, and all four were met.

What was not checked
--------------------

The DRC ran on the 64 windows of the die that the sign-off draws, as for
release 1.0, and they need not cover the patch's cells. Power and IR drop
come from the workload run, which sends no poisoned completion, so the new
counter's own switching is not in them.
