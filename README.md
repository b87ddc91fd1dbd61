# Flugelhorn-IOC

Flugelhorn-IOC is the I/O coherency agent of one x16 PCIe root port. It sits
between the PCIe controller (south) and a mesh stop of the coherent fabric
(north), turns DMA writes and reads into line requests, keeps up to 64 lines
outstanding, merges partial writes into lines that it owns, answers snoops
and carries poison at 16-byte granularity. It is one flat block in the ASAP7
kit with 24 SRAM macros, clocked at 850 MHz on the fabric side and signed off
in three modes (FULL, HALF and SHIFT) at SS 0.63 V 100 C, TT and FF.

![Placed layout](runs/placed.png)

The picture shows the placed layout of release 1.0: the outbound and inbound
crossing buffers in two rows of mirrored macro pairs, the line store macros
in the north corners and the tag macro between them. The routed layout
after its ECO is in [runs/routed.png](runs/routed.png).

## Release 1.0

Release 1.0 is the annotated tag `v1.0`. Its build inputs (RTL, testbench,
constraints, flow, scripts and sign-off configuration) are those of commit
7ecefa0; the commits after it change only documents: this README, the
integration notes and the records in `runs/`. The release run
([release 1.0](runs/release-1.0.rst)) cloned the repository at 7ecefa0 into
a new folder with an empty `build/` and ran `make handoff`, then
`make signoff SIGNOFF_FLAGS=--record`: the whole sign-off with `--record`,
then the project's own checks on the routed netlist.

**The release run gave SIGNOFF PASS.** Its whole sign-off passed 28 checks,
with none failed or pending, in FULL, HALF and SHIFT at SS, TT and FF
(`frozen`, `antenna`, `rebuilt`, `levels`, `faults` and `record` not
applicable), and wrote [runs/signoff.csv](runs/signoff.csv). Every project
check after it passed. A first try with `SIGNOFF_FLAGS="--record --release"`
stopped at once with `SIGNOFF ERROR`, because the sign-off takes the two
flags only in separate runs.

**The release bars passed.** In the same clone, brought to the tagged commit
(where `make` found every stage up to date), `signoff run signoff/ioc.toml
--release` gave SIGNOFF PASS: 29 checks passed with none failed or pending,
and `record` found each of the 16 figures equal to those in
[runs/signoff.csv](runs/signoff.csv) ([release 1.0](runs/release-1.0.rst)).

The RTL is frozen at commit ca175e2 ([RTL freeze](runs/rtl-freeze.rst)),
with a die of 196.776 x 157.950 um (31,080.8 um2, the outline goal's limit
being 31,081) and a core of 193.536 x 154.710 um.

## Targets

"Release run" is the whole sign-off of the release run above, and "release
checks" are the project's own checks that `make signoff` ran after it, both
on the layout `eco` of commit 7ecefa0. Every other row names its run and the
commit it ran on.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| inbound throughput, lines per 1000 mesh cycles | 1000 or more | 1000 | release run `bench`, `goals` | 7ecefa0 |
| outbound throughput, lines per 1000 mesh cycles | 1000 or more | 1000 | release run `bench`, `goals` | 7ecefa0 |
| both directions at once | 900 in total, 400 each | 923 (434 in, 489 out) | release run `bench`, run `workload` | 7ecefa0 |
| unaligned writes, lines per 1000 mesh cycles | 900 or more (testbench bound) | 929 | release run `bench` | 7ecefa0 |
| cells (ceiling 100,000) | about 50,000 | 47,229 synthesized; 62,086 placed on the routed layout with scan, trees, port buffers and 6,880 hold cells (8,835.7 um2, 60.4% of the core with the macros) | release run `size`, `placement` | 7ecefa0 |
| tracker depth | 40 to 64, nearest 50,000 cells | 64 | [first synthesis](runs/first-synthesis.rst) | 1d30fc5 |
| starting utilization | 56% | 56.06% (56.52% with taps) | release checks `check-floorplan` | 7ecefa0 |
| outline | 1.25:1 | core 193.536 x 154.710 um (1.251:1), die 196.776 x 157.950 um, 31,081 um2 | release run `placement`, `goals`; release checks `check-floorplan` | 7ecefa0 |
| SLVT share | 35% or less | 2.7% (1,654 of 62,086 cells of the routed netlist) | [release 1.0](runs/release-1.0.rst), counted on the release run's netlist | 7ecefa0 |
| setup at SS, ideal clocks, after placement | 0 ps or better | FULL +56.3 ps mesh, +59.1 ps io; HALF +737.8 ps mesh, +529.1 ps io | release run, placement stage of `make handoff` | 7ecefa0 |
| setup and hold after routing, every mode, SS, TT and FF | 0 ps or better | 63 of 63 items passed: setup +26.7 ps in FULL at SS (`io_out_ready` to `u_ob_xbuf.read_drop`), +365.5 ps in HALF and SHIFT; hold +11.0 ps in FULL at FF, +11.7 ps in HALF and +12.8 ps in SHIFT at FF | release run `slack` | 7ecefa0 |
| insertion delay, every domain and mode | 350 ps or less | at most 320.4 ps (mesh, SHIFT at SS) | release checks `clock-report` | 7ecefa0 |
| clock skew, macro pins counted | 80 ps or less | at most 57.4 ps (io at SS); 48.5 ps mesh, 17.3 ps reg | release checks `clock-report` | 7ecefa0 |
| hold cells (design review R15) | 9,000 or fewer | 6,880 (461.5 um2): macro 2,800, scan 475, port 2,504, register 268, other 833; 2,795 ahead of macro inputs | release checks `hold-cells`, `macro-hold-cells`; [hold cells](runs/hold-cells.rst) | 7ecefa0 |
| slew, capacitance, fanout, port buffers | no miss | 19 of 19 items passed: worst slew 273.8 ps of 320 (the `scan_en` tree), worst load 13.2 fF of 23.0; every data port buffered | release run `electrical` | 7ecefa0 |
| router markers, antennas | none | 0 and 0 at routing and in the ECO; 0 router violations, opens and shorts at sign-off | release run `routing`; ECO stage of `make handoff` | 7ecefa0 |
| DRC (kit deck) and LVS | no class beyond a stock block's | DRC: no marker in a rule that stock blocks keep (258 rules, on 64 of the die's 320 windows, as the check draws them); LVS: 7 of 7 items, every pin on its net (no device extraction: the kit has no LVS deck) | release run `drc`, `lvs` | 7ecefa0 |
| static IR drop, per rail | 3% (21 mV) or less | 1.93% (13.5 mV) VDD, 2.17% (15.2 mV) VSS, at the tag macro | release run `ir` | 7ecefa0 |
| power on the workload, FULL at TT | reported | 250.4 mW, of which 235.7 mW in the macros (their Liberty power and the specification's figure) and 3.1 mW leakage | release run `power` | 7ecefa0 |
| switching simulation, 100 round trips | passes, with snoop hits | passes on the routed netlist: 2,593 snoops, 791 RspFwd | release checks `switch-sim` | 7ecefa0 |
| scan shift through all 16 chains | passes | passes on the routed netlist, 300 of 300 bits on every chain | release checks `scan-shift` | 7ecefa0 |
| no unknown control output after reset, four states | passes | passes: 783 mesh, 921 io and 90 reg cycles, 0 unknown outputs | release checks `xcheck` | 7ecefa0 |
| line and branch coverage | 90% | 99.7% of lines, 98.2% of branches | release run `coverage` | 7ecefa0 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control; survivors 16, 99 and 102 with their arguments in [verification gaps](runs/verification-gaps.rst) | release run `mutants` | 7ecefa0 |
| gate-level runs, synthesized and final netlists | every run passes | 24 of 24: twelve runs on each netlist, each from three random starts and from all ones | release run `gatesim` | 7ecefa0 |
| equivalence | proved | final netlist equal to the synthesized one, and that to the RTL (with `scan_en` at 0) | release run `equiv`, `rtl`; placed netlist in CI | 7ecefa0 |
| crossings, constraints, exceptions, clocks | no miss | crossings 13 of 13 (467 crossings), sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3, clocks 27 of 27 | release run | 7ecefa0 |
| stand-alone SDCs | same slack as the project's SDCs | 0 differences in 42 rows; the comparison fails on a file with one port budget removed | release checks `handoff-sdc-compare`; `make handoff-sdc-compare-fault` after the release run | 7ecefa0 |
| Liberty views | every pin, clock and arc | nine views, 0 failures; the check fails on a view with one hold arc removed | release checks `handoff-arcs`; `make handoff-arcs-fault` after the release run | 7ecefa0 |
| CI on a clean clone | about 20 minutes | 859 s, 14 of 14 steps passed, on 7 of the 15 cores while the release build ran on the other 8 | `HOME=$(mktemp -d) taskset -c 8-14 bash .ci/run` in a clean clone | 7ecefa0 |

Figures that rest on the SRAM macros use their typical-only Liberty views
with a 10% derate, so they are estimates; the macros' power is the figure
that the specification gives for each.

## Closed and open

Closed in this release:

- Hold cells: 6,880 on the routed layout against 10,496 before and the
  plan's 9,000, counted by class with the cause of each
  ([hold cells](runs/hold-cells.rst)). The chains are ordered by clock leaf
  once the tree is built (scan hops between leaves 5,176 to 804), and each
  repair stage's margin comes from the measured gap between the flow's
  timing and sign-off's.
- The thinnest setup path, `io_out_ready` to `u_ob_xbuf.read_drop`, read
  stage by stage: +3.1 ps before, +26.7 ps now at sign-off, with no hold cell
  on the port's trunk.
- The switching simulation carries owned lines with partial writes and
  poison across every switch and gets 791 RspFwd from 2,593 snoops.
- Mutant survivor 106 (`u_merge.read_turn`) and 15 (a `mesh_wdat` reset
  bit) are caught by the testbench; the line store's port sharing and each
  user's worst wait are stated in the microarchitecture ("Line store port").
- CI runs independent steps side by side (859 s on a clean clone); the
  synthesis and layout stamps are safe for two makes side by side; the
  testbenches share one clock and reset module, and the clock-domain
  tracing of the layout scripts is in one place.
- Hand-off: stand-alone SDCs for each mode with their comparison, the nine
  Liberty views with their arc check, the LEF abstract's blockages, the
  insertion, budget and IR tables of the [integration notes](doc/integration.rst).

Open, each with its reason:

- Mutant survivors 99 and 102 (the tracker's `list_index` and `queue_index`
  reset) stay survivors in the sign-off's count: the argument that no output
  can see them, and a cross-check run, are in
  [verification gaps](runs/verification-gaps.rst). Survivor 16 is caught only
  by the `scan_clock` run, which runs in `make bench` and CI because the
  sign-off reads at most 12 runs.
- The hold cells of the macro (2,800) and port (2,504) classes stay, with
  their causes in [hold cells](runs/hold-cells.rst): the SRAM views' 50 ps
  of hold, and port budgets counted from the mean arrival at the port
  registers.
- The specification's section on orders lists the line store's writeback
  read ahead of the merge read; the tracker issues the merge read first, as
  the microarchitecture states. The specification was left as it is.
- The stand-alone SDCs choose their reference registers before the SPEF is
  read, so they may name other registers than sign-off chooses on extracted
  wires.
- Two makes side by side share the stamps safely, but nothing stops them
  from running the same layout stage at once.
- The testbench files still repeat the IOC port list and the register
  addresses.

## Known limits

- The SRAM macros have typical Liberty views only. Their SS and FF timing is
  the typical view derated by 10% each way, so every path to or from a macro,
  the macro clock pins' insertion delay and the hand-off views' arcs through
  the macros are estimates at SS and FF ([integration notes](doc/integration.rst),
  "Figures that rest on the SRAM views").
- The GDS holds each macro as an empty cell of its LEF size, because the kit
  ships no layout for them.
- The DRC runs on the windows that the sign-off draws (64 of the die's 320),
  not on the whole die.
- The kit has no device-level LVS deck. LVS compares the layout's pins and
  nets with the netlist and extracts no devices.
- The switching simulation runs on the routed netlist without delays, so it
  checks the clock switches' logic and the traffic across each switch, not
  their timing; timing is the sign-off's.
- The layout flow extracts one RC corner, and sign-off extracts its own. The
  sign-off reads the 160 nm wires of the clock ports at the layers' default
  width, and so reads hold up to 9.6 ps worse than the flow at the io inputs
  and macro pins in SHIFT; the ECO keeps that as margin
  ([hold cells](runs/hold-cells.rst)).
- The static IR drop is measured at 0.70 V with the FULL workload's power at
  TT, and the macros' power is the fixed figure of the specification.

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
| `make` or `make handoff` | everything through the ECO, and the hand-off views in `build/handoff`: GDS, LEF, Liberty for each mode at SS, TT and FF, netlist, SPEF, the mode SDCs and the stand-alone SDCs |
| `make handoff-sdc` | the stand-alone SDC of each mode, and the port budgets that they hold |
| `make handoff-sdc-compare`, `make handoff-arcs` | the stand-alone SDCs against the project's on the routed database, and the pins, clocks and arcs of the nine Liberty views; each with a `-fault` target that must fail |
| `make handoff-abstract`, `make handoff-insertion` | the LEF abstract's blockages and pins per layer, and the clock insertion table of the integration notes |
| `make xcheck`, `make scan-shift`, `make switch-sim` | the project's own checks, each with a `-fault` target that must fail |
| `make clock-report`, `make macro-hold-cells`, `make hold-cells`, `make check-floorplan` | insertion delay and skew, the hold cells ahead of macro inputs and by class, and the floorplan and scan check |
| `make signoff` | the hand-off views, the whole sign-off (`signoff run signoff/ioc.toml`, with `SIGNOFF_FLAGS` added), then the project's own checks on the routed netlist |
| `make pictures` | the small layout pictures in `runs/` |

The test command is `make ci`.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the microarchitecture, the design review and the integration notes |
| `rtl/` | the RTL, one module per file, and behavioural models of the SRAM macros in `rtl/macros/` |
| `tb/`, `model/` | the testbench, the reference model and the protocol models |
| `constraints/` | the three mode SDCs and their shared parts |
| `flow/` | the layout stages and their settings |
| `scripts/` | the project's own checks and the hand-off scripts |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the run table and records, the layout pictures and the sign-off figures (`signoff.csv`) |
| `tests/cases/` | inputs that the project's tests use, and the protocol models' counterexamples |
