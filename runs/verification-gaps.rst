Snoop hits across switches and the mutant survivors
===================================================

The switching simulation now carries merged partial writes and poison through
every mode change, and the testbench catches two of the four survivors of
the sign-off's mutant run. The other two are shown below to change nothing
at the ports. The RTL is as frozen. Only the testbenches and the merge loop
section of ``doc/microarchitecture.rst`` changed.

Snoop hits around the switches
------------------------------

In its last run ``switch_tb`` sent 1,546 snoops and got no RspFwd, because
its traffic had full-line writes and reads only. It now also writes a pool
of eight lines with partial writes, some poisoned (ep set), some clearing
poison with whole chunks, and the four odd lines start with poison at the
home. After each switch every pool line is written. The home snoops half of
them once it has granted their RdOwn, and the other half are written again
behind the burst and stay owned up to the next quiesce point. Before each
quiesce the run waits until the pool snoops are answered and a poisoned pool
line has been owned for 64 mesh cycles.

A quiesce writes back every owned line, so no line owned before a switch is
still owned after it. The merged data and poison cross the switch through
the home instead. The quiesce's WbData takes them there, the RdOwn data after
the switch brings them back, and the SnpData of the next snoop must hold them
with the new writes merged. Every WbData and SnpData of a pool line must
equal the home's copy with the oldest one or more of its outstanding partial
writes merged by the poison rule of the interface.

The new checks, each of which failed on its bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - failure seen
   * - data of each pool WbData and SnpData
     - RTL copy whose merge takes byte 5 from the old line
     - ``WbData of line 0048000000 matches none of its 1 outstanding partial writes``
   * - poison of each pool WbData and SnpData
     - RTL copy whose merge never clears poison
     - ``WbData of line 0048000101 carries poison 0101, expected 1110``
   * - a poisoned pool line owned before each quiesce
     - RTL copy with ``IDLE_AGE`` 0, so owned lines leave at once
     - ``start: no poisoned pool line owned after 3000 mesh cycles``
   * - an RspFwd between each two switches
     - the same copy
     - ``round trip 10 to FULL: no snoop hit an owned line since the last switch``
   * - no partial write left in the IOC at QUIESCED
     - RTL copy whose QUIESCED ignores the tracker and whose quiesce writes
       nothing back
     - ``round trip 1 to HALF: QUIESCED with 8 partial writes not at the home``
   * - every partial write at the home at the end
     - the same copy with the owned lines never aged
     - ``a partial write never reached the home``
   * - RdOwn and its data only for pool lines
     - RTL copy that takes every write as partial
     - ``WbData of line 004000001d, which is not a pool line``
   * - SnpData within 6 mesh cycles of its snoop
     - ``+snpdata_limit=4``
     - ``SnpData for line 0048000202 left 5 mesh cycles after its snoop``

The pass rules of the run are as before. Write data with poison still fails
for a full-line write, and for a pool line its poison must equal the expected
one. On the synthesized netlist and on ``build/route2/7_eco.v`` the report
lines were the same::

    switch: round trips 100 of 100, simulated 128.1 us
    switch: snoops sent 2593 (RspI 308, RspIGiveUp 1494, RspFwd 791), 12 dropped with their grant ended
    switch: partial writes 2412, at the home 2412, in 2392 lines (2017 poisoned), 2392 RdOwn grants, 792 pool snoops
    switch: owned pool lines at 200 quiesce points, fewest 3 (poisoned 2), average 3.9 (poisoned 3.4)
    switch: pool lines written back by the quiesces 1571 (1334 poisoned)
    switch: longest snoop to SnpData 5 mesh cycles (limit 6)
    switch: 2593 snoops, 791 RspFwd
    SWITCH PASS

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - simulated time
     - 117.4 us
     - 128.1 us
   * - snoops
     - 1,546
     - 2,593
   * - RspFwd
     - 0
     - 791 (of 792 pool snoops)
   * - partial writes, all at the home in order
     - 0
     - 2,412
   * - pool lines owned at a quiesce point
     - none
     - 3.9 on average, at least 3, of which at least 2 poisoned
   * - run time on the synthesized netlist
     - 14 s
     - 18 to 20 s

Line store port (survivor 106)
------------------------------

Survivor 106 holds ``read_turn`` at 0, so a line read (merge, writeback or
served read) waits as long as fills keep the holding register busy. The
merge loop section of ``doc/microarchitecture.rst`` now gives how the port is
shared and each user's worst wait, read from ``rtl/merge.v``,
``rtl/tracker.v`` and ``rtl/snoop.v``. The ``alias`` run gained a directed
sequence. Sixteen lines are owned, then a 17th and 40 more lines are written
partially, so that their RdOwn data arrives cycle by cycle right after the
17th line's data. The line owned longest must still be owned when that data
comes, and must then leave within 16 mesh cycles. The first of these checks
failed on a copy with ``OWNED_CAP`` at 15 (``the line owned longest left
before the 17th line's data``), the second on the mutant.

.. list-table::
   :header-rows: 1

   * - RTL
     - writeback of the line owned longest
     - ``alias`` run
     - other runs
   * - as frozen
     - 8 mesh cycles, 9 fills meanwhile
     - pass
     - 12 of 12 pass
   * - ``read_turn`` held at 0 (copy in ``build/tb_v/mut106``)
     - 46 mesh cycles, 41 fills meanwhile
     - fails: ``writeback over the cap took 46 mesh cycles under a stream of fills, limit 16``
     - 12 of 12 pass

The run stays short: ``alias`` simulates 22 us instead of 21 us.

The sign-off's own mutant run, on the same draw, now counts survivor 106 as
caught by ``alias``.

The other survivors
-------------------

Survivor 15 resets bit 143 of ``u_fab_tx.u_wdat_data`` to 1. No message
changes, but ``mesh_wdat_data[143]`` reads 1 from a mesh reset until the first
write data message. Every mesh output register clears on a mesh reset
(``gated_register`` runs its clock through reset for this), so the power-up
of every run now checks that each mesh output payload is zero. With the
mutant copied into ``build/tb_v/mut15``, all 13 runs fail with ``mesh output
payload not zero after the power-up reset``, and the sign-off's mutant run
counts it as caught. The interface did not state this value, so its
Resets section now says: "After a mesh reset every mesh output reads 0 until
its channel sends its first message."

Survivors 99 and 102 hold off the reset of ``u_tracker.list_index`` and
``u_tracker.queue_index``. Neither can change an output, for these reasons.

- ``list_index[s]``, the tracker entry in slot *s* of the owned-line list, is
  read only where ``list_valid[s]`` qualifies it. The aged pick needs
  ``list_aged[s]``, which includes ``list_valid[s]`` and ``s < list_used``, and
  the head pick for the cap and the quiesce needs ``list_valid[0]``. The
  remove and touch compares feed only ``slot_valid``, which is ANDed with
  ``list_valid``, and ``slot_age``, which counts only for valid slots. A shift
  moves the valid bit with the index. A slot becomes valid only by an insert,
  which writes its index, or by a shift from a valid slot. The reset clears
  ``list_valid`` and ``list_used``, so an index left from before a reset is
  never read as valid.
- ``queue_index[q]`` is read only into ``head_index`` when the head pops. The
  pointers reset to 0, so every word between them was pushed since the
  reset. A word read when the queue runs empty goes into ``head_index`` with
  ``head_valid`` at 0, and every use of ``head_index`` is qualified by
  ``head_valid`` (through ``head_ready``, ``commit_token`` and
  ``rdat_merge``) or by an event that needs it (``merge_start``,
  ``commit_full``).

As a cross-check, a copy of the RTL with both registers updated through reset
as the mutants do (``build/tb_v/mut99_102``) passed ``workload``,
``random``, ``merge_snoop``, ``alias``, ``io_reset``, ``mesh_reg_reset`` and
``mode_switch`` from three random starts in Verilator, and four-state in the
simulator, where the two registers start unknown.

Shared clocks and resets
------------------------

The clocks and the power-up reset of the four testbenches are now in
``tb/tb_clocks.sv``. Each testbench instantiates it and calls
``clocks.power_up(N)`` with its own reset length in ``clk_reg`` cycles. The
resets of ``ioc_tb`` (12 cycles) and ``switch_tb`` (10) now end 0.4 ns later
than the former 120 ns and 100 ns, and those of ``xcheck_tb`` (8) as before.
``duplicates`` no longer reports a clock or reset run. The pairs left in
``tb/`` are the ``ioc`` port lists, the register addresses and older shapes.
``tb/bench.mk`` lists the new file, and so do the other two file lists
that read the testbenches:

- ``tools/fourstate.mk``: ``tb/tb_clocks.sv`` ahead of ``tb/xcheck_tb.sv``,
  ``tb/scan_shift_tb.sv`` and ``tb/switch_tb.sv`` in the three file lists.
- ``design.json``: ``"tb/tb_clocks.sv"`` ahead of ``"tb/ioc_tb.sv"`` in
  ``bench.files``.

Commands and results
--------------------

The simulations ran in ``build/sims_v`` on copies of the two netlists, through
a copy of the Makefile that includes the changed ``tools/fourstate.mk``. The
sign-off checks ran in a copy of the tree whose ``design.json`` lists the new
file.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make bench`` (13 runs)
     - 13 passed
     - 6 s
   * - ``make xcheck``
     - pass, 783 mesh, 921 io and 90 reg cycles, 0 unknown
     - 1 s
   * - ``make xcheck-fault``
     - pass (``mesh_cmp_credit is x``, as before)
     - 3 s
   * - ``make scan-shift``
     - pass, 16 of 16 chains
     - 3 s
   * - ``make scan-shift-fault``
     - pass (chain 3 wrong, as before)
     - 5 s
   * - ``make switch-sim``, synthesized netlist
     - pass, 791 RspFwd
     - 20 s
   * - ``make switch-sim SWITCH_NETLIST=build/route2/7_eco.v``
     - pass, 791 RspFwd
     - 18 s
   * - ``make switch-sim-fault``
     - pass (high pulses of 0 ns, as before)
     - 9 s
   * - ``signoff run signoff/ioc.toml --only design,bench,mutants -j 4``
     - PASS design (14 of 14 items) and bench (20 of 20). PASS mutants, 29
       of 30 caught and 18 of 20 in control (28 and 17 before), with 15
       caught by ``io_reset``, 106 by ``alias``, and 16, 99 and 102
       surviving
     - 8 min (bench 77 s, mutants 489 s)

Not checked
-----------

- The pool check takes the home's copy with any number of the oldest
  outstanding writes merged, so it proves order and content, not that a
  write had merged by a given cycle. Reads of pool lines are not in
  ``switch_tb``.
- The worst waits at the line store come from reading the RTL. The ports
  check only the line read's wait with no snoop in the IOC.
- Survivors 99 and 102 stay survivors in the sign-off's count, because its
  proof does not finish within its time. Survivor 16 needs the
  ``scan_clock`` run, which the sign-off does not read.
- ``scan-shift`` and its fault ran on ``build/route2/7_eco.v``, as the last
  sign-off did, because ``build/pnr/3_place.v`` is not in the build folder.
- ``doc/specification.rst`` gives the line store order as snoop read, merge
  write, fill write, writeback read, merge read. The tracker issues the merge
  read ahead of the writeback read.

ECO 1 survivor 8
----------------

The whole sign-offs of ``signoff/ioc_eco1.toml`` drew one mutant into the
new logic that no run caught: survivor 8 holds ``u_regs.poisoned_now[15]``
at 1. The register side keeps the last synchronized count and adds the step
between two samples, so a stuck top bit cancels out of every step but the one
in which the source count's bit 15 changes. That step is 32,768 or more and
is dropped, so POISONED ends a few counts low after the 32,768th poisoned
beat. No run sent that many.

The run ``multiline_read_poison`` now ends with a flood: it writes a 4 KB
page with ``ep`` set, then reads it 513 times back to back in FULL, 32,832
poisoned beats in 39 us of simulated time at line rate, and compares
POISONED with the reference model at the quiesce that follows. The run went
from 0.49 s to 1.66 s, and all twelve runs take about 8 s. On a copy of the
patched RTL with the bit stuck at 1, the run fails::

    ERROR 55810.421 ns: POISONED reads 33337, expected 33346 to 33346 (33346 poisoned beats sent)

This run came after the release run of release 1.1, which signed off the
bench without the flood (record "Release 1.1"). The sign-off's bench and
mutant checks were then run on the bench with the flood
(``signoff run signoff/ioc_eco1.toml --only bench,mutants``, 650 s at
``-j 8``): bench 20 of 20 items, and every mutant of the draw over all
modules caught, survivor 8 and survivor 16 included. Survivors 99 and 102
remain, as for release 1.0.
