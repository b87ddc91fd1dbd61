Design review
=============

The plan was reviewed twice before design work, by reading it against the
requirements. Each finding below was shown with a concrete failing case. The
table keeps the case, its severity, the fix that the specification now
carries, and the test or run that covers it. Test names are the runs of the
testbench (``+test=NAME``); model runs are those of ``make model``.

First review
------------

+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| id  | failing case                       | severity | fix                                  | covered by                   |
+=====+====================================+==========+======================================+==============================+
| R1  | A snoop reads an owned line while  | serious  | Snoops have fixed priority at the    | ``snoop_merge``; pipeline    |
|     | a merge into it is in flight, and  |          | line store and tag macro. Merges,    | model                        |
|     | the merge is then lost.            |          | fills, writeback reads and tag       |                              |
|     |                                    |          | writes wait in holding registers.    |                              |
|     |                                    |          | Stage four takes a merge or fill in  |                              |
|     |                                    |          | flight to the same index. No merge   |                              |
|     |                                    |          | starts on a matched entry.           |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R2  | Under line-rate writes the snoop   | serious  | Credits of ``mesh_rsp`` and four of  | ``snoop_load`` (assertion of |
|     | data waits for a ``mesh_wdat``     |          | ``mesh_wdat`` and the stage-six slot | six cycles or less)          |
|     | credit, and a waiting snoop holds  |          | are kept for snoops. A waiting snoop |                              |
|     | every snoop behind it.             |          | is parked in its tracker entry.      |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R3  | An owned line blocks a later       | serious  | A partial-tag match reads the full   | ``alias``                    |
|     | full-line write or an alias for    |          | tag. The same line merges, is        |                              |
|     | ever, and the inbound buffer fills.|          | overwritten or serves the read. An   |                              |
|     |                                    |          | alias writes the owner back at once. |                              |
|     |                                    |          | Owned lines are capped at 16 and     |                              |
|     |                                    |          | written back after 512 idle cycles.  |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R4  | Allocation takes the tag macro's   | serious  | Snoops first. One tag write buffer,  | ``tag_port``                 |
|     | only port every cycle, so a snoop  |          | checked by every reader. Allocation  |                              |
|     | slips or compares a stale tag.     |          | stalls while it is full.             |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R5  | Posted writes to different lines   | serious  | Every write takes ownership first    | ``write_order``; message     |
|     | become visible out of order.       |          | (InvOwn or RdOwn). Writes commit in  | model                        |
|     |                                    |          | arrival order.                       |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R6  | The lines of a multi-line read     | serious  | Outbound slots are reserved in       | ``read_order``               |
|     | complete out of address order.     |          | request order, and only the filled   |                              |
|     |                                    |          | head crosses to io.                  |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R7  | A partial write to an unowned line | serious  | Issue and commit pointers. Slots are | ``unaligned``                |
|     | stalls everything behind it (470   |          | freed at commit, and the write is    |                              |
|     | lines per 1000 cycles).            |          | merged into the fill in one write.   |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R8  | Both directions at once exceed     | serious  | Throughput is measured one direction | ``workload`` (combined phase)|
|     | ``mesh_req`` and the tracker.      |          | at a time. The combined rate is      |                              |
|     |                                    |          | specified (900 in total).            |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R9  | The mode switch runs with live     | serious  | QUIESCED also needs an idle snoop    | ``mode_switch``; switching   |
|     | mesh channels, and credits drift.  |          | pipeline, full credit counts, idle   | simulation                   |
|     |                                    |          | outputs and writer-side empty        |                              |
|     |                                    |          | buffers. Traffic in the switch window|                              |
|     |                                    |          | is logged.                           |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R10 | Mode SDCs with one mode's clocks   | serious  | Every mode creates all six clocks.   | ``signoff run --early`` in   |
|     | leave the switch flops unclocked.  |          | Case analysis picks each root's      | every mode                   |
|     |                                    |          | source. Select crossings are bounded.|                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R11 | An io reset sets both pointers of  | serious  | A reset of one side never moves the  | ``io_reset``                 |
|     | the inbound buffer to zero, and a  |          | other side's pointers. Accepted      |                              |
|     | fill merges with the wrong line.   |          | writes complete.                     |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R12 | A mesh reset restarts credits and  | serious  | The mesh stop's channel ends reset   | ``mesh_reset``               |
|     | tags under live traffic.           |          | with ``rst_mesh_n``. Both buffers    |                              |
|     |                                    |          | reset, and the controller ports stay |                              |
|     |                                    |          | closed until both sides are out.     |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R13 | The planned switch and tree miss   | serious  | Two-level switch, LVT clock cells,   | insertion and skew script    |
|     | 350 ps of insertion delay.         |          | M5 and M6 wire resistance, a budget  | (every domain and mode)      |
|     |                                    |          | of 20, 75, 200 and 55 ps.            |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R14 | The macros' clock pins on the tree | serious  | Disconnect them before the tree and  | insertion and skew script    |
|     | builder's own tree break 80 ps of  |          | hang each pair on a register-tree    |                              |
|     | skew.                              |          | leaf in its channel.                 |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R15 | Hold buffers on macro inputs are   | minor    | Counted in cells, area and channel   | placement and route records  |
|     | missing from the budgets.          |          | width. Macro pins clocked up to      |                              |
|     |                                    |          | 40 ps early.                         |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R16 | "The read side faces south" can't  | minor    | Mirrored pairs face a shared channel | floorplan check script       |
|     | be built.                          |          | of 14 um.                            |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R17 | A mesh reset alone lets io accept  | minor    | ``io_in_ready`` and ``io_out_valid`` | ``mesh_reset``               |
|     | a beat that is never written.      |          | follow the buffers' combined reset.  |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R18 | QUIESCED reads 1 with a line still | minor    | Each buffer's empty flag is taken    | ``mode_switch``              |
|     | in the outbound buffer.            |          | from its writer's side.              |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| R19 | SLVT share over 35%.               | minor    | LVT first, SLVT on chosen paths,     | SLVT share script            |
|     |                                    |          | measured by script.                  |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+

Second review
-------------

+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| id  | failing case                       | severity | fix                                  | covered by                   |
+=====+====================================+==========+======================================+==============================+
| S1  | A snoop misses while the WbData of | serious  | A home that gets RspI from its       | ``write_order``; message     |
|     | line X is still in the mesh, so a  |          | recorded owner waits for its WbData. | model (home-wait switch)     |
|     | CPU sees the new flag Y with old X.|          | A granted, uncommitted line is given |                              |
|     |                                    |          | up with RspIGiveUp. Channels are     |                              |
|     |                                    |          | unordered in the models and bench.   |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| S2  | InvOwn and WbLine both use         | serious  | Grants carry a write id. WbData goes | ``workload``                 |
|     | ``mesh_req`` and the tag macro, so |          | on ``mesh_wdat`` with that id and no |                              |
|     | inbound throughput is halved.      |          | request or tag access.               |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| S3  | A DMA read overtakes an earlier    | serious  | A read is sent or served only after  | ``write_order``; message     |
|     | posted write.                      |          | every earlier write has committed.   | model                        |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| S4  | After an io reset a completion     | serious  | The io reset is signalled to the     | ``io_reset``                 |
|     | from before the reset answers a    |          | mesh side by a handshake, every      |                              |
|     | new read with the same tag.        |          | earlier read is marked and its       |                              |
|     |                                    |          | completion dropped, and the ports    |                              |
|     |                                    |          | stay closed until then.              |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| S5  | After a register reset the next    | serious  | The switches follow MODE alone. MODE | ``mode_switch``              |
|     | quiesce switches the clocks        |          | is written only while QUIESCED, and  |                              |
|     | without a MODE write.              |          | a register reset loads it from       |                              |
|     |                                    |          | MODE_STATUS.                         |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
| S6  | Asynchronous assertion of a        | serious  | Each reset synchronizer asserts and  | ``io_reset``, four-state     |
|     | synchronous reset reaches a        |          | releases synchronously, through two  | simulation                   |
|     | pointer's flops in different       |          | more plain flops.                    |                              |
|     | cycles.                            |          |                                      |                              |
+-----+------------------------------------+----------+--------------------------------------+------------------------------+
