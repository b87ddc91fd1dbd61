Release 2.0 closure
===================

The closing run laid out release 1.1's netlist with trial A's floorplan and
trial T2's tree settings (runs/compact-floorplan.rst), by ``make
compact-layout`` at commit 8dce5c3 on 8 threads a stage, in ``build/compact``.
Each stage's figures below are the flow's own, from its log: setup at SS and
hold at FF, with the flow's extraction after routing.

.. list-table::
   :header-rows: 1

   * - stage
     - cells and area
     - setup (FULL, SS)
     - hold (FULL, FF)
     - notes
   * - floorplan
     - 16,975 um2 with taps and macros, 63.2% of the core
     - not timed
     - not timed
     - 11 slots, an 8.00 um west edge channel and five channels of 16.73 um
   * - placement
     - 56,001 cells; 17,635 um2, 66%
     - +104.5 ps mesh, +72.4 ps io (ideal clocks)
     - not timed
     - 774 spare cells in 43 clusters; 16 chains; 1.5% of the die over capacity after placement, tightest 117%
   * - clock trees
     - 2,715 hold cells (212.7 um2); 17,969 um2, 67%
     - +22.4 ps
     - +7.5 ps
     - macro clock leaves fed two levels above the register leaves
   * - routing
     - 1,826 hold cells (107.1 um2)
     - +8.9 ps
     - +5.1 ps
     - global routing after the tree and after repair without overflow; 12 router markers left
   * - final database
     - 59,424 cells, LVT 16.1%, RVT 82.7%, SLVT 1.2%; 18,101 um2
     - +10.9 ps
     - +4.3 ps
     - the final check found the same 12 markers
   * - ECO
     - 1,939 cells added (1,935 ``HB1xp67``); 18,211 um2, 68%
     - +18.2 ps
     - +14.0 ps
     - 0 markers and 0 antenna violations after the ECO's routing

The 12 markers were M4 spacing and end-of-line faults at the read clock pins
(``rclk``) of the header macros ``hdr0`` and ``hdr1`` in both rows, against
the macros' own supply stripes 24 nm above those pins. The router had
dropped a via from M5 onto the pin's M4 stub; the stub was then shorter than
the minimum area, and the router stretched it into the macro, up to the
stripe's end. The M5 blockage that the routing stage puts over each pin
column ends below the two clock pins, as in release 1.0, where no via
landed on them. The ECO stage now routes again every net with a marker from
the final check and first blocks M5 over that net's macro pins and 0.25 um
out into the channel (``eco_pin_channel_reach``), so that the router reaches
them along M4. The four nets were routed again with 4,692 others, and no
marker remained.
