RTL freeze
==========

The RTL is frozen as it stands at commit ca175e2, the last commit that
changed ``rtl/``. The first whole pass through routing, GDS and the whole
sign-off (recorded in ``first-signoff.rst``) called for no RTL change: its
misses are in the layout, the constraints and the sign-off configuration.

From here on, a change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, and the commit message names it.

Outline
-------

The outline follows from the measured area at a starting utilization of 56%
and a core of 1.25:1, as the floorplan stage computes it (``make floorplan``,
line ``floorplan:`` of ``build/pnr/2_1_floorplan.log``, on the synthesized
netlist of the frozen RTL):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, with every scan candidate at its scan twin's size
     - 7,686.1 um2 (47,229 cells; 6,878.3 um2 as synthesized)
   * - SRAM macros (24)
     - 9,098.8 um2
   * - core area at 56%
     - 29,973.0 um2 asked, 29,942 um2 on the site and row grid
   * - core
     - 193.536 x 154.710 um (1.251:1), 56.06% at the start
   * - die
     - 196.776 x 157.950 um (31,081 um2), with a 1.62 um margin on each side

The sign-off configuration holds the outline as goals on the die's width and
height, so that a later run that grows the block fails its ``goals`` check.
