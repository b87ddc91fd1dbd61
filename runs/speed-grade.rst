Release 3.0 speed grade closure
===============================

Release 3.0 closed 1 GHz in its first attempt: release 2.0's layout flow on
the speed grade's netlist and constraints, with setup repair aiming past
zero at each stage. Attempts 2 and 3 of the plan (Release 3.0: plan of the
1 GHz speed grade) were not needed and were not run. Every run below used
8 threads a stage on the same machine; slack is the worst setup slack at SS
and hold slack at FF, with 5% OCV and the speed grade's uncertainty.

Starting point
--------------

``make fast-survey`` timed release 2.1's databases against the 1.0 ns
constraints without changing them. The figures are in the plan; in short,
release 2.1's routed layout misses by 80.1 ps in FULL on 1,093 endpoints,
1,019 of them in the tracker, on paths of 20 to 26 gate levels whose cells
are mostly RVT. HALF and SHIFT meet with over 350 ps to spare.

::

    survey: full failing endpoints 1093, worst -80.1 ps, total -19.2 ns
    survey: full   watch snoop match            8.8 ps
    survey: full   watch request match          -22.9 ps
    survey: full   watch merge registers        -52.6 ps
    survey: full   watch inbound macros         -53.1 ps
    survey: full path  1 slack   -80.1 ps, 22 levels,   89.4 um, box x 95-104 y 48-116: u_tracker.entry_read[35]$_SDFFE_PP0P_/QN -> u_tracker.owned_count[4]$_SDFF_PP0_/D

Attempt 1
---------

The speed grade's netlist was synthesized against the 1.0 ns FULL
constraints (48,188 cells, SLVT 5.5%) and laid out with release 2.0's
floorplan, macros, pins, spares and tree settings. The changes are in
``flow/settings_fast.tcl`` and ``flow/settings_fast_route.tcl``: setup repair
aims 40 ps past zero at placement, 20 ps behind the tree and 10 ps after
global routing, and hold repair may take a path down to 5 ps of setup.

The first layout of this attempt put the two register-domain first stages of
the clock switches' enables (``u_regs.u_sync_io_on_b.stage[0]`` and
``u_regs.u_sync_mesh_on_b.stage[0]``) on chain 2, as release 2.0's stitch
had, and the floorplan check failed on the scan rule. Their source is a
switch flop, which belongs to no domain, so the stitch's crossing test did
not see them. The settings now keep them off the chains (layout b).

The whole sign-off of layout b (commit 3245a22, ``--record``) passed every
check but ``clocks``: twelve clock switch flops saw up to 66.8 ps of clock
slew at TT against the 60 ps limit, the four of the mesh switch on
``clk_mesh_half`` and the eight of the reg switch.

::

    FAIL  clocks       24 of 27 items passed, 3677 s
    slew/full/TT: 66.77 ps (at most 60), u_mesh_ckmux.u_sync_sel_b.stage[0]$_DFF_PP0_/CLK; 12 of 11446 pins over

These flops take their clock straight from the port wire, which runs about
100 um on M6 and M7 from the strong buffer at the west clock pin to the
switch in the middle of its domain. The flow's extraction read 44.7 ps
there (release 2.1: 38.3 ps), so the sign-off's own extraction reads these
wires about 1.5 times slower. The tree stage now puts a second ``BUFx16f``
halfway along each of the eight port wires (``clock_port_repeater``, release
3.0 only), and the layout was built again from the tree (layout c, the
layout of record). The flow then read at most 28.4 ps on any register or
clock gate clock pin at TT.

.. list-table::
   :header-rows: 1

   * - stage
     - layout a (scan rule missed)
     - layout b (scan rule kept)
     - layout c (port wires split), of record
     - release 2.0 at 1.176 ns
   * - placement, ideal clocks: mesh / io
     - +89.4 / +96.3 ps
     - +111.0 / +75.7 ps
     - as b
     - +104.5 / +72.4 ps
   * - placement: LVT, SLVT, utilization
     - 30.7%, 6.2%, 66%
     - 35.4%, 9.1%, 66%
     - as b
     - 28.7%, 3.9%, 66%
   * - tree, before / after repair; hold
     - +4.0 / +5.2 ps; +5.6 ps
     - +19.2 / +14.4 ps; +5.0 ps
     - +3.7 / +15.3 ps; +7.1 ps
     - +34.1 / +22.4 ps; +7.5 ps
   * - hold cells behind the tree
     - 2,716 (212.4 um2)
     - 3,396 (286.3 um2)
     - 2,672 (211.5 um2)
     - 2,715 (212.7 um2)
   * - global route overflow at the end
     - 20 tracks on 18 edges
     - 21 tracks on 19 edges
     - 25 tracks on 23 edges
     - 24 tracks on 21 edges
   * - detailed route: setup; hold; router markers
     - +27.8 ps; +7.5 ps; 12
     - +22.1 ps; +6.1 ps; 12
     - +23.3 ps; +7.2 ps; 12
     - +8.9 ps; +5.1 ps; 12
   * - ECO: setup; hold; cells added
     - +31.2 ps; +14.1 ps; 1,895
     - +22.3 ps; +12.6 ps; 2,016
     - +24.0 ps; +13.2 ps; 1,986
     - +18.2 ps; +14.0 ps; 1,939
   * - sign-off ``slack`` (setup; hold)
     - +26.7 ps; +11.6 ps (``--only slack,electrical``)
     - +18.2 ps; +9.7 ps (whole run, ``clocks`` failed)
     - see the release record
     - +14.0 ps; +11.4 ps

No global routing edge was short of tracks at the end in any layout.

The flow's figures use its own extraction, and the sign-off reads a few ps
worse. The 12 router markers are the M4 faults at the header macros' read
clock pins that release 2.0 met too; the ECO stage routes those nets again
and leaves none.

Paths of the plan's cases
-------------------------

The survey's watch lines give the worst slack into each group in FULL
(``make fast-survey`` on layout b after placement and behind the tree,
layout c's placement being the same, and on layout c after routing with its
extracted parasitics):

.. list-table::
   :header-rows: 1

   * - group
     - release 2.1 routed
     - placed
     - behind the tree
     - layout c routed
   * - snoop match (``u_snoop.s2_index``)
     - +8.8 ps
     - +251.9 ps
     - +138.6 ps
     - +130.6 ps
   * - request match (``u_tracker.b_match``)
     - -22.9 ps
     - +207.8 ps
     - +160.9 ps
     - +80.1 ps
   * - merge registers
     - -52.6 ps
     - +130.5 ps
     - +49.8 ps
     - +82.5 ps
   * - line store macro pins
     - -34.8 ps
     - +184.0 ps
     - +114.4 ps
     - +91.2 ps
   * - inbound macro pins
     - -53.1 ps
     - +140.5 ps
     - +64.9 ps
     - +89.3 ps
   * - mesh inputs
     - +26.6 ps
     - +115.1 ps
     - +29.2 ps
     - +26.0 ps
   * - mesh outputs
     - +65.5 ps
     - +155.5 ps
     - +169.6 ps
     - +122.6 ps

Cause and result
----------------

The tracker paths that fail on release 2.1's layout were repaired there
against 1.176 ns, so repair left their RVT gates in place. Repaired against
1.0 ns with 40 ps in hand, placement swapped them to LVT and SLVT (SLVT
9.1% of the cells after placement, 3.1% on layout c's final database,
where hold cells and the ECO's buffers are LVT) and they no longer appear among the
worst paths. Behind the tree the worst paths are the io domain's
``io_out_ready`` paths into the outbound buffer's read side, which run at
1.0 ns in every release and were already release 2.1's worst. The mesh
domain's worst group behind the tree is the merge registers at +49.8 ps.

::

    survey: full path  1 slack     9.1 ps, 15 levels,   61.1 um, box x 118-151 y 0-17: io_out_ready -> u_ob_xbuf.read_poisoned$_DFFE_PP_/D
    survey: full path  2 slack    11.9 ps, 11 levels,  214.1 um, box x 14-149 y 0-41: io_out_ready -> u_ob_xbuf.u_data0.u_macro/raddr_in[0]

Not done: the tree's loss was not split into skew, hold cells and repair on
single paths, and no attempt was made at a tighter synthesis period, a
tighter mesh tree skew or an RTL change.
