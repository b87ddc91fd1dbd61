# Flugelhorn-IOC

Flugelhorn-IOC is the I/O coherency agent of one x16 PCIe root port. It sits
between the PCIe controller (south) and a mesh stop of the coherent fabric
(north), turns DMA writes and reads into line requests, keeps up to 64 lines
outstanding, merges partial writes into lines that it owns, answers snoops
and carries poison at 16-byte granularity. It is one flat block in the ASAP7
kit with 24 SRAM macros, clocked at 850 MHz on the fabric side and signed off
in three modes (FULL, HALF and SHIFT) at SS 0.63 V 100 C.

![Placed layout](runs/placed.png)

The picture shows the placed design of commit a42cce5: the outbound and
inbound crossing buffers in two rows of mirrored macro pairs, the line store
macros in the north corners and the tag macro between them. The routed
layout after the ECO is in [runs/routed.png](runs/routed.png).

**The last whole sign-off gave SIGNOFF PASS.** `signoff run signoff/ioc.toml`
passed 28 checks, with none failed or pending, in FULL, HALF and SHIFT at SS,
TT and FF, on the layout `eco` (commit a3e68ab, the frozen RTL): placed,
clock-tree built, routed with no router marker, mended by an ECO for hold and
slew, and merged to GDS. Its figures are in [runs/signoff.csv](runs/signoff.csv).
The testbench changed after that run (the `scan_clock` run, and models that
follow `tclk` in scan mode). A second whole run on commit 0d10a2e, with that
testbench, gave SIGNOFF PASS again with the same recorded figures.

The RTL is frozen at commit ca175e2 ([RTL freeze](runs/rtl-freeze.rst)),
with a die of 196.776 x 157.950 um and a core of 193.536 x 154.710 um, which
the sign-off configuration holds as goals. The table gives each target
against what has been measured, and the run that measured it. "Whole run"
is the last whole sign-off, on the layout `eco` ([first whole
sign-off](runs/first-signoff.rst)).

| target | specification | measured | run |
|---|---|---|---|
| inbound throughput, lines per 1000 mesh cycles | 1000 or more | 1000 | testbench `workload`; whole run `bench` |
| outbound throughput, lines per 1000 mesh cycles | 1000 or more | 1000 | testbench `workload`; whole run `bench` |
| both directions at once | 900 in total, 400 each | 923 (434 in, 489 out) | testbench `workload` |
| cells (ceiling 100,000) | about 50,000 | 47,229 synthesized; 65,542 on the routed layout with scan, trees, port buffers and hold cells (9,074 um2, 61.2% of the core with the macros) | whole run `size`, `placement` |
| tracker depth | 40 to 64, nearest 50,000 cells | 64 | [synthesis](runs/first-synthesis.rst) |
| starting utilization | 56% | 56.06% (56.52% with taps) | [project checks](runs/project-checks.rst) |
| outline | 1.25:1 | core 193.536 x 154.710 um (1.251:1), die 196.776 x 157.950 um | [RTL freeze](runs/rtl-freeze.rst); whole run `goals` |
| SLVT share | 35% or less | 5.0% of 65,542 cells | [project checks](runs/project-checks.rst) |
| setup at SS, ideal clocks, after placement | 0 ps or better | FULL +56.3 ps mesh, +59.1 ps io; HALF +737.8 ps mesh, +529.1 ps io | placement of a42cce5 |
| setup and hold after routing, every mode, SS, TT and FF | 0 ps or better | 63 of 63 items passed: setup +3.1 ps in FULL at SS (`io_out_ready` to `u_ob_xbuf.read_drop`), +365.6 ps in HALF and SHIFT; hold +10.0 ps in FULL at FF, +10.7 ps in HALF at FF, +11.3 ps in SHIFT at FF | whole run `slack` |
| insertion delay, every domain and mode | 350 ps or less | at most 318.8 ps (mesh, SHIFT at SS) | [project checks](runs/project-checks.rst) `clock-report` |
| clock skew, macro pins counted | 80 ps or less | at most 57.6 ps (io at SS); 46.9 ps mesh, 17.5 ps reg | [project checks](runs/project-checks.rst) `clock-report` |
| hold cells, and those ahead of macro inputs | counted (design review R15) | 10,471 (4,903 after the tree, 2,769 at routing, 2,799 in the ECO); 2,589 ahead of macro inputs | [first whole sign-off](runs/first-signoff.rst), `macro-hold-cells` |
| slew, capacitance, fanout, port buffers | no miss | 19 of 19 items passed: worst slew 245 ps of 320 (the `scan_en` tree), worst load 13.0 fF of 23.0; every data port buffered | whole run `electrical` |
| router markers, antennas | none | 0 and 0 | ECO log |
| DRC (kit deck) and LVS | no class beyond a stock block's | DRC: no marker in a rule that stock blocks keep (258 rules, on 64 of the die's 320 windows, as the check draws them); LVS: 7 of 7 items, every pin on its net (no device extraction: the kit has no LVS deck) | whole run `drc`, `lvs` |
| static IR drop, per rail | 3% (21 mV) or less | 1.93% (13.5 mV) VDD, 2.17% (15.2 mV) VSS, at the tag macro | whole run `ir` |
| power on the workload, FULL at TT | reported | 250.5 mW, of which 235.7 mW in the macros (their Liberty power and the specification's figure) and 3.2 mW leakage | whole run `power` |
| switching simulation, 100 round trips | passes | passes on the routed netlist: shortest pulses 588 ps mesh and 500 ps io, 12,896 lines written and 3,626 reads, each once and in order | [project checks](runs/project-checks.rst) |
| scan shift through all 16 chains | passes | passes on the routed netlist, 300 of 300 bits on every chain | [project checks](runs/project-checks.rst) |
| no unknown control output after reset, four states | passes | passes | [project checks](runs/project-checks.rst) |
| line and branch coverage | 90% | 99.7% of lines, 98.2% of branches | whole run `coverage`; CI |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 in control; 29 of 30 in a run with `scan_clock` listed, which the sign-off's limit of 12 runs leaves out | whole run `mutants`; CI |
| gate-level runs, synthesized and final netlists | every run passes | 24 of 24: twelve runs on each netlist, each from three random starts and from all ones; 26 of 26 with `scan_clock` listed | whole run `gatesim`; `--only gatesim` |
| equivalence | proved | final netlist equal to the synthesized one, and to the RTL | whole run `equiv`, `rtl`; placed netlist in CI |
| crossings, constraints, exceptions, clocks | no miss | crossings 13 of 13 (467 crossings), sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3, clocks 27 of 27 | whole run |

Figures that rest on the SRAM macros use their typical-only Liberty views
with a 10% derate, so they are estimates; the macros' power is the figure
that the specification gives for each.

## Using the repository

You need the project's sign-off command (`signoff`), the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The protocol models need the Debian package `rumur`.

Make `build/` a link to a folder outside the checkout first, for example
`ln -s /var/cache/flugelhorn/build build`.

| command | what it does |
|---|---|
| `make ci` | runs `.ci/run`: the sign-off's lock, design, bench, coverage and mutant checks, the testbench, synthesis, floorplan and placement, equivalence of the placed netlist, the early sign-off and the floorplan checks |
| `make bench` | the thirteen testbench runs in Verilator: the sign-off's twelve and `scan_clock` |
| `make bench-fourstate` | the same runs in the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when its inputs' content changes |
| `make equiv` | equivalence of a netlist with the RTL |
| `make early` | the early sign-off on the placed layout |
| `make cts`, `make route`, `make gds`, `make eco` | the stages after placement: clock trees, routing, the final database and GDS, and the ECO for the last hold and slew misses |
| `make` or `make handoff` | everything through the ECO, and the hand-off views in `build/handoff`: GDS, LEF, Liberty for each mode at SS, TT and FF, netlist, SPEF and the mode SDCs |
| `make xcheck`, `make scan-shift`, `make switch-sim` | the project's own checks, each with a `-fault` target that must fail |
| `make clock-report`, `make macro-hold-cells`, `make check-floorplan` | insertion delay and skew, hold cells ahead of macro inputs, and the floorplan and scan check |
| `make signoff` | the hand-off views, the whole sign-off (`signoff run signoff/ioc.toml`), then the project's own checks on the routed netlist |
| `make pictures` | the small layout pictures in `runs/` |

The test command is `make ci`.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the microarchitecture, the design review and integration notes |
| `rtl/` | the RTL, one module per file, and behavioural models of the SRAM macros in `rtl/macros/` |
| `tb/`, `model/` | the testbench, the reference model and the protocol models |
| `constraints/` | the three mode SDCs and their shared parts |
| `flow/` | the layout stages and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the run table and records |
| `tests/cases/` | inputs that the project's tests use, and the protocol models' counterexamples |
