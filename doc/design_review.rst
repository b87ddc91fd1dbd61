Design review
=============

The plan was reviewed twice before design work, by reading it against the
requirements. Each finding below was shown with a concrete failing case. The
table keeps the case, its severity, the fix that the specification now
carries, and the test or run that covers it. Test names are the runs of the
testbench (``+test=NAME``); model runs are those of ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A snoop reads an owned line while a merge into it is in flight, and the merge is then lost.
     - serious
     - Snoops have fixed priority at the line store and tag macro. Merges, fills, writeback reads and tag writes wait in holding registers. Stage four takes a merge or fill in flight to the same index. No merge starts on a matched entry.
     - ``merge_snoop``; pipeline model
   * - R2
     - Under line-rate writes the snoop data waits for a ``mesh_wdat`` credit, and a waiting snoop holds every snoop behind it.
     - serious
     - Credits of ``mesh_rsp`` and four of ``mesh_wdat`` and the stage-six slot are kept for snoops. A waiting snoop is parked in its tracker entry.
     - ``snoop_latency`` (check of six cycles or less)
   * - R3
     - An owned line blocks a later full-line write or an alias for ever, and the inbound buffer fills.
     - serious
     - A partial-tag match reads the full tag. The same line merges, is overwritten or serves the read. An alias writes the owner back at once. Owned lines are capped at 16 and written back after 512 idle cycles.
     - ``alias``
   * - R4
     - Allocation takes the tag macro's only port every cycle, so a snoop slips or compares a stale tag.
     - serious
     - Snoops first. One tag write buffer, checked by every reader. Allocation stalls while it is full.
     - ``read_snoop``
   * - R5
     - Posted writes to different lines become visible out of order.
     - serious
     - Every write takes ownership first (InvOwn or RdOwn). Writes commit in arrival order.
     - ``producer_consumer``; message model
   * - R6
     - The lines of a multi-line read complete out of address order.
     - serious
     - Outbound slots are reserved in request order, and only the filled head crosses to io.
     - ``multiline_read``
   * - R7
     - A partial write to an unowned line stalls everything behind it (470 lines per 1000 cycles).
     - serious
     - Issue and commit pointers. Slots are freed at commit, and the write is merged into the fill in one write.
     - ``unaligned_write``
   * - R8
     - Both directions at once exceed ``mesh_req`` and the tracker.
     - serious
     - Throughput is measured one direction at a time. The combined rate is specified (900 in total).
     - ``workload`` (combined phase)
   * - R9
     - The mode switch runs with live mesh channels, and credits drift.
     - serious
     - QUIESCED also needs an idle snoop pipeline, full credit counts, idle outputs and writer-side empty buffers. Traffic in the switch window is logged.
     - ``mode_switch``; switching simulation
   * - R10
     - Mode SDCs with one mode's clocks leave the switch flops unclocked.
     - serious
     - Every mode creates all six clocks. Case analysis picks each root's source. Select crossings are bounded.
     - ``signoff run --early`` in every mode
   * - R11
     - An io reset sets both pointers of the inbound buffer to zero, and a fill merges with the wrong line.
     - serious
     - A reset of one side never moves the other side's pointers. Accepted writes complete.
     - ``io_reset``
   * - R12
     - A mesh reset restarts credits and tags under live traffic.
     - serious
     - The mesh stop's channel ends reset with ``rst_mesh_n``. Both buffers reset, and the controller ports stay closed until both sides are out.
     - ``mesh_reg_reset``
   * - R13
     - The planned switch and tree miss 350 ps of insertion delay.
     - serious
     - Two-level switch, LVT clock cells, M5 and M6 wire resistance, a budget of 20, 75, 200 and 55 ps.
     - insertion and skew script (every domain and mode)
   * - R14
     - The macros' clock pins on the tree builder's own tree break 80 ps of skew.
     - serious
     - Disconnect them before the tree and hang each pair on a register-tree leaf in its channel.
     - insertion and skew script
   * - R15
     - Hold buffers on macro inputs are missing from the budgets.
     - minor
     - Counted in cells, area and channel width. Macro pins clocked up to 40 ps early.
     - ``make macro-hold-cells`` on the routed layout; placement, route and first whole sign-off records
   * - R16
     - "The read side faces south" can't be built.
     - minor
     - Mirrored pairs face a shared channel of 14 um.
     - floorplan check script
   * - R17
     - A mesh reset alone lets io accept a beat that is never written.
     - minor
     - ``io_in_ready`` and ``io_out_valid`` follow the buffers' combined reset.
     - ``mesh_reg_reset``
   * - R18
     - QUIESCED reads 1 with a line still in the outbound buffer.
     - minor
     - Each buffer's empty flag is taken from its writer's side.
     - ``mode_switch``
   * - R19
     - SLVT share over 35%.
     - minor
     - LVT first, SLVT on chosen paths, measured by script.
     - SLVT share script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A snoop misses while the WbData of line X is still in the mesh, so a CPU sees the new flag Y with old X.
     - serious
     - A home that gets RspI from its recorded owner waits for its WbData. A granted, uncommitted line is given up with RspIGiveUp. Channels are unordered in the models and bench.
     - ``producer_consumer``; message model (home-wait switch)
   * - S2
     - InvOwn and WbLine both use ``mesh_req`` and the tag macro, so inbound throughput is halved.
     - serious
     - Grants carry a write id. WbData goes on ``mesh_wdat`` with that id and no request or tag access.
     - ``workload``
   * - S3
     - A DMA read overtakes an earlier posted write.
     - serious
     - A read is sent or served only after every earlier write has committed.
     - ``producer_consumer``; message model
   * - S4
     - After an io reset a completion from before the reset answers a new read with the same tag.
     - serious
     - The io reset is signalled to the mesh side by a handshake, every earlier read is marked and its completion dropped, and the ports stay closed until then.
     - ``io_reset``
   * - S5
     - After a register reset the next quiesce switches the clocks without a MODE write.
     - serious
     - The switches follow MODE alone. MODE is written only while QUIESCED, and a register reset loads it from MODE_STATUS.
     - ``mode_switch``
   * - S6
     - Asynchronous assertion of a synchronous reset reaches a pointer's flops in different cycles.
     - serious
     - Each reset synchronizer asserts and releases synchronously, through two more plain flops.
     - ``io_reset``, four-state simulation

Review of ECO 1
---------------

The plan of the poisoned completion log (Poisoned completion log) was
reviewed before its RTL was written, against the requirements and the
interface alone. The reviewer recomputed its flop counts, chain lengths,
steps per reg cycle and cell estimate, and found them right.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - An io reset and a mesh reset that overlap inside the block clear the io count as if at power-on. The reg side then sees a mixed Gray code, adds up to 63 and sets POISON_SENT with no poisoned beat sent.
     - serious
     - The io count is cleared synchronously, and only when all three resets are asserted, by its own reset synchronizer of the power-on reset (``u_io_count_rst``). POISON_SENT is set only when a step is added.
     - ``io_reset``, ``mesh_reg_reset`` and ``mode_switch`` (each reset alone, with poisoned beats flowing). Overlapping io and mesh resets are not simulated; the clear's condition is read from the RTL.
   * - E2
     - Beats that leave in the last reg cycles of a register reset are counted after it, and the interface gave no bound for the window.
     - serious
     - The interface gives the window in port terms: a beat more than five reg cycles before ``rst_reg_n`` rises is not counted, one more than five after it is.
     - ``mesh_reg_reset``, ``mode_switch`` (register resets with poisoned beats flowing, first-cycle reads)
   * - E3
     - An ERROR write that clears bit 5 meets a new event in the same cycle, and the outcome was not stated.
     - serious
     - A write takes effect at the edge at which ``reg_ack`` rises, and a bit that an event sets at that edge stays 1 (Interface, Requests that meet).
     - ``multiline_read_poison``, ``io_reset``, ``mode_switch`` (rw1c). A clear at the very edge of an event is not aimed at, because the ports cannot place one there.
   * - E4
     - POISONED could not be checked exactly, because its lag had no bound and QUIESCED does not cover the controller queue.
     - serious
     - A read includes every poisoned beat that left six or more reg cycles before ``reg_ack`` rises. The testbench compares once ``io_out_valid`` has been 0 for six reg cycles.
     - every run: each read of POISONED is held to the six-cycle bound, and each quiesce compares exactly
   * - E5
     - A reset withdraws a beat held on ``io_out``, which the handshake rule did not allow.
     - minor
     - The interface states the withdrawal as the one exception to the rule (release 1.0 behaves so already).
     - ``io_reset``, ``mesh_reg_reset``
   * - E6
     - New first stages named so that the crossing constraints miss them, and the new count missing from the sign-off's list of Gray counters.
     - minor
     - The first stages are ``u_regs.g_count_sync[k].u_sync_poisoned.stage[0]``. The ECO stage prints the number of first stages under the crossing bound before and after (16 more). The ECO's sign-off configuration lists ``u_io_tx.poisoned_count_gray``.
     - ECO stage log; ``crossings``
   * - E7
     - First stages placed away from their second stages.
     - minor
     - Both stages of each new synchronizer are placed beside the second stage of the LINES_OUT synchronizer of the same bit.
     - ECO record (placement)
   * - E8
     - Every new register on one or two clock leaves.
     - minor
     - A leaf takes at most 8 new registers.
     - ``clock-report`` on the ECO layout
   * - E9
     - No free site in a filled layout.
     - minor
     - Fill cells are taken out before the new cells are placed and put back after routing. They are not part of the kept placement.
     - ``frozen``
   * - E10
     - ``io_out_ready`` reaches a 16-bit incrementer in half an io period, and the port net of ``io_out_hdr[0]`` gains a load.
     - minor
     - The poisoned beat is registered first, so ``io_out_ready`` reaches one new gate. The header bit is taken from its register, not from the port net.
     - ``slack``; ``electrical``
   * - E11
     - New nets undercounted, and the cell estimate unclear about the flops.
     - minor
     - The plan counts flops in its estimate and gives about 560 new nets.
     - ``frozen`` figures

Review of release 2.0
---------------------

The plan of the compact floorplan (Compact floorplan, release 2.0) was
reviewed after the placement trials A and B and before the closing layout,
against the requirements, the specification and the plan alone. The reviewer
recomputed the outline, the areas, the macro pin counts, the pair channels'
track budget and the pin density from the kit's LEF and Liberty, and found
them right. Findings C2 and C5 were answered with figures that the reviewer
did not have, as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Lifting every clock gate one buffer level moves the registers behind it earlier where they launch as well as where they capture, so paths from gated registers into the macros lose 25 to 35 ps of hold, and the hold estimate of 5,400 cells is too low.
     - serious
     - Measured first on release 1.1's routed layout: the registers behind the eight clock gates are clocked within 5 ps of the domain's mean at SS and FF, because the tree builder puts each gate on the net under the root buffer. The lift therefore moves nothing (trial T1 found no gate that it could lift without driving the clock switch's output) and was taken out of the flow. The hold estimate is taken from the tree stage of trial T2.
     - ``hold-cells`` by class on the routed layout against the plan's table; runs/compact-floorplan.rst (trials A1, A2, T1, T2)
   * - C2
     - The drop estimate takes the cells' share of the power as 15 mW, where 250.5 less 121 mW of macro power leaves 129.5 mW, and the cells' density rises 30% in the mesh band, which bounds the drop at 2.83%.
     - serious
     - Sign-off's own split of release 1.1's 250.5 mW gives the macros 235.7 mW (their Liberty internal power with the configured figures) and the cells 14.8 mW, so the macros carry 94% of the current and keep their places on the grid. The plan now says so with the sign-off figures, and scales only the cells' share by the mesh band's 1.30.
     - ``ir`` of the whole sign-off on the routed layout
   * - C3
     - The mesh band takes most of the cut and ends near 78% full, while the io band and the pair channels stay sparse.
     - serious
     - Trial C moved 2.16 um of height from the io band to the mesh band. Its global routing after placement was no better (1.5% of the die over capacity, the same as trial A) and mesh setup after placement fell from 104 to 38 ps, so the band heights stay as release 1.0's. Global routing after the tree must have no overflow before detailed routing.
     - runs/compact-floorplan.rst (trial C); global routing of the closing run
   * - C4
     - The gate lift costs setup on every clock gate's enable and loads the nets above the leaves, with 29.6 ps of insertion margin.
     - serious
     - The lift is not used (C1). Trial A1 with the lift put gates on the clock switch's output and raised the mesh insertion delay at SS to 388 ps; trial T2 without it read 330 ps after the tree.
     - ``clock-report``; ``clocks`` of the whole sign-off
   * - C5
     - The edge channel has no rows, so slice 0's hold cells, tie cells and macro clock leaf buffers stand 17 um or more away, and the specification asks for channels of at least 14 um that hold both macros' registers.
     - minor
     - The rows are cut where a row piece beside a macro is under 14 um, because such pieces get no tap cell from the tap step (``row_min_width``). The specification now states the edge channel as the one channel that carries routes only, and that slice 0's registers, hold cells and clock leaf stand in the first pair channel and the bands.
     - ``check-floorplan`` (channels, edge channel); ``clock-report`` skew in the mesh and io domains
   * - C6
     - The spare cell table gives 602 gates and 86 tie cells, where the listed clusters hold 559 gates and 129 tie cells.
     - minor
     - Table corrected: 86 flops, 559 gates and 129 tie cells, 774 cells.
     - ``check-floorplan`` (spare cells, counted by domain and kind)
   * - C7
     - The routing estimate scales release 1.1's wire length, which contradicts trial A's measured usage of 23.4%.
     - minor
     - The plan takes trial A's usage and the closing run's wire length, and names the measure against overflow: detailed routing starts only with no overflow after the tree.
     - ``routing`` of the whole sign-off (wire length)
   * - C8
     - The plan does not say which RTL the variant synthesizes.
     - minor
     - The variant lays out release 1.1's netlist, synthesized from the frozen RTL with the ECO's patch applied (``build/eco1/syn/ioc.synth.v``).
     - ``equiv`` of the whole sign-off; equivalence of the placed netlist in CI
   * - C9
     - Two figures were off: release 1.1's final utilization and release 1.0's pin spacing.
     - minor
     - Corrected to sign-off's figure and 287 nm.
     - none needed

Review of ECO 2
---------------

The plan of ECO 2 (LINES_OUT across io and mesh resets) was reviewed after
a trial of the ECO stage and before the bench patch and the sign-off,
against the requirements, the specification, the interface and the plan
alone. The reviewer worked overlapping io and mesh resets in both orders and
nested, a register reset inside them, a reset during a mode change, the
count's wrap, mixed Gray codes (every 16-bit count with every mix of its old
and new code), the restitched scan hop and release 2.0's worst setup path.
R1 and R2 rest on a reading of the reset synchronizer that its RTL does not
bear out, as the fix column says. R3, R4 and R9 concern text that predates
the ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 6 ns pulse on ``rst_reg_n`` between two reg edges, inside an io and mesh overlap, is missed by the register domain but clears the io count, so the counters are neither cleared nor kept.
     - serious
     - None needed in the design. ``reset_sync`` clears its two synchronizer flops asynchronously, so a pulse between two edges reaches the domain at the second edge, as it reaches the io domain. The interface now says so, and the specification's Resets section describes the synchronizer as built.
     - none by simulation: no run sends a pulse shorter than a reg cycle, and the claim rests on ``reset_sync``'s RTL, which was read for this answer
   * - R2
     - The specification's synchronizer (two synchronizer flops, then two plain flops) enters reset 3 to 4 cycles after the port falls, not 2 as the interface says.
     - serious
     - The specification's text was wrong, not the interface: the first two flops are cleared at once, so the domain enters reset at the second edge after the fall and leaves it at the fourth after the rise. The specification now says so.
     - none beyond the existing reset runs; the latency rests on ``reset_sync``'s RTL, which was read for this answer
   * - R3
     - All three resets together, in HALF: the switches go to FULL, and the interface's register reset row says that MODE takes MODE_STATUS and no switch moves.
     - serious
     - MODE is reset only by the power-on synchronizer, so all three resets together give MODE 0 and both switches on FULL. The interface now calls that case a power-on reset with that outcome, and the register reset row says that MODE keeps its value.
     - four-state check, which starts with all three resets together and reads MODE and STATUS as 0 afterwards
   * - R4
     - A register reset between a MODE write and the MODE_STATUS match clears CTRL.QUIESCE while the switches move, and the interface gives no outcome.
     - serious
     - MODE is kept through a register reset, so the switches complete the change. The interface now forbids the case and gives that outcome. The RTL is not changed.
     - none: the case is a usage rule, and no bench run asserts ``rst_reg_n`` during a switch
   * - R5
     - The release notes say that release 2.0's clear added at most 63, but a Gray code sampled halfway through the jump to zero can add up to 96, at most counts.
     - minor
     - Reworded in the interface's changes and in the plan. The bound of a short overlap of all three resets is now 96.
     - none needed
   * - R6
     - The plan's table gave +18.2 ps as release 2.0's worst setup but +14.0 ps on its worst path, and called the binding paths mesh paths.
     - minor
     - +18.2 ps is the layout flow's extraction and +14.0 ps sign-off's. The table now says which is which, and the ECO's record gives sign-off's slack on both ``io_out_ready`` paths.
     - ``slack`` of the whole sign-off of ``signoff/ioc_eco2.toml``, and ``scripts/io_out_ready_paths.tcl`` on its database (record "ECO 2, LINES_OUT across io and mesh resets", "Before and after")
   * - R7
     - The plan counted 2 pins moved where the ECO moves 7.
     - minor
     - The plan now counts 2 logic and 5 scan pins.
     - the ECO stage's log
   * - R8
     - An overlap after a few thousand beats gives a jump of 64 or more, which the register domain drops, so release 1.1's RTL passes the overlap test.
     - minor
     - The bench brings the io count to 65,500 beats before the overlap cases, so release 1.1's RTL adds the jump.
     - the patched bench on release 1.1's RTL, which fails (record "ECO 2, LINES_OUT across io and mesh resets", "Checks of the ECO")
   * - R9
     - With io and mesh resets overlapping, neither row says when ``io_in_ready`` and ``io_out_valid`` reopen or what happens to reads accepted before either.
     - minor
     - The interface now gives the fate of those reads and writes, the ERROR bits and the condition for reopening. It gives no cycle bound, which stays open.
     - bench overlap runs, which go on with traffic after the resets, so a hang fails them

Review of release 3.0
---------------------

The plan of the 1 GHz speed grade (Release 3.0: plan of the 1 GHz speed
grade) was reviewed before any layout of the speed grade's netlist, against
the requirements, the specification, the interface and the plan alone. The
reviewer worked the tracker match across 64 entries, the snoop bound, the
merge loop, the crossing macros, the FULL to HALF switch at the new
periods, the mesh port budgets, hold at FF after threshold swaps and static
IR drop, and checked the budget arithmetic and the attempt rules. The fixes
below were put into the plan and the flow before attempt 1, and the figures
in the last column come from the runs named there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The budget gives a number only for threshold swaps, so its parts do not add up to the 122.6 ps miss behind the tree, and a worst path with three RVT gates can gain only about 26 ps from swaps.
     - serious
     - The plan now budgets by stage with measured figures: setup repair at placement against 1.0 ns with a 40 ps aim takes the worst slack from -46.6 ps (release 2.1's netlist, repaired for 1.176 ns) to +89.4 ps; the tree costs 107.3 ps on the layout of record (to +3.7 ps); repair behind it, after global routing and in the ECO brings it back to +24.0 ps. The split of the tree's loss into skew, hold cells and repair on single paths was not made.
     - survey at placement, behind the tree and after routing (runs/speed-grade.rst, attempt 1)
   * - S2
     - Release 2.1's mesh paths were synthesized for 1.176 ns, not 1.0 ns, and the survey read release 2.1's netlist, not the speed grade's.
     - minor
     - The plan's sentence is corrected. Every stage of attempt 1 was surveyed on the speed grade's own netlist. A synthesis at a tighter mesh period is kept as an option ahead of any RTL change; attempt 1 did not need it.
     - attempt 1 surveys
   * - S3
     - Counting failures by capturing unit can hide failing match paths, one snoop and one request endpoint already failed at placement, and no same-cycle fallback is named.
     - serious
     - The survey reports the worst slack into both matches in every mode and stage (``u_snoop.s2_index`` and the request match ``u_tracker.b_match``). Release 2.1's routed layout at 1.0 ns: snoop +8.8 ps, request -22.9 ps. Attempt 1: +251.9 and +207.8 ps at placement, +138.6 and +160.9 ps behind the tree, +130.6 and +80.1 ps routed (layouts b and c of the closure record). No RTL fallback was worked out, because none was needed.
     - survey watch lines; sign-off ``slack``
   * - S4
     - The plan counts the snoop bound from the cycle the snoop is taken, not from the cycle it is valid on ``mesh_snp``.
     - minor
     - The bench's fabric model measures from the cycle it sends the snoop to the cycle SnpData leaves, and fails above six. At the 1.0 ns period the longest was 5 mesh cycles in the ``snoop_latency`` run. The RTL is unchanged, so the count does not depend on the period.
     - ``make fast-bench``, run ``test=snoop_latency``; sign-off ``bench``
   * - S5
     - The merge loop's 67 failing endpoints behind the tree have no fix, and the macros' early clock takes setup from the write back into the line store.
     - serious
     - Watched as two groups (merge registers, line store macro pins). Setup repair at the speed grade's target closes them in attempt 1: +130.5 and +184.0 ps at placement, +49.8 and +114.4 ps behind the tree, +82.5 and +91.2 ps routed. The macro figures rest on the typical view derated by 10%, as before.
     - survey watch lines; sign-off ``slack``
   * - S6
     - The inbound macros' mesh side fails with ideal clocks, so neither the tree nor swaps explain it, and the plan puts both clock pins of a crossing macro in one domain.
     - serious
     - The plan now counts each clock pin in the domain of its own clock. The inbound macro pins meet in attempt 1: +140.5 ps at placement, +64.9 ps behind the tree, +89.3 ps routed. No pointer copies were added.
     - survey watch ``inbound macros``; ``clock-report`` (every macro clock pin in its domain's skew)
   * - S7
     - The mesh synchronizers lose resolution time, and their failure rate is not recomputed.
     - minor
     - Not recomputed. At 1.0 ns the mesh synchronizers have the resolution time that the io synchronizers already had in release 2.1. Their first stages stay off the scan chains and carry no hold cells, which the floorplan check and the hold-cell count show; adjacency of the two stages is not checked.
     - ``check-floorplan`` (synchronizer first stages); not checked: failure rate and adjacency
   * - S8
     - The switching simulation must run in zero delay with traffic checked, and the gating check at each switch NAND2 is not named.
     - minor
     - The switching simulation runs the routed netlist without delays at 1.0 and 2.0 ns, with 100 round trips, snoop hits and every line checked. The mesh pulse limit follows the run's period (``speed/switch_tb.patch``). No clock gating check is set at the switch gates; the enables come from falling-edge flops whose paths are timed in every mode.
     - ``switch-sim`` in ``make fast-checks``
   * - S9
     - A port register clocked ahead of the mean arrival loses up to half the skew from the 520 ps share, and the mesh ports seem to get no driver or load.
     - serious
     - Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in the constraints, as the limits' catch-all asks. The port paths are timed against each register's own clock arrival, so an early register shows as a smaller slack. Mesh inputs and outputs are watched: +115.1 and +155.5 ps at placement, +29.2 and +169.6 ps behind the tree, +26.0 and +122.6 ps routed.
     - survey watch lines; sign-off ``slack``, ``constrained``
   * - S10
     - Repair after global routing aims 10 ps past zero while hold repair may not take a path below 20 ps, so endpoints between 0 and 20 ps get no hold cells, and attempts are judged on setup alone.
     - serious
     - Hold repair in the speed grade may take a path down to 5 ps of setup (``hold_setup_margin``). Each stage's log gives hold at FF in every mode, and attempt 1 is judged on it: +7.1 ps behind the tree, +7.2 ps after routing, +13.2 ps after the ECO (layout of record).
     - the flow's stage logs; sign-off ``slack``; ``hold-cells``
   * - S11
     - The 290 mW estimate is not broken down.
     - minor
     - The figure is replaced by sign-off's own split of the workload's power on the final database.
     - sign-off ``power`` and ``ir``
   * - S12
     - The throughput goal at 1.0 ns is not worked, and with both sides at one line per nanosecond any lost io cycle misses it.
     - serious
     - Run before layout: the bench at the 1.0 ns period gives 1000 and 1000 lines per 1000 mesh cycles. The bench's clocks have one fixed phase between the io and mesh clocks, and other phases were not run.
     - ``make fast-bench``, run ``test=workload``; sign-off ``bench``, ``goals``
   * - S13
     - "Near zero" is not a number, an attempt that misses at the tree is never routed, and attempts are judged on setup alone.
     - serious
     - The plan now routes an attempt whose tree stage ends at -20 ps or better with a total under 1 ns, routes the best attempt in every case, and judges each on setup, hold, SLVT share, area and congestion at each stage, and on the whole sign-off at the end.
     - runs/speed-grade.rst
   * - S14
     - Attempt 2's SLVT flops contradict the rule that flops stay LVT, and an RTL change in attempt 3 needs the protocol models and a review.
     - minor
     - The rule stands in one place: flops, clock gates, clock cells, buffers and hold cells stay LVT, and placement fails otherwise. An RTL change would rerun the protocol models, the bench, equivalence and a review. Neither option was used.
     - placement's threshold check
   * - S15
     - SHIFT is not surveyed, and the documents that need the new periods are not listed.
     - minor
     - SHIFT is surveyed with FULL and HALF, and hold at FF in SHIFT is in every stage log. The specification, the interface and the integration notes gain the speed grade's clocks, budgets and insertion delays.
     - survey; sign-off ``slack``; documents of release 3.0
   * - S16
     - No area or utilization budget is given for the compact outline.
     - minor
     - Attempt 1 used 66% of the core after placement and 67% behind the tree, against 66% and 67% for release 2.0. Global routing ended with 25 tracks of overflow on 23 gcell edges and no edge short of tracks (release 2.0: 24 on 21), which detailed routing absorbed.
     - stage logs; sign-off ``goals`` (die area)
