Flugelhorn-IOC specification
============================

Flugelhorn-IOC is the I/O coherency agent of one x16 PCIe root port. Eight
copies sit on the server I/O die, each between its PCIe controller (south)
and a mesh stop of the coherent fabric (north). The block turns the
controller's DMA writes and reads into line requests on the fabric, keeps up
to 64 lines outstanding, merges partial writes into lines that it owns,
answers snoops, and returns read data to the controller as completions.
Poison travels with the data at 16-byte granularity.

The block is one flat level in the ASAP7 kit with 24 SRAM macros. It is
signed off in three modes (FULL, HALF and SHIFT) at SS 0.63 V 100 C for setup
and at SS and FF for hold. What is seen at the ports and registers is given
in the interface document. This document gives the design behind it, its
clocking, floorplan and budgets. The pipelines of the mesh units are
described in the microarchitecture document.

Data flow
---------

A request from the controller is registered by ``io_rx`` and written into the
inbound crossing buffer, one slot for each beat. The mesh side reads that
buffer with two pointers. The issue pointer reads only the header macros. It
lets ``req_dec`` classify the request, allocate a tracker entry and send the
ownership or read request at once, up to the tracker's depth ahead. The
commit pointer reads the data and byte-enable macros in arrival order, and a
slot is freed (and its pointer crosses to io) only at commit. Writes
therefore take ownership in parallel but become visible in arrival order,
which keeps PCIe posted-write order although the fabric grants lines out of
order.

Reads wait at the issue pointer until every earlier write has committed, and
then send RdCur for each line or are served from an owned line. Each line of
a read reserves a slot of the outbound crossing buffer in request order. Data,
which the fabric returns in any order, is written into its slot, and only the
filled head of the buffer crosses to io. ``io_tx`` reads it and drives
``io_out``. The parts of a completion therefore leave in address order, and
completions in request order.

.. list-table::
   :header-rows: 1

   * - unit
     - domain
     - job
   * - ``io_rx``
     - io
     - registers ``io_in`` and writes the inbound buffer
   * - ``xbuf_in``
     - both
     - inbound crossing buffer, 128 slots, issue and commit pointers
   * - ``xbuf_out``
     - both
     - outbound crossing buffer, 128 slots reserved in order and filled in any order
   * - ``req_dec``
     - mesh
     - checks headers, classifies writes, splits reads
   * - ``tracker``
     - mesh
     - outstanding lines, partial-tag match, upper tag macro
   * - ``merge``
     - mesh
     - line store, byte-enable and poison merge
   * - ``snoop``
     - mesh
     - six-stage snoop lookup and response pipeline
   * - ``fab_tx``, ``fab_rx``
     - mesh
     - the six fabric channels and their credit counts
   * - ``cpl_gen``
     - mesh
     - valid chunks of each outbound slot, completion poison
   * - ``io_tx``
     - io
     - reads the outbound buffer and drives ``io_out``
   * - ``regs``
     - reg
     - mode, quiesce, counters, error log, status

Wrappers hide every clock switch, clock gate, synchronizer, reset synchronizer
and RAM: ``clock_mux``, ``clock_gate``, ``sync_bit``, ``reset_sync``,
``ram_2clk_128x64``, ``ram_1p_64x256`` and ``ram_1p_64x28``.

Protocol rules
~~~~~~~~~~~~~~

Three rules were added to the plan after a second review and are checked by
the message-level model.

- A writeback is WbData on ``mesh_wdat`` with the write id that the home gave
  with the grant. It needs no request on ``mesh_req`` and no tag access. A
  full-line write therefore costs one request (InvOwn) and one tag write, so
  that line rate fits one request a cycle.
- A home that gets RspI from the agent that it records as owner waits for the
  owner's WbData. A line that was granted but not yet written is given up with
  RspIGiveUp, for which no home waits.
- A read is sent to the fabric only after every earlier posted write has
  committed. A stream of reads alone still runs at line rate because the
  commit pointer keeps up with the issue pointer.

Rules from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message and pipeline models (``make model``) found five faults in the
rules above as first written, and the specification carries the rules that
remove them. Each counterexample is kept in ``tests/cases``.

- A snoop carries the write id of the grant that it recalls, and the home
  ends a recall as soon as that grant's WbData arrives. Without this, a
  snoop held behind the IOC's own new request for the line deadlocks with the
  home, which will not grant that request until the snoop is answered.
- The IOC gives a line up (RspIGiveUp) only when the snoop's id equals its
  grant's write id, and answers RspI otherwise. A late snoop would otherwise
  give up a newer grant.
- The home keeps a write id out of use until its grant has ended and every
  snoop response for it has arrived, and snoops a line only when no response
  for it is outstanding. One held snoop for each entry is then enough.
- Stage four of the snoop pipeline checks the entry's valid bit and partial
  tag as well as the full tag, because the entry may have been freed and
  reused since stage two.
- A writeback read, like a merge, does not start on an entry that a snoop in
  stage two or three has matched, or the line leaves twice.

Two more rules keep every write making progress. The message model checks
the first, and the pipeline model checks that every held snoop is answered
under the second.

- A snoop held for the grant of the oldest write that has not become visible
  lets that write use the grant first and then takes the line, with RspFwd
  and SnpData. A held snoop of a later write still gives its grant up.
  Without this, a home that snoops every grant at once, with the snoop
  ahead of the grant, can take a write's grant away at every try, and the
  write never becomes visible. The message model bounds the grants that the
  oldest write loses at one.
- A line whose held snoop goes round the pipeline again is not written back
  and takes no merge until that snoop's verdict, because the entry may hold a
  grant whose data was dropped.

The models also fixed these orders. At the line store: snoop read, merge
write, fill write, merge read, writeback read. The pipeline model of
``make model`` passes with this order in 1,466,391 states. At the tag macro:
snoop read, tag buffer write, request lookup. Stage four takes the newest
copy of the line: a merge that has read the line store, whether it moves
into the merge write register in that cycle or waits for it, then a fill
being merged for the line, then the merge write register, then the line
store output. A stage-four hit
frees the entry, drops a merge that has not started (that write asks for
ownership again) and cancels a pending writeback. A fill or grant that
arrives for an entry with a held snoop of the same write id is used by the
oldest write that has not become visible, and is given up by any later
write. With another write id the entry takes it and the snoop is answered
RspI. A request to a
line waits at the issue pointer while a RdCur for the line is in flight.

Throughput
~~~~~~~~~~

The fabric model answers 32 mesh cycles after a request. A line of a write
stream holds its tracker entry from issue (one cycle to allocate), through
the grant (32 cycles plus two of input registers) to commit (two more
cycles), so about 37 mesh cycles. One line per cycle then needs 37 entries,
and the specification's bound of 38 cycles makes the accepted depth of 40
sufficient. A read line holds its entry for about 36 cycles. Both directions
at once share ``mesh_req`` (one request a cycle) and the tracker, so the
combined rate is specified separately, at 900 lines per 1000 cycles in total.

Clocks and modes
----------------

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

The 1 GHz speed grade (release 3.0) runs the mesh PLL at 1000 MHz, so
``clk_mesh`` has a period of 1000 ps and ``clk_mesh_half`` of 2000 ps, on the
compact outline of release 2.0. Its setup uncertainty is 3% of each period
(30 ps and 60 ps), and the mesh ports keep 45% of the period (450 ps and
900 ps). Every other figure of this section holds for both grades.

The mesh clocks come from the mesh PLL and the io clocks from the controller
PLL. The two pairs are asynchronous to each other, and ``clk_reg`` is
asynchronous to all. HALF is used on power-capped platforms, which halve the
mesh clock and train the link at Gen4. The switch between FULL and HALF is
made under quiesce, as the interface document describes.

Clock switch
~~~~~~~~~~~~

Each domain has one ``clock_mux``. Its clock path is two gate levels: one
NAND2 for each source (the clock and that source's enable) and one NAND3 that
joins them. A chain of muxes would take three gate levels and miss the
insertion budget below. Each mission enable is the select synchronized into
its own source clock by two flops, gated by the other source's enable being
off (also synchronized), and then taken by a falling-edge flop, so that an
enable only changes while its clock is low. ``tclk`` enters as the third
source, enabled by ``scan_mode``, which also forces both mission enables
off. The reg switch has one mission source. The switch's own flops are reset
only at power-on (all three reset ports low together), so a reset of one
domain never moves a switch.

The output of each switch is the root of the domain's single clock tree. No
generated clock is defined at the switch output. Every mode's constraints
create all six clocks on their ports, so that the switch's own flops are
clocked in every mode. Case analysis on the enables selects the one source
that reaches each root in each mode, and the two mission sources of one
switch are physically exclusive.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The neighbouring blocks expect an insertion delay of 350 ps or less from each
clock port, switch included, in every domain and mode. The budget is

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - port wire to the switch
     - 20
   * - switch (NAND2 and NAND3)
     - 75
   * - tree to the sinks
     - 200
   * - margin
     - 55
   * - total
     - 350

An RVT switch of three gates (153 ps) and an RVT tree (about 366 ps) would
give about 540 ps, so the clock cells are LVT and strong, and the tree is
built with the resistance of M5 and M6 wires. Each switch is placed at its
domain's sink centroid, and the wire from the west clock port to it runs on
M6 and M7 at double width and spacing. Skew must be 80 ps or less for each
domain in each mode, counting both clock pins of every two-clock macro. The
tree builder would put the macros' clock pins on a tree of their own, apart
from the flops. The macros' clock pins are therefore disconnected before
clock tree synthesis and hung on register-tree leaves in their channels.

Resets
------

The three resets ``rst_mesh_n``, ``rst_io_n`` and ``rst_reg_n`` are
asynchronous and active low. Each is taken into its domain by a
``reset_sync``: two synchronizer flops, cleared at once by the port,
followed by two plain flops that retime both edges and give the domain's
synchronous reset. The domain enters reset at the second clock edge after
the port falls and leaves it at the fourth edge after the port rises. Synchronous assertion keeps a reset that falls just before a clock
edge from reaching some flops of a pointer in one cycle and others in the
next. The io side of both crossing buffers is reset by ``rst_mesh_n`` taken
into the io clock, never by ``rst_io_n``, because a reset of one side must
never move the other side's pointers.

The Gray pointer chains between the two sides of a crossing buffer carry no
reset, so neither side may leave a mesh reset before the pointer that it
samples has been cleared. Each side has a reset mark (``reset_mark``), a flop
that the port clears at once and that is set at the side's first edge after
the port rose, through a two-flop synchronizer, while the side is still in
reset. Each side's reset synchronizer is held cleared until the other
side's mark is set. However short the pulse and whatever the two clocks, the
waiting side's chain has then sampled the cleared pointer at least three
times before it leaves reset. The mesh domain therefore leaves a mesh reset
up to four io cycles and five mesh cycles after the port rises. The outcome of each reset alone is
given in the interface document.

An io reset is reported to the mesh side by a four-phase handshake. The mesh
side marks every read accepted before the reset, whether still in the inbound
buffer, in flight in the tracker or waiting in the outbound buffer, so that
its completion is dropped, and then acknowledges. ``io_in_ready`` and
``io_out_valid`` stay 0 until the acknowledge arrives. This keeps a
completion from before the reset from answering a new read that reuses its
tag.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - count
     - clocks
   * - inbound data, header, BE
     - fakeregfile_128x64
     - 8+2+1
     - write io, read mesh
   * - outbound data, header
     - fakeregfile_128x64
     - 8+2
     - write mesh, read io
   * - tracker upper tag
     - fakeram7_64x28
     - 1
     - mesh
   * - line store
     - fakeram7_64x256
     - 2
     - mesh

The kit ships no usable simulation model for these macros, so the project
has its own behavioural models with the LEF's pin names. Read data appears
218 ps after the clock, and setup and hold are 50 ps. The Liberty views are
typical only, so the macros are derated by 10% and every figure that rests
on them is an estimate. Every signal pin is on M4 at the macro's left edge,
and the supply pins are M4 stripes.

Size
----

The plan counts about 9,600 registers: 1,450 in io, 7,500 in mesh (1,700 of
them in the tracker at a depth of 64) and 700 in reg. With the 512-bit muxes
and the match logic this gives 40,000 to 55,000 cells after synthesis.
``TRACKER_DEPTH`` (planned 64, accepted 40 to 64) is set after the first
synthesis to come nearest 50,000 cells. The measured counts are in the run
records.

The 2,244 timed macro inputs need about 50 ps of hold at FF, which can take
up to 9,000 hold buffers (650 um2) after the tree. Clocking the macro pins up
to 40 ps ahead of the flops, inside the skew budget, and using delay cells
cuts that number. The buffers that remain are counted in the cell, area and
channel budgets.

Flops and clock buffers take LVT, the first threshold named to synthesis,
and SLVT is kept to chosen paths so that it stays within 35% of cells. With
9,600 flops and up to 9,000 hold buffers in one threshold, that threshold
alone would be about 32% of the cells, so the hold buffers must not be SLVT.

Floorplan
---------

Cell area is about 7,000 um2 with scan flops, and the macros take 9,100 um2
(21 x 8.36 x 33.6, 2 x 33.25 x 46.8 and 14.63 x 6). At the starting
utilization of 56% the core is about 28,800 um2, which at 1.25:1 gives about
190 x 152 um. The outline is fixed from the measured area at RTL freeze. The
floorplan follows the data flow from south to north.

.. list-table::
   :header-rows: 1

   * - band
     - height
     - contents
   * - io
     - about 18 um
     - ``io_rx`` and ``io_tx`` registers under the south pins
   * - outbound row
     - 33.6 um
     - 10 macros, read by io from the south band
   * - inbound row
     - 33.6 um
     - 11 macros, read by mesh from the north band
   * - mesh
     - about 57 um
     - line store macros flush with the west and east core edges, pins facing the middle; tracker, tag macro, snoop, merge and fabric channels between them, under the north pins

Every signal pin of the 128x64 macro is on its left edge, so neither port
faces north or south. In each row the macros stand in mirrored pairs (FN,
then N), so that two pin edges face one shared channel of at least 14 um,
which holds both macros' read and write registers and gets taps. In the row
of 11, five pairs and one single macro take 5 x (2 x 8.36 + 14) + 8.36 + 14
= 176 um, which leaves 14 um for the five back-edge gaps of a 190 um core,
or 2.8 um each. Pins sit in the order of the bit slices that they feed, so
that data bits 64k to 64k+63 are above or below macro k.

Release 2.0 keeps this data flow on a die 10% smaller, 186.84 x 149.58 um,
as the document "Compact floorplan (release 2.0)" derives. Its rows start
with data slice 0 facing west into an 8 um channel along the core's west edge
and then hold five mirrored pairs, so that the byte-enable macro pairs with
header 1 and no channel serves one macro alone. That edge channel is the
one channel that carries routes only: it is under the 14 um in which a row
keeps its tap cells, so slice 0's registers stand in the first pair channel
and the bands. Release 2.0 also carries 43 clusters of spare cells, listed
in the integration notes.

The north edge carries about 1,190 mesh pins and the south edge about 1,350
controller pins. At 190 um that is 7.1 pins per um on the south edge, more
than one routing layer can take, so the pins are spread over two vertical
layers.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only supply. Followpins on M1 and
M2 are joined by M5 straps (over every macro, whose supply pins are M4
stripes) and M6 straps to an M8 and M9 mesh. The block's supply pins are its
M9 straps. The static drop must stay within 3% of the supply (21 mV at TT).
Macro power is taken as 5 mW for each two-clock macro, 7 mW for each 64x256
and 2 mW for the 64x28, 121 mW in all, which sets the strap pitch. The die
top adds its own drop above this level, so the block keeps its share of the
limit to itself and the die top must budget the rest.

Scan
----

Sixteen chains never cross a domain, so no lockup latch is needed. They are
shared out by flop count among the mesh, io and reg domains. Flops are
swapped for scan flops after the floorplan and stitched by location after the
first global placement. Synchronizer first stages, the clock switch flops and
the reset synchronizers stay off the chains. Clock gates take ``scan_en`` on
their test enable. In SHIFT, case analysis holds ``scan_mode`` and
``scan_en`` at 1.
