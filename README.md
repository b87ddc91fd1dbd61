# Flugelhorn-IOC

Flugelhorn-IOC is the I/O coherency agent of one x16 PCIe root port. It sits
between the PCIe controller (south) and a mesh stop of the coherent fabric
(north), turns DMA writes and reads into line requests, keeps up to 64 lines
outstanding, merges partial writes into lines that it owns, answers snoops
and carries poison at 16-byte granularity. It is one flat block in the ASAP7
kit with 24 SRAM macros, signed off in three modes (FULL, HALF and SHIFT) at
SS 0.63 V 100 C, TT and FF. Release 3.0 clocks the fabric side at 1 GHz,
the speed grade of the mesh PLL's next bin; release 2.1 clocks it at
850 MHz on the same outline.

![Placed layout of release 3.0](runs/fast-placed.png)

The picture shows release 3.0's placed layout on the compact outline: the
outbound and inbound crossing buffers in two rows, each starting with a
macro that faces a channel along the west edge and then five mirrored pairs,
the line store macros in the north corners and the tag macro between them.
Its routed layout is in [runs/fast-routed.png](runs/fast-routed.png); the
pictures of earlier releases are listed in [runs/README.rst](runs/README.rst).

## Releases

| release | commit | what it is | sign-off |
|---|---|---|---|
| 3.0 | af517ef | release 2.1's function at 1 GHz (`clk_mesh` 1.000 ns, `clk_mesh_half` 2.000 ns) on release 2.0's outline, a new layout with its own spare cells | [release 3.0](runs/release-3.0.rst) |
| 2.1 | 7dbc8d7 | release 2.0's layout with ECO 2 in metal only: LINES_OUT kept across io and mesh resets, two synchronizer first stages off the scan chains | [release 2.1](runs/release-2.1.rst) |
| 2.0 | d51f90c | release 1.1's function on a die 10.1% smaller, with spare cells | [release 2.0](runs/release-2.0.rst) |
| 1.1 | 477e499 | release 1.0's layout with ECO 1, the poisoned completion log | [release 1.1](runs/release-1.1.rst) |
| 1.0 | bf214bb | the layout `eco` of commit 7ecefa0; the commits after 7ecefa0 up to bf214bb change documents only | [release 1.0](runs/release-1.0.rst) |

Each release record holds its targets table. The repository holds no tags;
to mark a release, tag its commit (`git tag -a v3.0 af517ef -m "Release 3.0"`).
Every release builds from the latest commit: `make signoff` builds release
3.0 and signs it off, and `make signoff-2.1`, `make signoff-2.0`,
`make signoff-1.1` and `make signoff-1.0` do the same for the older ones.

## Release 3.0

Release 3.0 is release 2.1's patched RTL synthesized and laid out again
for the 1.0 ns mesh period, with the speed grade's constraints in
`constraints/fast/` and release 2.0's floorplan, macros, pins, power grid
and spare clusters. The plan ([speed grade plan](doc/speed_grade.rst)) was
reviewed before layout ([design review](doc/design_review.rst), "Review of
release 3.0"). Its first attempt closed 1 GHz: setup repair aimed past zero
at placement, behind the tree and after global routing swapped the tracker
paths' RVT gates to LVT and SLVT, which release 2.1's repair at 1.176 ns had
left in place ([closure record](runs/speed-grade.rst)). Two fixes followed
from checks: the stitch now keeps the register domain's first stages of the
clock switches' enables off the chains, and each clock port wire has a
second buffer halfway to its switch, after the first whole sign-off found
12 switch flops at up to 66.8 ps of clock slew at TT. That fix lengthened
the mesh domain's insertion delay in SHIFT to 371.3 ps, over the 350 ps
limit, which stays open (below). No RTL change was
needed, so `speed/` holds only a patch of the switching testbench, which
takes the mesh switch's pulse limit from the run's period.

## Targets of release 3.0

"Record run" is the whole sign-off of `signoff/ioc_fast.toml` with
`--record` on the layout of commit af517ef, and "checks" the project's own
checks that `make fast-checks` ran on it ([release 3.0](runs/release-3.0.rst)).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| mesh clock periods | `clk_mesh` 1.000 ns, `clk_mesh_half` 2.000 ns; setup uncertainty 3% of each period, hold 10 ps | as specified in `constraints/fast/`; record run `sdc` 34 of 34 | record run `sdc` | af517ef |
| setup and hold after routing, every mode, SS, TT and FF | 0 ps or better | 63 of 63 items passed: setup +19.8 ps in FULL at SS (`mesh_rdat_tag[3]` to `u_fab_rx`), +364.7 ps in HALF and SHIFT; hold +11.8, +12.8 and +11.5 ps at FF in FULL, HALF and SHIFT | record run `slack` | af517ef |
| mesh port budgets | 45% of the period (450 ps in FULL, 900 ps in HALF) | 450.0 and 900.0 ps on 602 inputs and 591 outputs; controller 50%, register port 5 ns | record run `sdc`; `make fast-handoff-tables` | af517ef |
| insertion delay, every domain and mode | 350 ps or less | **missed**: 371.3 ps for mesh in SHIFT at SS (FULL 335.9, HALF 344.7 ps); io and reg at most 317.0 ps | checks `clock-report` | af517ef |
| clock skew, macro pins counted | 80 ps or less | at most 69.0 ps (mesh at SS), io 29.7 ps, reg 8.0 ps | checks `clock-report` | af517ef |
| clock slew at TT | 60 ps or less | 28.8 ps, 0 of 11,446 pins over (66.8 ps on layout b, before the port wire fix) | record run `clocks` | af517ef |
| SLVT share | 35% or less | 2.92% of the 64,936 cells of the routed netlist (9.1% after placement) | count of `_SL` cells in `7_eco.v`; placement log | af517ef |
| static IR drop, per rail | 3% (21 mV) or less | 2.08% (14.6 mV) on VSS, 1.41% on VDD, at the tag macro | record run `ir` | af517ef |
| signal layers | M1 to M7, M8 and M9 supply only | signal pins and wires on M1 to M7 | record run `routing`; checks `check-floorplan` | af517ef |
| die area and shape | at most 27,972 um2; width over height 1.225 to 1.275 | 27,947.5 um2, 1.249 (release 2.0's outline) | record run `goals` | af517ef |
| inbound and outbound throughput at the 1.0 ns period | 1000 or more lines per 1000 mesh cycles | 1000 and 1000 (unaligned writes 981); the workload log names the 1.000 ns period | record run `bench`, `goals` | af517ef |
| release 2.1's function | the locked bench, reference model and both bench patches pass, `snoop_latency` among them | 12 runs, 20 of 20 items; longest snoop to SnpData 5 mesh cycles | record run `bench`; `make fast-bench` | af517ef |
| line and branch coverage | 90% | 99.7% of lines, 98.9% of branches | record run `coverage` | af517ef |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control; survivors 22, 99 and 102 | record run `mutants` | af517ef |
| gate-level runs, synthesized and final netlists | every run passes | 24 of 24 | record run `gatesim` | af517ef |
| equivalence | proved | final netlist equal to the synthesized one and to the RTL, 11,401 of 11,401 registers | record run `equiv`, `rtl` | af517ef |
| crossings, constraints, exceptions | no miss | crossings 13 of 13, constrained 26 of 26, exceptions 3 of 3 (43, each with its reason) | record run | af517ef |
| spare cells | as release 2.0, by domain, inputs tied | 774 cells in 43 clusters (mesh 34, io 7, reg 2), every input tied low | checks `check-floorplan` | af517ef |
| scan: chains, first stages, shift | 16 chains within their domains; no synchronizer first stage on a chain; shift passes | 16 chains (chain 2 at 382 flops); none of 109 first stages on a chain; all chains shift on the routed netlist | checks `check-floorplan`, `scan-shift`; CI `fast-scan-rule-fault` | af517ef |
| switching simulation, 100 FULL/HALF round trips at 1.0 and 2.0 ns | passes, with snoop hits, no pulse under 500 ps | passes on the routed netlist: 2,601 snoops, 792 RspFwd | checks `switch-sim` | af517ef |
| no unknown control output after reset, four states | passes | passes on the RTL and on the routed netlist | checks `fast-xcheck`, `fast-xcheck-netlist` | af517ef |
| hold cells by class | reported | 7,280 (495.9 um2): macro 2,188, port 2,610, scan 1,486, register 169, other 827 | checks `hold-cells`, `macro-hold-cells` | af517ef |
| router markers, DRC (kit deck), LVS | none; no class beyond a stock block's | 0 markers after the ECO; DRC 3 of 3 (258 rules); LVS 7 of 7 | record run `routing`, `drc`, `lvs` | af517ef |
| power on the workload, FULL at TT | reported | 262.7 mW, of which 245.4 mW in the macros and 3.2 mW leakage | record run `power` | af517ef |
| stand-alone SDCs and Liberty views | same slack as the project's SDCs; every pin, clock and arc | 0 differences in 42 rows; nine views agree on 2,659 pins | checks `handoff-sdc-compare`, `handoff-arcs` | af517ef |
| releases 1.0 to 2.1 | still build, routed DEFs unchanged | all four DEFs byte for byte from a clone | `make -j 2 eco1-layout eco2-layout` in a clone | af517ef |
| release run | one `make signoff` with `--release` from a fresh clone, `build/` empty | **not finished**: the layout was rebuilt byte for byte and 23 sign-off checks passed, `lock` among them; the timing audits had not ended at hand-in | release run in a clone (af517ef, then a7ee438) | a7ee438 |
| CI on a clean clone | about 20 minutes | 20 of 20 steps in 426 s with `HOME` unset | `bash .ci/run` in a clean clone | af517ef |

Figures that rest on the SRAM macros use their typical-only Liberty views
with a 10% derate, so they are estimates; the macros' power is the figure
that the specification gives for each.

## Closed and open

Closed in release 3.0:

- 1 GHz closes: the whole sign-off of `signoff/ioc_fast.toml` passed with
  `--record` (28 checks, setup +19.8 ps, hold +11.5 ps), on the first of
  the plan's attempts. Release 2.1's layout had missed by 80.1 ps on 1,093
  endpoints ([closure record](runs/speed-grade.rst)).
- The plan was reviewed before layout (S1 to S16 in the
  [design review](doc/design_review.rst)), each row with its fix and the run
  that covers it.
- The layout flow now keeps the register domain's first stages of the
  clock switches' enables off the scan chains, so a new layout meets the
  scan rule that release 2.1 met by ECO; CI holds the rule with a fault.
- The switch flops' clock slew at TT, 66.8 ps on the first whole run, is
  28.8 ps after each clock port wire got a second buffer halfway.
- The hand-off views of release 3.0 are built by `make fast-handoff`, and
  the integration notes give its budgets, insertion delays and what
  differs from release 2.1. The specification and the interface state the
  speed grade's clocks.
- `make signoff` is release 3.0 and `make signoff-2.1` keeps release 2.1;
  releases 1.0 to 2.1 rebuild byte for byte. CI runs release 3.0's checks
  in 426 s.

Open, each with its reason:

- The insertion delay of the mesh domain in SHIFT at SS is 371.3 ps, over
  the 350 ps limit, so `make signoff` ends with the `clock-report` check
  failed although the sign-off passes. The second buffer on each clock port
  wire, added for the clock slew at TT, costs about 21 ps, and `tclk`'s
  wires got one too, though they feed only the switches' NAND gates.
  A trial layout with `tclk`'s wires whole had 0 misses (mesh at most
  339.0 ps), but it was not signed off, because its whole sign-off and
  release run did not fit before this hand-in
  ([release 3.0](runs/release-3.0.rst), "Project checks").
- The release run did not finish before the hand-in: its clone rebuilt the
  layout byte for byte and passed 23 sign-off checks, but its timing audits,
  `record` and the project checks had not ended. It is to be made again on
  the layout that meets the insertion limit.
- Mutant survivor 22 (bit 1 of the tracker's `slot_age` increment stuck
  at 1) survives the bench at the 1.0 ns period; release 2.1's run at
  1.176 ns caught all 30. The bench is the specification's and is locked,
  and no better test was written for it. Survivors 99 and 102 (the
  tracker's `list_index` and `queue_index` reset) stay, with the argument in
  [verification gaps](runs/verification-gaps.rst).
- The bench's clocks keep one phase between the io and mesh clocks, which
  now run at the same 1.0 ns period; other phases were not run (review S12).
- The split of the clock tree's setup loss into skew, hold cells and repair
  was not made on single paths (review S1), and the mesh synchronizers'
  failure rate at 1.0 ns was not computed, nor the adjacency of their two
  stages checked (review S7).
- No clock gating check is set at the clock switches' NAND gates; the
  enables come from falling-edge flops whose paths are timed (review S8).
- The interface gives no cycle bound for `io_in_ready` and `io_out_valid`
  to reopen after overlapping io and mesh resets (release 2.1's review R9),
  and `rst_reg_n` during a mode change is a usage rule that no bench run
  asserts (R4).
- The io_reset run does not check LINES_IN, LINES_OUT and SNOOPS at its
  end, because its overlapping mesh resets lose accepted writes; LINES_OUT
  and POISONED are checked at each overlap.
- The port hold class stays large (2,610 cells): its cause is the hold
  uncertainty and derates on the whole latency against a minimum port delay
  of 0, and no layout change for it was tried.
- The edge channel holds no cells, so slice 0's registers stand 17 um or
  more from its pins, and the routing stage's M5 blockage over each macro
  pin column ends below the macro clock pins.
- CI runs release 3.0's function, synthesis, placement and placed checks.
  It no longer runs release 2.0's placement and placed checks, release
  2.1's bench, coverage, mutants, four-state check and switching
  simulation, or the bench, coverage and mutant checks of releases 1.0 and
  1.1; their `make signoff-X` targets run them.
- GDS files carry their write time, so rebuilt GDS equal the recorded ones
  only in content, which was not compared. The stand-alone SDCs choose
  their reference registers before the SPEF is read, two makes side by side
  can still run the same layout stage at once, and the testbench files
  still repeat the IOC port list and the register addresses.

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
  reads setup and hold a few ps worse. The ECO stage repairs hold to the
  flow's 12 ps so that sign-off still reads a positive margin.
- The static IR drop is measured at 0.70 V with the FULL workload's power at
  TT, and the macros' power is the fixed figure of the specification. The
  workload sends no poisoned completion.

## Building

You need the project's sign-off command (`signoff`), the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD, KLayout, GNU patch and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The protocol models need the Debian
package `rumur`. Make `build/` a link to a folder outside the checkout
first, for example `ln -s /var/cache/flugelhorn/build build`, then run
`make signoff` for release 3.0 or `make ci` for the test command.
[doc/make_targets.rst](doc/make_targets.rst) describes every make target.

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the microarchitecture, the design review, the plans of ECO 1, the compact floorplan, ECO 2 and the speed grade, the integration notes and the guide to the make targets |
| `rtl/`, `eco/`, `speed/` | release 1.0's RTL and the SRAM models; the patches of ECO 1 and ECO 2; release 3.0's patch |
| `tb/`, `model/` | the testbench, the reference model and the protocol models |
| `constraints/` | the mode SDCs and their shared parts; `constraints/fast/` holds release 3.0's |
| `flow/`, `scripts/` | the layout stages, their settings and variants; the project's own checks and hand-off scripts |
| `signoff/` | the sign-off configurations of every release and the specification's locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the run table and records, the layout pictures and the sign-off figures (`signoff.csv`) |
| `tests/cases/` | inputs that the project's tests use, and the protocol models' counterexamples |
