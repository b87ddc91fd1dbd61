First synthesis
===============

The first synthesis of the complete RTL (commit 1d30fc5) at the
specification's clocks gave 53,991 cells and 16,721 registers at
``TRACKER_DEPTH`` 64, against about 9,600 registers in the plan. The timing
estimate met FULL with about 1 ps to spare.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - main contents
   * - ``cpl_gen``
     - 5,976
     - 64 slot rows of 83 bits of completion header
   * - ``tracker``
     - 3,069
     - entries (about 1,980) and the 64-word commit queue
   * - ``fab_rx``
     - 2,223
     - four 530-bit read-data words behind the four ``mesh_rdat`` credits
   * - ``merge``
     - 1,334
     -
   * - ``snoop``
     - 729
     -
   * - ``fab_tx``
     - 682
     -

Most of the excess was ``cpl_gen``, which held each outbound slot's
completion header in flops from reservation to fill. The header is known in
request order, so it was moved into the outbound header macros at reservation
(run ``outbound-header``).

Cell counts against tracker depth, from a synthesis of the RTL shortly
before that commit:

.. list-table::
   :header-rows: 1

   * - depth
     - cells
   * - 40
     - 47,052
   * - 48
     - 49,842
   * - 56
     - 51,363
   * - 64
     - 53,261

After the header move, depth 64 gives 47,229 cells, the nearest to 50,000 in
the accepted range of 40 to 64, so ``TRACKER_DEPTH`` stays at 64.
