Mesh-side microarchitecture
===========================

The mesh side of the IOC turns the requests in the inbound crossing buffer into
fabric traffic, keeps the state of every line that it has asked for, merges
partial writes into the lines it owns, answers snoops and builds the read
completions. Everything described here runs on the mesh clock and is reset by
the mesh reset, except the two event counters described under Quiesce and
resets. The port-level behaviour is given by the Flugelhorn-IOC
interface specification, and this guide explains how the RTL produces it.

Units
-----

+-----------------+----------------------------------------------------------------+
| instance        | job                                                            |
+=================+================================================================+
| ``u_req_dec``   | takes headers from the issue port, drops bad requests, splits  |
|                 | reads into lines, reserves outbound slots, marks reads on an   |
|                 | io reset                                                       |
+-----------------+----------------------------------------------------------------+
| ``u_tracker``   | entries, partial-tag match, tag macro, commit queue, owned     |
|                 | lines, writebacks, fabric requests                             |
+-----------------+----------------------------------------------------------------+
| ``u_merge``     | line store (``u_line_lo``, ``u_line_hi``), merge loop, poison  |
|                 | of each line                                                   |
+-----------------+----------------------------------------------------------------+
| ``u_snoop``     | snoop pipeline and parked snoops                               |
+-----------------+----------------------------------------------------------------+
| ``u_fab_rx``    | completion and read data input buffers, switch traffic         |
+-----------------+----------------------------------------------------------------+
| ``u_fab_tx``    | request, response and write data outputs, credit counts        |
+-----------------+----------------------------------------------------------------+
| ``u_cpl_gen``   | valid chunks of each reserved slot, outbound fill and its ep   |
+-----------------+----------------------------------------------------------------+

Every fabric output is driven from a register, and every fabric input is
registered before it is used.

Request path
------------

The inbound buffer is read by two pointers. The issue port gives headers only,
and the commit port gives the data and byte enables of the same slots, in the
same order, later. A slot is freed only when the commit port takes it.

``u_req_dec`` takes a header into a skid register and then into its header
register, so that the take that goes back to the buffer is a register output.
The header is decoded as it is taken. A request of a reserved kind, a read of
length 0 and a read that crosses a 4 KB boundary become a token that only
frees the slot, and the drop is sent to the register file as an error
event (below, "Quiesce and resets"). A write leaves as one line
request. The issue side cannot see the byte enables, so the top level writes
their AND into bit 126 of the buffered header, and this bit selects between
a full-line and a partial write.

A read waits until no earlier write is pending, which means that every write
taken before it has been committed. It is then split into lines, one a cycle.
Each line reserves its outbound slot in request order. Its completion header
(tag, requester id, address of the first valid byte, count and last flag) is
known at that point, so it is written into the slot's header macros as the
slot is reserved, with ep left at 0. The chunks that hold valid bytes are
written into the row of ``u_cpl_gen`` that belongs to the slot, for the
poison check when the data arrives. Slot *s* and slot *s* + 64 share a row, so
a reservation waits while its row is still in use.

The tracker takes line requests through an input register with a skid, so the
ready that goes back to ``u_req_dec`` is a register too. The partial tag of
the request in the input register is matched against every entry in that
cycle, and the match vector is registered with the request in the issue stage.
An entry taken in the issue stage for the same partial tag is added to the
vector on the way.

Issue stage
~~~~~~~~~~~

+------------------------------------------+----------------------------------------+
| match in the issue stage                 | action                                 |
+==========================================+========================================+
| no entry                                 | take the lowest free entry, send RdCur,|
|                                          | RdOwn (partial write) or InvOwn (full  |
|                                          | write), buffer the upper tag           |
+------------------------------------------+----------------------------------------+
| owned line, no write pending, same line  | read: line store read into the slot;   |
|                                          | write: attach to the entry             |
+------------------------------------------+----------------------------------------+
| owned line, no write pending, alias      | start the owner's writeback, wait      |
+------------------------------------------+----------------------------------------+
| partial writes pending (fewer than       | partial write: attach to the entry     |
| three), same line                        |                                        |
+------------------------------------------+----------------------------------------+
| any other state                          | wait                                   |
+------------------------------------------+----------------------------------------+

A hit that may be the same line reads the upper 28 bits from the tag macro
first, which costs two cycles. Read entries never write the tag macro, because
a read or a snoop that meets a read entry waits or answers RspI whatever the
upper bits are. An entry holds up to three uncommitted partial writes, or one
full-line write. A full-line write or a read that meets pending writes waits
in the issue stage until they have committed. Every request that leaves the
issue stage pushes one word into the commit queue: the entry and kind for a
write, a token for a read or a dropped request.

An entry lives 35 mesh cycles for a full-line write and 34 for a read line
against the 32-cycle fabric model, counted from the edge that allocates it to
the edge that frees it. 35 entries therefore carry one line a cycle in one
direction, and a depth of 40 leaves five spare. Owned lines keep their
entries, so with 16 lines owned a depth of 40 leaves 24 entries for traffic.

Tracker entries
---------------

+-----------------+------+--------------------------------------------------------+
| field           | bits | meaning                                                |
+=================+======+========================================================+
| valid           | 1    | the entry is in use                                    |
+-----------------+------+--------------------------------------------------------+
| read            | 1    | RdCur in flight for a read line                        |
+-----------------+------+--------------------------------------------------------+
| state           | 2    | REQUEST, GRANTED, OWNED or EVICT (write entries)       |
+-----------------+------+--------------------------------------------------------+
| need request    | 1    | the line was given up and is asked for again           |
+-----------------+------+--------------------------------------------------------+
| pending         | 2    | uncommitted writes that refer to the entry             |
+-----------------+------+--------------------------------------------------------+
| write full      | 1    | the pending write is a full-line write                 |
+-----------------+------+--------------------------------------------------------+
| parked          | 1    | a snoop waits for the grant                            |
+-----------------+------+--------------------------------------------------------+
| id              | 8    | write id of the grant, or the slot of a read line      |
+-----------------+------+--------------------------------------------------------+
| partial tag     | 12   | line address bits 11 to 0                              |
+-----------------+------+--------------------------------------------------------+

The upper 28 bits of a write entry's line address are in the tag macro
(``u_tracker.u_tag``) at the entry's index, and an owned line is in the line
store at the same index.

+-----------+---------------------------------------------+------------------------------+
| state     | entered when                                | left when                    |
+===========+=============================================+==============================+
| REQUEST   | RdOwn or InvOwn is sent, or the line is     | the grant arrives            |
|           | given up to a snoop while a write is pending|                              |
+-----------+---------------------------------------------+------------------------------+
| GRANTED   | GntE arrives, or RdOwn data is written to   | the write commits (OWNED or  |
|           | the line store ahead of its commit          | freed), or a snoop takes it  |
+-----------+---------------------------------------------+------------------------------+
| OWNED     | a partial write commits                     | writeback, snoop, full-line  |
|           |                                             | write                        |
+-----------+---------------------------------------------+------------------------------+
| EVICT     | the writeback has read the line store       | WbData is sent               |
+-----------+---------------------------------------------+------------------------------+

Commit path
-----------

The commit queue holds 64 words, and its head sits in a register of its own
so that the commit decision starts from flops. The head commits only when the
commit port holds the same slot.

- A token frees its slot at once.
- A full-line write waits for its entry to be GRANTED (or OWNED, when it
  replaces an owned line). It then sends WbData with the data straight from
  the commit port, poison ``{4{ep}}`` and the entry's write id, and frees the
  entry.
- A partial write to a GRANTED or OWNED entry starts a merge, and the slot is
  freed when the merged line is loaded into the write holding register.
- A partial write whose RdOwn data has not arrived waits. When the data comes
  while the write is at the head, the two are merged in one pass and the line
  store takes a single write.

The tracker counts committed write lines in a 16-bit Gray counter for
LINES_IN (``u_tracker.lines_in_gray_count``).

Merge loop
----------

The line store is one 512-bit line per tracker index, in two 64x256 macros
that share their address. Its single port serves, in this order: the snoop
read, the write holding register, and one line read. A line read that has
waited a cycle behind the holding register gets the next cycle
(``read_turn``), because fills can keep the holding register busy at line
rate.

1. The line read is issued (merge, writeback or served read).
2. The macro output is registered. A write held for the same index is newer,
   so it is taken instead.
3. The bytes of the commit port are laid over the line wherever their enable
   is set, the poison rule is applied, and the result is loaded into the write
   holding register.
4. The holding register writes the line when the port is free.

Poison is kept in flops, four bits for each index, and is updated when the
holding register is loaded. A poisoned write poisons every chunk in which it
writes a byte; a clean write clears the chunks that it covers completely.

Only one line read is in flight at a time, so a merge into an owned line takes
about four cycles. Merges are serialized by the commit port, and the next
merge to the same line forwards from the holding register. A partial write
whose fill arrives before the write reaches the head of the commit queue
costs such a merge, and one that is waiting at the head when its fill arrives
costs none.

Line store port
~~~~~~~~~~~~~~~

The holding register takes a merge result or a fill (RdOwn data, merged with
the write at the commit head when that write is for the same line). The line
reads come from the tracker, one at a time, in this order: the merge at the
commit head, then a writeback, then a read served from an owned line. Snoop
reads never wait. At most four snoops are in the IOC, because the snoop
credit returns with the response, so at most four snoop reads come in a row
and the next one comes at least three cycles after the fourth.

+----------------------+----------------------------+------------------------------------------+
| user of the port     | waits for                  | worst wait at the port                   |
+======================+============================+==========================================+
| snoop read (stage 3) | nothing                    | none                                     |
+----------------------+----------------------------+------------------------------------------+
| held write (merge    | snoop reads and a line     | 6 cycles: a line read's turn, four snoop |
| result or fill)      | read's turn                | reads, then a second line read's turn    |
|                      |                            | after a served read or a writeback that  |
|                      |                            | left at once                             |
+----------------------+----------------------------+------------------------------------------+
| fill into the        | the held write leaving, a  | 13 cycles: a held write (6), the cycle   |
| holding register     | merge result being loaded  | in which a merge result is loaded, and   |
|                      |                            | that result as a held write (6)          |
+----------------------+----------------------------+------------------------------------------+
| line read (merge,    | the line read ahead of it, | 5 cycles: one cycle behind the held      |
| writeback or served  | snoop reads, the held      | write and four snoop reads. The line     |
| read)                | write                      | read ahead holds the port until its      |
|                      |                            | merge result is held, its WbData is sent |
|                      |                            | or its served line is passed on          |
+----------------------+----------------------------+------------------------------------------+
| writeback or served  | every merge that is ready  | as long as merges come. A stream of      |
| read, in the tracker | at the commit head         | partial writes to owned lines delays a   |
|                      |                            | writeback by about four cycles a write   |
+----------------------+----------------------------+------------------------------------------+

Once the line read ahead of it is done, a merge's line read therefore waits
at most five cycles at the port, and a writeback's too when no merge is
ready, however many fills arrive. With no snoop in the IOC the wait is at
most one cycle. The testbench checks this through the ports in its ``alias``
run. The RdOwn data of 40 lines follows, cycle by cycle, the data that makes
a 17th line owned, and the line owned longest must have its WbData on
``mesh_wdat`` within 16 mesh cycles of that data. The RTL takes 8 cycles.
Without ``read_turn`` the writeback waits for the last fill and takes 46.

Snoop pipeline
--------------

+-------+-------------------------------------------------------------------+
| stage | work                                                              |
+=======+===================================================================+
| 1     | input register                                                    |
+-------+-------------------------------------------------------------------+
| 2     | partial-tag match across all entries, registered as an index      |
+-------+-------------------------------------------------------------------+
| 3     | tag macro and line store read at that index, entry state and      |
|       | write id compare registered                                       |
+-------+-------------------------------------------------------------------+
| 4     | valid bit, partial-tag and full-tag check, verdict, entry update, |
|       | data capture                                                      |
+-------+-------------------------------------------------------------------+
| 5     | response queued, SnpData in the ``mesh_wdat`` output register     |
+-------+-------------------------------------------------------------------+

SnpData is on ``mesh_wdat`` four mesh cycles after the snoop was taken, and
nothing in the IOC can delay it.

- The snoop read has fixed priority at the line store and the tag macro.
- The index matched in stage 2 or 3 is locked. No merge, commit, grant,
  writeback read or allocation starts on a locked index, so the entry state
  and write id that stage 3 registers are those that the verdict acts on.
- Stage 4 hits only if the entry is still valid and its partial tag flops
  still equal the snoop's, besides the full-tag compare. An entry matched in
  stage 2 may have been freed since.
- A merge that started before the lock finishes. Stage 4 takes its result
  from the merge datapath whenever the merge's line is registered for the
  index, whether the result is loaded into the write holding register in
  that cycle or waits for it behind snoop reads, else from a fill being
  merged for the index, else from the write holding register when that holds
  the index, else from the macro. The poison is taken the same way. The
  tracker marks the line owned when the merge starts, so a snoop that takes
  the line answers with SnpData that holds the merged write.
- Tag writes wait in one tag write buffer, and a read of the tag macro takes
  the buffer's contents when the buffer holds the same index.

A snoop carries the write id of the grant that it recalls. The IOC gives a
line up only to a snoop whose id equals the entry's write id. Any other snoop
recalls a grant that has already been written back, and is answered RspI.

+-----------------------------+----------------+----------------------------------+
| entry at stage 4            | response       | entry afterwards                 |
+=============================+================+==================================+
| none, read, EVICT, freed,   | RspI           | unchanged                        |
| or a tag differs            |                |                                  |
+-----------------------------+----------------+----------------------------------+
| OWNED or GRANTED, other     | RspI           | unchanged                        |
| write id                    |                |                                  |
+-----------------------------+----------------+----------------------------------+
| OWNED, same write id        | RspFwd and     | freed, or REQUEST with need      |
|                             | SnpData        | request when a write is pending  |
+-----------------------------+----------------+----------------------------------+
| GRANTED, same write id      | RspIGiveUp     | REQUEST with need request        |
+-----------------------------+----------------+----------------------------------+
| REQUEST                     | parked         | parked until the grant           |
+-----------------------------+----------------+----------------------------------+

The response carries the snoop's id, so ``mesh_rsp_id`` and the ``mesh_wdat_id``
of SnpData are the write id of the grant that the IOC gives up.

A parked snoop is kept in one of four places in ``u_snoop`` with its id and
index, and never holds up the pipeline. When GntE or RdOwn data arrives for an
entry with a parked snoop, ``u_snoop`` compares the grant's write id with the
parked snoop's id in the same cycle.

+------------------+------------------------------------+--------------------------+
| grant            | entry                              | parked snoop answered    |
+==================+====================================+==========================+
| RdOwn data with  | the write is merged into the data, | RspFwd and SnpData       |
| the snoop's id,  | which goes to the snoop, and       |                          |
| write at the     | committed; freed, or REQUEST with  |                          |
| commit head      | need request when a write is       |                          |
|                  | pending                            |                          |
+------------------+------------------------------------+--------------------------+
| GntE with the    | WbData leaves with the grant and   | RspI                     |
| snoop's id,      | the entry is freed                 |                          |
| write at the     |                                    |                          |
| commit head      |                                    |                          |
+------------------+------------------------------------+--------------------------+
| GntE as above,   | the write's data goes to the snoop | RspFwd and SnpData       |
| WbData cannot    | and the write is committed         |                          |
| leave            |                                    |                          |
+------------------+------------------------------------+--------------------------+
| the snoop's id,  | gives the grant up (RdOwn data is  | RspIGiveUp               |
| a later write    | dropped without the fill port),    |                          |
|                  | REQUEST with need request          |                          |
+------------------+------------------------------------+--------------------------+
| another write id | takes the grant as usual (GRANTED, | RspI                     |
|                  | or OWNED when the fill merges)     |                          |
+------------------+------------------------------------+--------------------------+

A parked snoop that takes its grant's data does so at its verdict in stage
three, or from its place in the first cycle in which stage three is empty.
No other parked snoop goes round again while it waits, and every snoop in
the pipeline holds one of the four snoop credits, so it waits at most three
cycles and its SnpData leaves within six cycles of the grant. Every other
parked snoop goes round stages three and four again once its grant has been
taken and is answered from the state that the grant has left. The entry of
such a snoop starts no merge and no writeback until the verdict. The
response of a parked snoop is queued in a cycle in which stage 4 has
none. An entry that needs a request reads its upper tag from the macro and
sends RdOwn or InvOwn ahead of any new allocation.

Fabric channels
---------------

+----------+-----------+-------+------------------------------------------------+
| channel  | direction | depth | handling                                       |
+==========+===========+=======+================================================+
| req      | out       | 16    | sent from a register while the count is above 0|
+----------+-----------+-------+------------------------------------------------+
| rsp      | out       | 8     | sent with its SnpData when nothing is queued,  |
|          |           |       | else from a four-deep queue; the snoop credit  |
|          |           |       | returns when the response is sent              |
+----------+-----------+-------+------------------------------------------------+
| wdat     | out       | 16    | snoop data always takes the register; WbData   |
|          |           |       | only while more than four credits remain, the  |
|          |           |       | owned-line writeback before the commit one     |
+----------+-----------+-------+------------------------------------------------+
| cmp      | in        | 4     | four-deep buffer, credit when the head is taken|
+----------+-----------+-------+------------------------------------------------+
| rdat     | in        | 4     | four-deep buffer, credit when the head is      |
|          |           |       | taken; the read flag and slot of the entry are |
|          |           |       | looked up as the data arrives                  |
+----------+-----------+-------+------------------------------------------------+

The input buffers hold as many messages as the mesh stop has credits, because
a grant for a locked entry, a fill behind a busy holding register and a read
fill behind a served read all wait at the head.

Read completions
----------------

Read data for a read entry goes through ``u_cpl_gen`` into its reserved slot
and frees the entry. A read served from an owned line goes the same way and
takes the fill port first. The fill writes the data macros directly. Its ep
bit is set when a chunk that holds a valid byte of the slot is poisoned, and
it is kept in a flag of the slot (``u_ob_xbuf.poisoned``), because the header
was written at reservation. The io side reads the flag of the slot that it
reads, in the same way as the drop flag, and ORs it into header bit 0. The
outbound buffer passes only the filled head to io, so completions leave in
request order whatever order the fabric answers in.

The ep and drop flags are mesh flops that the io side reads without a
synchronizer. A flag is written before its slot's pointer crosses to io and
stays unchanged until the slot is reserved or filled again, so the read is
bounded only by the crossing delay (``u_ob_xbuf.poisoned`` to
``u_ob_xbuf.read_poisoned``, and ``u_ob_xbuf.drop`` to
``u_ob_xbuf.read_drop``). Both candidates, the slot at the read pointer and
the next one, are read ahead, so the late ``io_out_ready`` only selects.

Owned lines
-----------

Owned lines are kept in a list in the order in which they became owned, with
an idle age for each. A removed line leaves a hole that is squeezed out one a
cycle, so the head is the line owned longest whenever it is valid. The age
steps every 32 mesh cycles, is cleared when a merge starts and again when a
write commits into the line, and the line is taken at age 17. Its WbData
then leaves 519 to 550 cycles after the last commit, and within 607 with
19 writebacks ahead of it. A writeback is chosen in this order and
registered before it starts: the alias that the issue stage waits for, the
oldest listed line with no write pending when more than 16 lines are owned
or QUIESCE is set, then the first idle line. It starts only on an OWNED
entry with no write pending and no snoop. The list has room for 20 lines,
and the commit of a first partial write into a new line waits while it is
full. A full list in which every line has a write pending has its head
written back all the same, and the head's writes ask for ownership again, so
that a commit waiting for room never waits on a write behind it.

Quiesce and resets
------------------

``mesh_idle`` is registered and is 1 when nothing is held in ``u_req_dec``,
the tracker has no entry, no word in the commit queue and no buffered tag
write, the line store is idle, the snoop pipeline and its parked places are
empty, both input buffers are empty, every credit count is at its depth, no
fabric output is valid, the inbound buffer has nothing left for the mesh side
and the outbound buffer is empty as its writer sees it. QUIESCE, synchronized
into the mesh clock, writes back every owned line.

After an io reset, or after the buffers' io sides leave a mesh reset, the io
side raises ``hs_req``. ``u_req_dec`` synchronizes it, waits four cycles so
that the inbound write pointer has crossed, and then marks in one cycle, in
which nothing is taken or reserved:

- ``mark_drop`` flags every reserved slot that has not yet passed to io;
- the read in the header register or its skid is dropped, and a read being
  split stops (its remaining lines are never reserved);
- the number of written but unissued slots is loaded into a drop count, and
  that many of the next headers are taken as dropped, which turns reads into
  tokens and leaves writes as they are.

``hs_ack`` rises in the next cycle and falls when ``hs_req`` has fallen. A
switch pending in the register domain is synchronized, and any fabric input
valid or credit while it is 1 is an event for ERROR.SWITCH_TRAFFIC.

Each error event (a drop in ``u_req_dec``, switch traffic in ``u_fab_rx``,
and the entry into a mesh or io reset in the top level) is sent to the
register file as one change of a toggle (``bad_request_toggle``,
``switch_traffic_toggle``, ``mesh_reset_toggle``, ``io_reset_toggle``). The
register file returns the level that it has seen (``u_regs.*_seen``) through
a two-flop synchronizer, and the toggle changes again only when that level
has come back. Events in between are held in one pending flop and sent as
the next change. The senders are reset at power-on only, so a mesh reset
neither sends a false event nor loses one in flight, and a reset sender
runs through the reset that it reports. The entry into a reset is taken on
the domain's own clock, so a pulse of any width is seen. The register file
takes a reset as quiesced when QUIESCED was 1 one or two reg cycles earlier.

At a mesh reset each side of a crossing buffer stays in reset until the
other side has cleared its pointers (``u_mesh_mark``, ``u_buf_mark``), so the
unreset Gray chains never carry a pointer from before the reset.

The LINES_IN count (``u_tracker.lines_in_gray_count``) and the SNOOPS count of
responses sent (``u_fab_tx.snoop_gray_count``) are cleared only at power-on,
when all three reset ports are low. That condition enters the mesh clock
through its own reset synchronizer (``u_count_rst``). A mesh reset alone
therefore loses no count on its way to the register file, which reads the
counters as Gray-coded differences.

Registers
---------

Register counts from synthesis at a depth of 64:

+---------------+-----------+---------------------------------------------------+
| unit          | registers | largest parts                                     |
+===============+===========+===================================================+
| ``u_tracker`` | 3,069     | 64 entries, 64-word commit queue, owned list      |
+---------------+-----------+---------------------------------------------------+
| ``u_fab_rx``  | 2,223     | four read data words                              |
+---------------+-----------+---------------------------------------------------+
| ``u_merge``   | 1,334     | registered line, write holding register, poison   |
+---------------+-----------+---------------------------------------------------+
| ``u_snoop``   | 757       | stage 4 data                                      |
+---------------+-----------+---------------------------------------------------+
| ``u_fab_tx``  | 682       | write data output                                 |
+---------------+-----------+---------------------------------------------------+
| ``u_req_dec`` | 347       | header, skid, split state                         |
+---------------+-----------+---------------------------------------------------+
| ``u_cpl_gen`` | 320       | 64 rows of four valid chunks, busy flags          |
+---------------+-----------+---------------------------------------------------+

The wide data registers (line store output, write holding register, stage 4
data, write data output and read data buffer) are loaded through
``clock_gate`` instances with ``scan_en`` on the test enable. A read data
buffer word takes its reset value through the shared input, so it needs no
reset gate of its own.
