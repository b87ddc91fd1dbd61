Clock tree and routing
======================

The clock tree, routing and GDS stages were first run on a copy of the
placement of RTL commit 1d30fc5, then on the placement that followed the
scan and constraint changes of commit d0ee189. The figures of the last table
come from that second placement. Insertion delay and skew are those of the
project's clock report (``make clock-report``); slack is the flow's own, on
extracted parasitics, with every mode loaded in one session.

Port wires
----------

The first tree left each clock port to drive its wire to the mux at the
domain's sink centroid. The outside driver that the constraints give every
input (``BUFx4_ASAP7_75t_R``) took 93 ps to reach the mux's own
synchronizer flops over the 127 um of ``clk_mesh``, with a slew of 226 ps at
the flops, which left the tree about 50 ps of the 350 ps budget. Each port
now drives a ``BUFx16f`` beside its pin, which takes the wire. ``tclk`` gets
one buffer for each mux, so that every domain has its own wire in SHIFT.

The specification asks for the port wires at double width and spacing on M6
and M7. The kit's width table for those layers allows 32, 160 and 288 nm,
and the deck forbids even multiples of 32 nm (M6.W.3, M7.W.3), so the wires
take 160 nm with twice the 72 nm spacing of a wide wire.

Macro clock pins
----------------

The macro clock pins were taken off their nets before the tree and hung on
the nearest register leaf after it. Each pin loads 25 fF, and the leaves
that are nearest to the inbound row's write clocks stand 40 to 80 um away
in the io band, so the macro pins came last:

.. code-block:: text

   full   ss    mesh   clk_mesh        14875      322.3      454.7    132.4  FAIL
       earliest u_fab_rx.g_rdat\[1\].word\[168\]$_SDFF_PP0_/CLK, latest u_ob_xbuf.u_data7.u_macro/wclk
   full   ss    io     clk_io_g5        1500      223.6      402.7    179.0  FAIL

The pins of one domain in one channel (both macros of a pair) now get a
leaf buffer of their own in the channel, fed from the nearest net that
drives register leaves, so that the macros are clocked at the registers'
level. Skew then fell to 51 ps (mesh) and 62 ps (io) on the placement
estimate, and to 53 and 55 ps on the routes.

Router markers at the macro pins
--------------------------------

The first detailed route stopped after six rounds with 2,862 markers, 2,705
of them on M4 along the pin edges of four register files in each row
(``u_data3``, ``u_hdr0``, ``u_data6``, ``u_data7``):

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:_018480_ net:VDD
       bbox = (180.0790, 21.9600) - (180.0850, 21.9840) on Layer M4
   [WARNING DRT-9910] 2862 violations are left after 6 rounds; this layout does not close.

At those edges an M5 track falls on the 24 nm pins, and the router dropped
a via onto each pin. The via's M4 enclosure reaches 6 to 20 nm from the
ends of the macro's own M4 supply stripes. An M5 blockage over each pin
column makes the router reach the pins along M4 from the channel, which
left 24 markers, all at the read clock pins, which end 24 nm from a supply
stripe. Holding the macro clock nets to M2 to M4 left 13 of them, because
the router still reached those pins from above. The last run dropped that
hold and kept a tenth of each slew limit in hand in the repair at global
route (a slew miss of 22 ps at 11 pins had shown at sign-off), and the
router closed with no marker. Which of the two changes closed the last
markers was not isolated.

Sign-off of the held ports
--------------------------

Sign-off of that layout (``--only slack,electrical,clocks``) still found
the 11 slew misses and one hold miss:

.. code-block:: text

   fail slew/full/SS: 11 pins over; worst rebuffer9272/A 0.3462 ns (at most 0.32)
   fail hold/shift/FF: -0.000532 ns (at least 0), mesh_rdat_data[455] to u_fab_rx.g_rdat[1].word[455]$_SDFF_PP0_/D

The slew misses are on the tree behind ``scan_en``. Every mode holds that
port by case analysis, so the flow's timer gave the tree no slew at all
(23 ps against 357 ps with the port free), and no repair saw it. The route
stage now frees ``scan_en`` and ``scan_mode`` for its slew repair and reads
the constraints again afterwards. The hold miss is an input port path that
the flow had read 4 ps better than sign-off, so the hold margin went from
5 to 10 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - mesh insertion / skew, SS (ps)
     - io insertion / skew, SS (ps)
     - setup FULL SS (ps)
     - hold FF (ps)
     - hold cells
     - router markers
   * - macro pins on register leaves
     - 1d30fc5
     - 455 / 132 (estimate)
     - 403 / 179 (estimate)
     - not routed
     - not routed
     - not run
     - not run
   * - channel leaf buffers
     - 1d30fc5
     - 346 / 53
     - 282 / 55
     - +18.9
     - +5.3
     - 10,419
     - 2,862, then 18
   * - channel leaf buffers, LVT buffers only
     - d0ee189
     - 322 / 44
     - 271 / 45
     - +20.7
     - +5.3
     - 8,729
     - 13
   * - macro clock nets on all layers, slew margin
     - d0ee189
     - 323 / 44
     - 271 / 45
     - +22.9
     - +3.8
     - 8,631
     - 0
   * - held ports free for slew repair, hold margin 10 ps
     - d0ee189
     - 321 / 44
     - 270 / 44
     - +17.1
     - +7.8
     - 10,088
     - 0

Every mode and corner met 350 ps and 80 ps on the last three runs. The
largest insertion is that of the mesh domain in SHIFT at SS, and the
largest skew, 44 ps, that of the mesh and io domains at SS. Hold cells are
LVT delay cells and ``BUFx2`` alone. The larger hold margin of the last run
took them past the 9,000 of the plan, to about 700 um2.

Sign-off of the last layout
---------------------------

``signoff run --only slack,electrical,clocks`` on the last layout passed
all 63 slack items. The worst setup is 12 ps in FULL at SS, between
registers, and the worst hold 1.8 ps in SHIFT at FF, on an input path from
``mesh_rdat_data`` into ``u_fab_rx``. Electrical failed only on port
buffers, which placement does not insert:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 791 s
           fail port_buffers: 955 ports meet logic with no buffer or pad between: io_in_be[0], ...
   PASS  slack        63 of 63 items passed, 794 s

The last run raised the hold margin of the repair from 5 to 10 ps, after the
sign-off had found -0.5 ps of hold in SHIFT at FF on the ``mesh_rdat_data``
inputs of ``u_fab_rx``, and let the slew repair at routing see ``scan_en``,
whose tree had 11 pins over the 320 ps limit (346 ps) while case analysis held
it constant. It needed 10,088 hold cells against 8,631, and the sign-off's
``slack`` check then passed all 63 items: +12.3 ps of setup in FULL at SS and
+1.8 ps of hold in SHIFT at FF. Its ``electrical`` check failed only on the
955 ports without a port buffer. Its ``clocks`` check had not finished.

Open
----

DRC, LVS, power and IR drop were not run on these layouts. The routing
blockages over the macro pin columns stay in the database and the DEF.
