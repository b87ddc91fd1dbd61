Release 2.1
===========

Release 2.1 is release 2.0's routed layout with ECO 2 in metal only (plan
"LINES_OUT across io and mesh resets", record "ECO 2, LINES_OUT across io
and mesh resets"). This record holds the whole sign-off of its
configuration ``signoff/ioc_eco2.toml`` with ``--record``, the check that
releases 1.0, 1.1 and 2.0 still build unchanged, the CI rehearsal, the
comparison with release 2.0 and the release run made from a fresh clone.
All times are wall-clock times on this machine (15 cores).

Whole run with --record
-----------------------

``signoff run signoff/ioc_eco2.toml -j 11 --record`` on the ECO's layout
``build/eco2/route/8_eco2`` of commit 974b38d gave ``SIGNOFF PASS`` in
7,971 s: 29 checks passed, none failed; ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable. It wrote the 17 rows
of ``ioc_eco2`` to ``runs/signoff.csv`` (commit 7dbc8d7). The CI rehearsal
and the clone of releases 1.0 and 1.1 ran beside it, so its timing audits
took longer than release 2.0's (7,152 s). Lines from its report:

.. code-block:: text

   SIGNOFF PASS ioc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       15 of 15 items passed, 544 s
   goals cells_added | 0 (at most 0)
   goals cells_removed | 0 (at most 0)
   goals cells_moved | 0 (at most 0)
   goals cells_resized | 0 (at most 0)
   goals nets_rerouted | 9 (at most 9)
   frozen layer/V5 | 0 changes   (and likewise M6, V6, M7, V7, M8, V8, M9, V9)
   slack setup/full/SS | 0.014011 ns (at least 0), io_out_ready to u_ob_xbuf.read_poisoned$_DFFE_PP_/D
   slack hold/full/FF | 0.011443 ns (at least 0), reg_wdata[0] to u_regs.quiesce_bit$_DFFE_PP_/D
   equiv | 11402 of 11402 registers' next states proved equal to the synthesised netlist
   rtl | 11402 of 11402 registers' next states proved equal to the RTL
   ir drop/VSS | 1.9067 % (at most 3), 13.3 mV at u_tracker.u_tag.u_macro (93.42, 132.336)
   power total | 250.7 mW on the run test=workload, mode full, corner TT
   coverage branches | 98.866 % (at least 90), 436 of 441 covered
   mutants all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mutants control | 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The bench check ran the twelve runs of the patched design, the overlap
tests among them, on the patched RTL (20 of 20 items), and ``gatesim`` ran
them on the resynthesized and the ECO's netlists (24 of 24). Survivors 99
and 102 remain as in release 2.0. ``make eco2-checks`` passed on the same
layout, as the ECO's record lists.

Releases 1.0, 1.1 and 2.0 unchanged
-----------------------------------

A clone of commit 389ebb0 with ``build/`` a link to an empty folder ran
``make eco1-layout build/route/7_eco.gds`` in 2,359 s. Its routed DEFs equal
the recorded ones byte for byte:

.. list-table::
   :header-rows: 1

   * - release
     - DEF
     - SHA-256
   * - 1.0
     - ``build/route/7_eco.def``
     - ``c597026d429e91ab8b7f7511350ee16d6661c566884035c090df0571f832ccfd``
   * - 1.1
     - ``build/eco1/route/8_eco1.def``
     - ``1997768f9c9a1e71396d607e49a1877a46b422a929a371913a560c753fe4f195``

Release 2.0's routed DEF is rebuilt by the release run below, which starts
from it.

CI rehearsal
------------

A clean clone of commit 4c427ce ran ``bash .ci/run`` with an empty ``HOME``
and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, while the whole
sign-off above ran beside it: 18 of 18 steps passed in 1,033 s. The longest
chain was release 2.1's sign-off lock, design, bench, coverage and mutant
checks (971 s). Commit 389ebb0 then moved the lock loop of the older
releases inside its step, so that the step's time counts it.

Release 2.1 against release 2.0
-------------------------------

The ECO's record ("Before and after") compares every mode and corner, the
hold cells, the drop and the power with release 2.0's record run. Nothing
moved but hold in SHIFT at SS (0.2 ps) and the count's setup path (0.23 ps),
and chain 2 lost its two first stages.

Release run
-----------

A fresh clone of commit 7dbc8d7, with ``build/`` a link to an empty folder,
started ``make -j 4 signoff THREADS=13 SIGNOFF_FLAGS=--release`` at
07:27:43. Its result is not yet recorded here.
