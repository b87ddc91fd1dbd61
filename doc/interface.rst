Flugelhorn-IOC interface
========================

The IOC connects the PCIe controller of one x16 root port (south edge) to a
mesh stop of the coherent fabric (north edge). It accepts DMA writes and reads
from the controller one 64-byte line at a time, keeps up to ``TRACKER_DEPTH``
lines outstanding on the fabric, merges partial writes into lines that it owns,
answers fabric snoops and returns read data to the controller as completions.
This document gives everything that can be observed at the ports and registers.
The internal design is described in the specification.

All addresses are byte addresses of 46 bits. A line is 64 bytes, so a line
address has 40 bits (address bits 45 to 6). Byte ``i`` of a line is carried on
bits ``8i+7`` to ``8i`` of a 512-bit data bus. A line has four chunks of 16
bytes, and chunk ``c`` holds bytes ``16c`` to ``16c+15``.

Clocks, modes and domains
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - period
     - domain
     - mode
   * - clk_mesh
     - 850 MHz
     - 1176 ps
     - mesh
     - FULL
   * - clk_mesh_half
     - 425 MHz
     - 2352 ps
     - mesh
     - HALF
   * - clk_io_g5
     - 1000 MHz
     - 1000 ps
     - io
     - FULL
   * - clk_io_g4
     - 500 MHz
     - 2000 ps
     - io
     - HALF
   * - clk_reg
     - 100 MHz
     - 10000 ps
     - reg
     - FULL, HALF
   * - tclk
     - 100 MHz
     - 10000 ps
     - all
     - SHIFT

Release 3.0, the 1 GHz speed grade, runs ``clk_mesh`` at 1000 MHz (1000 ps)
and ``clk_mesh_half`` at 500 MHz (2000 ps); every other clock is as in the
table. Cycle counts are the same in every release, so a figure in mesh
cycles holds at either speed.

Each domain has one glitch-free clock switch. The mesh switch selects
``clk_mesh`` in FULL and ``clk_mesh_half`` in HALF, the io switch selects
``clk_io_g5`` in FULL and ``clk_io_g4`` in HALF, and the reg switch always
selects ``clk_reg``. When ``scan_mode`` is 1, every switch selects ``tclk``
(SHIFT). A switch turns its old source off on that source's clock and the new
one on with the new clock, so both sources of a switch must run from the MODE
write until MODE_STATUS matches MODE. At other times the source that a switch
does not select may be stopped. With ``scan_mode`` at 1 from power-up and ``scan_en`` at 0, the IOC
works as in FULL with every domain on ``tclk``, whether or not the mission
clocks keep running, and the power-up reset counts ``tclk`` cycles. MODE is
not written in scan mode. In this document "mesh cycle", "io cycle" and "reg cycle" mean a cycle
of the clock that the domain's switch selects. Every port is sampled and
driven on the rising edge of its domain's clock. The mesh ports belong to the
mesh domain, the ``io_`` ports to the io domain and the ``reg_`` ports to the
reg domain.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - domain
     - meaning
   * - clk_mesh
     - in
     - 1
     -  
     - mesh clock in FULL
   * - clk_mesh_half
     - in
     - 1
     -  
     - mesh clock in HALF
   * - clk_io_g5
     - in
     - 1
     -  
     - io clock in FULL
   * - clk_io_g4
     - in
     - 1
     -  
     - io clock in HALF
   * - clk_reg
     - in
     - 1
     -  
     - register clock
   * - tclk
     - in
     - 1
     -  
     - scan shift clock
   * - rst_mesh_n
     - in
     - 1
     - async
     - mesh reset, active low
   * - rst_io_n
     - in
     - 1
     - async
     - io reset, active low
   * - rst_reg_n
     - in
     - 1
     - async
     - register reset, active low
   * - scan_mode
     - in
     - 1
     - static
     - 1 selects tclk in every domain
   * - scan_en
     - in
     - 1
     - tclk
     - 1 shifts the scan chains
   * - scan_in
     - in
     - 16
     - tclk
     - chain inputs
   * - scan_out
     - out
     - 16
     - tclk
     - chain outputs
   * - io_in_valid
     - in
     - 1
     - io
     - request beat valid
   * - io_in_ready
     - out
     - 1
     - io
     - request beat accepted
   * - io_in_hdr
     - in
     - 128
     - io
     - request header
   * - io_in_data
     - in
     - 512
     - io
     - write data of one line
   * - io_in_be
     - in
     - 64
     - io
     - byte enables of the write
   * - io_out_valid
     - out
     - 1
     - io
     - completion beat valid
   * - io_out_ready
     - in
     - 1
     - io
     - completion beat accepted
   * - io_out_hdr
     - out
     - 128
     - io
     - completion header
   * - io_out_data
     - out
     - 512
     - io
     - read data of one line
   * - mesh_req_valid
     - out
     - 1
     - mesh
     - request valid
   * - mesh_req_opcode
     - out
     - 3
     - mesh
     - RdCur, RdOwn or InvOwn
   * - mesh_req_addr
     - out
     - 40
     - mesh
     - line address
   * - mesh_req_tag
     - out
     - 6
     - mesh
     - tracker entry, 0 to TRACKER_DEPTH - 1
   * - mesh_req_credit
     - in
     - 1
     - mesh
     - one request credit returned
   * - mesh_snp_valid
     - in
     - 1
     - mesh
     - snoop valid
   * - mesh_snp_opcode
     - in
     - 2
     - mesh
     - SnpInv
   * - mesh_snp_addr
     - in
     - 40
     - mesh
     - line address
   * - mesh_snp_id
     - in
     - 8
     - mesh
     - write id of the grant that is recalled
   * - mesh_snp_credit
     - out
     - 1
     - mesh
     - one snoop credit returned
   * - mesh_rsp_valid
     - out
     - 1
     - mesh
     - snoop response valid
   * - mesh_rsp_opcode
     - out
     - 2
     - mesh
     - RspI, RspFwd or RspIGiveUp
   * - mesh_rsp_id
     - out
     - 8
     - mesh
     - write id of the snoop
   * - mesh_rsp_credit
     - in
     - 1
     - mesh
     - one response credit returned
   * - mesh_cmp_valid
     - in
     - 1
     - mesh
     - completion valid
   * - mesh_cmp_opcode
     - in
     - 2
     - mesh
     - GntE
   * - mesh_cmp_tag
     - in
     - 6
     - mesh
     - tracker entry of the request
   * - mesh_cmp_id
     - in
     - 8
     - mesh
     - write id chosen by the home
   * - mesh_cmp_credit
     - out
     - 1
     - mesh
     - one completion credit returned
   * - mesh_wdat_valid
     - out
     - 1
     - mesh
     - write data valid
   * - mesh_wdat_opcode
     - out
     - 2
     - mesh
     - WbData or SnpData
   * - mesh_wdat_data
     - out
     - 512
     - mesh
     - line data
   * - mesh_wdat_poison
     - out
     - 4
     - mesh
     - poison of each chunk
   * - mesh_wdat_id
     - out
     - 8
     - mesh
     - write id of the grant
   * - mesh_wdat_credit
     - in
     - 1
     - mesh
     - one write data credit returned
   * - mesh_rdat_valid
     - in
     - 1
     - mesh
     - read data valid
   * - mesh_rdat_data
     - in
     - 512
     - mesh
     - line data
   * - mesh_rdat_poison
     - in
     - 4
     - mesh
     - poison of each chunk
   * - mesh_rdat_tag
     - in
     - 6
     - mesh
     - tracker entry of the request
   * - mesh_rdat_id
     - in
     - 8
     - mesh
     - write id (RdOwn), zero for RdCur
   * - mesh_rdat_credit
     - out
     - 1
     - mesh
     - one read data credit returned
   * - reg_req
     - in
     - 1
     - reg
     - access request
   * - reg_wr
     - in
     - 1
     - reg
     - 1 for a write
   * - reg_addr
     - in
     - 8
     - reg
     - byte address of the register
   * - reg_wdata
     - in
     - 32
     - reg
     - write data
   * - reg_ack
     - out
     - 1
     - reg
     - access done
   * - reg_rdata
     - out
     - 32
     - reg
     - read data, valid with reg_ack

Controller interface
--------------------

Both directions use valid and ready. A beat is transferred in an io cycle in
which valid and ready are both 1. A valid beat must stay unchanged until it is
transferred. ``io_in_ready`` may depend on nothing but the IOC's own state,
and ``io_out_valid`` never waits for ``io_out_ready``. The one exception is a
reset: a beat held on ``io_out`` is withdrawn without a transfer in the io
cycle in which an io or mesh reset reaches the io side. It is never sent
again and is not counted in LINES_OUT or POISONED.

Request header
~~~~~~~~~~~~~~

Each inbound beat is one request. A write carries one line or part of one
line. A read carries no data and can cover up to 4096 bytes.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - kind
     - 0 posted write (MWr), 1 read (MRd), 2 and 3 reserved
   * - 2
     - ep
     - the write data is poisoned (writes only, ignored in a read)
   * - 12:3
     - tag
     - PCIe tag, returned in the completion
   * - 28:13
     - rid
     - requester id, returned in the completion
   * - 74:29
     - address
     - byte address
   * - 87:75
     - length
     - read length in bytes, 1 to 4096 (reads only)
   * - 127:88
     -  
     - reserved, must be zero

A write updates the bytes of line ``address[45:6]`` whose ``io_in_be`` bit is
set with the matching bytes of ``io_in_data``. Address bits 5 to 0 of a write
are ignored. A write whose byte enables are all set is a full-line write, and
every other write, including one with no byte enable set, is a partial write.
A partial write with no byte enable changes nothing, but it still takes its
place in the order of writes.

A read returns the bytes from ``address`` to ``address + length - 1``. It
must not cross a 4 KB boundary. A request of a reserved kind, a read of
length 0 and a read that crosses a 4 KB boundary are dropped without a
completion, and ERROR.BAD_REQUEST is set. The data and byte enables of a read
beat are ignored.

Completion header
~~~~~~~~~~~~~~~~~

A read is answered by one completion beat for each line that it touches, in
address order. The last beat has ``last`` set.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ep
     - a chunk holding a valid byte of this beat is poisoned
   * - 10:1
     - tag
     - tag of the read
   * - 26:11
     - rid
     - requester id of the read
   * - 72:27
     - address
     - byte address of the first valid byte of this beat
   * - 78:73
     - count
     - number of valid bytes in this beat, minus one
   * - 79
     - last
     - last beat of the read
   * - 127:80
     -  
     - zero

``io_out_data`` carries the whole line that holds the beat's valid bytes,
each byte at its own position in the line. Bytes outside the valid range are
the line's current contents too, but the controller must not use them.

Ordering
~~~~~~~~

- Writes become visible to the fabric in the order in which they were
  accepted. A CPU that observes a write therefore observes every earlier write
  too (PCIe posted-write order).
- A read is sent to the fabric, or served from an owned line, only after every
  earlier write has become visible. A read therefore returns the data of every
  earlier write, and a read never passes a write.
- Completions leave in the order in which their reads were accepted, and the
  beats of one read leave in address order.
- A later write never changes the data returned for an earlier read.

Poison
~~~~~~

Poison is kept for each chunk of each line. A write with ``ep`` set poisons
every chunk in which it writes at least one byte. A write with ``ep`` clear
clears the poison of every chunk whose 16 bytes it writes completely, and
leaves the poison of a chunk that it writes partly unchanged. A full-line write
therefore leaves with poison ``{4{ep}}``. Data from the fabric brings its own
four poison bits, and a partial write merged into it applies the rule above to
them. A completion beat has ``ep`` set when any chunk that holds one of its
valid bytes is poisoned.

Fabric interface
----------------

The fabric side has six channels. Every channel carries at most one message a
mesh cycle, in the cycle in which its ``valid`` is 1. There is no ready: each
channel is flow controlled by credits. The snoop and completion channels
each carry one message kind, SnpInv and GntE, so the IOC does not decode
``mesh_snp_opcode`` or ``mesh_cmp_opcode``.

Credits
~~~~~~~

For the three output channels (``mesh_req``, ``mesh_rsp``, ``mesh_wdat``) the
IOC keeps a credit count. The count starts at the channel's depth after a mesh
reset, every message sent takes one credit, and every mesh cycle in which
``*_credit`` is 1 returns one. The IOC never sends without a credit.

For the three input channels (``mesh_snp``, ``mesh_cmp``, ``mesh_rdat``) the
mesh stop keeps the count. It starts at the channel's depth after a mesh
reset, and the IOC returns one credit for each message that it has taken out
of its input buffer, by driving ``*_credit`` to 1 for one mesh cycle. The
mesh stop may send in the mesh cycle after the one in which it sees the
credit. A message that arrives without a credit is lost and is an
integration error.

.. list-table::
   :header-rows: 1

   * - channel
     - direction
     - depth
     - note
   * - req
     - out
     - 16
     -  
   * - rsp
     - out
     - 8
     - used by snoop responses only
   * - wdat
     - out
     - 16
     - 4 credits are kept for snoop data
   * - snp
     - in
     - 4
     - a credit returns when the snoop is answered
   * - cmp
     - in
     - 4
     -  
   * - rdat
     - in
     - 4
     -  

Because a snoop credit returns only when its response has been sent, at most
four snoops are in the IOC at a time. WbData is sent only while more than four
``wdat`` credits remain, so a snoop's data never waits for a credit.

Messages
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - channel
     - opcode
     - name
     - meaning
   * - req
     - 1
     - RdCur
     - read the current copy of a line, without ownership
   * - req
     - 2
     - RdOwn
     - read a line and take ownership
   * - req
     - 3
     - InvOwn
     - take ownership of a line without its data
   * - snp
     - 1
     - SnpInv
     - give up the line, with its data if modified
   * - rsp
     - 1
     - RspI
     - the IOC holds no copy of the line
   * - rsp
     - 2
     - RspFwd
     - the IOC gives up a modified line, SnpData follows
   * - rsp
     - 3
     - RspIGiveUp
     - the IOC gives up a line that it was granted but has not written, and sends no WbData for it
   * - cmp
     - 1
     - GntE
     - an InvOwn is granted, with a write id
   * - wdat
     - 1
     - WbData
     - writeback of an owned line, with its write id
   * - wdat
     - 2
     - SnpData
     - data of a line given up by RspFwd, with its write id
   * - rdat
     -  
     -  
     - data for RdCur (id 0) or RdOwn (id = write id); an RdOwn's data is its grant

Every request gets exactly one answer, addressed by ``tag``: RdCur and RdOwn
one ``mesh_rdat`` message, InvOwn one GntE. Answers may come in any order. A
tag is not reused before its answer has arrived. Every grant (GntE, or the
data of RdOwn) carries a write id chosen by the home. The IOC ends every grant
in exactly one of three ways: WbData with that write id, RspFwd with SnpData
to a snoop of the line, or RspIGiveUp to a snoop of the line. A writeback
carries no address, because the home knows the line from the write id.

The IOC uses the messages as follows.

- A full-line write sends InvOwn when it is issued. When it has its grant and
  every earlier write has become visible, it sends WbData with the write's data
  and poison, and its tracker entry is freed.
- A partial write to a line that the IOC does not own sends RdOwn. When the
  data has arrived and every earlier write has become visible, the write is
  merged into the data, and the IOC keeps the line owned and modified.
- A partial write to an owned line is merged into it. A full-line write to an
  owned line replaces it and sends WbData with the line's write id.
- A read sends RdCur for each line that it touches and no owned line holds.
  A line that the IOC owns is read from its own copy.
- An owned line is written back by WbData when a request to another line with
  the same low 12 line-address bits needs its tracker entry, when more than 16
  lines are owned (the line owned longest that has no write pending is
  written back; when every owned line has a write pending, the line owned
  longest is written back, and its pending writes ask for ownership again),
  when it has not been written for 512 mesh cycles (it leaves within 640), or
  during a quiesce.

Snoops
~~~~~~

A snoop names its line and the write id of the grant that it recalls. The
response carries the same id. The IOC compares the id with the write id of
the grant that it holds for the line.

.. list-table::
   :header-rows: 1

   * - state of the snooped line in the IOC
     - response
   * - no entry, a RdCur in flight, or a grant with another write id
     - RspI
   * - owned and modified (merged partial writes), same write id
     - RspFwd, then SnpData with the merged data and poison
   * - granted, write not yet visible, same write id
     - RspIGiveUp; the write asks for ownership again
   * - ownership requested, grant not yet arrived
     - held until the grant arrives, then answered as in the next table

A held snoop is answered when its grant arrives, as follows. The oldest
write that has not become visible uses its grant before the snoop takes
the line. A write therefore loses at most one grant once every earlier write
is visible, provided that the IOC holds more than four ``wdat`` credits when a
full-line write's grant arrives.

.. list-table::
   :header-rows: 1

   * - grant that arrives
     - the write
     - response
   * - the snoop's write id, for the oldest write that has not become visible, RdOwn data
     - merged into the data, which the snoop takes, and visible
     - RspFwd, then SnpData with the merged data and poison
   * - the snoop's write id, for the oldest write that has not become visible, GntE
     - sends WbData with the grant, and the snoop finds no entry; if WbData cannot leave at once, the snoop takes the write's data
     - RspI, or RspFwd and SnpData
   * - the snoop's write id, for a later write
     - given up, and asks for ownership again
     - RspIGiveUp
   * - another write id
     - takes the grant as usual
     - RspI

A snoop that hits an owned line has its SnpData valid on ``mesh_wdat`` at
most six mesh cycles after the cycle in which the snoop was valid on
``mesh_snp``, whatever other traffic is waiting. For a held snoop that takes
its grant's line, the six cycles count from the cycle in which the grant was
valid on ``mesh_cmp`` or ``mesh_rdat``. A snoop that
has to wait for a grant is held in the tracker entry and never delays another
snoop. RspFwd and its SnpData carry the same write id. Because the channels are
unordered, SnpData may leave before or after its RspFwd. A
snoop that takes an owned line also cancels a writeback of it that has not
started, and a partial write to it that has not started asks for ownership
again. The snoop frees the line's tracker entry as it takes the line, so a
request to an alias line or a RdCur of the same line may be sent before the
RspFwd and SnpData leave.

RspI and RspIGiveUp are valid on ``mesh_rsp`` at most 16 mesh cycles after
the cycle in which the snoop was valid on ``mesh_snp``. For a snoop that is
held for a grant, the 16 cycles count from the cycle in which that grant
arrived (GntE on ``mesh_cmp`` or the RdOwn data on ``mesh_rdat``). Every mesh
cycle in which the IOC has no ``rsp`` credit adds one cycle to the bound.

A snoop can meet a line whose writeback has started. The IOC then still holds
the grant and answers RspI, and the WbData is valid on ``mesh_wdat`` at most
16 mesh cycles after the RspI, provided that more than four ``wdat`` credits
remain. With four or fewer, the WbData waits for credits and no bound is
given.

Rules for the mesh stop and the home
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These rules are part of the integration and the fabric model of the testbench
follows them.

- The six channels are unordered with respect to each other. Each channel
  keeps its own order.
- The home snoops the IOC only for a line that it has granted to the IOC and
  whose grant has not ended, even when the IOC itself is requesting the line
  again. The snoop's id is that grant's write id.
- The home sends no snoop for a line while a response to an earlier snoop of
  the line is outstanding, and it keeps a write id out of use until its grant
  has ended and every response to a snoop for it has arrived.
- A home that gets RspI from the agent that it records as owner must wait for
  that owner's WbData (by write id) before it answers anyone else for the line,
  because the WbData may still be in the mesh.
- A grant ends with its WbData, its RspFwd and SnpData, or its RspIGiveUp. A
  recall ends as soon as the grant's WbData arrives, and the home then drops
  the snoop response that comes later.
- The home serves the requests for one line in the order in which they
  arrive, and resolves an outstanding grant of the line before it serves a
  later request for it, the IOC's own requests included.
- The mesh stop's ends of the six channels are reset with ``rst_mesh_n``.
- Between a MODE write and the moment MODE_STATUS matches MODE, the mesh stop
  sends no snoop, completion, data or credit.

Register port
-------------

An access starts when ``reg_req`` is 1, with ``reg_wr``, ``reg_addr`` and
``reg_wdata`` stable. The IOC drives ``reg_ack`` to 1 for one reg cycle, one
or more cycles later, and ``reg_rdata`` is valid in that cycle. An access ends
in the cycle in which ``reg_req`` and ``reg_ack`` are both 1. ``reg_req`` may
stay at 1 to start the next access at once. Every access is acknowledged,
and a request held on ``reg_req`` through a register reset is acknowledged
after the reset ends.
Reads of unmapped addresses return zero and writes to them are ignored.
A write takes effect at the clock edge at which ``reg_ack`` rises, and a read
returns the values that the registers hold just before that edge.
Address bits 1 and 0 are ignored, and so are the bits of ``reg_wdata`` above a
register's fields.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - CTRL
     - rw
     - bit 0 QUIESCE
   * - 0x04
     - MODE
     - rw
     - bit 0 requested mode (0 FULL, 1 HALF)
   * - 0x08
     - STATUS
     - ro
     - bit 0 QUIESCED, bit 1 mesh switch on its HALF source, bit 2 io switch on its HALF source
   * - 0x0C
     - ERROR
     - rw1c
     - sticky error log, see below
   * - 0x10
     - LINES_IN
     - ro
     - write lines made visible
   * - 0x14
     - LINES_OUT
     - ro
     - read completion beats sent
   * - 0x18
     - SNOOPS
     - ro
     - snoops answered
   * - 0x1C
     - PARAM
     - ro
     - bits 6:0 TRACKER_DEPTH
   * - 0x20
     - POISONED
     - ro
     - poisoned completion beats sent

MODE_STATUS is STATUS bits 2 and 1. It matches MODE when both bits equal
MODE bit 0. The counters are 32 bits wide, count from zero after a register
reset and wrap. A read of LINES_IN or SNOOPS includes every event that
happened at least eight reg cycles before ``reg_ack`` rises. An ERROR bit that
an io or mesh event sets reads 1 at most ten reg cycles after the event
(twelve in SHIFT), also when the bit was cleared while the event was on its
way. Every event is logged, however close it follows another. LINES_IN counts
every write line made visible, a write with no byte enable included.
POISONED counts the completion beats that leave with ``ep`` set, each in the
io cycle in which ``io_out_valid`` and ``io_out_ready`` are both 1. A read of
POISONED includes every such beat that left at least six reg cycles before
``reg_ack`` rises, and no beat that left after that edge. Note that QUIESCED
does not mean that the controller has taken every completion, so compare
POISONED with a count of your own once ``io_out_valid`` has been 0 for six
reg cycles.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - SWITCH_TRAFFIC
     - a snoop, completion, data or credit arrives from the mesh stop between a MODE write and MODE_STATUS match, in a cycle in which the mesh clock runs (a message sent while the switch has stopped the clock is lost and may go unlogged)
   * - 1
     - MODE_IGNORED
     - MODE is written while QUIESCED is 0
   * - 2
     - BAD_REQUEST
     - a request is dropped (reserved kind, bad length)
   * - 3
     - MESH_RESET
     - ``rst_mesh_n`` was asserted while QUIESCED was 0, however short the pulse
   * - 4
     - IO_RESET
     - ``rst_io_n`` was asserted while QUIESCED was 0, however short the pulse
   * - 5
     - POISON_SENT
     - a completion beat leaves with ``ep`` set; the bit is set in the reg cycle in which POISONED first counts the beat

Quiesce and mode change
-----------------------

Software changes the mode as follows.

1. Write CTRL.QUIESCE = 1. The IOC holds ``io_in_ready`` at 0, completes
   every outstanding fabric request, writes back every owned line and drains
   both crossing buffers. Completions keep leaving on ``io_out`` and snoops are
   answered throughout.
2. Poll STATUS until QUIESCED is 1. QUIESCED is 1 only while CTRL.QUIESCE is
   1 and, in addition, the snoop pipeline is idle, every credit count is back
   at its depth, no mesh output is valid and each crossing buffer is empty as
   seen by its writer. When QUIESCED is 1, at most one completion beat may
   still wait on ``io_out``.
3. Write MODE. The write is taken only while QUIESCED is 1. Otherwise it is
   ignored and ERROR.MODE_IGNORED is set. The switches start to change source
   at once. The mesh clock stops for several cycles of the mesh stop while the
   mesh switch changes source.
4. Poll STATUS until MODE_STATUS matches MODE. The io clock changes source in
   this time, so between the MODE write and the MODE_STATUS match the
   controller holds ``io_in_valid`` and ``io_out_ready`` at 0, as the mesh
   stop holds its channels silent.
5. Write CTRL.QUIESCE = 0.

The clock switches take their select from the MODE register and nothing else.
A mode change therefore needs a MODE write made while QUIESCED is 1, and a
register reset alone never moves a switch.

Resets
------

The three resets are asynchronous, active low and independent. Inside, each
is synchronized to its domain in both directions. The domain enters reset at
the second edge of its clock after the port falls, even when the pulse is
shorter than one clock cycle, because the reset synchronizer clears its first
two flops at once. The io and register domains leave reset at the fourth
edge after the port rises. The mesh domain and the io side of the crossing
buffers each wait, in addition, until the other has cleared its buffer
pointers after ``rst_mesh_n`` rose, so the mesh domain leaves reset at the
earliest at the fourth mesh edge and at the latest four io cycles and five
mesh cycles after the port rises. A domain in reset takes nothing at its
ports, and its outputs read as follows, with edges counted on the clock of
the port's domain.

.. list-table::
   :header-rows: 1

   * - outputs
     - reset
     - 0 from
     - 0 at least until
   * - ``io_in_ready``, ``io_out_valid``
     - ``rst_io_n``
     - the second edge after the port falls
     - the fourth edge after the port rises
   * - ``reg_ack``
     - ``rst_reg_n``
     - the third edge after the port falls
     - the fourth edge after the port rises
   * - every ``mesh_*_credit`` output and every ``mesh_*_valid`` output
     - ``rst_mesh_n``
     - the third edge after the port falls
     - the fourth edge after the port rises

The clock switches keep running through every reset. After power-up all three
resets must be asserted together for at least 8 cycles of each selected clock,
and the switches then select FULL. After a mesh reset every mesh output reads
0 until its channel sends its first message.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - rst_io_n
     - Writes already accepted are completed with their own data. Reads accepted before the reset, whether waiting or in flight, get no completion, and completions queued for the controller are dropped. A read that had started to issue before the reset may still send its RdCur, and its data is dropped. ``io_in_ready`` and ``io_out_valid`` stay 0 until the mesh side has marked those reads and the io side has dropped the completions queued for them. With N beats queued and no read still in flight on the fabric, they reopen at most N + 64 io cycles after the reset ends. ERROR.IO_RESET is set if the IOC was not quiesced.
   * - rst_mesh_n
     - The tracker, the owned lines, the credit counts and both crossing buffers are cleared. Accepted writes and reads that had not completed are lost. The mesh stop's channel ends are reset with it, messages sent by either side from the cycle in which the port falls are lost, and the home takes every grant held by the IOC as given up without data. ``io_in_ready`` and ``io_out_valid`` stay 0 until both the mesh domain and the buffers' io sides are out of reset. ERROR.MESH_RESET is set if the IOC was not quiesced.
   * - rst_reg_n
     - CTRL, ERROR and the counters are cleared. MODE keeps its value, so no switch moves.

When ``rst_io_n`` and ``rst_mesh_n`` overlap, each has the outcome
of its own row: accepted reads that had not completed get no completion,
accepted writes that had not become visible are lost, and ERROR.IO_RESET and
ERROR.MESH_RESET are set if the IOC was not quiesced. ``io_in_ready`` and
``io_out_valid`` stay 0 until both resets have ended and the io side has
dropped the completions of the marked reads. No cycle bound is given for
this case. When all three resets are asserted together, the IOC takes a
power-on reset: the clock switches select FULL, and MODE and STATUS bits 2
and 1 read 0 afterwards.

``rst_reg_n`` must not be asserted between a MODE write and the moment
MODE_STATUS matches MODE. If it is, the switches still complete the change,
because MODE is kept, but CTRL.QUIESCE is cleared while they move.

A request accepted in the first io cycle after an io reset ends, and a register
access in the first reg cycle after a register reset ends, are served
normally.

LINES_OUT, ERROR.POISON_SENT and POISONED are cleared by a register reset
alone. A read of any of them in the first reg cycle after a register reset
ends returns 0. A beat that leaves more than five reg cycles before
``rst_reg_n`` rises is not counted, one that leaves more than five reg
cycles after it rises is counted, and one in between may or may not be
counted. An io reset or a mesh reset alone leaves all three unchanged, and
so do the two together while ``rst_reg_n`` stays high, whichever falls or
rises first and with one inside the other. The beats that such a reset
withdraws or drops never leave, so they are not counted, and every beat
that left before the reset is counted. A read in the first reg cycle after
an io or mesh reset ends returns the values from before the reset, apart
from beats that left less than six reg cycles before the read, as above.

While all three resets are asserted together, the io side's counts of sent
and poisoned beats are cleared as well. LINES_OUT and POISONED then read 0
after the register reset ends, provided that the three resets are asserted
together for at least eight reg cycles, as at power-on. A shorter overlap of
all three may leave up to 96 in either counter.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two writes to one line
     - visible in arrival order; the line ends with the later one's bytes
   * - write, then a read of the same line
     - the read returns the written bytes
   * - read, then a write of the same line
     - the read returns the bytes from before the write
   * - two reads of one line
     - both return the current data; the second waits at the issue pointer while the first's RdCur is in flight
   * - request to a line whose low 12 line-address bits match an entry for another line (alias)
     - the owner's line is written back, or taken by a snoop, first, and the request may leave before that snoop's RspFwd and SnpData
   * - snoop against a merge in flight to that line
     - the snoop's SnpData holds the merge
   * - snoop against a granted, uncommitted write
     - RspIGiveUp; the write asks again and becomes visible after the snoop
   * - snoop after the WbData of the line has left
     - RspI; the home waits for the WbData
   * - snoop with the id of an earlier grant, while a newer request or grant for the line is held
     - RspI; the home has already ended that recall by the earlier WbData
   * - read of an owned line
     - served from the owned copy, with its poison
   * - full-line write to an owned line
     - WbData with the owned line's write id; the line is no longer owned
   * - mode change
     - only under quiesce, as above
   * - ERROR write that clears a bit at the edge at which an event sets it
     - the bit stays 1
   * - each reset alone
     - as in Resets

Throughput
----------

With the fabric model answering every request 32 mesh cycles after it was
sent, returning credits in the next cycle, and the controller always ready,
the IOC moves one line per mesh cycle in FULL in one direction at a time:
1000 lines per 1000 mesh cycles of full-line writes (counted as WbData on
``mesh_wdat``) and 1000 lines per 1000 mesh cycles of line reads (counted as
data on ``mesh_rdat``). With both directions at once the two share
``mesh_req`` and the tracker, and each change from writes to reads waits
for the earlier writes to become visible (about 37 mesh cycles). The combined
rate is measured with bursts of 256 full-line writes alternating with four
4 KB reads. Their sum is then at least 900 lines per 1000 mesh cycles, and
each direction gets at least 400. A finer mix runs slower.

Changes in release 3.0
----------------------

Release 3.0 runs the mesh clocks at 1000 and 500 MHz, with release 2.1's
function. The mesh ports' budgets are 45% of the new periods (450 ps in
FULL and 900 ps in HALF). Nothing that is seen at the ports or registers
changes in mesh cycles: the throughput above, the snoop bound and every other
count hold as in release 2.1, and at 1000 MHz one line per mesh cycle is
64 GB/s in each direction.

Changes in release 2.1
----------------------

Release 2.1 keeps LINES_OUT across an io reset and a mesh reset that
overlap while ``rst_reg_n`` stays high. In releases 1.0 to 2.0 the io side
cleared its count of sent beats whenever the io and mesh resets overlapped.
The register domain then added the jump to zero when it was below 64, and
could add up to 96 through a Gray code that it sampled halfway through the
jump, at most counts. Nothing else that is seen at the ports or registers
changes. Release 2.1 also states the outcome of overlapping resets and of a
register reset during a mode change, which were not given before.

Changes in release 1.1
----------------------

Release 1.1 adds ERROR bit 5 (POISON_SENT) and the POISONED counter at
0x20. Nothing else that is seen at the ports or registers changes. Address
0x20 read zero in release 1.0, and a write of ERROR bit 5 was ignored.
