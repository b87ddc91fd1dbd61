Reset, scan shift and switching checks
======================================

The three checks of the project's own were run for the first time on the RTL
of commit e17e438 (unchanged since ca175e2), on the synthesized netlist
``build/syn/ioc.synth.v`` whose synthesis stamp matches that RTL, and on the
placed netlist ``build/pnr/3_place.v`` written from it, with 16 chains of 299
to 727 flops. All three passed, and each failed on its bad input. Nothing in
the design failed.

The command was::

    make xcheck scan-shift switch-sim

.. list-table::
   :header-rows: 1

   * - check
     - design
     - result
     - figures
     - time
   * - ``xcheck``
     - RTL
     - pass
     - 783 mesh, 921 io and 90 reg cycles checked, 0 unknown outputs
     - 1 s
   * - ``scan-shift``
     - placed netlist
     - pass
     - 16 of 16 chains return 300 of 300 bits, 1027 tclk cycles
     - 2 s, and 3 s once to write the cell models
   * - ``switch-sim``
     - synthesized netlist
     - pass
     - 100 round trips, 117.4 us simulated, 12,896 lines written and 3,626
       reads, all in order
     - 14 s

The switching simulation started each switch with traffic still queued at
the controller, so that held requests crossed every switch. The lines of its
report were::

    switch: round trips 100 of 100, simulated 117.4 us
    switch: mesh output shortest high 0.588 ns, low 0.588 ns (limit 0.588 ns), longest low 6.468 ns, 136573 edges
    switch: io output shortest high 0.500 ns, low 0.500 ns (limit 0.500 ns), longest low 6.000 ns, 160718 edges
    switch: lines written 12896, at the home 12896, outstanding 0
    switch: reads accepted 3626, completed 3626
    switch: grants 14154
    switch: snoops sent 1546 (RspI 288, RspIGiveUp 1258, RspFwd 0), 0 dropped with their grant ended

The shortest pulses at both switch outputs equal the half period of the
faster source, which is the limit itself, so no pulse was shortened by a
switch. The longest low time is the stop while a switch changes source: up
to 6.5 ns (about 5.5 FULL mesh cycles) on the mesh switch and 6 ns on the io
switch. Every credit count was back at its depth after each of the 200
switches, and ERROR stayed 0. The netlist came out of reset from an unknown
start, and no mesh or io control output was unknown after it.

On the routed layout
--------------------

The checks were run again on the layout ``eco`` (the hold and slew ECO of
the layout of commit a42cce5, flow of commit 3a555ef), with the simulations
on its routed netlist ``7_eco.v``, which holds the clock trees, the hold cells
and the port buffers. All passed. The commands were those of ``make
signoff``, run one at a time with ``ROUTE_DIR`` and ``PNR_DIR`` naming the
folders of that layout.

.. list-table::
   :header-rows: 1

   * - check
     - design
     - result
     - figures
   * - ``xcheck``
     - RTL
     - pass
     - 783 mesh, 921 io and 90 reg cycles, 0 unknown outputs
   * - ``scan-shift``
     - routed netlist after the ECO
     - pass
     - 16 of 16 chains return 300 of 300 bits
   * - ``switch-sim``
     - routed netlist after the ECO
     - pass
     - 100 round trips, 12,896 lines written and 3,626 reads, all in order;
       shortest pulses 0.588 ns at the mesh switch and 0.500 ns at the io
       switch, the limits themselves
   * - ``check-floorplan``
     - placement of a42cce5
     - pass
     - 56.52% at the start with taps, core 193.54 x 154.71 um (1.251:1), 11
       channels of 16.93 um, 16 chains each within one domain
   * - ``clock-report``
     - ``7_eco.odb``
     - pass
     - insertion at most 318.8 ps (mesh, SHIFT at SS); skew at most 57.6 ps
       (io at SS), 46.9 ps mesh, 17.5 ps reg
   * - ``macro-hold-cells``
     - ``7_eco.def``
     - counted
     - 2,589 delay cells (186.9 um2) ahead of 1,881 of the 3,588 macro data,
       address and enable pins: 1,997 at the 128x64 register files, 559 at
       the 64x256 line stores, 33 at the 64x28 tag macro
   * - SLVT share
     - ``7_eco.v``
     - within 35%
     - 3,301 of 65,542 cells (5.0%), taps and fill aside; 18,672 LVT and
       43,569 RVT

The clock report's lines at SS, with insertion from the clock port (the
switch included) to the earliest and latest sink, and skew between them,
were::

    full   ss    mesh   clk_mesh         9379      255.2      302.0     46.8  PASS
    full   ss    io     clk_io_g5        1501      195.1      252.8     57.6  PASS
    full   ss    reg    clk_reg           361      162.0      179.4     17.5  PASS
    half   ss    mesh   clk_mesh_half    9379      260.1      307.0     46.9  PASS
    half   ss    io     clk_io_g4        1501      198.4      256.1     57.6  PASS
    shift  ss    mesh   tclk             9379      272.0      318.8     46.9  PASS
    shift  ss    io     tclk             1501      225.5      283.1     57.6  PASS
    shift  ss    reg    tclk              361      178.8      196.3     17.5  PASS
    clocks: limits 350 ps insertion and 80 ps skew, 0 misses

Two ``make`` runs started side by side once stopped with ``cannot remove
'build/syn/synth.sha256.next'``: both run the synthesis stamp's recipe. The
targets are meant to be run one at a time.

Bad inputs
----------

Each check was run on a bad input made by a script in ``tests/cases`` (the
``-fault`` targets).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - ``xcheck``
     - RTL copy with the reset of ``mesh_cmp_credit`` removed
     - fails, with ``mesh_cmp_credit`` unknown from 3.528 ns until the
       reset ends (70 cycles)
   * - ``scan-shift``
     - placed netlist with the scan inputs of the 100th and 200th flops of
       chain 3 swapped
     - fails, because chain 3 returns 148 of 300 bits (the other 15
       chains pass)
   * - ``switch-sim``
     - synthesized netlist with the FULL enable flop of ``u_mesh_ckmux``
       clocked on the rising edge of ``clk_mesh``
     - fails, with a high pulse of 0 ps at the mesh switch on every switch
       to HALF (first at 588.588 ns)

The line check of the switching simulation was also seen to fail while the
bench was written, with its fabric model made to drop one WbData. The next
WbData was reported as reordered and the dropped line as outstanding. That
bench change was not kept.

Not checked
-----------

- The switching simulation has no delays, so it shows only logic hazards at
  the switch, not a pulse shortened by unequal delays of the two NAND2 paths.
  CI runs it on the synthesized netlist; ``make signoff`` on the routed one.
- The writes are full lines, so the IOC owns no line and snoops are answered
  by RspI or RspIGiveUp only. Snoop data (RspFwd) is not crossed with a
  switch.
- The scan check shifts only. Capture is not simulated.
- The four-state reset check runs on the RTL. The netlists start from an
  unknown state in the other two checks, but their outputs are not checked
  there during reset.
- The scan chains were stitched again on the placement of commit a42cce5,
  and the scan check passed on that placement's routed netlist (above).
