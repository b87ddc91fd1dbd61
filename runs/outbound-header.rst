Outbound header at reservation
==============================

Moving the completion header from flops in ``cpl_gen`` into the outbound
buffer's header macros at reservation left one poison flag per slot, kept
beside the drop flag and read by io behind the published pointer. The same
commit (ca175e2) added the snoop write-id compare.

.. list-table::
   :header-rows: 1

   * - figure
     - before (1d30fc5)
     - after (ca175e2)
   * - cells
     - 53,991
     - 47,264
   * - registers
     - 16,721
     - 11,226
   * - cell area (um2)
     - 8,644
     - 6,878
   * - ``cpl_gen`` registers
     - 5,976
     - 320

The first synthesis of the new RTL missed ``clk_io_g5`` by 219 ps on the new
flag read, because no constraint yet bounded the crossing from the mesh-side
flags. With the same held-data bound as the drop flags, synthesis met every
clock, and ``io_out_ready`` to the flag read has +17.8 ps against +12.1 ps for
the drop flag. The read data now runs unregistered from the read-data buffer
to the outbound macros, which is watched after placement.
