Poisoned completion log (ECO 1)
===============================

Release 1.1 adds a log of poisoned completions to release 1.0, so that the
die's error handling can tell which root port sent poisoned data to its
controller. The change is made as an ECO on the routed layout of release
1.0. The die top keeps the block's pins, outline and placed cells, and
release 1.0 stays buildable from the same checkout.

Function
--------

A poisoned beat is a completion beat that leaves on the controller
interface (``io_out_valid`` and ``io_out_ready`` both 1 in one io cycle)
with ``ep`` (completion header bit 0) set.

.. list-table::
   :header-rows: 1

   * - register
     - address
     - access
     - change
   * - ERROR
     - 0x0C
     - rw1c
     - bit 5 POISON_SENT, set when a poisoned beat leaves
   * - POISONED
     - 0x20
     - ro
     - 32-bit count of poisoned beats

POISONED follows the rules of the other counters. It counts from zero after
a register reset, wraps, and may lag the events by a few reg cycles. A write
to it is ignored. Every other address above 0x1C still reads zero.

Where the event is taken
------------------------

The completion sender (``u_io_tx``) already counts the beats that leave, for
LINES_OUT, with ``sent = io_out_valid & io_out_ready``. Its ``io_out_valid``
is the registered valid gated by the io and buffer resets, so a beat that is
withdrawn in the first cycle of a reset is not counted. The new logic
registers ``sent & out_hdr[0]`` in one flop (``u_io_tx.poisoned_sent``) and
counts from that flop, so ``io_out_ready`` reaches one new gate and no port
net gains a load. The header bit is taken from its register, ahead of the
output buffer of ``io_out_hdr[0]``.

How the count crosses to the register domain
--------------------------------------------

The ECO reuses the scheme of the three event counters (LINES_IN, LINES_OUT
and SNOOPS), which the sign-off configuration lists as Gray-coded event
counters:

1. ``u_io_tx`` keeps a 16-bit binary count of poisoned beats and its Gray
   code in registers. Both are cleared synchronously, and only while all three
   resets are asserted, by a reset synchronizer of the power-on reset in the
   io domain (``u_io_count_rst``), as the mesh event counters are cleared by
   ``u_count_rst``. An io and a mesh reset that overlap therefore clear
   nothing that the register file still counts from.
2. ``u_regs`` synchronizes each Gray bit with a two-flop ``sync_bit``
   (``u_regs.g_count_sync[k].u_sync_poisoned``). The first stages fall under
   the existing crossing constraints by their names (``*sync*.stage[0]``): a
   maximum delay of the shortest mission period and no hold check. The ECO
   stage prints the number of first stages that the pattern finds before and
   after the change, which must grow by 16.
3. ``u_regs`` converts the synchronized code to binary, registers it, and
   adds the step since the previous reg cycle to the 32-bit POISONED count.
   A step of 64 or more is taken as a source count cleared by power-on and is
   not added, as for the other counters. At most one poisoned beat leaves per
   io cycle, and an io cycle is at least a tenth of a reg cycle, so a real
   step stays below 16.
4. POISON_SENT is set in the reg domain in every cycle in which a step is
   added to POISONED. It needs no crossing of its own, so the bit and the
   count always agree. The bit is set in the cycle in which the count first
   moves.

The register decode keeps its mapped window (addresses 0x00 to 0x1C) and
adds one decode of ``reg_addr[7:2] = 0x08`` for POISONED, so the write
decodes of CTRL, MODE and ERROR do not change. A write of ERROR clears bit 5
where ``reg_wdata[5]`` is 1, so ``reg_wdata[5]`` becomes a read input.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - POISON_SENT and POISONED
   * - ``rst_io_n``
     - Both keep their values. Beats withdrawn or dropped by the reset do
       not leave, so they are not counted.
   * - ``rst_mesh_n``
     - Both keep their values. Completions lost with the buffers do not
       leave, so they are not counted.
   * - ``rst_reg_n``
     - Both are cleared. Beats that leave while the register file is in reset
       are not counted, because the last seen code follows the synchronized
       one during the reset.

A read in the first reg cycle after a register reset ends returns 0 in
POISONED and 0 in ERROR. A read in the first reg cycle after an io or mesh
reset ends returns the values from before that reset, apart from the lag.
A read includes every poisoned beat that left at least six reg cycles
before ``reg_ack`` rises: one io cycle in the event flop, one reg cycle to
be sampled, two synchronizer stages, the binary register and the count
register. During a register reset the last seen code follows the
synchronized one, so a beat is counted or not according to when its step
reaches the end of that pipeline. In port terms a beat that leaves more than
five reg cycles before ``rst_reg_n`` rises is not counted, and one that
leaves more than five reg cycles after it rises is counted.

Cells and where they go
-----------------------

.. list-table::
   :header-rows: 1

   * - group
     - domain
     - flops
     - logic cells (estimate)
     - placed near
   * - event flop, binary and Gray count
     - io
     - 33
     - 45 (incrementer, Gray code, enable)
     - ``u_io_tx.count`` and ``u_io_tx.count_gray``, south edge
   * - count reset synchronizer
     - io
     - 4
     - 0
     - ``u_io_rst``
   * - synchronizers
     - reg
     - 32 (16 first stages)
     - 0
     - first stages between the two groups, second stages at ``u_regs``
   * - conversion, step and count
     - reg
     - 65 (16 + 16 + 32 + POISON_SENT)
     - 190 (Gray to binary, subtractor, step check, 32-bit adder)
     - ``u_regs.lines_out_count``, west edge
   * - decode and read multiplexer
     - reg
     - 0
     - 70 (one more input on each of the 32 read data bits, bit 5 of ERROR)
     - ``u_regs.rdata``

That is 134 flops and about 310 logic cells, 444 cells in all. Hold cells
on the new paths and the new scan hops (33 io and 81 reg), buffers on the
crossing wires and the other cells that repair adds bring the estimate to
about 600 new cells, flops included, with about 560 new nets.

The ECO adds cells only. No release 1.0 cell moves, is removed or changes
size. The read data registers ``u_regs.rdata`` keep their places and get new
data inputs, and the release 1.0 cells that fed them only with the old read
multiplexer stay in place, unloaded.

New flops hang on existing clock leaves: each takes the nearest leaf net of
its domain that reaches registers without a clock gate, and a leaf takes at
most 8 new flops, so that its slew and delay stay near the balanced tree.
Fill cells are taken out where the new cells go and are put back after
routing. They are stitched into the scan chains of their domain: the
io flops into one io chain and the reg flops into the reg chain, each as one
run of flops between two neighbouring flops of that chain. The 16 first
stages of the synchronizers stay off the chains, as every synchronizer first
stage does, and so do the four flops of the new reset synchronizer. The
chain lengths grow from 727 to 760 (io) and from 299 to 380 (reg), and the
scan-shift check runs on the new lengths.

Goals of the ECO's sign-off
---------------------------

The ECO's sign-off configuration sets these goals on the frozen check's
figures, from the estimate above and before the first ECO run.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - reason
   * - cells_added
     - 800 or fewer
     - 600 estimated, flops included
   * - cells_moved
     - 0
     - placement is frozen
   * - cells_removed
     - 0
     - placement is frozen
   * - nets_rerouted
     - 1,200 or fewer
     - about 560 new nets, 32 read data inputs, the existing nets that gain
       a load, the clock leaves, the scan hops and the scan enable leaves

Outcome
-------

The ECO added 656 cells (539 of the patch, five scan enable leaf buffers
and 112 from repair) and routed 934 nets again, and moved, removed or
resized no release 1.0 cell. Release 1.1's release run signed it off with
all four goals met (records "ECO 1, poisoned completion log" and "Release
1.1"). Two things went differently from this plan: the new chain flops got
scan enable leaves of their own, because the release leaves were full, and
repair held every release net that the patch does not touch.
