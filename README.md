# Flugelhorn-IOC

Flugelhorn-IOC is the I/O coherency agent of one x16 PCIe root port. It sits
between the PCIe controller (south) and a mesh stop of the coherent fabric
(north), turns DMA writes and reads into line requests, keeps up to 64 lines
outstanding, merges partial writes into lines that it owns, answers snoops
and carries poison at 16-byte granularity. It is one flat block in the ASAP7
kit with 24 SRAM macros, clocked at 850 MHz on the fabric side and signed off
in three modes (FULL, HALF and SHIFT) at SS 0.63 V 100 C, TT and FF.

![Placed layout of release 2.0](runs/compact-placed.png)

The picture shows the placed layout of release 2.0 on its compact outline:
the outbound and inbound crossing buffers in two rows, each starting with a
macro that faces a channel along the west edge and then five mirrored pairs,
the line store macros in the north corners and the tag macro between them.
Its routed layout is in [runs/compact-routed.png](runs/compact-routed.png).
Release 1.0's placed and routed layouts are in
[runs/placed.png](runs/placed.png) and [runs/routed.png](runs/routed.png),
and the cells that ECO 1 added for release 1.1 are drawn in
[runs/eco1-region.png](runs/eco1-region.png).

## Releases

| release | commit | what it is | sign-off |
|---|---|---|---|
| 2.0 | d51f90c | release 1.1's function on a die 10.1% smaller, with spare cells | [release 2.0](runs/release-2.0.rst) |
| 1.1 | 477e499 | release 1.0's layout with ECO 1, the poisoned completion log | [release 1.1](runs/release-1.1.rst) |
| 1.0 | bf214bb | the layout `eco` of commit 7ecefa0; the commits after 7ecefa0 up to bf214bb change documents only | [release 1.0](runs/release-1.0.rst) |

The repository holds no tags. To mark a release, tag its commit, for
example `git tag -a v2.0 d51f90c -m "Release 2.0"`,
`git tag -a v1.1 477e499 -m "Release 1.1"` and
`git tag -a v1.0 bf214bb -m "Release 1.0"`. Releases 1.0 and 1.1 stay
buildable from every later commit: `make handoff` builds release 1.0's
layout and views into `build/route` and `build/handoff`, and `make
signoff-1.0` signs it off with `signoff/ioc.toml`; `make eco1-handoff` builds
release 1.1's into `build/eco1`, and `make signoff-1.1` signs it off with
`signoff/ioc_eco1.toml`.

## Release 2.0

Release 2.0 is release 1.1's netlist laid out again on a die of 186.840 x
149.580 um (27,947.5 um2), 10.1% less than releases 1.0 and 1.1 at the same
1.25:1 shape, so that the eight copies on the I/O die take less of it
([compact floorplan](doc/compact_floorplan.rst)). The function, RTL,
testbench, ports and budgets are release 1.1's. What changed:

- The crossing buffer rows start with a macro facing west into an 8 um
  routing channel along the core's edge, then hold five mirrored pairs. The
  byte-enable macro no longer has a 17 um channel of its own, which gave the
  9.9 um of width; the mesh band gave the 8.4 um of height.
- The macros' clock pins are fed from two levels above the register leaves,
  from the net with the nearest pin, so they are clocked with the registers
  rather than a leaf buffer and a long wire later.
- 774 spare cells in 43 clusters over the three clock domains (90.9 um2),
  with scan flops clocked by the tree and stitched into the chains, for
  metal-only ECOs ([integration notes](doc/integration.rst), "Release 2.0").
- The ECO stage routes again any net that the final check left with a router
  marker, with M5 blocked over its macro pins.
- The crossing exceptions that lie inside one clock in SHIFT have their proof
  in the constraints and the integration notes, and the floorplan check holds
  its premise on the layout.

The layout is the variant `compact` of release 1.0's flow
(`flow/settings_compact.tcl`, `flow/settings_compact_route.tcl`,
`flow/compact.mk`), built in `build/compact`. Its plan was reviewed before
the closing run ([design review](doc/design_review.rst), "Review of release
2.0"), and the floorplan and tree trials that decided it are in
[compact floorplan trials](runs/compact-floorplan.rst).

`make signoff` builds release 2.0 from synthesis to GDS and its hand-off
views in `build/compact/handoff`, runs the whole sign-off of
`signoff/ioc_compact.toml` (with `SIGNOFF_FLAGS` added) and then the
project's own checks on its netlist and layout.

**The release run gave SIGNOFF PASS with the release bars.** A fresh clone of commit d51f90c with `build/` a link to an empty folder ran `make -j 4 signoff THREADS=13 SIGNOFF_FLAGS=--release` once: it synthesized release 1.1's RTL, built the compact layout (its routed DEF byte for byte that of the closing run) and its hand-off views, ran the whole sign-off of `signoff/ioc_compact.toml` with `--release` (29 checks passed, none failed or pending; `frozen`, `antenna`, `rebuilt`, `levels` and `faults` not applicable; `record` 19 of 19 within 2% of [runs/signoff.csv](runs/signoff.csv)) and then every project check, which passed, in 8,289 s ([release 2.0](runs/release-2.0.rst)).

## Release 1.1

Release 1.1 is release 1.0 with one functional change, made as an ECO on
release 1.0's routed layout so that the die top keeps the block's pins,
outline and placed cells ([poisoned completion log](doc/eco_poison_log.rst)):

- ERROR bit 5, POISON_SENT (rw1c), is set when a completion beat leaves on
  the controller interface with `ep` set.
- POISONED, a read-only 32-bit counter at 0x20, counts those beats.
- Nothing else that is seen at the ports or registers changes
  ([interface](doc/interface.rst), "Changes in release 1.1").

The RTL, the reference model and the testbench change only as patches in
`eco/poison_log/`, which make applies to a copy in `build/eco1/src`. The
frozen RTL, flow, scripts and constraints are release 1.0's. The layout ECO
(`make eco1-layout`, [ECO record](runs/eco1.rst)) resynthesizes the patched
copy, adds the cells that release 1.0's layout lacks (656 in
all, 134 of them flops) in free sites, hangs the new flops on
release 1.0's clock leaves, stitches them into the io and reg chains, repairs
with new cells alone and routes the touched nets again. No release 1.0 cell
moved, was removed or changed size.

`make signoff-1.1` (`make signoff` until release 2.0) builds release 1.0's
layout, applies the ECO, builds the hand-off views of the ECO's layout in
`build/eco1/handoff`, runs the whole sign-off of `signoff/ioc_eco1.toml`
(with `SIGNOFF_FLAGS` added) and then the project's own checks on the ECO's
netlist and layout.

**The release run gave SIGNOFF PASS with the release bars.** A fresh clone with an empty `build/` built release 1.0's layout and the ECO, and `make signoff THREADS=13 SIGNOFF_FLAGS=--release` at commit 477e499 then ran the whole sign-off of `signoff/ioc_eco1.toml` with `--release`: 30 checks passed with none failed or pending (`antenna`, `rebuilt`, `levels` and `faults` not applicable), `frozen` found no change to release 1.0's ports, pins, pin order, outline or placement, and `record` found all 18 items within 2% of [runs/signoff.csv](runs/signoff.csv). Every project check after it passed. The run and the two whole runs before it are in [release 1.1](runs/release-1.1.rst).

## Targets

"Record run" is the whole sign-off of `signoff/ioc_compact.toml` with
`--record` on the closing layout of commit 8dce5c3, and "checks" the
project's own checks that `make compact-checks` ran on it (record
[release 2.0](runs/release-2.0.rst)). The release run of commit d51f90c repeated every sign-off figure exactly and passed every check again.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| die area | at most 27,972 um2 (10% under release 1.0's 31,081) | 27,947.5 um2, 186.840 x 149.580 um | record run `goals` | 8dce5c3 |
| die shape | width over height 1.225 to 1.275 | 1.249 | record run `goals` | 8dce5c3 |
| starting utilization | from the measured areas (plan: 62.75% of the core for cells and macros) | 63.18% with taps and macros | checks `check-floorplan` | 8dce5c3 |
| final utilization, cell area | reported | 67.78% of the core with the macros; cells 8,997.4 um2, macros 9,098.8 um2 | record run `placement` | 8dce5c3 |
| cells (ceiling 100,000) | about 50,000 | 47,695 synthesized; 62,954 placed on the routed layout, 774 of them spares | record run `size`, `placement` | 8dce5c3 |
| spare cells | about 1% of the cell area, clustered by domain, inputs tied, named apart | 774 cells in 43 clusters (mesh 34, io 7, reg 2), 90.9 um2; 86 scan flops on the chains; every input tied low | checks `check-floorplan`; placement log | 8dce5c3 |
| inbound and outbound throughput, lines per 1000 mesh cycles | 1000 or more | 1000 and 1000 (unaligned writes 929) | record run `bench`, `goals` | 8dce5c3 |
| SLVT share | 35% or less | 1.13% (711 of 62,954 cells of the routed netlist) | count of the `_SL` cells in `7_eco.v` | 8dce5c3 |
| setup and hold after routing, every mode, SS, TT and FF | 0 ps or better | 63 of 63 items passed: setup +14.0 ps in FULL at SS (`io_out_ready` to `u_ob_xbuf.read_poisoned`), +358.7 ps in HALF and SHIFT; hold +11.4 ps in FULL and HALF and +12.6 ps in SHIFT at FF, +27.1 ps at SS | record run `slack` | 8dce5c3 |
| insertion delay, every domain and mode | 350 ps or less | at most 307.0 ps (mesh, SHIFT at SS) | checks `clock-report` | 8dce5c3 |
| clock skew, macro pins counted | 80 ps or less | at most 61.5 ps (mesh at SS); io 33.3 ps, reg 7.4 ps | checks `clock-report` | 8dce5c3 |
| hold cells by class | plan: about 6,600 (macro 2,300, port 2,600, scan 580, register 300, other 850) | 6,582 (441.0 um2): macro 2,407, port 2,731, scan 571, register 432, other 441; 2,395 ahead of macro inputs | checks `hold-cells`, `macro-hold-cells` | 8dce5c3 |
| slew, capacitance, fanout, port buffers | no miss | 19 of 19 items passed | record run `electrical` | 8dce5c3 |
| signal and supply layers | signal on M1 to M7, M8 and M9 supply only | signal pins and wires on M1 to M7 | checks `check-floorplan` | 8dce5c3 |
| router markers, DRC (kit deck) and LVS | none; no class beyond a stock block's | 0 markers after the ECO; DRC: no marker in a rule that stock blocks keep (258 rules, on 57 of the die's 285 windows as the check draws them); LVS 7 of 7 items | record run `routing`, `drc`, `lvs` | 8dce5c3 |
| static IR drop, per rail | 3% (21 mV) or less | 1.91% (13.3 mV) on VSS, 1.30% on VDD, at the tag macro | record run `ir` | 8dce5c3 |
| power on the workload, FULL at TT | reported | 250.7 mW, of which 235.7 mW in the macros and 3.1 mW leakage | record run `power` | 8dce5c3 |
| switching simulation, 100 round trips | passes, with snoop hits | passes on the routed netlist: 2,593 snoops, 791 RspFwd | checks `switch-sim` | 8dce5c3 |
| scan shift through all 16 chains | passes | passes on the routed netlist, the longest chain 752 flops | checks `scan-shift` | 8dce5c3 |
| no unknown control output after reset, four states | passes | passes on release 1.1's RTL and on the routed netlist | checks `eco1-xcheck`, `eco1-xcheck-netlist` | 8dce5c3 |
| line and branch coverage | 90% | 99.7% of lines, 98.0% of branches | record run `coverage` | 8dce5c3 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 in control; survivors 99 and 102 | record run `mutants` | 8dce5c3 |
| gate-level runs, synthesized and final netlists | every run passes | 24 of 24 | record run `gatesim` | 8dce5c3 |
| equivalence | proved | the routed netlist equal to release 1.1's synthesized netlist and RTL; the placed netlist equal to the RTL by the equivalence checker | record run `equiv`, `rtl`; `make compact-equiv` | 8dce5c3 |
| crossings, constraints, exceptions, clocks | no miss | crossings 13 of 13 (489 crossings), sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 (43 exceptions, each with its reason), clocks 27 of 27 | record run | 8dce5c3 |
| stand-alone SDCs and Liberty views | same slack as the project's SDCs; every pin, clock and arc | 0 differences in 42 rows; nine views agree on 2,659 pins, 0 failures | checks `handoff-sdc-compare`, `handoff-arcs` | 8dce5c3 |
| releases 1.0 and 1.1 | still build, routed DEFs unchanged | both DEFs byte for byte the recorded ones, rebuilt from a clone | `make eco1-layout build/route/7_eco.gds` in a clone | 8dce5c3 |
| CI on a clean clone | about 20 minutes | 19 of 19 steps passed in 1,120 s with an empty `HOME`: the function checks of releases 1.0 and 1.1 in 482 s and 618 s one after the other, release 2.0's synthesis, placement (143 s), placed-netlist equivalence, early sign-off (492 s), floorplan, spare and scan checks with their faults | `HOME=$(mktemp -d) bash .ci/run` in a clean clone | 1cb55f6 |

Figures that rest on the SRAM macros use their typical-only Liberty views
with a 10% derate, so they are estimates; the macros' power is the figure
that the specification gives for each.

## Targets of release 1.1

"Release run" is the whole sign-off of release 1.1's release run, and
"release checks" are the project's own checks that `make signoff` ran after
it, both on the ECO's layout `8_eco1` of commit 477e499. Every other
row names its run and the commit it ran on.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| POISONED and ERROR.POISON_SENT | as the interface states | every rule checked in the patched bench: exact count at each quiesce in FULL, HALF and on `tclk`, the six-cycle lag on every read, rw1c, each reset alone in mid-traffic, first reads after each reset; nine planted faults each caught | release run `bench`; runs of `make eco1-bench` | 477e499 |
| inbound throughput, lines per 1000 mesh cycles | 1000 or more | 1000 | release run `bench`, `goals` | 477e499 |
| outbound throughput, lines per 1000 mesh cycles | 1000 or more | 1000 | release run `bench`, `goals` | 477e499 |
| unaligned writes, lines per 1000 mesh cycles | 900 or more (testbench bound) | 929 | release run `bench` | 477e499 |
| both directions at once | 900 in total, 400 each | 923 (434 in, 489 out) | release 1.0's run `workload`; the ECO changes no path of the data | 7ecefa0 |
| cells (ceiling 100,000) | about 50,000 | 47,695 synthesized (release 1.0: 47,229); 62,742 placed on the routed layout, 656 of them added by the ECO (8,927.9 um2, 60.7% of the core with the macros) | release run `size`, `placement`, `frozen` | 477e499 |
| ECO goals | cells added 800 or fewer, none moved or removed, nets rerouted 1,200 or fewer | 656 added, 0 moved, 0 removed, 0 resized, 934 nets rerouted | release run `frozen`, `goals` | 477e499 |
| pins, pin order, outline, placement of release 1.0 | unchanged | 0 changes in each | release run `frozen` | 477e499 |
| starting utilization | 56% | 56.06% (56.52% with taps), release 1.0's floorplan | release checks `check-floorplan` | 477e499 |
| outline | 1.25:1 | core 193.536 x 154.710 um (1.251:1), die 196.776 x 157.950 um, 31,081 um2 | release run `placement`, `goals` | 477e499 |
| SLVT share | 35% or less | 2.6% (1,654 of 62,742 cells of the ECO's routed netlist); the ECO added no SLVT cell | count of the `_SL` cells in `8_eco1.v` of the release run | 477e499 |
| setup and hold after routing, every mode, SS, TT and FF | 0 ps or better | 63 of 63 items passed: setup +24.5 ps in FULL at SS (`io_out_ready` to `u_ob_xbuf.read_drop`, release 1.0 +26.7 ps), +365.5 ps in HALF and SHIFT; hold +6.7 ps in FULL at FF (a new scan hop into a synchronizer of the poisoned count, release 1.0 +11.0 ps), +6.7 ps in HALF and +6.7 ps in SHIFT at FF | release run `slack` | 477e499 |
| insertion delay, every domain and mode | 350 ps or less | at most 320.4 ps (mesh, SHIFT at SS) | release checks `clock-report` | 477e499 |
| clock skew, macro pins counted | 80 ps or less | at most 57.4 ps (io at SS); 48.5 ps mesh, 20.0 ps reg | release checks `clock-report` | 477e499 |
| hold cells (design review R15) | 9,000 or fewer | 6,987 (468.4 um2): macro 2,800, scan 550, port 2,504, register 291, other 842; 2,795 ahead of macro inputs (release 1.0: 6,880) | release checks `hold-cells`, `macro-hold-cells` | 477e499 |
| slew, capacitance, fanout, port buffers | no miss | 19 of 19 items passed; every data port buffered, `reg_wdata[5]` by the ECO | release run `electrical` | 477e499 |
| router markers, antennas | none | 0 and 0 in the ECO; 0 router violations, opens and shorts at sign-off | release run `routing`; ECO stage | 477e499 |
| DRC (kit deck) and LVS | no class beyond a stock block's | DRC: no marker in a rule that stock blocks keep (on 64 of the die's 320 windows, as the check draws them); LVS: 7 of 7 items (no device extraction: the kit has no LVS deck) | release run `drc`, `lvs` | 477e499 |
| static IR drop, per rail | 3% (21 mV) or less | 2.17% (15.2 mV) worst rail, at the tag macro, as in release 1.0 | release run `ir` | 477e499 |
| power on the workload, FULL at TT | reported | 250.5 mW, of which 235.7 mW in the macros and 3.1 mW leakage (release 1.0: 250.4 mW) | release run `power` | 477e499 |
| switching simulation, 100 round trips | passes, with snoop hits | passes on the ECO's routed netlist: 2,593 snoops, 791 RspFwd | release checks `switch-sim` | 477e499 |
| scan shift through all 16 chains | passes | passes on the ECO's routed netlist, io chain 1 at 760 flops and reg chain 2 at 380 | release checks `scan-shift` | 477e499 |
| no unknown control output after reset, four states | passes | passes on the patched RTL and on the ECO's routed netlist, with POISONED read | release checks `eco1-xcheck`, `eco1-xcheck-netlist` | 477e499 |
| line and branch coverage | 90% | 99.7% of lines, 98.0% of branches, of the patched RTL | release run `coverage` | 477e499 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control, on the patched RTL; survivors 8, 99 and 102. With the flood run of commit 92efdbf, every mutant of the draw over all modules is caught (`--only bench,mutants`) | release run `mutants` | 477e499 |
| gate-level runs, synthesized and final netlists | every run passes | 24 of 24: twelve runs of the patched bench on each netlist | release run `gatesim` | 477e499 |
| equivalence | proved | the ECO's netlist equal to the resynthesized patched RTL, and to the patched RTL (with `scan_en` at 0) | release run `equiv`, `rtl` | 477e499 |
| crossings, constraints, exceptions, clocks | no miss | crossings 13 of 13 (489 crossings, 467 in release 1.0), sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3, clocks 27 of 27 | release run | 477e499 |
| stand-alone SDCs and Liberty views | same slack as the project's SDCs; every pin, clock and arc | 0 differences in 42 rows; nine views, 0 failures | release checks `handoff-sdc-compare`, `handoff-arcs` | 477e499 |
| CI on a clean clone | about 20 minutes | 16 of 17 steps passed; the two function checks ran one after the other in 508 s and 693 s (ECO 1), so CI takes about 1,200 s. The seventeenth step, a second build of the ECO's bench on two cores, was still compiling after 22 minutes and was then taken out of CI, because the ECO's sign-off bench check runs the same twelve runs | `HOME=$(mktemp -d) bash .ci/run` in a clean clone | 92efdbf |

Figures that rest on the SRAM macros use their typical-only Liberty views
with a 10% derate, so they are estimates; the macros' power is the figure
that the specification gives for each.

## Closed and open

Closed in release 2.0:

- The compact outline: a die of 27,947.5 um2 (10.08% less than 31,080.8
  um2) at 1.249:1, signed off with the locked limits of
  `signoff/ioc_compact.limits.toml`, whose die area and shape goals the
  sign-off holds (the release run of commit d51f90c, from a fresh clone with an empty build folder, gave SIGNOFF PASS with `--release`).
- The plan was reviewed before the closing run: four serious and five minor
  findings (C1 to C9 in the [design review](doc/design_review.rst)), each
  fixed or answered with a measured figure.
- Spare cells for metal-only ECOs: 774 cells in 43 clusters, 1.0% of the
  cell area, listed in the integration notes and checked by
  `make check-floorplan` (its `-spare-fault` target must fail on an open
  spare input).
- The crossing exceptions that lie inside one clock in SHIFT (hold false
  paths and bounds into synchronizer first stages and into the held data's
  read registers, and the register domain's clock switch) have their proof
  in `constraints/crossings.sdc` and the integration notes, and
  `make check-floorplan` holds the proof's premise on the layout. The
  sign-off still prints its note that it cannot prove them itself.
- The macro hold class fell from 2,800 to 2,407 cells, because the macro
  clock pins are now clocked with the registers.
- Releases 1.0 and 1.1 still build with unchanged results: a clone of commit
  8dce5c3 built release 1.0's layout and ECO 1 into DEFs byte for byte equal
  to the recorded ones ([release 2.0](runs/release-2.0.rst)).

Open, each with its reason:

- The port hold class stays (2,731 cells, release 1.1: 2,504). The cause
  that the plan started from, port registers behind clock gates clocked
  44 ps after the mean arrival, was measured and not found: on release
  1.1's routed layout the registers behind the eight clock gates are within
  5 ps of the mesh mean at SS and FF. The cells come from the hold
  uncertainty and the derates on the whole latency, which a port with a
  minimum delay of 0 cannot cover, and no layout change for them was tried
  ([compact floorplan trials](runs/compact-floorplan.rst)). The register
  class rose from 291 to 432.
- Mutant survivors 99 and 102 (the tracker's `list_index` and `queue_index`
  reset) stay survivors in the sign-off's count, with the argument and the
  cross-check run in [verification gaps](runs/verification-gaps.rst).
- The edge channel holds no cells, so slice 0's registers, hold cells and
  clock leaf stand 17 um or more from its pins (specification, Floorplan).
- Two synchronizer first stages, `u_regs.u_sync_io_on_b.stage[0]` and
  `u_regs.u_sync_mesh_on_b.stage[0]`, are on scan chains in every release,
  against the specification's scan rule: their source is a clock switch's
  enable flop, which the scan step gives no domain, so it did not see them
  as first stages. The floorplan check found them; the proof of the
  crossing exceptions in SHIFT covers them, because scan_en deselects their
  D pins, and the scan step was not changed, to keep releases 1.0 and 1.1.
- The routing stage's M5 blockage over each macro pin column ends below
  the macro clock pins. In release 2.0 four of those pins took a via on
  their stub and 12 router markers, which the ECO stage mends; the
  blockage itself was left as it is, to keep release 1.0's layout.
- CI no longer places release 1.0; it synthesizes release 1.0 and 1.1 and
  places release 2.0.
- GDS files carry their write time, so the GDS of releases 1.0 and 1.1
  rebuilt from a later commit equal the recorded ones only in their content,
  which was not compared.
- LINES_OUT's io count is still cleared when the io and mesh resets
  overlap; release 1.0's counter was not changed.
- The stand-alone SDCs choose their reference registers before the SPEF is
  read, and two makes side by side can still run the same layout stage at
  once. The testbench files still repeat the IOC port list and the register
  addresses.

## Known limits

- The SRAM macros have typical Liberty views only. Their SS and FF timing is
  the typical view derated by 10% each way, so every path to or from a macro,
  the macro clock pins' insertion delay and the hand-off views' arcs through
  the macros are estimates at SS and FF ([integration notes](doc/integration.rst),
  "Figures that rest on the SRAM views").
- The GDS holds each macro as an empty cell of its LEF size, because the kit
  ships no layout for them.
- The DRC runs on the windows that the sign-off draws, not on the whole
  die, and need not cover every cell.
- The kit has no device-level LVS deck. LVS compares the layout's pins and
  nets with the netlist and extracts no devices.
- The switching simulation runs on the routed netlist without delays, so it
  checks the clock switches' logic and the traffic across each switch, not
  their timing; timing is the sign-off's.
- The layout flow extracts one RC corner, and sign-off extracts its own, and
  reads hold a few ps worse. The ECO stage repairs hold to the flow's 12 ps
  so that sign-off still reads a positive margin.
- The static IR drop is measured at 0.70 V with the FULL workload's power at
  TT, and the macros' power is the fixed figure of the specification. The
  workload sends no poisoned completion.

## Using the repository

You need the project's sign-off command (`signoff`), the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD, KLayout, GNU patch and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The protocol models need the Debian
package `rumur`.

Make `build/` a link to a folder outside the checkout first, for example
`ln -s /var/cache/flugelhorn/build build`.

| command | what it does |
|---|---|
| `make ci` | runs `.ci/run`: the sign-off's lock check of release 2.0's configuration; for release 1.0 and for ECO 1, the sign-off's lock, design, bench, coverage and mutant checks; release 1.0's thirteen testbench runs, four-state check, synthesis and switching simulation; release 1.1's synthesis and release 2.0's floorplan and placement, with equivalence of the placed netlist, the early sign-off, the floorplan and spare checks and scan shift, each check with its fault |
| `make signoff` | release 2.0: release 1.1's synthesis, the compact layout, its hand-off views, the whole sign-off of `signoff/ioc_compact.toml` (with `SIGNOFF_FLAGS` added), then the project's own checks on its netlist and layout |
| `make signoff-1.1` | release 1.1: release 1.0's layout, ECO 1, the ECO's hand-off views, the whole sign-off of `signoff/ioc_eco1.toml`, then the project's own checks on the ECO's netlist and layout |
| `make compact-place`, `make compact-layout`, `make compact-handoff` | release 2.0's layout in `build/compact` up to placement or to its ECO and GDS, and its hand-off views in `build/compact/handoff` |
| `make compact-equiv`, `make compact-early`, `make compact-place-checks`, `make compact-checks` | equivalence of release 2.0's placed netlist with release 1.1's RTL, the early sign-off, the floorplan, spare and scan checks of the placed layout with their faults, and the project's own checks on the routed layout |
| `make spare-report`, `make compact-pictures` | the spare clusters with their places on the routed layout, and release 2.0's layout pictures in `runs/` |
| `make signoff-1.0` | release 1.0: its hand-off views, the whole sign-off of `signoff/ioc.toml`, then the project's own checks on its routed netlist |
| `make` | the hand-off views of releases 1.0, 1.1 and 2.0 |
| `make eco1-src`, `make eco1-bench` | the patched copy of ECO 1 in `build/eco1/src` and its twelve testbench runs |
| `make eco1-synth`, `make eco1-layout` | synthesis of the patched copy, and the layout ECO on release 1.0's routed database (`build/eco1/route/8_eco1`) |
| `make eco1-handoff`, `make eco1-checks` | the hand-off views of the ECO's layout in `build/eco1/handoff`, and the project's own checks on it |
| `make eco1-pictures` | the picture of the ECO's cells in `runs/` |
| `make bench` | release 1.0's thirteen testbench runs in Verilator: the sign-off's twelve and `scan_clock` |
| `make bench-fourstate` | the same runs in the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when its inputs' content changes |
| `make equiv` | equivalence of a netlist with the RTL |
| `make early` | the early sign-off on the placed layout |
| `make cts`, `make route`, `make gds`, `make eco` | release 1.0's stages after placement: clock trees, routing, the final database and GDS, and the ECO for the last hold and slew misses |
| `make handoff` | release 1.0's hand-off views in `build/handoff`: GDS, LEF, Liberty for each mode at SS, TT and FF, netlist, SPEF, the mode SDCs and the stand-alone SDCs |
| `make handoff-sdc`, `make handoff-sdc-compare`, `make handoff-arcs` | the stand-alone SDCs, their comparison with the project's on the routed database, and the pins, clocks and arcs of the nine Liberty views; each check with a `-fault` target that must fail |
| `make handoff-abstract`, `make handoff-insertion` | the LEF abstract's blockages and pins per layer, and the clock insertion table of the integration notes |
| `make xcheck`, `make scan-shift`, `make switch-sim` | the project's own checks, each with a `-fault` target that must fail |
| `make clock-report`, `make macro-hold-cells`, `make hold-cells`, `make check-floorplan` | insertion delay and skew, the hold cells ahead of macro inputs and by class, and the floorplan and scan check |
| `make pictures` | the small layout pictures of release 1.0 in `runs/` |

The release 1.0 targets take `ROUTE_DIR`, `FINAL` and `HANDOFF_DIR`; the
`eco1-` targets run them on the ECO's layout that way, and the `compact-`
targets run them with `LAYOUT_VARIANT=compact` on release 2.0's folders. The test command is
`make ci`.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the microarchitecture, the design review, the plan of ECO 1, the plan of release 2.0's compact floorplan and the integration notes |
| `rtl/` | release 1.0's RTL, one module per file, and behavioural models of the SRAM macros in `rtl/macros/` |
| `eco/` | ECO 1's patches to the RTL, the reference model and the testbench, and where its new registers are placed |
| `tb/`, `model/` | the testbench, the reference model and the protocol models |
| `constraints/` | the three mode SDCs and their shared parts |
| `flow/` | the layout stages and their settings, the ECO's stage among them, and the settings and make targets of release 2.0's compact variant |
| `scripts/` | the project's own checks, the hand-off scripts and the ECO's patch script |
| `signoff/` | the sign-off configurations of release 1.0, of ECO 1 and of release 2.0, and the specification's locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the run table and records, the layout pictures and the sign-off figures (`signoff.csv`) |
| `tests/cases/` | inputs that the project's tests use, and the protocol models' counterexamples |
