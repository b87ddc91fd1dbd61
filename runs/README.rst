Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at SS with 5% OCV and the specification's uncertainty, in FULL,
on the mesh and io clocks, with ideal clocks before the tree. TNS is the sum
of negative setup slack over both FULL clocks. Overflow is the global routing
estimate after placement. The records beside this file give the cause and fix
of each.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS mesh / io (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - ``first-synthesis``
     - 1d30fc5
     - synthesis
     - +1 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 53,991
     - 8,644
   * - ``first-placement``
     - 1d30fc5
     - placement
     - +60.2 / +66.0
     - 0
     - not run
     - 0 (1 gcell at 122%)
     - not run
     - 53,967 (synthesis)
     - not recorded
   * - ``outbound-header``
     - ca175e2
     - synthesis
     - +1 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 47,264
     - 6,878
   * - ``scan-ports-lvt``
     - 88b8bda
     - placement
     - +51.7 / +54.8
     - 0
     - not run
     - 2 tracks on 2 edges
     - not run
     - 52,225 (placed)
     - 7,686 (floorplan)
   * - ``clock-tree-and-route`` (channel leaf buffers)
     - 1d30fc5
     - routing
     - +18.9 (SS, propagated)
     - 0
     - +5.3 (FF)
     - 0
     - 18
     - not recorded
     - not recorded
   * - ``clock-tree-and-route`` (last, 10 ps hold margin)
     - d0ee189
     - routing and GDS
     - +12.3 (sign-off, SS)
     - 0
     - +1.8 (sign-off, SHIFT at FF)
     - 0
     - 0
     - 10,088 hold cells added
     - not recorded

The last routed layout passed the sign-off's ``slack`` check (63 of 63 items)
and failed one ``electrical`` item (port buffers), from a run of those checks
alone. ``signoff.csv`` is not written yet, because no whole sign-off has run.
