LINES_OUT across io and mesh resets (ECO 2)
===========================================

Release 2.1 is release 2.0 with two fixes, made as a metal-only ECO on the
routed layout of release 2.0 (commit d51f90c). Every cell of release 2.0,
fill and spare cells included, keeps its master, place and orientation, and
the clock tree, pins and outline do not change. Release 2.0 stays buildable
from the same checkout.

The two fixes
-------------

LINES_OUT counts the completion beats that leave on ``io_out``. The io side
keeps the count (``u_io_tx.count``) and its Gray code
(``u_io_tx.count_gray``), and the register domain adds up the steps of the
synchronized Gray code and drops any step of 64 or more. Up to release 2.0
both io registers were cleared while the io reset and the buffer reset (the
mesh reset, synchronized to io) were asserted together. An io reset and a
mesh reset that overlap with ``rst_reg_n`` high therefore set the count to
zero, and the register domain took the jump as a step whenever the count
stood within 63 below a multiple of 65,536. Release 2.1 clears both
registers as POISONED's count is cleared: only while all three resets are
asserted, from the io domain's power-on reset synchronizer
(``u_io_count_rst``). The interface (Resets, Register port) states the
outcome for each reset alone and for the io and mesh resets together.

The scan rule of the specification keeps every synchronizer first stage off
the scan chains. Since release 1.0, two first stages stood on chain 2, both
in the register file: ``u_regs.u_sync_mesh_on_b.stage[0]`` and
``u_regs.u_sync_io_on_b.stage[0]``. They sample the clock switches' enable
flops, which belong to no clock domain, so the scan step did not take them
for synchronizers. Release 2.1 holds their scan enable low, stitches the
chain around them and lists chain 2 with 382 flops in place of 384.

Logic difference
----------------

The RTL change is the patch in ``eco/lines_out_reset``, applied on top of
ECO 1's patches. The patched RTL is synthesized with the frozen script and
constraints. The script ``scripts/eco_rewire.py`` then simulates release
2.0's routed netlist and the new netlist from the same 8,192 random register
states and inputs, once with ``scan_en`` at 0 and once with it free, and
lists every register input whose function differs. For each net in the
cone of those inputs it tries, in place of the net's driver, every net of
the layout that matches a net of the new cones (or its complement, through
a spare inverter). A rewiring is kept when every register that the net
reaches then matches the new netlist. The cheapest set of rewirings that
covers every changed input is written as the patch. No netlist is edited by
hand.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - register inputs with a new function
     - 32, the D inputs of ``u_io_tx.count[15:0]`` and ``u_io_tx.count_gray[15:0]``
   * - new registers, ports or gates
     - none
   * - single rewirings that fix their inputs
     - 3
   * - rewiring taken
     - net ``_040223_`` (AND2 ``_076618_`` of the QN outputs of ``u_io_rst.hold[1]`` and ``u_buf_rst.hold[1]``, both resets asserted) gives its two loads to net ``_008924_`` (QN of ``u_io_count_rst.hold[1]``, power-on reset asserted)
   * - pins moved for the count
     - 2, ``_076619_/C`` (OR3 of ``count[0]``'s input) and ``_076623_/A`` (INVx5 that drives the clear of the other 31 inputs)
   * - distance from the new driver to the loads
     - 31.1 um

``_076618_`` stays in place with no load, as release 1.1 left the cells
that fed only the old inputs. On release 2.0's netlist against its own
synthesis the script finds no changed input.

Scan chain 2
------------

In chain 2 the two first stages follow ``u_regs.u_sync_io_idle.stage[1]``
and precede ``u_regs.u_sync_io_on_b.stage[1]``. The ECO moves the SI pin of
``u_sync_io_on_b.stage[1]`` onto the QN net of ``u_sync_io_idle.stage[1]``,
and ties the SE and SI pins of both first stages low. Two inverting stages
leave the chain, so the chain's parity does not change. With the two pins
of the count, the ECO moves seven pins: two of logic and five of scan. The tie nets are the
spare clusters' own (``spare_<domain>_<cluster>_tie_<n>``): the ECO takes
the nearest one with room for two more loads, of any domain, because a tie
net carries a constant. Each tie cell keeps at most 12 loads. The two nearest
are ``spare_mesh_07_tie_2``, 14.6 um from ``u_sync_mesh_on_b.stage[0]``, and
``spare_io_03_tie_2``, 12.4 um from ``u_sync_io_on_b.stage[0]``. The
register domain's own two clusters stand 45 and 68 um away.

Spare cells
-----------

The change needs no spare gate or flop. The rewiring reuses a net that the
layout already has, and the chain needs only constants. The only spares
used are tie nets, each with two more loads. All 774 spare cells stay tied
low and unused, so the spare counts of release 2.0 stand for the next ECO.

Nets and layers
---------------

The ECO routes again the nets whose pins change, and no other net:

.. list-table::
   :header-rows: 1

   * - net
     - change
   * - ``_040223_``
     - loses both loads
   * - ``_008924_``
     - gains two loads
   * - QN net of ``u_sync_io_idle.stage[1]``
     - loses ``u_sync_mesh_on_b.stage[0]/SI``, gains ``u_sync_io_on_b.stage[1]/SI``
   * - QN net of ``u_sync_mesh_on_b.stage[0]``
     - loses ``u_sync_io_on_b.stage[0]/SI``
   * - QN net of ``u_sync_io_on_b.stage[0]``
     - loses ``u_sync_io_on_b.stage[1]/SI``
   * - two scan enable leaf nets
     - each loses one SE pin
   * - ``spare_mesh_07_tie_2`` and ``spare_io_03_tie_2``
     - gain two scan pins each

That is nine nets, and the sign-off goal for nets rerouted is 9.
The new wires are held to M2 to M4. The old wires of two chain nets reach
M5, so freeing them changes M5 and V4 as well. The masks that change are
M1 (pin access), V1, M2, V2, M3, V3, M4, V4 and M5. V5, M6 to M9 and V6 to
V9 keep their masks, and the sign-off configuration lists them as frozen.

Timing of the touched paths
---------------------------

Every touched path lies in the io or register domain. The figures are the layout flow's own timing
on its extraction, before and after a trial of the ECO stage; sign-off's
figures come from its own run.

.. list-table::
   :header-rows: 1

   * - path
     - release 2.0
     - after the ECO
   * - ``u_io_count_rst.hold[1]`` to ``u_io_tx.count_gray``, SS, FULL
     - not a path (the clear came from ``u_io_rst`` and ``u_buf_rst``)
     - 576 ps of setup slack in a 1,000 ps period
   * - worst setup and hold over every mode and corner
     - +18.2 ps and +14.0 ps
     - +18.2 ps and +14.0 ps
   * - ``u_sync_io_idle.stage[1]`` to ``u_sync_io_on_b.stage[1]/SI``, SHIFT
     - not a path
     - 18.9 ps of hold slack at FF in SHIFT (QN to SI, 2.3 ps of wire)
   * - ``io_out_ready`` to ``u_ob_xbuf.read_poisoned``, SS, FULL (release 2.0's worst at sign-off, +14.0 ps there)
     - +18.2 ps
     - +18.2 ps, because no cell or net on it changes

``io_out_ready`` also reaches ``u_io_tx.count`` through the AND-OR gates
whose side input the rewiring moves. Those gates, their sizes and their
other inputs stay, so the path's delay changes only by the slew of the
clear net and by coupling to the new wires. Sign-off's figures for both
``io_out_ready`` paths after the ECO are in the ECO's record. Any repair
would use spare cells and wires alone.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - what it shows
   * - bench runs of the patched design (overlapping io and mesh resets in mid-traffic, both orders and nested, with LINES_OUT and POISONED exact; a register reset inside them; each reset alone and the first access after each)
     - the function, on the patched RTL, and failing on release 1.1's RTL
   * - scan shift through every chain of the ECO's routed netlist, with the new chain list
     - chain continuity and the new length of chain 2
   * - check-floorplan with the rule that no synchronizer first stage stands on a chain
     - the scan rule, failing on release 2.0's layout
   * - switching simulation, four-state check and the sign-off's gate-level runs on the ECO's netlist
     - the netlist's function
   * - mutants and coverage of the patched RTL
     - the strength of the bench
   * - whole sign-off of ``signoff/ioc_eco2.toml`` with ``[frozen]`` from release 2.0's routed DEF
     - timing in every mode and corner, no cell added, removed, moved or resized, at most 9 nets rerouted, the frozen layers kept

Goals of the ECO's sign-off
---------------------------

``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
are 0, and ``nets_rerouted`` is at most 9. The frozen items are the base
layers, the clock tree, ports, pins, pin order and outline of release 2.0,
and the layers V5 and M6 to M9 with their vias.
