Placement
=========

The first placement of the real netlist (53,967 cells, commit 1d30fc5) met
both goals with ideal clocks: +60.2 ps on ``clk_mesh`` and +66.0 ps on
``clk_io_g5`` in FULL, with no global routing overflow (one gcell at 122%).
Two faults showed in its reports.

- ``check_setup`` found 21 unconstrained endpoints in each mode: the first
  flop of each of the 16 chains, whose scan input was cut by a false path on
  ``scan_in`` in FULL and HALF, and 5 flops of the register clock switch's
  second side, whose clock was tied off.
- Timing repair had moved most flops from LVT to RVT, against the plan.

The chains now follow a fixed domain list (two io, one reg, thirteen mesh),
and each scan port is timed against its chain's clock at half its period in
every mode, with no false path. The register switch's second side is clocked
by ``clk_reg``. Repair may no longer resize flops, clock gates or the clock
switch cells off LVT.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (1d30fc5)
     - after the fixes (88b8bda)
   * - unconstrained endpoints per mode
     - 21
     - 0
   * - FULL ``clk_mesh`` WNS (ps)
     - +60.2
     - +51.7
   * - FULL ``clk_io_g5`` WNS (ps)
     - +66.0
     - +54.8
   * - HALF ``clk_mesh_half`` WNS (ps)
     - +710.1
     - +793.1
   * - cells placed
     - not recorded
     - 52,225
   * - LVT / SLVT share
     - 8% / 2%
     - 29.1% / 3.2%
   * - flops off LVT
     - most
     - 0
   * - core (um)
     - 205.9 x 164.7
     - 193.5 x 154.7
   * - utilization at start / after repair
     - 55.98% / 58%
     - 56.06% / 58%

The worst FULL paths are logic depth across the 64 tracker entries
(``u_tracker.entry_valid`` to ``u_fab_tx.mesh_wdat_id``, 20 gate levels) and,
on io, the 128-to-1 select of the drop flags, whose flops sit on the mesh side
about 120 um away. The early sign-off on the placed DEF ended SIGNOFF PARTIAL
with no failed item (lock, placement, sdc, constrained and exceptions in all
three modes), and equivalence of the placed netlist with the RTL was proved
in 41 s. Hold, clock insertion and skew were not checked at this stage.
