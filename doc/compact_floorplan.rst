Compact floorplan (release 2.0)
===============================

Release 2.0 implements release 1.1's function (the frozen RTL with the
poisoned completion log) again, on a die at least 10% smaller than release
1.0's 31,080.8 um2 at the same 1.25:1 shape, and carries spare cells for
later metal-only ECOs. The RTL, the testbench and every target of the
specification other than the outline stay as they are. This document is the
plan; the figures that it quotes from trial layouts name their trial, and
the runs that close the layout are recorded in ``runs/``.

The layout is the same flow as release 1.0's, run with the settings of the
variant ``compact`` (``flow/settings_compact.tcl`` and
``flow/settings_compact_route.tcl``), which override release 1.0's settings
and leave its outputs unchanged. It lays out release 1.1's netlist: the
frozen RTL with the ECO's patch applied, synthesized with the frozen script
(``make eco1-synth``, ``build/eco1/syn/ioc.synth.v``). ``make compact-layout``
builds it in ``build/compact``.

Outline and utilization
-----------------------

The locked goals are a die of at most 27,972 um2 with a width over height of
1.225 to 1.275. The core margin stays 1.62 um on each side. The core is
3,400 sites (183.600 um) wide and 542 rows (146.340 um) high:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 and 1.1
     - release 2.0
   * - die
     - 196.776 x 157.950 um, 31,080.8 um2
     - 186.840 x 149.580 um, 27,947.5 um2 (10.08% less)
   * - die width over height
     - 1.2458
     - 1.2491
   * - core
     - 193.536 x 154.710 um, 29,942.0 um2
     - 183.600 x 146.340 um, 26,868.0 um2
   * - cells at the floorplan, scan twins counted
     - 7,686.1 um2 (release 1.0's netlist)
     - 7,761.3 um2 (release 1.1's netlist)
   * - macros
     - 9,098.8 um2
     - 9,098.8 um2
   * - starting utilization (cells and macros over the core)
     - 56.06%
     - 62.75%

The floorplan step measures the cell area with every scan candidate at its
twin's size (trial A's floorplan log). Release 1.1's routed layout added
1,242 um2 of cells after that point (tree, repair, hold cells and port
buffers: 8,927.9 um2 routed against 7,686.1 at the floorplan, plus the ECO's
patch). With the same growth and the spare cells (90.9 um2) the routed cell
area is about 9,100 um2, and the final utilization with the macros about
(9,100 + 9,098.8) / 26,868 = 67.7%, against release 1.1's 60.7% (sign-off's
utilization figure of its release run). Fewer hold cells (below) bring it
down.

The free area that the rows offer the cells shrinks from 20,843 um2 to about
17,770 um2 (core less macros). Cells then fill about 51% of it after routing,
against 43% in release 1.1. The cut falls mostly on the mesh band, whose
free area drops by about 23%, so the mesh band is the densest part of the
die (about 78% of its free area after routing, against about 60% in release
1.0). Trial C moved 2.16 um of height from the io band to the mesh band and
routed no better after placement, so the band heights stay.

Macro arrangement
-----------------

Data flows from south to north as in release 1.0: the io band under the
south pins, the outbound row (read by io), the inbound row (read by mesh),
then the mesh band with the line store in the north corners and the tag macro
between them. The rows keep their heights (33.6 um, stacked on a 2.16 um
grid), the io band stays 18 um, and the mesh band falls from 66.6 um to
58.2 um. The width falls by 9.9 um.

The width comes out of the inbound byte-enable macro's channel. In release
1.0 each row was FN N | FN N | FN N | FN | FN N | FN N with one channel
between the pin edges of each pair, and the byte-enable macro (FN, alone)
faced a 16.9 um channel of its own, with an empty slot under it in the
outbound row. Release 2.0's rows are

    edge channel | N | FN N | FN N | FN N | FN N | FN N

The first macro (data slice 0) faces west into a channel along the core's
west edge, and every other macro shares a channel with its mirrored
partner. The pairs change: slice 1 pairs with slice 2, slice 3 with header 0,
header 1 with the byte-enable macro (in the outbound row with the empty
slot), slice 4 with 5 and slice 6 with 7. Data bits keep their slices, and
pins keep their order (below).

.. list-table::
   :header-rows: 1

   * - channel
     - width with halos
     - rows
     - what it carries
   * - west edge, slice 0
     - 8.0 um
     - none (a row needs 14 um for its taps)
     - slice 0's 210 macro pins in each row, routes only
   * - five pair channels
     - (183.6 - 11 x 8.36 - 8.0) / 5 = 16.73 um
     - 14.73 um between the halos
     - two macros' pins and registers in each row

Channel widths from the pin counts. Each 128x64 register file has 210 signal
pins on M4 on its pin edge: write data and mask (128), read data (64),
addresses, enables and clocks. A pair channel takes 420 pins from its two
macros in each row. Of the signals that run north and south through a pair
channel at the inbound row's level, the two outbound macros' write data come
down from mesh (2 x 128) and the two inbound macros' read data go up to mesh
(2 x 64); at the outbound row's level the inbound write data come up from io
(2 x 128) and the outbound read data go down to io (2 x 64). That is about
400 vertical routes at either level. The 14.73 um between the halos give
409 tracks on M3 (36 nm pitch), 307 on M5 (48 nm) and 230 on M7 (64 nm),
about 820 after the router's adjustments of 15% on M3 and 10% above: about
half used by the crossing routes, the rest for the registers in the channel.
This is the same budget as release 1.0's channels of 14.93 um between
halos, and it keeps the specification's minimum of 14 um. The edge channel
carries one macro's routes, about 200 vertical, on 7 um (the macro's halo
aside) with about 390 tracks. Its macro's registers stand north and south of
it and in the first pair channel.

The byte-enable macro could instead leave the rows: ten slots in five pairs
give channels of 20 um, and the macro stands on the inbound header macro,
facing the header channel as it runs on north (trial B). Both were placed and
routed globally (runs/compact-floorplan.rst); trial B made the mesh band's
centre the tightest spot, 119% at the stacked macro's pin edge, with 2.1% of
the die over capacity and mesh setup at 42 ps after placement, against
trial A's 1.5% and 104 ps. The plan takes trial A.

The edge channel is the one channel that carries routes only. The tap step
cuts the rows around the macros and drops a row piece under 14 um beside a
macro, which would get no tap cell, so the edge channel has no rows. Slice
0's registers, its hold cells, its tie cells and its macro clock leaf buffer
stand in the first pair channel and in the bands above and below, 17 um or
more from its pins.

Keep-outs: every macro keeps its 1 um halo. The line store macros stay flush
with the north core edge and the west and east core edges, their pins facing
the middle. The tag macro stays centred, 12 um under the north core edge.

Pins
----

Pins keep release 1.0's edges, layers and order: mesh pins on the north edge
and controller pins on the south edge on M5 and M7, each data slice's bits
over and under its macro's span (from its back edge to the middle of the
channel that it faces, or to the core's edge for slice 0), the header and
byte-enable groups under their macros, the fabric control pins on the north
edge over the header and byte-enable spans, and the clock, reset, register
and scan pins on the west edge in the io window and between the inbound row
and the line store. The south edge carries about 1,350 pins over 183.6 um,
7.4 pins per um or 3.7 per um on each of M5 and M7, a pin every 270 nm on a
layer against release 1.0's 287 nm; the pitches are 48 and 64 nm. The
integration notes give the new pin coordinates through the LEF abstract.

Power grid
----------

The grid keeps release 1.0's layers, widths and pitches (M1 and M2
followpins, M5 straps every 5.4 um and every 2.09 um over the macros, M6
every 5.4 um, M8 every 10.8 um, M9 every 5.4 um as the supply pins). The
sign-off of release 1.1 split its 250.5 mW into 235.7 mW in the macros
(their Liberty power with the configured macro figures) and 14.8 mW in the
cells, so the macros carry 94% of the current. They keep their places
relative to the grid, and their share of the drop does not change. The
cells' current density rises by 1.17 on average and by 1.30 in the mesh
band, where most of the cut falls. Release 1.1's drop was 2.17% (15.2 mV);
scaling the cells' 6% share of it by 1.30 adds under 0.1%, so the estimate
is about 2.3% against the limit of 3%. The flow's own analysis after the grid
(straps as sources, macro power alone) read 5.0 mV on VSS on trial A's
floorplan, the same as release 1.0's.

Clock trees
-----------

The trees are built as in release 1.0: one tree behind each clock switch,
each switch at its domain's register centroid, port wires on M6 and M7 at
double width and spacing, LVT buffers, and the macros' clock pins hung on
register leaves in their channels. The domains shrink with the die (about 5%
in each direction), so the trees' wire and insertion delay can only fall a
little. With ``tclk`` as the source, the wire from the west clock port to
each switch is as long as in release 1.0 or shorter, since the switches stand
at their domains' centroids: trial A put the mesh switch at (97.3, 84.2) um,
the io switch at (88.0, 11.3) um and the register switch at (32.5, 30.5) um.
Release 1.1's worst insertion delay was 320.4 ps (SHIFT, SS, mesh, from
``tclk``) and its worst skew 57.4 ps (io) against 350 and 80 ps.

The port budgets count from the clock arrival at a reference register near
the domain's mean. On release 1.1's routed layout the registers behind the
eight clock gates (all in the mesh domain: the four read data words, the
write data, the merge's line and write data and the snoop data) are clocked
within 5 ps of the mesh mean at SS and at FF, because the tree builder hangs
each gate on the net under the root buffer. A lift of the gates one buffer
level up (trial A1) found nothing to move without putting gates on the clock
switch's output, which slowed the whole mesh tree by 60 ps, and it was
dropped. The port hold cells come instead from the hold uncertainty (10 ps)
and the derates on the whole latency at the reference and at the capturing
register, about 30 ps in all, which the port buffer and the short path from
the pin do not cover.

The macros' clock pins were the latest sinks of every domain: each pair's
pins are driven by a leaf buffer in their channel, fed from the nearest net
that drives register leaves, by its driver's place, which put up to 100 um
of wire and a buffer after the registers' level (io macros 23 ps after the
io mean at FF in release 1.1). In release 2.0 that leaf buffer is fed from
the net two levels above the register leaves whose nearest pin is closest
(``macro_feed_levels``, ``macro_feed_nearest_pin``). After the tree stage of
trial T2 the skew was 61 ps in mesh, 31 ps in io and 6 ps in reg at SS, and
the latest arrival 330 ps (HALF, mesh), within 80 and 350 ps, with the macro
pins counted.

Hold cells by class
-------------------

Release 1.1's routed layout carries 6,987 hold cells: macro 2,800, port
2,504, scan 550, register 291, other 842 (``make hold-cells`` on its release
run's layout). About 44% of them are added at the tree stage and the rest by
the repairs after routing and in the ECO stage. The tree stage of trial T2
added 2,755 (macro 1,502, port 1,133, scan 98, register 9, other 13) where
release 1.0's tree stage added 3,052 (macro 1,817, port 1,092, scan 92,
other 51). The estimate scales each class of release 1.1 by the tree stage's
change:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - release 2.0 estimate
     - reason
   * - macro
     - 2,800
     - 2,300
     - the macro clocks move to the registers' level (17% fewer at the tree stage)
   * - port
     - 2,504
     - 2,600
     - the cause is the uncertainty and derates on the latency, which the layout keeps
   * - scan
     - 550
     - 580
     - chains are still ordered by leaf after the tree; the spare flops add 86 hops
   * - register
     - 291
     - 300
     - unchanged logic
   * - other
     - 842
     - 850
     - unchanged logic
   * - total
     - 6,987
     - about 6,600

Spare cells
-----------

Clusters are spread over each clock domain near its registers: the domain's
registers are cut by place into groups of about equal size, across the longer
side each time, and each cluster stands on the register nearest its group's
centre (``flow/spares.tcl``, after the first global placement and before the
scan stitch). Each cluster holds two scan flops (``SDFHx1``), two each of
``NAND2x1``, ``NOR2x1``, ``INVx2`` and ``BUFx2``, one each of ``AOI22x1``,
``OAI22x1``, ``XOR2x1``, ``AND2x2`` and ``OR2x2``, and the ``TIELOx1`` cells
that tie their inputs low, one for each 12 inputs. Every name starts with
``spare_``, then the domain, the cluster and the kind
(``spare_mesh_07_nand2_1``, ``spare_io_02_flop_0``, ``spare_reg_01_tielo_0``),
so that every script and report can tell them apart.

.. list-table::
   :header-rows: 1

   * - domain
     - clusters
     - spare flops
     - spare gates
   * - mesh
     - 34
     - 68
     - 442
   * - io
     - 7
     - 14
     - 91
   * - reg
     - 2
     - 4
     - 26
   * - all
     - 43
     - 86
     - 559, and 129 tie cells (three a cluster): 774 cells, 90.9 um2

90.9 um2 is about 1% of the routed cell area. Gates and tie cells are held
(``dont_touch``), so that no repair takes or buffers them; their outputs are
open. A spare flop is clocked like any register: its clock pin is put on its
domain's clock root before the tree is built, so the tree builder hangs it on
a leaf near its cluster, and its D pin is tied low. The scan stitch puts it on
a chain of its domain like any other scan flop, so scan shift tests it and
its QN already drives the next scan input. A metal-only ECO that uses a spare
flop moves its D pin from the tie net to the new logic and loads its QN; the
clock and the scan connections need no change, and the chain order and
lengths stay as listed. A spare gate is used by moving its inputs from the
tie net to the new nets and connecting its output.

Routing estimate
----------------

The global router's usage after placement rose from 20.6% (release 1.0, 0.9%
of the die over capacity, tightest 118%) to 23.4% (trial A, 1.5% over,
tightest 117%), about 8% more wire demand per track than scaling by the
area would give. The tightest spots are, as before, at the line store's pin
edges and the mouths of the pair channels under them; the pair channels'
crossing buffer data pins sit at the same width as before. Detailed routing
is started only once global routing after the tree has no overflow.

Checks on the new layout
------------------------

The floorplan check holds the new outline (core size and shape), the
starting utilization, the channel widths and the edge channel, and counts
the spare cells against the plan. Every project check and the whole
sign-off of ``signoff/ioc_compact.toml`` run on the routed layout of the
variant.
