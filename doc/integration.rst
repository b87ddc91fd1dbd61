Integration notes
=================

The IOC is handed to the die top as a hard block: GDS, a LEF abstract,
Liberty timing views at SS, TT and FF, the routed netlist, SPEF and the three
mode SDCs. ``make handoff`` builds them from the routed database into
``build/handoff`` (see Hand-off views below). Eight copies are placed on the I/O die, one for each x16
root port, with the mesh pins facing the mesh stop (north) and the controller
pins facing the PCIe controller (south).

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
``clk_reg`` is asynchronous to both. The two mesh clocks are never live at
one switch together, nor are the two io clocks.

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

The timing models are written without the port drivers of the SDCs, because
a model would count an input's driving cell into each of its arcs and the die
top adds its own. They leave out path exceptions given with ``-through`` or
``-to`` (the timing tool warns of this), so that the crossing bounds inside
the block are not in the models. ``constraints/ports.sdc`` takes the mean
clock arrival at the port registers from the helper ``sdc.tcl`` of the
sign-off command; a die top that reads the block's SDCs needs that helper or
its own equivalent of ``at_mean_arrival``.

The SRAM macros have typical Liberty views only, and every view's figures
through them are estimates at SS and FF.

