Hold cells by class, flow against sign-off, and the thinnest setup path
=======================================================================

The signed-off layout ``eco`` of commit d843a50 carried 10,496 cells that
hold repair had named ``hold*``, 16% of its 65,542 cells, against the plan's
estimate of at most 9,000. (The stage counts of that run sum to 10,471. The
other 25 are cells that a later repair resized or moved under the same name.)
``make hold-cells`` (``scripts/hold_cells.tcl``) now counts them by what
they protect. A cell's chain runs through delay cells and buffers to its
sinks and back to its first driver of another kind, and the class goes by
the first of these that applies:

* macro: a sink is an SRAM data, address or enable pin
* scan: every sink is a scan input (a hop from one flop's QN to the next SI)
* port: the chain starts at an input port, or an input port (clock, reset and
  test ports aside) is in the fan-in of its driver
* register: a sink is a flop's D pin, with no input port in the fan-in
* other: the rest (sinks that are logic gates only)

Classes on the layout of d843a50 (``make hold-cells`` on that DEF):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - macro
     - 2,592
     - 187.1
   * - scan
     - 5,032
     - 299.0
   * - port
     - 2,043
     - 149.7
   * - register
     - 198
     - 11.6
   * - other
     - 631
     - 38.6
   * - total
     - 10,496
     - 686.1

Scan hops
---------

The chains were stitched by place at placement, before the tree existed, and
half of their hops joined flops on different leaves. Read on that layout
(chain walk from each ``scan_in``, leaf = the net on the clock pin):

.. list-table::
   :header-rows: 1

   * - hops
     - count
     - hold cells on them
   * - same leaf
     - 5,882
     - 27
   * - different leaves
     - 5,176
     - 5,017

A hop within one leaf has next to no skew, so QN to SI meets hold at FF with
the SDFH's own clock-to-QN. A hop between leaves carries up to the tree's
skew of about 58 ps. The tree stage (``flow/cts.tcl``) now orders every
chain again once the tree is built (``scan_order_by_leaf`` in
``flow/scan.tcl``): the flops of a chain are grouped by leaf, falling-edge
groups first, and the groups keep the order in which the placed chain
visited them, so the chain still runs out and back along its band. The last
flop stays last, because its path to ``scan_out`` can pass a buffer that
also drives mission logic (the first try moved that buffer's input, and the
switching simulation on the routed netlist failed with 305 errors until it
was kept). Chain members, lengths and domains do not change, and the
routed order is written to ``scan_chains.txt`` in the layout folder. Hops
between leaves fell from 5,178 to 804.

Flow against sign-off
---------------------

Endpoint hold slack was compared on the same routed database (layout
``eco`` of d843a50) with ``scripts/timing_correlation.tcl``: one mode and
the FF corner loaded in a session, as the sign-off loads them, the SDC read
before and after the parasitics, once with the flow's own SPEF and once
with the sign-off's extraction (``parasitics/FF.spef`` of its run). The
libraries, derates (5% early and late, 10% on the macros), uncertainty and
clock propagation are the same in both, and common-path pessimism removal
gave 0.0 ps on the path read below in both. The difference is the
parasitics alone.
Sign-off minus flow, in ps (a negative value means that sign-off reads hold
worse):

.. list-table::
   :header-rows: 1

   * - mode
     - endpoints
     - count
     - mean
     - 1st percentile
     - worst
   * - FULL
     - register D pins
     - 8,075
     - -1.0
     - -2.8
     - -5.0
   * - FULL
     - scan hops (SI)
     - 11,081
     - -0.7
     - -2.9
     - -5.4
   * - FULL
     - macro pins
     - 2,186
     - -1.2
     - -4.1
     - -5.5
   * - FULL
     - registers behind input ports
     - 3,006
     - -2.7
     - -6.0
     - -7.6
   * - SHIFT
     - registers behind input ports
     - 2,992
     - -3.0
     - -8.8
     - -9.5
   * - SHIFT
     - macro pins
     - 2,186
     - -1.3
     - -8.9
     - -9.6

The largest gaps sit at the io inputs in SHIFT. There, the budgets count
from the mean ``tclk`` arrival, which a mesh register sets, and the io
registers capture. Path by path (``io_in_hdr[57]`` to
``u_io_rx.beat_hdr[57]``, FF, SHIFT), the capture clock reached the io
register 10.4 ps later under sign-off, and 12.2 ps of that was the port
wire from ``tclk_io_drive`` to the io clock switch. That wire is routed on
M6 and M7 under the 160 nm ``clock_port`` rule. The flow's extraction gives
it 654 ohm and 35.5 fF. The sign-off's extraction of the same DEF gives
2,360 ohm and 20.6 fF, which is the layers' default width. Setting the via
resistances that sign-off uses in the flow's extraction changed no slack
(the cut layers' resistance was not the difference). The flow's extractor
reads the wire at its drawn width, and the wide rule stays, because the
wire is drawn at 160 nm. The gap is kept as margin instead.

Each repair stage's margin now follows from this:

.. list-table::
   :header-rows: 1

   * - stage
     - margin before
     - margin now
     - reason
   * - tree (placement estimate)
     - 10 ps
     - 5 ps
     - bulk of the repair on estimated wires; the ECO sets the final margin
   * - routing (global route estimate)
     - 10 ps
     - 5 ps
     - as above
   * - ECO (extracted routes)
     - 15 ps
     - 12 ps
     - the largest gap measured (9.6 ps, SHIFT io inputs and macro pins)
       and 2 ps for a new layout

Hold repair also keeps 20 ps of setup at every stage (``hold_setup_margin``).

Thinnest setup path
-------------------

Sign-off's worst setup on that layout was +3.1 ps in FULL at SS, from
``io_out_ready`` to ``u_ob_xbuf.read_drop``. Read stage by stage with the
sign-off's SS parasitics in a session of one corner (which gave +9.8 ps for
the same path; sign-off's own figure is the +3.1):

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ps)
     - note
   * - port budget from the mean clock arrival
     - 500.0
     - the specification's, unchanged
   * - ``io_out_ready`` pin and wire
     - 1.2
     -
   * - ``hold22421`` (HB1xp67)
     - 28.4
     - a hold cell on the trunk, ahead of the port buffer
   * - port buffer ``input6309`` (BUFx6f)
     - 22.1
     - fanout 2
   * - NOR2, AO331 (fanout 5), INV (fanout 6), INV
     - 93.3
     - the ``rd_take`` decode and its fanout
   * - AO33, AND2, AO332, OR5, OR5, OR3, AO221, AO21
     - 256.5
     - the drop select into the flop
   * - setup of ``read_drop`` and uncertainty
     - 46.7
     -

The hold cell was put on the port's trunk for the hold of the macro address
pins behind ``io_out_ready`` (50 ps of library hold), and the setup path to
``read_drop`` paid for it. With ``hold_setup_margin`` the new layout has no
hold cell on the trunk. The port buffer (BUFx6f) takes 19.7 ps. Hold repair
did put an HB1 (``hold19065``, 28.7 ps) behind the AO331 of the ``rd_take``
decode, which it may, since the path keeps more than 20 ps. Read the same
way with the flow's own SS parasitics, the path now has +31.6 ps. The
decode and select take 165.3 ps and 230.5 ps, the rest is as before. The
sign-off figure for the new layout is +26.7 ps in FULL at SS, on the same
path (next section).

New layout
----------

The layout ``eco`` of commit 7ecefa0 (tree, routing, finish and ECO from
the same placement; ``make eco``). The flow figures are from ``make eco`` in
the working checkout and again in the release run, which gave the same
counts; the sign-off figures are from the release run (record "Release 1.0"):

.. list-table::
   :header-rows: 1

   * - figure
     - layout of d843a50
     - new layout
   * - hold cells after the tree
     - 4,903
     - 3,024
   * - hold cells at routing
     - 2,769
     - 1,917
   * - hold cells in the ECO
     - 2,799
     - 1,911
   * - hold cells on the layout (``make hold-cells``)
     - 10,496 (686.1 um2)
     - 6,880 (461.5 um2)
   * - macro class
     - 2,592
     - 2,800
   * - scan class
     - 5,032
     - 475
   * - port class
     - 2,043
     - 2,504
   * - register class
     - 198
     - 268
   * - other
     - 631
     - 833
   * - scan hops between leaves
     - 5,176
     - 804
   * - placed cells on the routed layout (sign-off ``placement``)
     - 65,542
     - 62,086
   * - cell area (sign-off ``placement``)
     - 9,073.7 um2
     - 8,835.7 um2
   * - flow's worst setup after the ECO
     - not kept
     - +31.7 ps (FULL, SS)
   * - flow's worst hold after the ECO
     - not kept
     - +14.5 ps (FF, every mode)
   * - sign-off's worst setup
     - +3.1 ps (FULL, SS)
     - +26.7 ps (FULL, SS), the same path
   * - sign-off's worst hold
     - +10.0 ps (FULL, FF)
     - +11.0 ps (FULL, FF)

The classes that did not fall have these causes, and stay:

* macro (2,800 cells, 197.4 um2). The SRAM inputs need 50 ps of hold in
  their Liberty view at every corner, plus the 10 ps uncertainty and the
  margin, while a flop's clock-to-QN at FF is about 15 ps. The macros are
  clocked at the registers' level. A run that clocked the write and
  single-port clock pins one tree level earlier (their inputs have at least
  160 ps of setup to spare at SS) gave 3,487 macro-class cells and 8,102 in
  all from the same placement, more than without it, and was dropped.
* port (2,504 cells). The input budgets count from the mean arrival at the
  port registers, and the port registers behind clock gates are clocked
  about 44 ps after that mean (read on an earlier layout, in the first
  whole sign-off record), so a short path from a port to such a register
  needs that much delay. The budgets are the specification's and stay.
* register and other (1,101 cells). Short paths between registers on
  different leaves or behind different clock gates. They were not read one
  by one.

The plan's estimate of at most 9,000 hold cells is met: 6,880 on the routed
layout, 11.1% of the 62,086 placed cells, with
``SIGNOFF PASS`` in the release run.
