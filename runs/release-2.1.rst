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

The repository was cloned at commit acc623b, which adds this record's
first parts and the README to commit 7dbc8d7's design and rows, into a new
folder beside the project's lock folder, with ``build/`` a link to an empty
folder. One invocation, ``make -j 4 signoff THREADS=13
SIGNOFF_FLAGS=--release``, started at 11:35:43 and ended at 12:26:25
(3,042 s) with status 0. It applied the patches of ECO 1 and ECO 2,
synthesized release 1.1's RTL, built release 2.0's compact layout from
floorplan to its ECO, found ECO 2's rewiring against it, ran ECO 2 on its
routed database, wrote the hand-off views, ran the whole sign-off with
``--release`` (its last check, ``sdc``, ended 2,213 s after the start) and
then ``make eco2-checks``. This machine had been replaced since the record
run, and it is faster: the record run took 7,971 s beside other runs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       15 of 15 items passed, 124 s
   PASS  slack        63 of 63 items passed, 169 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ioc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared the 17 figures with the rows of ``ioc_eco2`` and found
each equal to its recorded value (19 of 19 items with the two list
items): the bench figures (1000, 1000, 929), synthesized cells (47,866),
die, core and cell area (27,948, 26,868 and 8,997.4 um2), the die shape
(1.2491), wire length (627,769 um), power (250.74 mW), setup and hold slack
(+14.011 and +11.443 ps), timed endpoints (78,483), exceptions (43),
excepted endpoints (1,422), the longest bound (14.176 ns) and the period.
Both routed DEFs equal the recorded ones byte for byte:

.. list-table::
   :header-rows: 1

   * - release
     - DEF
     - SHA-256
   * - 2.0
     - ``build/compact/route/7_eco.def``
     - ``edecd22ccf6961ff56b5103d4f87ae573967bdab9527f4e2c745c6611f49a854``
   * - 2.1
     - ``build/eco2/route/8_eco2.def``
     - ``e456f082a94ce41d433e3ebd73b1bb6a9b4b82f742940507156d5a93ba141531``

Every project check after it passed with the figures of the ECO's record:
scan shift through the 16 chains (chain 2 at 382 flops), the switching
simulation (2,593 snoops, 791 RspFwd), the floorplan and scan check (774
spares with every input tied low, none of 109 synchronizer first stages on
a chain), the clock report, macro hold cells (2,395), hold cells by class
(6,582), the stand-alone SDC comparison (0 differences in 42 rows), the
Liberty arcs (0 failures), the four-state check on the patched RTL and on
the routed netlist, and the scan rule's fault, which failed on release
2.0's layout as it must.

An earlier release run of the same commit, from a clone with no lock folder
beside it, also passed (status 0, 09:27:20), with ``lock`` not applicable
and the same DEFs; it is not counted as the release run, because it could
not compare the lock. The release run that the previous machine started
from commit 7dbc8d7 was lost with that machine and has no result.

CI rehearsal on this machine
----------------------------

A clean clone of commit acc623b ran ``bash .ci/run`` with an empty ``HOME``
and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, beside the earlier
release run: 18 of 18 steps passed in 294 s. The longest step was release
2.1's sign-off lock, design, bench, coverage and mutant checks (282 s).
