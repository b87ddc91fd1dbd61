# Flugelhorn-IOC

Flugelhorn-IOC is the I/O coherency agent of one x16 PCIe root port. It sits
between the PCIe controller (south) and a mesh stop of the coherent fabric
(north), turns DMA writes and reads into line requests, keeps up to 64 lines
outstanding, merges partial writes into lines that it owns, answers snoops
and carries poison at 16-byte granularity. It is one flat block in the ASAP7
kit with 24 SRAM macros, signed off in three modes (FULL, HALF and SHIFT) at
SS 0.63 V 100 C, TT and FF. Release 3.0 clocks the fabric side at 1 GHz,
the speed grade of the mesh PLL's next bin, and release 3.1 is release 3.0
with six faults mended in RTL and laid out again; release 2.1 clocks the
fabric at 850 MHz on the same outline. Release 3.1 is laid out, and its
sign-off is not complete: its timing audits have not ended on any run
(below).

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
| 3.1 | bac0853 | release 3.0 with six faults mended (owned-line cap hang, short mesh reset, held snoops that starve a write, 8 KB read end, early idle writeback, error log), a new layout from synthesis | **not signed off** (timing audits not ended); [release 3.1](runs/release-3.1.rst) |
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

Release 3.1 is release 3.0's RTL with `speed/mend_rtl.patch`, synthesized
and laid out again for the 1.0 ns mesh period with release 3.0's
constraints, floorplan and settings. Each fault below was seen at the
ports of release 3.0 with a fabric that keeps the rules for the mesh stop
and the home. Releases 1.0 to 3.0 carry all six, since each cause is in
release 1.0's RTL and no ECO touched it.

| fault | cause | mend |
|---|---|---|
| a write to the oldest owned line while more than 16 lines are owned stops the IOC for good | over the cap the writeback took only the list head, which waited for that write, and the write waited behind a merge that waited for list room | the oldest owned line with no write pending is written back; a full list whose lines all have writes pending writes its head back all the same |
| a mesh reset shorter than a mesh cycle sends old, completed writes again | the Gray pointer chains have no reset, and one side of a crossing buffer could leave reset before the other had cleared its pointer | each side stays in reset until the other has cleared its pointers (reset marks) |
| a DMA write to a line that a CPU polls can be given up at every grant | a snoop held ahead of its grant gave the grant up whenever the ids matched | the oldest write that has not become visible uses that grant first, and the snoop then takes the line |
| a read whose last byte lies 8 KB or more past its page start is not dropped | the read end offset was 13 bits wide | 14 bits |
| an idle owned line is written back 385 to 512 mesh cycles after its last write | the idle age stepped every 128 cycles and was taken at 4 | steps of 32 cycles, taken at 17, so WbData leaves 519 to 550 cycles after the last commit |
| the error log misses events and logs events that did not happen | toggles that could flip twice within one reg cycle, a mesh reset that cleared them, and reset levels that a 10 ns clock did not sample | toggles with an acknowledge, reset at power-on only, and the entry into each reset taken on that domain's clock |

The testbench's new tests (`speed/mend_bench.patch`) are phases of its
runs, and `snoop_latency` and `unaligned_write` now share a run, so it still
has 12. `make fast-bench-faults` runs them on release 3.0's unmended RTL and
fails unless each fault prints the error listed in
`tests/cases/unmended_faults.txt`; all 16 lines appear. The protocol models
hold the new held-snoop rule and bound the grants that the oldest write
loses at one; the old rule fails that bound in 14 steps.

The clock tree now keeps `tclk`'s port wires whole and aims its leaves at
30 ps of slew, which meets the 350 ps insertion limit that release 3.0
missed.

## Status of release 3.1

Release 3.1 has **not been signed off**. On its final layout (routed DEF
`b022b9b7...`, [release 3.1](runs/release-3.1.rst)) the sign-off ran every
check that reads the layout but the timing audits, and all 19 passed; the
one whole run, on the layout before the ECO stage's slew repair, passed
every check that ended but `electrical` (one hold buffer at 0.38 ns of
slew, now mended) and was killed for want of memory while its timing
audits (`clocks`, `sdc`, `constrained`, `exceptions`) were still running
after 2 hours 30 minutes. `goals` and `record` have never run on release
3.1, so release 3.0's targets are not shown met for it beyond the rows
below.

| item | result | run |
|---|---|---|
| setup, hold, slew and the other electrical limits | +26.1 ps setup (FULL, SS), +13.6 ps hold (FULL, FF); 19 of 19 electrical items | sign-off `slack`, `electrical` on the final layout |
| equivalence, LVS, DRC, IR drop, power | 11,631 registers proved; 0 opens, 0 shorts; 258 rules; 2.08% at most; 263.6 mW in `workload` at TT | sign-off `equiv`, `lvs`, `drc`, `ir`, `power` on the final layout |
| gate-level runs | 24 of 24 items | sign-off `gatesim` on the final layout |
| testbench, coverage, mutants, RTL proof | bench 20 of 20 items, coverage 3 of 3, mutants 26 of 30 and 17 of 20 caught (limits 85% and 70%), rtl 6 of 6 | the whole run on the first layout (same RTL and testbench) |
| insertion delay and skew, every domain and mode | mesh at most 345.2 ps (HALF at SS, limit 350), skew at most 56.3 ps; io at most 277.6 ps; 0 misses | clock report of `make fast-checks` on the final layout |
| project checks on the routed layout | every item passed: 16 scan chains shift, switching simulation, four-state check of RTL and netlist, floorplan, clock report, hold classes, hand-off SDCs (0 differences in 42 rows) and arcs (nine views agree on 2,659 pins) | `make fast-checks` on the final layout |
| new tests on release 3.0's RTL | all 16 listed faults print their errors | `make fast-bench-faults` |
| protocol models | message model 177,038 states, pipeline model 1,466,391 states, no error; 16 of 16 mutants caught | `make model MODEL_THREADS=4`, `make model-mutants` |
| CI on a clean clone, `HOME` unset | 23 of 23 steps in 816 s, the sign-off's bench, coverage and mutants among them | `bash .ci/run` at commit bac0853 |
| timing audits, goals, record, release run | **not run to the end** | |

## Closed and open

Closed in release 3.1, in RTL, testbench, models and documents:

- The six faults of the table above are mended at their causes, and each
  new test fails on release 3.0's RTL (`make fast-bench-faults`, also in
  CI) and passes on release 3.1's in Poppy.
- The interface states the held-snoop rule and its SnpData bound from the
  grant, the mesh domain's later release from a mesh reset, the error log's
  latency, and the bounds and usage rules that a reader had to guess: the
  snoop answer bounds, the WbData after RspI, counter and ERROR lag, reset
  edges at the ports, a register request held through a register reset,
  both switch sources running during a mode change, the controller's part
  in a mode change, the alias row, `mesh_req_tag`'s range and the `ep` bit
  of a read.
- The mesh insertion delay meets 350 ps on release 3.1's final layout
  (345.2 ps at most, `make fast-checks`), against 371.3 ps on release 3.0's.
  The first layout read 326.6 ps on the same report; the cause of the
  difference was not examined.
- The sign-off's testbench build of release 3.1 takes about 2 minutes, not
  53: each test runs in an initial process of its own, so that the
  simulator builds each as a function of its own. CI again runs the
  sign-off's bench, coverage and mutants.
- The ECO stage repairs slew after hold repair and takes a second round on
  its own extraction, which mended the one slew miss of the first layout.

Open, each with its reason:

- Release 3.1 is not signed off: no run of `signoff/ioc_fast.toml` on it
  has ended its timing audits, which took over 2 hours 30 minutes (release
  3.0's whole run took 101 minutes), and `goals`, `record` and a release run
  from a fresh clone were not made. The next step is one whole
  `make signoff SIGNOFF_FLAGS=--record THREADS=12` with nothing else on the
  machine (the last one was killed for want of memory beside a layout trial
  and a second sign-off), then the release run.
- The locked testbench's `mesh_reg_reset` run fails in a Verilator build
  on release 3.1's RTL (`LINES_OUT reads 264 after a register reset, 265 to
  270 beats since`). The missing beat left 0.42 reg cycles after
  `rst_reg_n` rose, inside the five-cycle window in which the interface
  lets a beat go uncounted, so the check is stricter than the rule. The
  locked run is the specification's and stays as it is. The mended
  testbench's `mesh_reg_reset` passes, in Poppy and in the sign-off's
  Verilator build.
- The locked reference model reports a write with no byte enable as visible
  too early (`write N ... is not visible, but the later write M is`) in 7 of
  24 `random` seeds on release 3.0's RTL and in 5 of 32 on release 3.1's,
  all in Poppy. The written data is right: the model moves a line's visible
  point onto a later write that leaves the data unchanged. Seed 1, the
  sign-off's, passes. The model is locked and was not changed.
- A full-line write that holds its grant while four or fewer `wdat`
  credits remain can still lose that grant to a later snoop; the progress
  bound assumes more credits. The new tracker paths (about 160 flops for the
  held snoops' addresses) were timed only by the layout flow.
- Mutants that survived release 3.1's bench (whole run on the first
  layout): 7 (`cmp_store`'s reset in `fab_rx.v`), 8 (a constant bit of
  `park_valid`'s replay term in `snoop.v`), 20 (the set term of the mesh
  side's reset mark inverted, which with both clocks at 1.0 ns changes no
  port), 22 (`check_entry & at_check` inverted in `ev_unpark`), and in the
  control draw 98, 100 (the tracker's `list_index` and `queue_index`
  reset, argued in [verification gaps](runs/verification-gaps.rst)) and
  106 (`evict_done` stuck at 0 in `ev_giveup`). The counts pass their
  limits (26 of 30, 17 of 20), but no better test was written for them yet.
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
  in Poppy, synthesis, placement and placed checks, not those of the older
  releases; the `make signoff-X` targets run those. Releases 1.0 to 2.1 were not
  rebuilt on this machine after the changes for release 3.1, which touch
  only release 3.1's settings and the testbench's fabric model.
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
