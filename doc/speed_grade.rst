Release 3.0: plan of the 1 GHz speed grade
==========================================

Release 3.0 runs release 2.1's function with ``clk_mesh`` at 1.000 ns (FULL)
and ``clk_mesh_half`` at 2.000 ns (HALF), on release 2.0's compact outline
(at most 27,972 um2, 1.225 to 1.275:1). It is a new implementation from
synthesis to GDS, with its own spare cells. Its limits are the locked
``signoff/ioc_fast.limits.toml``: setup uncertainty 3% of each period (30 ps
and 60 ps on the mesh clocks), hold 10 ps; mesh ports 45% of the period
(450 ps in FULL, 900 ps in HALF); controller ports 50%; register port 5 ns;
insertion delay at most 350 ps and skew at most 80 ps per domain and mode;
SLVT at most 35% of the cells; static IR drop at most 3% per rail; signal on
M1 to M7; throughput of at least 1000 lines per 1000 fabric cycles each way
with the bench at the 1.0 ns period.

The io clocks (``clk_io_g5`` at 1.0 ns, ``clk_io_g4`` at 2.0 ns), ``clk_reg``
and ``tclk`` keep their periods, so only the mesh domain's paths and the
mesh port budgets move.

Starting numbers
----------------

Each figure below was read by ``make fast-survey`` (``scripts/speed_survey.tcl``)
with the speed grade's constraints in ``constraints/fast/``, at SS with 5%
OCV, on a database that was not changed for it (analysis only). Failing
endpoints are counted once, by the unit of the capturing register; the
class names the kinds of start and end.

.. list-table::
   :header-rows: 1

   * - database (release 2.1's netlist)
     - FULL: failing endpoints, worst, total
     - by unit
     - by class
     - HALF
   * - placed, ideal clocks, wires from placement (``build/compact/pnr/3_place``)
     - 47, -46.6 ps, -0.8 ns
     - tracker 31, fab_tx 7, ib_xbuf 7, snoop 1, req_dec 1
     - register to register 39, register to macro 8
     - none
   * - clock trees built, wires from placement (``build/compact/route/4_cts``)
     - 683, -122.6 ps, -22.4 ns
     - tracker 570, merge 67, fab_rx 25, ib_xbuf 9, fab_tx 8, ob_xbuf 4
     - register to register 629, register to macro 29, port to register 25
     - none
   * - routed, extracted (release 2.1, ``build/eco2/route/8_eco2``)
     - 1,093, -80.1 ps, -19.2 ns
     - tracker 1,019, merge 42, ib_xbuf 16, fab_tx 12, req_dec 3, ob_xbuf 1
     - register to register 1,060, register to macro 33
     - none; worst +355 ps

The 20 worst routed paths are all tracker paths of 20 to 26 gate levels,
spanning 75 to 157 um of wire between their cells, inside the box x 63 to
141 um, y 36 to 140 um of the 187 x 150 um die (the middle of the mesh
half). They start at the tracker's entry state (``entry_valid``,
``entry_read``), at the snoop pipeline's index registers (``u_snoop.s2_index``,
``s3_index``) or at the completion read pointers (``u_fab_rx.rdat_read_pointer``)
and end at the tracker's head and entry state (``head_index``, ``entry_state``,
``entry_pending``, ``owned_count``, the snoop answer registers ``a_slot``,
``b_ep``). Their cells are RVT for the most part: of the 22 gates of the
worst path 13 are RVT, 2 LVT and 7 SLVT; over the 20 worst paths 3 to 14
gates of each are RVT.

Release 2.1's mesh paths were synthesized against 1.176 ns. The synthesis
of the same RTL against the speed grade's constraints (``make fast-synth``)
gives 48,188 cells and 24 macros, met by the synthesis estimate with 2 ps to
spare, LVT 28.9%, RVT 65.6% and SLVT 5.5% (release 2.1's: 47,695 cells,
27.6%, 68.9% and 3.5%). The estimate counts wires by fan-out alone, so the
rest must come from the layout: placement, threshold swaps and the clock
tree.

Budget of the 176 ps
--------------------

The mesh period falls by 176 ps and its setup uncertainty by 5.3 ps, so a
mesh path loses 170.7 ps of slack. Release 2.1's routed mesh paths had at
least +90 ps at 1.176 ns; they miss by up to 80.1 ps at 1.0 ns. The
placement-to-tree loss on the same netlist is 76 ps in the worst slack
(-46.6 to -122.6 ps): clock skew between launch and capture, the hold cells
and the repair at the tree, which aimed at 1.176 ns.

.. list-table::
   :header-rows: 1

   * - part
     - closes
     - how, and what it costs
   * - threshold voltage
     - the bulk: about 80 ps on the worst tracker paths
     - At SS a NAND2 of LVT is about 20% faster than RVT and SLVT about 32%
       (the kit's views, light load), at about 10 and 100 times RVT's
       leakage. A 22-level path of about 600 ps of gates with its 13 RVT
       gates moved to LVT or SLVT gains 60 to 100 ps. The repair swaps
       threshold on failing paths; flops, clock gates, clock cells, buffers
       and hold cells stay LVT, as in release 2.0. The SLVT share is read at
       placement, tree and final database, and placement fails above 35%;
       the plan expects under 15%. Leakage is reported at TT with the
       workload's power.
   * - placement
     - the wire part of the tracker paths (75 to 157 um each)
     - Timing-driven placement as before; setup repair at placement aims
       40 ps past zero (``setup_margin``), so that the tree's loss (76 ps on
       release 2.1's netlist, partly repaired there) does not leave the
       tracker paths below zero. The floorplan, macros, channels and spare
       clusters stay release 2.0's.
   * - clock tree
     - skew on the tracker paths
     - Release 2.0's tree: skew target 60 ps, LVT cells, macro clock pins
       fed two levels above the register leaves. Insertion stays under
       350 ps (release 2.0: at most 307.0 ps). Repair behind the tree aims
       20 ps past zero (``cts_setup_margin``) and after global routing 10 ps
       (``route_setup_margin``); hold repair may not take a path below 20 ps
       of setup, as before.
   * - RTL
     - nothing at first
     - Only for a path that a report shows the layout cannot close. The
       candidates are the tracker's head selection and the snoop answer
       paths; a change would keep every cycle count that the interface
       states, and would be a patch in ``speed/`` on release 2.1's patched
       RTL, applied by make to a copy (``build/fast/src``), so that releases
       1.0 to 2.1 rebuild as they are.

The budget as attempt 1 measured it on the layout of record, worst setup
slack in FULL at SS by the flow's own timing: the speed grade's netlist,
repaired at placement against 1.0 ns with 40 ps in hand, starts the tree at
+111.0 ps (ideal clocks; release 2.1's netlist at 1.0 ns: -46.6 ps). The
tree takes 107.3 ps (to +3.7 ps), and repair behind it, after global
routing and in the routing ECO ends at +24.0 ps. The record "Release 3.0 speed
grade closure" gives each stage and the sign-off's own figures.

Attempts
--------

Each attempt is judged at placement and after the clock trees, with the
worst paths read and their cause written in the record "Release 3.0 speed
grade closure". It is
judged on setup and hold in FULL, HALF and SHIFT, the SLVT share, the
utilization and the global routing overflow, and on the whole sign-off at
the end. An attempt is routed when its tree stage ends at -20 ps or better
in setup with a total under 1 ns; the best attempt is routed in any case. If
1 GHz is missed after three different, well-founded attempts, the miss stays
in ``signoff/pending`` and the README with the best period and figures and
what limits it, and the release goes on from the best routed database.

Flops, clock gates, clock mux cells, buffers and hold cells stay LVT in
every attempt; placement fails otherwise. SLVT flops would need this rule
changed, counted in the SLVT share and checked for hold at FF. An RTL change
reruns the protocol models, the bench, equivalence and a review of its own.

1. Release 2.0's layout flow unchanged (settings ``flow/settings_fast.tcl``
   read release 2.0's), on the speed grade's netlist and constraints, with
   the setup margins above and hold repair allowed down to 5 ps of setup
   (``hold_setup_margin``), under the 10 ps that repair after global routing
   aims for.
2. Chosen from the first attempt's paths: synthesis of the mesh domain
   against a tighter period, a tighter tree skew on the mesh domain, or
   placement of the tracker's state near its head logic.
3. The last resort: an RTL change of the paths that stay, under the rules
   above.

Cases worked through the plan
-----------------------------

Tracker match at 64 entries in one cycle
    The snoop pipeline's stage 2 matches the partial tag across all 64
    entries in one cycle and registers the index (``u_snoop.s2_index``); the
    request side's alias check compares every entry in the same way. No
    endpoint in ``u_snoop`` fails on the routed survey at 1.0 ns, so the
    match itself closes; the failing paths start at the registered index
    (``s2_index``, ``s3_index``) and end in the tracker's entry and head
    state. The RTL keeps the one-cycle match; if a match path fails after
    the attempts, it is the first RTL candidate, and the bench's ``alias``,
    ``merge_snoop`` and ``read_snoop`` runs check its function.

Snoop hit to data out within six fabric cycles
    SnpData is on ``mesh_wdat`` four mesh cycles after the snoop is taken
    (microarchitecture, snoop pipeline), within the six that the mesh
    protocol allows. No RTL change is planned, so the count stays; the
    bench's ``snoop_latency`` run checks the bound at the 1.0 ns period, and
    an RTL change, if any, may not add a stage to that path.

512-bit merge loop
    The merge reads the line store, merges the partial write and writes it
    back within the loop's cycles. After the tree 67 merge endpoints failed
    on release 2.1's netlist; the macro paths use the typical view derated by
    10%, so their figures are estimates. They are watched at each stage.

Crossing macros clocked from both domains
    Each crossing buffer macro has a write clock in one domain and a read
    clock in the other (the inbound row writes on io and reads on mesh, the
    outbound row the reverse). Each clock pin counts in the insertion delay
    and skew of the domain of its own clock. The crossing bound (``set_max_delay`` of the smaller of
    the mesh and io periods) stays 1.0 ns, because ``clk_io_g5`` was already
    at 1.0 ns.

FULL to HALF switch at the new periods
    The switch's enables change only while their clock is low (falling-edge
    flops), so the switch output has no high or low phase shorter than the
    faster source's half period: 500 ps for ``clk_mesh`` at 1.0 ns. The
    switching simulation runs 100 FULL to HALF round trips at the new periods
    on the routed netlist; the half-cycle paths into the falling-edge enable
    flops are timed in every mode.

Mesh port budgets at 450 ps against the insertion delay
    Port delays are set from the mean clock arrival at the registers
    (``at_mean_arrival``), so the block's share (550 ps in FULL, less the
    30 ps uncertainty) counts from the registers' clock, and the insertion
    delay (up to 350 ps) is what the die top must match. The integration
    notes give the insertion delays of release 3.0.

Hold at FF after threshold swaps
    An RVT to SLVT swap makes a path faster at FF too. Hold is repaired at FF
    behind the tree, after global routing and in the ECO on the extracted
    routes, with LVT hold cells; hold cells are reported by class.

IR drop with the higher mesh power
    Release 2.1's static IR drop was 1.91% (13.3 mV) on VSS with 250.7 mW on
    the workload at TT. The mesh domain's switching rises with its clock
    (x1.176) and leakage with the threshold shares. The drop scales with the
    power, so the 3% bar (21 mV) allows about 396 mW. The power grid stays
    release 2.0's, and the sign-off's own split of the workload's power on
    the final database replaces any estimate.
