# Flugelhorn-IOC

Flugelhorn-IOC is the I/O coherency agent of one x16 PCIe root port. It sits
between the PCIe controller (south) and a mesh stop of the coherent fabric
(north), turns DMA writes and reads into line requests, keeps up to 64 lines
outstanding, merges partial writes into lines that it owns, answers snoops
and carries poison at 16-byte granularity. It is one flat block in the ASAP7
kit with 24 SRAM macros, clocked at 850 MHz on the fabric side and signed off
in three modes (FULL, HALF and SHIFT) at SS 0.63 V 100 C.

![Placed layout](runs/placed.png)

The picture shows the placed design of commit 88b8bda: the outbound and
inbound crossing buffers in two rows of mirrored macro pairs, the line store
macros in the north corners and the tag macro between them.

**The design is not signed off.** It has been placed, clock-tree built and
routed with no router marker, and the sign-off's timing and electrical checks
have run on the routed layout. The whole sign-off (DRC, LVS, power, IR drop
and the rest) has not run yet, and the RTL is not frozen. The table gives each
target against what has been measured, and the run that measured it.

| target | specification | measured | run |
|---|---|---|---|
| inbound throughput, lines per 1000 mesh cycles | 1000 or more | 1000 | testbench `workload` |
| outbound throughput, lines per 1000 mesh cycles | 1000 or more | 1000 | testbench `workload` |
| both directions at once | 900 in total, 400 each | 923 (434 in, 489 out) | testbench `workload` |
| setup at SS, FULL, ideal clocks | 0 ps or better | +51.7 ps mesh, +54.8 ps io | [placement](runs/placement.rst) |
| setup at SS, HALF, ideal clocks | 0 ps or better | +793.1 ps mesh, +524.8 ps io | [placement](runs/placement.rst) |
| cells (ceiling 100,000) | about 50,000 | 47,229 synthesized, 52,225 placed | [synthesis](runs/outbound-header.rst), [placement](runs/placement.rst) |
| tracker depth | 40 to 64, nearest 50,000 cells | 64 | [synthesis](runs/first-synthesis.rst) |
| starting utilization | 56% | 56.06% | [placement](runs/placement.rst) |
| outline | 1.25:1 | 193.5 x 154.7 um core (1.251:1) | [placement](runs/placement.rst) |
| SLVT share | 35% or less | 3.2% | [placement](runs/placement.rst) |
| insertion delay, every domain and mode | 350 ps or less | 321 ps mesh, 270 ps io, 201 ps reg at SS (largest in SHIFT) | [clock tree and route](runs/clock-tree-and-route.rst) |
| clock skew, macro pins counted | 80 ps or less | 44 ps mesh, 44 ps io, 16 ps reg at SS | [clock tree and route](runs/clock-tree-and-route.rst) |
| setup and hold after routing, every mode, SS and FF | 0 ps or better | sign-off `slack` 63 of 63 items passed: +12.3 ps setup in FULL at SS, +1.8 ps hold in SHIFT at FF; 10,088 hold cells, none SLVT | [clock tree and route](runs/clock-tree-and-route.rst) |
| slew, capacitance, fanout, port buffers | no miss | port buffers missing at 955 ports | sign-off `electrical`, [pending](signoff/pending) |
| router markers | none | 0 | [clock tree and route](runs/clock-tree-and-route.rst) |
| static IR drop | 3% (21 mV) or less | not run by the sign-off yet; 8.1 mV from macro power alone in the power grid stage, an estimate | |
| switching simulation, 100 round trips | passes | passes: shortest pulses 588 ps mesh and 500 ps io, 12,896 lines written and 3,626 reads, each exactly once and in order | [project checks](runs/project-checks.rst) |
| scan shift through all 16 chains | passes | passes, 300 of 300 bits on every chain | [project checks](runs/project-checks.rst) |
| no unknown control output after reset, four states | passes | passes | [project checks](runs/project-checks.rst) |
| line and branch coverage | 90% | 99.7% lines, 98.2% branches | sign-off `coverage` (CI) |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | sign-off `mutants` (CI) |
| early sign-off on the placed layout | no failed item | SIGNOFF PARTIAL, no failed item | [placement](runs/placement.rst) |
| equivalence of the placed netlist | proved | proved | CI |

Figures that rest on the SRAM macros use their typical-only Liberty views
with a 10% derate, so they are estimates.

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
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-fourstate` | the same runs in the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when its inputs' content changes |
| `make equiv` | equivalence of a netlist with the RTL |
| `make early` | the early sign-off on the placed layout |
| `make cts`, `make route`, `make gds`, `make clock-report` | the stages after placement and the clock report |
| `make xcheck`, `make scan-shift`, `make switch-sim` | the project's own checks, each with a `-fault` target that must fail |
| `make signoff` | the whole sign-off |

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
