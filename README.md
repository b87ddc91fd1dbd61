# Flugelhorn-IOC

Flugelhorn-IOC is the I/O coherency agent of one x16 PCIe root port. It sits
between the PCIe controller (south) and a mesh stop of the coherent fabric
(north), turns DMA writes and reads into line requests, keeps up to 64 lines
outstanding, merges partial writes into lines that it owns, answers snoops
and carries poison at 16-byte granularity. It is one flat block in the ASAP7
kit with 24 SRAM macros, signed off in three modes (FULL, HALF and SHIFT) at
SS 0.63 V 100 C, TT and FF. Release 3.0 clocks the fabric side at 1 GHz,
the speed grade of the mesh PLL's next bin, and release 3.1 is release 3.0
with seven faults mended in RTL and laid out again; release 2.1 clocks the
fabric at 850 MHz on the same outline. Release 3.1 is laid out and signed
off: its whole sign-off run ended `SIGNOFF PASS` (below).

![Placed layout of release 3.1](runs/fast-placed.png)

The picture shows release 3.1's placed layout on the compact outline: the
outbound and inbound crossing buffers in two rows, each starting with a
macro that faces a channel along the west edge and then five mirrored pairs,
the line store macros in the north corners and the tag macro between them.
Its routed layout is in [runs/fast-routed.png](runs/fast-routed.png); the
pictures of earlier releases are listed in [runs/README.rst](runs/README.rst).

## Releases

| release | commit | what it is | sign-off |
|---|---|---|---|
| 3.1 | beecd19 | release 3.0 with seven faults mended (owned-line cap hang, short mesh reset, held snoops that starve a write, 8 KB read end, early idle writeback, error log, a snoop against a waiting merge), a new layout from synthesis | `SIGNOFF PASS`, 28 checks passed, at beecd19; the later testbench phases passed the sign-off's bench, coverage and mutant checks; [release 3.1](runs/release-3.1.rst) |
| 3.0 | af517ef | release 2.1's function at 1 GHz (`clk_mesh` 1.000 ns, `clk_mesh_half` 2.000 ns) on release 2.0's outline, a new layout with its own spare cells | [release 3.0](runs/release-3.0.rst) |
| 2.1 | 7dbc8d7 | release 2.0's layout with ECO 2 in metal only: LINES_OUT kept across io and mesh resets, two synchronizer first stages off the scan chains | [release 2.1](runs/release-2.1.rst) |
| 2.0 | d51f90c | release 1.1's function on a die 10.1% smaller, with spare cells | [release 2.0](runs/release-2.0.rst) |
| 1.1 | 477e499 | release 1.0's layout with ECO 1, the poisoned completion log | [release 1.1](runs/release-1.1.rst) |
| 1.0 | bf214bb | the layout `eco` of commit 7ecefa0; the commits after 7ecefa0 up to bf214bb change documents only | [release 1.0](runs/release-1.0.rst) |

Each release record holds its targets table. The repository holds no tags;
to mark a release, tag its commit (`git tag -a v3.0 af517ef -m "Release 3.0"`).
`make signoff` builds release 3.1 and signs it off, and `make signoff-2.1`,
`make signoff-2.0`, `make signoff-1.1` and `make signoff-1.0` do the same for
the older ones. Release 3.0's layout is built by `make signoff` at commit
af517ef; later commits build release 3.1 in its place from the same
folders.

## Release 3.1

Release 3.1 is release 3.0's RTL with `speed/mend_rtl.patch` and
`speed/snoop_merge_rtl.patch`, synthesized and laid out again for the
1.0 ns mesh period with release 3.0's constraints, floorplan and settings.
Each fault below was seen at the ports of release 3.0 with a fabric that
keeps the rules for the mesh stop and the home. Releases 1.0 to 3.0 carry
all seven, since each cause is in release 1.0's RTL and no ECO touched it.

| fault | cause | mend |
|---|---|---|
| a write to the oldest owned line while more than 16 lines are owned stops the IOC for good | over the cap the writeback took only the list head, which waited for that write, and the write waited behind a merge that waited for list room | the oldest owned line with no write pending is written back; a full list whose lines all have writes pending writes its head back all the same |
| a mesh reset shorter than a mesh cycle sends old, completed writes again | the Gray pointer chains have no reset, and one side of a crossing buffer could leave reset before the other had cleared its pointer | each side stays in reset until the other has cleared its pointers (reset marks) |
| a DMA write to a line that a CPU polls can be given up at every grant | a snoop held ahead of its grant gave the grant up whenever the ids matched | the oldest write that has not become visible uses that grant first, and the snoop then takes the line |
| a read whose last byte lies 8 KB or more past its page start is not dropped | the read end offset was 13 bits wide | 14 bits |
| an idle owned line is written back 385 to 512 mesh cycles after its last write | the idle age stepped every 128 cycles and was taken at 4 | steps of 32 cycles, taken at 17, so WbData leaves 519 to 550 cycles after the last commit |
| the error log misses events and logs events that did not happen | toggles that could flip twice within one reg cycle, a mesh reset that cleared them, and reset levels that a 10 ns clock did not sample | toggles with an acknowledge, reset at power-on only, and the entry into each reset taken on that domain's clock |
| a snoop that meets a merge waiting for the write register loses the DMA write | the line store forwarded a merge to the snoop only in the cycle in which it took the write register, while the tracker had marked the line owned when the merge started | stage four takes any merge that has read the line store, waiting or not (`speed/snoop_merge_rtl.patch`) |

The testbench's new tests (`speed/mend_bench.patch`,
`speed/snoop_merge_bench.patch` and `speed/mutant_bench.patch`) are phases of its runs, and
`snoop_latency` and `unaligned_write` now share a run, so it still has 12.
`make fast-bench-faults` runs them on release 3.0's unmended RTL and fails
unless each fault prints the error listed in
`tests/cases/unmended_faults.txt`; all 17 lines appear.
`make fast-bench-premerge-faults` runs the snoop test on release 3.1's RTL
without `speed/snoop_merge_rtl.patch` (`tests/cases/premerge_faults.txt`),
where it loses a write at its third point. The protocol models
hold the new held-snoop rule and bound the grants that the oldest write
loses at one; the old rule fails that bound in 14 steps.

The clock tree now keeps `tclk`'s port wires whole and aims its leaves at
30 ps of slew, which meets the 350 ps insertion limit that release 3.0
missed.

## Status of release 3.1

Release 3.1 is **signed off**. The whole run
`make signoff SIGNOFF_FLAGS=--record THREADS=12` at commit beecd19 (routed
DEF `3cf70566...`, [release 3.1](runs/release-3.1.rst)) ended
`SIGNOFF PASS` with 28 checks passed and wrote its 17 figures to
`runs/signoff.csv`. Its timing audit traces each input bit on its own,
twice, and took about 3 hours 40 minutes, so `signoff/ioc_fast.toml` sets
`patience = 6`; at 3 it was stopped at 180 minutes. The testbench phases
that came after it passed the sign-off's bench, coverage and mutant checks
(`--only`); the whole run was not repeated with them.

| item | result | run |
|---|---|---|
| setup, hold, slew and the other electrical limits | +20.2 ps setup, +10.2 ps hold; slack 72 of 72, electrical 19 of 19 | whole run, `slack`, `electrical` |
| equivalence, LVS, DRC, IR drop, power | equiv 6 of 6, lvs 7 of 7, drc 3 of 3, ir 2 of 2; 263.6 mW in `workload` at TT | whole run |
| testbench, coverage, mutants, RTL proof, gate-level runs | bench 20 of 20, coverage 3 of 3, mutants 26 of 30 and 17 of 20 caught (limits 85% and 70%), rtl 6 of 6, gatesim 24 of 24 | whole run |
| the same with the new testbench phases | bench 20 of 20, coverage 99.8% of lines and 98.9% of branches, mutants 28 of 30 and 18 of 20 caught | `signoff run ... --only bench,coverage,mutants` |
| timing audits | clocks 27 of 27 (clock slew 28.7 ps at TT, port register skew at most 14.6 ps in FULL), sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 (43 exceptions) | whole run |
| goals and record | goals 5 of 5; 17 figures written to `runs/signoff.csv` | whole run |
| audit on the placed layout | sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 | early sign-off, CI step |
| insertion delay and skew, every domain and mode | mesh at most 340.1 ps (HALF at SS, limit 350), skew at most 55.2 ps; io at most 269.6 ps; 0 misses | clock report of `make fast-checks` after the whole run |
| project checks on the routed layout | every item passed: 16 scan chains shift, switching simulation, four-state check of RTL and netlist, floorplan, clock report, hold classes (6,781 hold cells), hand-off SDCs (0 differences in 42 rows) and arcs (nine views agree on 2,659 pins) | `make fast-checks` after the whole run |
| new tests on unmended RTL | release 3.0: all 17 listed faults print their errors; release 3.1 without the snoop mend: the snoop test loses a write | `make fast-bench-faults`, `make fast-bench-premerge-faults` |
| locked testbench on release 3.1's RTL | `mesh_reg_reset`, `random` seeds 1 to 8 and the ten other runs at seed 1 pass | four-state simulator, by hand |
| protocol models | unchanged for this release; message model 177,038 states, pipeline model 1,466,391 states, 16 of 16 mutants caught | `make model MODEL_THREADS=4`, `make model-mutants` in release 3.1's record; the models have not changed since commit 1abce53 |
| CI on a clean clone, `HOME` unset | 24 of 24 steps in 869 s | `bash .ci/run` at commit 2341264 |
| release run from a fresh clone | **not made** | |

## Closed and open

Closed in release 3.1, in RTL, testbench, models and documents:

- The whole sign-off of release 3.1 passes, its timing audits included,
  at `patience = 6`.
- The seven faults of the table above are mended at their causes. Each
  new test fails on release 3.0's RTL (`make fast-bench-faults`, also in
  CI), the snoop test also on release 3.1's RTL without its mend
  (`make fast-bench-premerge-faults`, also in CI), and all pass on release
  3.1's RTL in the four-state simulator and in the sign-off's `bench`.
- The testbench and the reference model are the specification's corrected
  copies. The locked `mesh_reg_reset` and `random` runs no longer fail on
  release 3.1's RTL (seeds 1 to 8 of `random` were run).
- The interface names the line that the owned-line cap writes back when
  the oldest owned line has a write pending.
- `reset_mark` has a file of its own in release 3.1's patched copy.
- The interface states the held-snoop rule and its SnpData bound from the
  grant, the mesh domain's later release from a mesh reset, the error log's
  latency, and the bounds and usage rules that a reader had to guess: the
  snoop answer bounds, the WbData after RspI, counter and ERROR lag, reset
  edges at the ports, a register request held through a register reset,
  both switch sources running during a mode change, the controller's part
  in a mode change, the alias row, `mesh_req_tag`'s range and the `ep` bit
  of a read.
- The mesh insertion delay meets 350 ps on release 3.1's layout (clock
  report of `make fast-checks`, 0 misses), against 371.3 ps on release
  3.0's.
- The sign-off's testbench build of release 3.1 takes about 2 minutes, not
  53: each test runs in an initial process of its own, so that the
  simulator builds each as a function of its own. CI again runs the
  sign-off's bench, coverage and mutants.
- Two new testbench phases (`speed/mutant_bench.patch`) hold a snoop for
  its grant in every tracker entry and park place, and write back owned
  lines with writes pending. They catch three mutants that the earlier
  runs let survive (8, 22 and 106 of the sign-off's draw).
- The ECO stage repairs slew after hold repair and takes a second round on
  its own extraction, which mended the one slew miss of the first layout.

Open, each with its reason:

- No release run (`--release`) from a fresh clone was made, and the whole
  run was not repeated after the new testbench phases. A whole run takes
  about 4 hours, most of it the timing audit.
- A full-line write that holds its grant while four or fewer `wdat`
  credits remain can still lose that grant to a later snoop; the progress
  bound assumes more credits.
- Four mutants survive release 3.1's bench. 7 (`cmp_store`'s reset in
  `fab_rx.v`), 98 and 100 (the tracker's `list_index` and `queue_index`
  reset) change no output, as argued in [release 3.1](runs/release-3.1.rst),
  "Surviving mutants", and in [verification gaps](runs/verification-gaps.rst).
  20 (the set term of the mesh side's reset mark inverted in `reset_mark.v`)
  reopens `io_in_ready` two io cycles sooner after a short mesh reset, and
  the interface gives no bound there, so no test at the ports can fail on it.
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
- CI runs release 3.1's sign-off bench, coverage and mutants, its testbench
  in the four-state simulator, synthesis, placement and placed checks, not those of the older
  releases; the `make signoff-X` targets run those. Releases 1.0 to 2.1 were not
  laid out again on this machine after the changes for release 3.1, which touch
  only release 3.1's settings and patches and the testbench files and
  reference model that every release's bench reads (the specification's
  copies). With those files their benches passed the sign-off's `design`
  and `bench` checks (20 of 20 items each, [release 3.1](runs/release-3.1.rst),
  "Benches of releases 1.0 to 2.1"); their other checks were not run.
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
`make signoff` for release 3.1 or `make ci` for the test command.
[doc/make_targets.rst](doc/make_targets.rst) describes every make target.

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the microarchitecture, the design review, the plans of ECO 1, the compact floorplan, ECO 2 and the speed grade, the integration notes and the guide to the make targets |
| `rtl/`, `eco/`, `speed/` | release 1.0's RTL and the SRAM models; the patches of ECO 1 and ECO 2; the patches of releases 3.0 and 3.1 |
| `tb/`, `model/` | the testbench, the reference model and the protocol models |
| `constraints/` | the mode SDCs and their shared parts; `constraints/fast/` holds those of releases 3.0 and 3.1 |
| `flow/`, `scripts/` | the layout stages, their settings and variants; the project's own checks and hand-off scripts |
| `signoff/` | the sign-off configurations of every release and the specification's locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the run table and records, the layout pictures and the sign-off figures (`signoff.csv`) |
| `tests/cases/` | inputs that the project's tests use, and the protocol models' counterexamples |
