Integration notes
=================

The IOC is handed to the die top as a hard block: GDS, a LEF abstract,
Liberty timing views at SS, TT and FF, the routed netlist, SPEF and the three
mode SDCs. For release 3.0, the 1 GHz speed grade, ``make fast-handoff``
(which ``make signoff`` runs) builds them into ``build/fast/handoff``. For
release 2.1, ``make eco2-handoff`` builds them from the ECO's layout into
``build/eco2/handoff``, and
``make compact-handoff`` builds release 2.0's into ``build/compact/handoff``.
``make eco1-handoff`` still builds release 1.1's views into
``build/eco1/handoff``, and ``make handoff`` release 1.0's into
``build/handoff`` (see Hand-off views below). The file names and kinds are
the same for all three. Release 2.0 has release 1.1's ports, function and
timing budgets on a smaller outline (Release 2.0 below), so its views replace
release 1.1's wherever the die top has room for the old outline. Eight copies are placed on the I/O die, one for each x16
root port, with the mesh pins facing the mesh stop (north) and the controller
pins facing the PCIe controller (south).

Release 3.0
-----------

Release 3.0 runs the mesh clocks at 1000 MHz (``clk_mesh``, FULL) and
500 MHz (``clk_mesh_half``, HALF) with release 2.1's function, on release
2.0's outline of 186.840 x 149.580 um. It is a new layout, so its cells,
routes, clock tree and spare cells stand in new places, and every view
replaces release 2.1's. Use it where the mesh PLL runs at 1 GHz; at 850 MHz
release 2.1's views stay valid.

What stays as in release 2.1: the ports, their edges, layers and order (the
LEF abstract has the same 597 and 596 pins on M5 and M7 north, 674 and 674
south, 57 on M4 and 61 on M6 west, and 34 straps each of VDD and VSS on
M9), the register map, the resets, the scan ports and chain domains (chain 2
holds 382 flops), and the spare clusters (43 clusters by domain, with the
names and contents given under Release 2.0). The two register-domain first
stages of the clock switches' enables are plain flops off the chains in
release 3.0, where release 2.1 kept them as scan flops with their scan
enable and scan input tied low.

What changes at the die top is timing. The mesh ports' budgets are 45% of
the new periods, from ``make fast-handoff-tables`` (``sdc/budgets.txt``):

.. list-table::
   :header-rows: 1

   * - interface
     - FULL
     - HALF
     - SHIFT
   * - mesh (``mesh_``), 602 inputs and 591 outputs
     - 450 ps of ``clk_mesh``
     - 900 ps of ``clk_mesh_half``
     - 5000 ps of ``tclk``
   * - scan chains 3 to 15
     - 500 ps of ``clk_mesh``
     - 1000 ps of ``clk_mesh_half``
     - 5000 ps of ``tclk``

The controller, register and other scan budgets are release 2.1's. Balance
your clocks to release 3.0's insertion delays, measured by the same
``make fast-handoff-tables`` on its routed layout (propagated clocks, with
the SDC's derates of 0.95 early and 1.05 late):

.. list-table::
   :header-rows: 1

   * - mode
     - domain
     - clock port
     - sinks
     - SS earliest (ps)
     - SS latest (ps)
     - FF earliest (ps)
     - FF latest (ps)
   * - FULL
     - mesh
     - ``clk_mesh``
     - 9447
     - 200.8
     - 307.0
     - 123.9
     - 188.2
   * - FULL
     - io
     - ``clk_io_g5``
     - 1552
     - 178.0
     - 240.2
     - 112.3
     - 159.8
   * - FULL
     - reg
     - ``clk_reg``
     - 462
     - 137.4
     - 173.8
     - 84.3
     - 109.4
   * - HALF
     - mesh
     - ``clk_mesh_half``
     - 9447
     - 208.0
     - 313.0
     - 129.0
     - 192.3
   * - HALF
     - io
     - ``clk_io_g4``
     - 1552
     - 183.8
     - 244.6
     - 115.9
     - 162.2
   * - SHIFT
     - mesh
     - ``tclk``
     - 9447
     - 212.8
     - 317.7
     - 132.5
     - 196.0
   * - SHIFT
     - io
     - ``tclk``
     - 1552
     - 201.6
     - 264.7
     - 129.8
     - 178.1
   * - SHIFT
     - reg
     - ``tclk``
     - 462
     - 150.6
     - 185.3
     - 94.6
     - 118.9

The reg domain's figures in HALF equal those in FULL. Each clock port wire
carries a second strong buffer halfway to its switch in release 3.0, which
the figures include. The latest arrival is 317.7 ps (mesh, SHIFT at SS),
against the 350 ps budget. The static IR
drop and the workload's power of release 3.0 are in its release record; the
power grid is release 2.0's.

Release 2.1
-----------

Release 2.1 changes release 2.0 in metal only, on M1 to M5 and V1 to V4.
Its LEF abstract, pins, outline, clock tree and timing at the ports are
release 2.0's, so its views replace release 2.0's without a change at the
die top. LINES_OUT now keeps its count across overlapping io and mesh
resets (interface, "Changes in release 2.1"), and scan chain 2 holds 382
flops, since the two synchronizer first stages
``u_regs.u_sync_mesh_on_b.stage[0]`` and ``u_regs.u_sync_io_on_b.stage[0]``
left it with their scan enable and scan input tied low. Two spare tie nets
(``spare_mesh_07_tie_2`` and ``spare_io_03_tie_2``) took those pins. Every
spare gate and flop is still unused and tied low.

Release 2.0
-----------

Release 2.0 is release 1.1's netlist laid out again on a die of 186.840 x
149.580 um (27,947.5 um2, 10.1% less than 196.776 x 157.950 um). The pins keep
their edges, layers and order, so the die top's channels to the block keep
their sequence; their coordinates shrink with the outline and are given by
the LEF abstract. The supply pins are M9 straps at the same pitch of 5.4 um
over the narrower width.

The block carries spare cells for metal-only ECOs, in 43 clusters: 34 in the
mesh domain, 7 in io and 2 in reg, each beside the registers of its domain.
A cluster holds two scan flops (``SDFHx1``), two each of ``NAND2x1``,
``NOR2x1``, ``INVx2`` and ``BUFx2``, one each of ``AOI22x1``, ``OAI22x1``,
``XOR2x1``, ``AND2x2`` and ``OR2x2``, and three ``TIELOx1`` that tie every
gate input and flop D pin low. The names are ``spare_<domain>_<cluster>_<kind>_<n>``
(``spare_mesh_07_nand2_1``, ``spare_io_02_flop_0``). Gate outputs are open.
A spare flop is clocked by its domain's tree like any register and sits on
a scan chain of its domain, so to use it you move its D pin from the tie net
to the new logic and load its QN, which already drives the next scan input;
its clock and scan connections stay. To use a gate, move its inputs from the
tie net and connect its output. ``make spare-report`` lists every cluster
with its place on the routed layout.

Release 2.0's LEF abstract (``make handoff-abstract`` with the variables of
``make compact-handoff``) has the same signal pins on each edge and layer as
release 1.1's (north 597 on M5 and 596 on M7, south 674 on each, west 57 on
M4 and 61 on M6), and 34 straps each of VDD and VSS on M9, 0.8 um wide, from
y = 1.611 to 147.969 um. Every layer from M1 to M9 and the six implant layers
are blocked over the whole outline, as before.

Balance your clocks to release 2.0's insertion delays below, measured as
under Clock insertion delay (``make handoff-insertion`` with the variables of
``make compact-handoff``, commit 8dce5c3). All three trees are 13 to 15 ps
shorter at their latest sinks in FULL at SS than release 1.1's, because the
die is smaller and the macro clock pins are now clocked with the registers
rather than a leaf buffer later.

.. list-table::
   :header-rows: 1

   * - mode
     - domain
     - clock port
     - sinks
     - SS earliest (ps)
     - SS latest (ps)
     - FF earliest (ps)
     - FF latest (ps)
   * - FULL
     - mesh
     - ``clk_mesh``
     - 9447
     - 182.2
     - 277.9
     - 111.6
     - 174.8
   * - FULL
     - io
     - ``clk_io_g5``
     - 1552
     - 163.7
     - 225.8
     - 97.9
     - 149.9
   * - FULL
     - reg
     - ``clk_reg``
     - 462
     - 125.1
     - 160.4
     - 75.3
     - 98.8
   * - HALF
     - mesh
     - ``clk_mesh_half``
     - 9447
     - 188.5
     - 282.5
     - 116.0
     - 178.1
   * - HALF
     - io
     - ``clk_io_g4``
     - 1552
     - 169.8
     - 230.4
     - 101.9
     - 152.6
   * - HALF
     - reg
     - ``clk_reg``
     - 462
     - 125.1
     - 160.4
     - 75.3
     - 98.8
   * - SHIFT
     - mesh
     - ``tclk``
     - 9447
     - 188.4
     - 281.5
     - 115.5
     - 177.0
   * - SHIFT
     - io
     - ``tclk``
     - 1552
     - 180.9
     - 241.8
     - 109.1
     - 160.4
   * - SHIFT
     - reg
     - ``tclk``
     - 462
     - 128.8
     - 160.4
     - 77.6
     - 98.8

Pins and clocks
---------------

Mesh pins are on the north edge, controller pins on the south edge, and the
clocks, resets, register port and scan pins on the west edge. Drive each clock
port from the die top's clock distribution with an insertion budget that
allows for the block's own 350 ps from the clock port to its sinks in every
mode. The block defines no generated clocks. Its SDCs create all six clocks
on their ports, and the die top must create the same clocks with the same
names.

The mesh clocks and the io clocks are asynchronous to each other, and
``clk_reg`` is asynchronous to both. The two mesh clocks never reach the
mesh switch's output together, and neither do the two io clocks at the io
switch. Both sources of a switch must run from the MODE write until
MODE_STATUS matches MODE, because the switch turns the old source off on that
source's clock and the new one on with the new clock. At other times you may
stop the source that a switch does not select.

Rules for the mesh stop
-----------------------

The mesh stop and the home agents must keep the rules that the interface
document lists under "Rules for the mesh stop and the home". In particular:

- The mesh stop's ends of the six channels are reset with ``rst_mesh_n``.
  Connect the same reset to both, or reset the mesh stop's channel ends
  whenever ``rst_mesh_n`` is asserted.
- Between a MODE write and the moment MODE_STATUS matches MODE, the mesh stop
  sends nothing. Any message or credit in that window is logged in
  ERROR.SWITCH_TRAFFIC.
- A home that gets RspI from the IOC while it records the IOC as owner of the
  line waits for the IOC's WbData with that grant's write id.

Resets
------

After power-up, assert all three resets together for at least 8 cycles of
each selected clock. This is the only event that returns the clock switches
to FULL. A reset of one domain alone has the outcomes that the interface
document gives and never moves a clock switch.

Power
-----

The block's supply pins are its M9 straps. The static drop limit of 3% is
shared between the block and the die top because their drops add. The
block's own drop is reported in the run records, and the die top must keep
its grid's share within the remainder.

Ports
-----

Every data port meets one buffer at the block's edge, placed as ``BUFx2``
and sized by timing repair: each input drives one buffer input, and each
output is driven by a buffer. The clock
ports meet their clock switch's NAND gate directly, and the 35 inputs that
the logic never reads (reserved and ignored bits, listed in the sign-off
configuration) meet nothing. The block's SDCs drive every input with
``BUFx4_ASAP7_75t_R`` and load every output with 4 fF.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff``
     - contents
   * - ``ioc.gds``
     - the merged layout; the SRAM macros are empty cells of their LEF size,
       because the kit ships no layout for them
   * - ``ioc.lef``
     - abstract with every pin, and each used layer blocked over the die
   * - ``ioc_MODE_CORNER.lib``
     - one timing model for each of FULL, HALF and SHIFT at SS, TT and FF,
       each written in a session that loads only its own corner
   * - ``ioc.v``
     - the routed netlist without taps and fill
   * - ``ioc.spef``
     - parasitics extracted from the routed layout with the kit's one set of
       RC rules
   * - ``constraints/``
     - the three mode SDCs and the files that they source
   * - ``sdc/ioc_MODE.sdc``
     - stand-alone SDC of each mode, with every budget and reference resolved
       (see Stand-alone constraints)

The timing models are written without the port drivers of the SDCs, because
a model would count an input's driving cell into each of its arcs and the die
top adds its own. They leave out path exceptions given with ``-through`` or
``-to`` (the timing tool warns of this), so that the crossing bounds inside
the block are not in the models. ``constraints/ports.sdc`` takes the mean
clock arrival at the port registers from the helper ``sdc.tcl`` of the
sign-off command; a die top that reads the block's SDCs needs that helper or
its own equivalent of ``at_mean_arrival``. The stand-alone SDCs need neither.

The SRAM macros have typical Liberty views only, and every view's figures
through them are estimates at SS and FF.


Timing exceptions
-----------------

The timing exceptions are of two kinds. ``constraints/ports.sdc`` bounds
each raw reset port by the shortest mission period and checks no removal at
it, because each reset is released through a reset synchronizer.
``constraints/crossings.sdc`` holds the crossings: a bound of the shortest
mission period (with clock latency ignored) and no hold check into every
synchronizer's first stage, the same two on the outbound buffer's drop and
poison flags into their io read registers, and one period of the faster
source with no hold check into each clock switch's synchronizers. In FULL
and HALF the crossings join different clocks.

In SHIFT every domain runs on ``tclk``, so the first three kinds lie inside
one clock. The case analysis of SHIFT holds ``scan_en`` at 1, and your shift
procedure must hold the port there too. Each synchronizer first stage is then
either on a chain, where ``scan_en`` deselects its D pin, or off the chains
with its output driving only its second stage, a scan flop that ``scan_en``
makes load its scan input. The flags' read registers are scan flops on
chains. Nothing that reaches the excepted D pins in SHIFT is stored, so no
exception can hide a shift fault. ``make check-floorplan`` holds the premise
on the layout (109 first stages, 2 of them on a chain, and 2 read registers).
The register domain's switch is clocked by ``clk_reg`` on both inputs, so its
synchronizers have paths inside one clock in every mode: its select is tied
low, so from power-on its enables keep their reset values and the data into
those first stages never changes.

Stand-alone constraints
-----------------------

``make handoff-sdc`` writes one SDC for each mode into ``sdc/`` of the
hand-off folder, for a die top that has no sign-off helper. The project's
constraints are read on the routed database with propagated clocks, one corner
in each session, as the Liberty views read them, and the timing tool
writes them back with ``write_sdc``. Every clock, case analysis, derate,
exception and port budget is then plain SDC, and each budget's
``-reference_pin`` names the register that ``at_mean_arrival`` chose. Times are
in ps and loads in fF, as in the kit's Liberty.

The reference register nearest the mean clock arrival is not the same at SS
and FF. Each file therefore takes its ``-max`` port delays from the session at
SS and its ``-min`` port delays from the session at FF, and the build stops if
the two sessions differ in anything else. The choice matters: with the SS
registers for the ``-min`` delays too, hold of ``clk_io_g5`` in FULL at FF
reads 11.341 ps instead of 15.133 ps. Like the Liberty views, the files
carry no ``set_driving_cell``, so that you add your own drivers. The build also
runs every file in a Tcl interpreter that knows only SDC commands and stops on
any other command, variable or name of the project's Tcl.

``make handoff-sdc-compare`` reads each file in a fresh session on the routed
database and its SPEF, and the project's SDC in another, at SS for setup and
at FF for hold. For each clock it compares the worst slack, the number of
timed endpoints and the sum of their worst slacks, to 0.001 ps, and fails on
any difference. On the routed layout of this release all 42 rows agree:

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup at SS (ps)
     - worst hold at FF (ps)
   * - FULL
     - 38.089 (``clk_mesh``)
     - 14.488 (``clk_mesh``)
   * - HALF
     - 364.269 (``clk_io_g5``)
     - 14.528 (``clk_reg``)
   * - SHIFT
     - 364.269 (``clk_io_g5``)
     - 14.528 (``tclk``)

These figures are read without port drivers and on the flow's extraction,
so they differ from sign-off's (+26.7 ps setup in FULL at SS and +11.0 ps
hold in FULL at FF in the release run). Note also that the reference
registers are chosen before the SPEF is read, as for the Liberty views, so
they can differ from the ones that sign-off chooses on extracted wires.
``make handoff-sdc-compare-fault`` removes the first ``-min`` input delay from a copy
of the FULL file and passes only if the comparison then fails. The worst slack
of each clock did not change there, but the slack sum of ``clk_io_g5`` at FF
did.

Port budgets
------------

Each budget counts from the clock arrival at the block's reference register
for that clock, so that the die top sees the block's own insertion delay
already taken into account. An input's ``-max`` is the time that the die top
may take from that clock edge to the port, and an output's ``-max`` the time
that it needs after the port. Every ``-min`` is 0. The budgets come from
``constraints/ports.sdc`` and are listed by ``make handoff-sdc``
(``sdc/budgets.txt``):

.. list-table::
   :header-rows: 1

   * - interface
     - inputs, outputs
     - FULL
     - HALF
     - SHIFT
   * - controller (``io_``)
     - 706, 642
     - 500 ps of ``clk_io_g5``
     - 1000 ps of ``clk_io_g4``
     - 5000 ps of ``tclk``
   * - mesh (``mesh_``)
     - 602, 591
     - 529.2 ps of ``clk_mesh``
     - 1058.4 ps of ``clk_mesh_half``
     - 5000 ps of ``tclk``
   * - register port (``reg_``)
     - 42, 33
     - 5000 ps of ``clk_reg``
     - 5000 ps of ``clk_reg``
     - 5000 ps of ``tclk``
   * - scan chains 0 and 1
     - 2, 2
     - 500 ps of ``clk_io_g5``
     - 1000 ps of ``clk_io_g4``
     - 5000 ps of ``tclk``
   * - scan chain 2
     - 1, 1
     - 5000 ps of ``clk_reg``
     - 5000 ps of ``clk_reg``
     - 5000 ps of ``tclk``
   * - scan chains 3 to 15
     - 13, 13
     - 588 ps of ``clk_mesh``
     - 1176 ps of ``clk_mesh_half``
     - 5000 ps of ``tclk``

The mesh ports get 45% of the mesh period and every other port half of its
period. The three resets have no budget. Each is bounded by ``set_max_delay``
to the shortest mission period of the mode (1000 ps in FULL, 2000 ps in HALF,
10000 ps in SHIFT) and has no hold check. ``scan_mode`` and ``scan_en`` are
held by case analysis in every mode.

Clock insertion delay
---------------------

Balance your clocks to the insertion delays below, from each clock port
through its clock switch to the earliest and the latest sink of the domain.
Sinks are the clock pins of the registers and of the SRAM macros. Each figure
is the arrival of the clock's rising edge with propagated clocks and the
SDC's derates (0.95 early, 1.05 late), measured by ``make handoff-insertion``
on the ECO's layout of release 1.1 (with the variables of ``make
eco1-handoff``), in one session for each mode and corner. The ECO added 37
io and 97 reg sinks to release 1.0's leaves, and moved the latest reg
arrival by 4.4 ps at SS; the mesh figures did not change.

.. list-table::
   :header-rows: 1

   * - mode
     - domain
     - clock port
     - sinks
     - SS earliest (ps)
     - SS latest (ps)
     - FF earliest (ps)
     - FF latest (ps)
   * - FULL
     - mesh
     - ``clk_mesh``
     - 9379
     - 201.9
     - 290.8
     - 122.8
     - 175.4
   * - FULL
     - io
     - ``clk_io_g5``
     - 1538
     - 152.1
     - 240.9
     - 90.6
     - 154.2
   * - FULL
     - reg
     - ``clk_reg``
     - 458
     - 126.5
     - 173.2
     - 75.3
     - 106.0
   * - HALF
     - mesh
     - ``clk_mesh_half``
     - 9379
     - 208.7
     - 296.1
     - 127.4
     - 178.8
   * - HALF
     - io
     - ``clk_io_g4``
     - 1538
     - 157.6
     - 244.9
     - 94.4
     - 156.8
   * - HALF
     - reg
     - ``clk_reg``
     - 458
     - 126.5
     - 173.2
     - 75.3
     - 106.0
   * - SHIFT
     - mesh
     - ``tclk``
     - 9379
     - 208.4
     - 294.8
     - 127.3
     - 178.2
   * - SHIFT
     - io
     - ``tclk``
     - 1538
     - 173.6
     - 262.0
     - 105.2
     - 168.6
   * - SHIFT
     - reg
     - ``tclk``
     - 458
     - 132.1
     - 175.7
     - 78.9
     - 107.6

In the mesh and io domains the latest sink is a clock pin of the inbound
buffer's SRAM ``u_ib_xbuf.u_data6`` (``rclk`` and ``wclk``). Every latest
figure is within the 350 ps that the specification allows. ``make
clock-report`` gives somewhat different figures for the same layout, because it
loads both corners into one session, extracts the clock nets again and takes
only late arrivals.

Abstract and pins
-----------------

The LEF abstract (``ioc.lef``, written with ``write_abstract_lef
-bloat_occupied_layers``) blocks M1 to M9 and the six threshold implant layers
(LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP) with one rectangle each over the whole
outline of 196.776 x 157.95 um. Your router can therefore run no wire across
the block on M1 to M9, and must reach every signal pin from outside the
outline. Only the Pad layer above M9 is free over the block. The signal pins
are 0.8 um long shapes at the edges. The supply pins are 36 straps for each
of VDD and VSS on M9, 0.8 um wide and running north to south from y = 1.611 to
156.339 um, which you join from the Pad layer through V9.

``make handoff-abstract`` counts the signal pins of the abstract by edge and
layer:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - north
     - M5
     - 597
     - mesh interface
   * - north
     - M7
     - 596
     - mesh interface
   * - south
     - M5
     - 674
     - controller interface
   * - south
     - M7
     - 674
     - controller interface
   * - west
     - M4
     - 57
     - clocks, resets, register port, scan
   * - west
     - M6
     - 61
     - clocks, resets, register port, scan

Liberty views
-------------

``make handoff-arcs`` reads the nine Liberty views into the timing tool and
counts each view's pins and arcs by the related clock. The three corners of
each mode agree pin by pin, so one row serves SS, TT and FF. On the views of
the routed layout of this release (``make handoff``):

.. list-table::
   :header-rows: 1

   * - mode
     - inputs
     - outputs
     - setup arcs
     - hold arcs
     - clock-to-output arcs
     - clocks with pulse width and period checks
   * - FULL
     - 1377
     - 1282
     - 1361
     - 1331
     - 2564
     - all but ``tclk``
   * - HALF
     - 1377
     - 1282
     - 1361
     - 1331
     - 2564
     - all but ``tclk``
   * - SHIFT
     - 1377
     - 1282
     - 1364
     - 1331
     - 2564
     - all six

.. list-table::
   :header-rows: 1

   * - mode
     - setup arcs by clock
     - hold arcs by clock
     - clock-to-output arcs by clock
   * - FULL
     - ``clk_io_g5`` 712, ``clk_mesh`` 617, ``clk_reg`` 20,
       ``clk_io_g4`` 6, ``clk_mesh_half`` 6
     - ``clk_io_g5`` 706, ``clk_mesh`` 611, ``clk_reg`` 14
     - ``clk_io_g5`` 1288, ``clk_mesh`` 1208, ``clk_reg`` 68
   * - HALF
     - ``clk_io_g4`` 712, ``clk_mesh_half`` 617, ``clk_reg`` 20,
       ``clk_io_g5`` 6, ``clk_mesh`` 6
     - ``clk_io_g4`` 706, ``clk_mesh_half`` 611, ``clk_reg`` 14
     - ``clk_io_g4`` 1288, ``clk_mesh_half`` 1208, ``clk_reg`` 68
   * - SHIFT
     - ``tclk`` 1334, each other clock 6
     - ``tclk`` 1331
     - ``tclk`` 2564

Each output has two clock-to-output arcs. 1334 inputs have setup arcs. The
other 43 are the six clocks, ``scan_mode``, ``scan_en`` and the 35 inputs that
the logic never reads. The three resets have setup arcs to every clock, for
their ``set_max_delay`` bound, and no hold arc. They account for the whole
difference between the setup and hold counts. ``make handoff-arcs-fault`` removes one hold arc
from a copy of the FULL view at TT and passes only if the check then fails.

Static IR drop
--------------

The whole sign-off of the release run (run record "Release 1.0", section
"Figures of the release run") measured the block's static drop with the
block fed over its 36 M9 pin shapes for each rail as ideal sources, at the
supply of 0.70 V and with the power of the FULL workload at TT (250.4 mW, of
which 235.7 mW in the SRAM macros). The
worst point on both rails is at the tag macro ``u_tracker.u_tag``. The limit
of 3% is 21.0 mV, and your grid must stay within what is left:

.. list-table::
   :header-rows: 1

   * - rail
     - block drop
     - left to the die top's grid
   * - VDD
     - 13.5 mV (1.93%)
     - 7.5 mV (1.07%)
   * - VSS
     - 15.2 mV (2.17%)
     - 5.8 mV (0.83%)

Power-up, mode change and scan
------------------------------

The interface document gives the sequences in full. In short:

- Power-up ("Resets" in the interface specification): assert ``rst_mesh_n``,
  ``rst_io_n`` and ``rst_reg_n`` together for at least 8 cycles of each
  selected clock, with the clocks running. This is the only event that
  resets the clock switches, which then select FULL. The io and register
  domains leave reset at the fourth edge of their clocks after their ports
  rise, and the mesh domain up to four io cycles and five mesh cycles after
  ``rst_mesh_n`` rises.
- Mode change ("Quiesce and mode change" in the interface specification): write
  CTRL.QUIESCE = 1, poll STATUS until QUIESCED is 1, write MODE, poll STATUS
  until MODE_STATUS matches MODE, then write CTRL.QUIESCE = 0. The mesh clock
  stops for several cycles of the mesh stop while the mesh switch changes
  source. Until MODE_STATUS matches, the mesh stop must send nothing, and the
  controller must hold ``io_in_valid`` and ``io_out_ready`` at 0 because the
  io clock changes source too.
- Scan ("Clocks, modes and domains" in the interface specification, "Scan"
  and "Clock switch" in the specification): tie ``scan_mode`` to 0 in
  mission use. At 1 it switches every domain to ``tclk``, and ``scan_en`` at 1
  shifts the 16 chains from ``scan_in[k]`` to ``scan_out[k]`` on ``tclk``.
  Chains 0 and 1 hold io flops, chain 2 register flops and chains 3 to 15 mesh
  flops. No chain crosses a domain. Synchronizer first stages, the clock
  switch flops and the reset synchronizers are on no chain.

Figures that rest on the SRAM views
-----------------------------------

The SRAM macros have one typical Liberty view, which also serves SS and FF
with their delays derated by 10% each way. The following figures therefore
estimate the macros' part at SS and FF: the arcs of the SS and FF Liberty
views that pass through a macro, the slack figures of Stand-alone constraints
on paths to or from a macro, and the latest insertion delay of the mesh and
io domains, whose latest sink is a macro clock pin. The IR drop rests on a
fixed power for each macro from the sign-off configuration (5, 7 and 2 mW), not
on a view. The GDS holds each macro as an empty cell of its LEF size, because
the kit ships no layout for them, so your DRC and LVS see only the abstract's
outline and pins there.
