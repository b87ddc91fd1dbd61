# Flugelhorn-IOC

Flugelhorn-IOC is the I/O coherency agent of one x16 PCIe root port. It sits
between the PCIe controller (south) and a mesh stop of the coherent fabric
(north), turns DMA writes and reads into line requests, keeps up to 64 lines
outstanding, merges partial writes into lines that it owns, answers snoops
and carries poison at 16-byte granularity. It is one flat block in the ASAP7
kit with 24 SRAM macros, clocked at 850 MHz on the fabric side and signed off
in three modes (FULL, HALF and SHIFT) at SS 0.63 V 100 C, TT and FF.

![Placed layout of releases 2.0 and 2.1](runs/compact-placed.png)

The picture shows the placed layout of releases 2.0 and 2.1 on the compact
outline:
the outbound and inbound crossing buffers in two rows, each starting with a
macro that faces a channel along the west edge and then five mirrored pairs,
the line store macros in the north corners and the tag macro between them.
Its routed layout is in [runs/compact-routed.png](runs/compact-routed.png),
and the nets that ECO 2 changed for release 2.1 are drawn in
[runs/eco2-nets.png](runs/eco2-nets.png).
Release 1.0's placed and routed layouts are in
[runs/placed.png](runs/placed.png) and [runs/routed.png](runs/routed.png),
and the cells that ECO 1 added for release 1.1 are drawn in
[runs/eco1-region.png](runs/eco1-region.png).

## Releases

| release | commit | what it is | sign-off |
|---|---|---|---|
| 2.1 | 7dbc8d7 | release 2.0's layout with ECO 2 in metal only: LINES_OUT kept across io and mesh resets, two synchronizer first stages off the scan chains | [release 2.1](runs/release-2.1.rst) |
| 2.0 | d51f90c | release 1.1's function on a die 10.1% smaller, with spare cells | [release 2.0](runs/release-2.0.rst) |
| 1.1 | 477e499 | release 1.0's layout with ECO 1, the poisoned completion log | [release 1.1](runs/release-1.1.rst) |
| 1.0 | bf214bb | the layout `eco` of commit 7ecefa0; the commits after 7ecefa0 up to bf214bb change documents only | [release 1.0](runs/release-1.0.rst) |

Each release record holds its targets table. The repository holds no tags.
To mark a release, tag its commit, for example
`git tag -a v2.1 7dbc8d7 -m "Release 2.1"`. Every release stays buildable
from the latest commit, and each has its make target:

| target | release | configuration | build folder |
|---|---|---|---|
| `make signoff` | 2.1 | `signoff/ioc_eco2.toml` | `build/eco2` |
| `make signoff-2.0` | 2.0 | `signoff/ioc_compact.toml` | `build/compact` |
| `make signoff-1.1` | 1.1 | `signoff/ioc_eco1.toml` | `build/eco1` |
| `make signoff-1.0` | 1.0 | `signoff/ioc.toml` | `build/route`, `build/handoff` |

Each builds its release from synthesis to GDS and hand-off views, runs the
whole sign-off of its configuration (with `SIGNOFF_FLAGS` added, for
example `--release`) and then the project's own checks on its netlist and
layout.

## Release 2.1

Release 2.1 is release 2.0 with two fixes, made as a metal-only ECO on
release 2.0's routed layout ([LINES_OUT across io and mesh resets](doc/eco_lines_out_reset.rst),
[ECO record](runs/eco2.rst)):

- LINES_OUT no longer changes when an io reset and a mesh reset overlap
  while `rst_reg_n` stays high. The io side's count of sent beats is cleared
  only while all three resets are asserted, as POISONED's is
  ([interface](doc/interface.rst), "Resets" and "Changes in release 2.1").
- The synchronizer first stages `u_regs.u_sync_mesh_on_b.stage[0]` and
  `u_regs.u_sync_io_on_b.stage[0]` are off scan chain 2, with their scan
  enable and scan input tied low, as the specification's scan rule asks.
  Chain 2 holds 382 flops.

The RTL, the reference model and the testbench change only as patches in
`eco/lines_out_reset/`, applied on top of ECO 1's in `build/eco2/src`. The
logic difference between release 2.0's routed netlist and the synthesis of
the patched RTL was found by `scripts/eco_rewire.py`: one rewiring of two
pins, with no spare gate. The stage (`flow/eco2.tcl`) moves seven pins onto
nets that the layout already has, two spare tie nets among them, and routes
the nine touched nets again on M2 to M4. Every cell, fill and spare of
release 2.0 keeps its master and place, and V5, M6 to M9 and their vias keep
their masks. The plan was reviewed before the patches
([design review](doc/design_review.rst), "Review of ECO 2").

The release run, one `make signoff` with `--release` from a fresh clone of
commit acc623b with `build/` a link to an empty folder, ended with
`SIGNOFF PASS ioc_eco2: 30 passed` in 3,042 s: the lock compared, `record`
found all 17 figures equal to the recorded ones, release 2.0's and 2.1's
routed DEFs were rebuilt byte for byte, and every project check passed
([release 2.1](runs/release-2.1.rst), "Release run").

## Targets of release 2.1

"Record run" is the whole sign-off of `signoff/ioc_eco2.toml` with
`--record` on the ECO's layout of commit 974b38d, and "checks" the
project's own checks that `make eco2-checks` ran on it (records
[ECO 2](runs/eco2.rst) and [release 2.1](runs/release-2.1.rst)). Figures
that the ECO does not move were measured again on its layout; the targets
of earlier releases are in their release records.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| LINES_OUT across io and mesh resets | unchanged while `rst_reg_n` stays high, in either order and nested (interface, Resets) | exact after four overlaps at the count's wrap in each of two runs, and 0 after all three resets together; release 1.1's RTL reads 65,536 for 65,484 | record run `bench`; bench on release 1.1's RTL ([ECO 2](runs/eco2.rst)) | 974b38d |
| synchronizer first stages on scan chains | none (specification, scan rule) | none of 109; chain 2 at 382 flops, the two stages' SE and SI tied low; release 2.0's layout fails the rule | checks `check-floorplan`, `eco2-scan-rule-fault` | 974b38d |
| ECO in metal only | 0 cells added, removed, moved or resized; nets rerouted at most the plan's 9; base layers, clock tree, ports, pins, pin order, outline and V5 to V9 unchanged | 0, 0, 0, 0; 9 nets; 0 changes in each frozen item | record run `frozen`, `goals` | 974b38d |
| spare cells | left for the next ECO | 774 cells in 43 clusters, every input still tied low; two tie nets took two loads each | checks `check-floorplan` | 974b38d |
| die area and shape | at most 27,972 um2; width over height 1.225 to 1.275 | 27,947.5 um2, 1.249 (release 2.0's outline) | record run `goals` | 974b38d |
| inbound and outbound throughput, lines per 1000 mesh cycles | 1000 or more | 1000 and 1000 (unaligned writes 929) | record run `bench`, `goals` | 974b38d |
| setup and hold after routing, every mode, SS, TT and FF | 0 ps or better | 63 of 63 items passed: setup +14.0 ps in FULL at SS (`io_out_ready` to `u_ob_xbuf.read_poisoned`), +358.7 ps in HALF and SHIFT; hold +11.4 ps in FULL and HALF and +12.6 ps in SHIFT at FF | record run `slack` | 974b38d |
| insertion delay and skew, every domain and mode | 350 ps and 80 ps or less | 0 misses; the clock tree unchanged from release 2.0 (at most 307.0 ps and 61.5 ps) | checks `clock-report`; record run `frozen` | 974b38d |
| hold cells by class | reported | 6,582: macro 2,407, port 2,731, scan 571, register 432, other 441 | checks `hold-cells`, `macro-hold-cells` | 974b38d |
| slew, capacitance, fanout, port buffers | no miss | 19 of 19 items passed | record run `electrical` | 974b38d |
| router markers, DRC (kit deck) and LVS | none; no class beyond a stock block's | 0 router violations in the ECO; routing 6 of 6, DRC 3 of 3 (258 rules), LVS 7 of 7 | ECO stage; record run `routing`, `drc`, `lvs` | 974b38d |
| static IR drop, per rail | 3% (21 mV) or less | 1.91% (13.3 mV) on VSS, 1.30% on VDD | record run `ir` | 974b38d |
| power on the workload, FULL at TT | reported | 250.7 mW | record run `power` | 974b38d |
| switching simulation, 100 round trips | passes, with snoop hits | passes on the ECO's routed netlist: 2,593 snoops, 791 RspFwd | checks `switch-sim` | 974b38d |
| scan shift through all 16 chains | passes | passes on the ECO's routed netlist with the new chain list | checks `scan-shift` | 974b38d |
| no unknown control output after reset, four states | passes | passes on the patched RTL and on the ECO's routed netlist | checks `eco2-xcheck`, `eco2-xcheck-netlist` | 974b38d |
| line and branch coverage | 90% | 99.7% of lines, 98.9% of branches, of the patched RTL | record run `coverage` | 974b38d |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 in control; survivors 99 and 102 | record run `mutants` | 974b38d |
| gate-level runs, synthesized and final netlists | every run passes | 24 of 24 | record run `gatesim` | 974b38d |
| equivalence | proved | the ECO's netlist equal to the resynthesized patched RTL and to the patched RTL, 11,402 of 11,402 registers | record run `equiv`, `rtl` | 974b38d |
| crossings, constraints, exceptions, clocks | no miss | crossings 13 of 13, sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 (43, each with its reason), clocks 27 of 27 | record run | 974b38d |
| stand-alone SDCs and Liberty views | same slack as the project's SDCs; every pin, clock and arc | 0 differences in 42 rows; nine views agree on 2,659 pins | checks `handoff-sdc-compare`, `handoff-arcs` | 974b38d |
| releases 1.0, 1.1 and 2.0 | still build, routed DEFs unchanged | 1.0 and 1.1 byte for byte from a clone; 2.0 byte for byte in the release run | `make eco1-layout build/route/7_eco.gds` in a clone (389ebb0); release run (acc623b) | 389ebb0, acc623b |
| CI on a clean clone | about 20 minutes | 18 of 18 steps passed in 294 s with an empty `HOME` on this machine (1,033 s for commit 4c427ce on the previous one, beside the record run) | `bash .ci/run` in a clean clone | acc623b |

Figures that rest on the SRAM macros use their typical-only Liberty views
with a 10% derate, so they are estimates; the macros' power is the figure
that the specification gives for each.

## Closed and open

Closed in release 2.1:

- LINES_OUT is exact across an io reset and a mesh reset that overlap with
  `rst_reg_n` high, in either order and nested. The bench shows it at the
  count's wrap, where release 1.1's RTL reads 52 too many
  ([ECO record](runs/eco2.rst)). The interface states the outcome of each
  reset alone, of io and mesh resets together and of all three.
- No synchronizer first stage is on a scan chain. `make check-floorplan`
  holds the rule on release 2.1 and fails on release 2.0's layout
  (`make eco2-scan-rule-fault`).
- The change is metal only: the sign-off's `frozen` check found release
  2.0's base layers, clock tree, ports, pins, pin order, outline and the
  layers V5 to V9 unchanged, with 0 cells added, removed, moved or resized
  and 9 nets rerouted.
- The plan was reviewed before the patches: four serious and five minor
  findings (R1 to R9 in the [design review](doc/design_review.rst)), each
  with its fix or reason.

Open, each with its reason:

- The interface gives no cycle bound for `io_in_ready` and `io_out_valid`
  to reopen after overlapping io and mesh resets (review R9). The bench's
  overlap runs go on with traffic after the resets, so a hang fails them,
  but no bound is checked.
- `rst_reg_n` during a mode change is now a usage rule in the interface
  (review R4); no bench run asserts it there.
- The io_reset run no longer checks LINES_IN, LINES_OUT and SNOOPS at its
  end, because its overlapping mesh resets lose accepted writes, as the
  mesh tests already did; LINES_OUT and POISONED are checked at each
  overlap instead. Only the first overlap of each run was shown failing on
  release 1.1's RTL; the later ones fail there through the carried error.
- The port hold class (2,731 cells) stays, as in release 2.0: its cause is
  the hold uncertainty and derates on the whole latency against a minimum
  port delay of 0, and no layout change for it was tried.
- Mutant survivors 99 and 102 (the tracker's `list_index` and `queue_index`
  reset), with the argument in [verification gaps](runs/verification-gaps.rst).
- The edge channel holds no cells, so slice 0's registers stand 17 um or
  more from its pins.
- The routing stage's M5 blockage over each macro pin column ends below
  the macro clock pins (kept, to keep release 1.0's layout).
- CI no longer runs the bench, coverage and mutant checks of releases 1.0
  and 1.1, for time; `make signoff-1.0` and `make signoff-1.1` run them.
  CI places release 2.0 and synthesizes releases 1.0, 1.1 and 2.1.
- GDS files carry their write time, so rebuilt GDS equal the recorded ones
  only in content, which was not compared.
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
| `make ci` | runs `.ci/run`: the sign-off's lock and design checks of releases 1.0, 1.1 and 2.0; release 2.1's sign-off lock, design, bench, coverage and mutant checks, its four-state check, synthesis and switching simulation; release 1.0's synthesis with the switching simulation's fault and the four-state check's fault; release 1.1's synthesis and release 2.0's floorplan and placement, with equivalence of the placed netlist, the early sign-off, the floorplan and spare checks and scan shift, each check with its fault |
| `make signoff`, `make signoff-2.0`, `make signoff-1.1`, `make signoff-1.0` | each release from synthesis to its sign-off and project checks, as above |
| `make eco2-src`, `make eco2-bench`, `make eco2-synth` | the patched copy of ECO 2 in `build/eco2/src`, its twelve testbench runs, and its synthesis |
| `make eco2-patch`, `make eco2-layout` | the rewiring found against release 2.0's routed netlist, and the metal-only ECO on release 2.0's routed database (`build/eco2/route/8_eco2`) |
| `make eco2-handoff`, `make eco2-checks`, `make eco2-pictures` | the hand-off views of the ECO's layout in `build/eco2/handoff`, the project's own checks on it (the scan rule's fault on release 2.0 among them), and the picture of the touched nets in `runs/` |
| `make compact-place`, `make compact-layout`, `make compact-handoff` | release 2.0's layout in `build/compact` up to placement or to its ECO and GDS, and its hand-off views in `build/compact/handoff` |
| `make compact-equiv`, `make compact-early`, `make compact-place-checks`, `make compact-checks` | equivalence of release 2.0's placed netlist with release 1.1's RTL, the early sign-off, the floorplan, spare and scan checks of the placed layout with their faults, and the project's own checks on the routed layout |
| `make spare-report`, `make compact-pictures` | the spare clusters with their places on the routed layout, and release 2.0's layout pictures in `runs/` |
| `make` | the hand-off views of releases 1.0, 1.1, 2.0 and 2.1 |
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
targets run them with `LAYOUT_VARIANT=compact` on release 2.0's folders, and the `eco2-` targets on the folders of ECO 2. The test command is
`make ci`.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the microarchitecture, the design review, the plans of ECO 1, of release 2.0's compact floorplan and of ECO 2, and the integration notes |
| `rtl/` | release 1.0's RTL, one module per file, and behavioural models of the SRAM macros in `rtl/macros/` |
| `eco/` | the patches of ECO 1 and ECO 2 to the RTL, the reference model and the testbench, where ECO 1's new registers are placed, and the make targets of the patched copies |
| `tb/`, `model/` | the testbench, the reference model and the protocol models |
| `constraints/` | the three mode SDCs and their shared parts |
| `flow/` | the layout stages and their settings, the ECO stages among them, and the settings and make targets of release 2.0's compact variant |
| `scripts/` | the project's own checks, the hand-off scripts, and the ECO scripts that find the patch of ECO 1 and the rewiring of ECO 2 |
| `signoff/` | the sign-off configurations of releases 1.0, 1.1, 2.0 and 2.1, and the specification's locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the run table and records, the layout pictures and the sign-off figures (`signoff.csv`) |
| `tests/cases/` | inputs that the project's tests use, and the protocol models' counterexamples |
