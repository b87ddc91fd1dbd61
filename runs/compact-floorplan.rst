Compact floorplan trials
========================

Release 2.0 lays out release 1.1's netlist (``build/eco1/syn/ioc.synth.v``)
on a core of 183.600 x 146.340 um (die 186.840 x 149.580 um, 27,947.5 um2).
Each trial below was judged at placement, from the placement log and the
global router's estimate that the placement step runs, and the tree trials at
the tree stage. The trials ran on 7 or 8 threads from commits 1432570 to
911d8f6 and their working copies; their databases are not kept.

Placement trials
----------------

Release 1.0's rows are FN N | FN N | FN N | FN | FN N | FN N. With 11 slots of
8.36 um, six channels and the new width, a channel would be 15.3 um, under
the specification's 14 um between halos, and its rows would fall under the
14 um that the tap step needs. Each trial removes the byte-enable macro's
channel of its own in another way.

.. list-table::
   :header-rows: 1

   * - trial
     - arrangement
     - router usage
     - die over capacity
     - tightest spot
     - setup after placement, mesh / io
     - outcome
   * - release 1.0 (``build/pnr``)
     - 11 slots, 6 channels of 16.93 um, 193.5 um core
     - 20.64%
     - 0.9%
     - 118%
     - +56.3 / +59.1 ps
     - reference
   * - A
     - rows start with a single macro facing west into an 8 um edge channel, then five pairs; channels of 16.73 um
     - 23.39%
     - 1.5%
     - 117% at (37.6, 99.2) um, under the west line store's pin edge
     - +104.5 / +72.4 ps
     - taken
   * - B
     - byte-enable macro out of the rows, stacked on the inbound header macro hdr0 and facing the header channel; 10 slots, channels of 20.00 um
     - 23.88%
     - 2.1%
     - 119% at (79.8, 111.7) um, at the stacked macro's pin edge in the mesh band
     - +42.2 / +70.0 ps
     - rejected: the stacked macro blocks M1 to M4 across the middle of the mesh band, the densest part of the die
   * - C
     - A with the io band 2.16 um lower (15.84 um), the mesh band 2.16 um taller
     - 23.13%
     - 1.5%
     - 117% at (151.6, 143.6) um
     - +38.4 / +68.0 ps
     - rejected: no less congestion, and repair took 8.1% SLVT against A's 3.9%

Trial A's edge channel holds no cells: the tap step drops row pieces under
14 um beside a macro, so the channel carries only slice 0's routes, and its
macros' registers stand in the first pair channel and the bands. The
congestion maps after placement (blue low, red high):

.. image:: compact-trial-a-congestion.png

.. image:: compact-trial-b-congestion.png

In both, the hottest spots are the line store macros' pin edges facing the
middle and the mouths of the channels under them, as in release 1.0. Trial B
adds a red patch east of the stacked macro.

Tree trials
-----------

Each ran the tree stage (``flow/cts.tcl``) on trial A's placement. Hold cells
are those that the tree stage's repair added, counted by class with
``scripts/hold_cells.tcl`` on the stage's DEF. Insertion and skew are
``scripts/clock_report.tcl`` on the stage's database, with parasitics
estimated from the placement, at SS.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold cells (macro, port, scan, register, other)
     - mesh insertion, skew
     - outcome
   * - release 1.0 (``build/route/4_cts``)
     - none
     - 3,052 (1,817, 1,092, 92, 0, 51)
     - 282 to 337 ps, 47 ps
     - reference
   * - A1
     - every clock gate's clock pin moved one buffer level up the tree; macro clock leaves fed as in release 1.0
     - 3,896 (2,076, 1,050, 126, 1, 643)
     - 292 to 395 ps, 96 ps
     - rejected: the gates sat on the net under the root buffer, so the lift put them on the clock switch's output, whose edge slowed to 124 ps and delayed the whole mesh tree by about 60 ps
   * - A2
     - A1, and the macro clock leaves fed two levels above the register leaves
     - 3,015 (1,718, 1,085, 150, 1, 61)
     - 292 to 385 ps, 86 ps
     - rejected with A1
   * - T1
     - lift only the read data words' gates, never onto a switch output
     - not run to the end: no gate could be lifted
     - not measured
     - the lift was taken out of the flow
   * - T2
     - no lift; macro clock leaves fed two levels above the register leaves, from the net with the nearest pin
     - 2,755 (1,502, 1,133, 98, 9, 13)
     - 250 to 330 ps, 61 ps; io 31 ps, reg 6 ps
     - taken (``flow/settings_compact_route.tcl``)

Release 1.1's routed layout, read with its extracted parasitics, had the
registers behind the eight clock gates within 5 ps of the mesh mean arrival
at SS and FF, and its io macro clock pins 23 ps after the io mean at FF. The
lift therefore had nothing to correct, and the macro feed did.

What was not tried
------------------

A taller mesh band by a lower tag macro, padding of the cells in the mesh
band, and useful skew on the port registers' leaves were not tried.
