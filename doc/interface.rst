================================
Bank interface specification
================================

The bank stores 12 ways of 64 sets with 128-byte lines, each line held as
four 256-bit chunks with a (266,256) SEC-DED code. It is reached through two
request ports, two return ports, an AXI4-Lite slave for the repair pointers
and the error log, and it hosts one station of the chip's east-west mesh
link. Port 0 carries hit reads, returned on return port 0. Port 1 carries
evictions, returned on return port 1, and fills. A read or eviction returns
its line as four beats, critical chunk first, at a fixed latency (section
Latency and beats).

Ports
=====

Budgets are the delays outside the bank, counted from the clock edge as it
arrives on average at the bank's registers. Minimum delays are 0 ps. The
AXI4-Lite ports and the ports of scan chain 27 (``scan_in[27]``,
``scan_out[27]``) and their budgets are on ``axi_clk``, and all other ports
on ``clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 7 14 53

   * - Name
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - none
     - core clock, 889 ps
   * - ``axi_clk``
     - in
     - 1
     - south
     - none
     - AXI clock, ``clk`` divided by 2, each rising edge coincides with
       every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - AXI reset, active low

Request port 0
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 7 14 53

   * - Name
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``req0_valid``
     - in
     - 1
     - south
     - in 356 ps
     - a hit read is offered
   * - ``req0_ready``
     - out
     - 1
     - south
     - out 400 ps
     - the port takes a transfer at this edge if ``req0_valid`` is 1
   * - ``req0_set``
     - in
     - 6
     - south
     - in 356 ps
     - set of the line
   * - ``req0_way``
     - in
     - 4
     - south
     - in 356 ps
     - way of the line, 0 to 11
   * - ``req0_chunk``
     - in
     - 2
     - south
     - in 356 ps
     - critical chunk ``c``, returned first
   * - ``req0_id``
     - in
     - 8
     - south
     - in 356 ps
     - ID returned with every beat

Request port 1
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 7 14 53

   * - Name
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``req1_valid``
     - in
     - 1
     - south
     - in 356 ps
     - an eviction or a fill transfer is offered
   * - ``req1_ready``
     - out
     - 1
     - south
     - out 400 ps
     - the port takes a transfer at this edge if ``req1_valid`` is 1
   * - ``req1_op``
     - in
     - 1
     - south
     - in 356 ps
     - 0 for an eviction (a read returned on return port 1), 1 for a fill
       transfer
   * - ``req1_set``
     - in
     - 6
     - south
     - in 356 ps
     - set of the line, for an eviction and a fill's index-0 transfer
   * - ``req1_way``
     - in
     - 4
     - south
     - in 356 ps
     - way of the line, for an eviction and a fill's index-0 transfer
   * - ``req1_chunk``
     - in
     - 2
     - south
     - in 356 ps
     - critical chunk of an eviction, or the chunk index of a fill transfer
   * - ``req1_id``
     - in
     - 8
     - south
     - in 356 ps
     - ID of an eviction, returned with every beat, and unused in a fill
   * - ``fill_data``
     - in
     - 256
     - south
     - in 400 ps
     - data of a fill transfer, with ``req1_valid``

Return ports
------------

Each return port N (N = 0, 1) has the following outputs. While
``retN_valid`` is 0, every other ``retN_`` output is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 7 14 47

   * - Name
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``retN_valid``
     - out
     - 1
     - south
     - out 400 ps
     - a beat is driven in this cycle
   * - ``retN_data``
     - out
     - 256
     - south
     - out 400 ps
     - decoded chunk
   * - ``retN_chunk``
     - out
     - 2
     - south
     - out 400 ps
     - chunk index of the beat
   * - ``retN_id``
     - out
     - 8
     - south
     - out 400 ps
     - ID of the request
   * - ``retN_corrected``
     - out
     - 1
     - south
     - out 400 ps
     - corrected flag of the chunk
   * - ``retN_uncorrectable``
     - out
     - 1
     - south
     - out 400 ps
     - uncorrectable flag of the chunk

AXI4-Lite slave
---------------

The slave has an 8-bit byte address and 32-bit data, and no protection
signals. It is timed on ``axi_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 7 14 51

   * - Name
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``s_axi_awvalid``
     - in
     - 1
     - south
     - in 889 ps
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - south
     - out 889 ps
     - write address ready
   * - ``s_axi_awaddr``
     - in
     - 8
     - south
     - in 889 ps
     - write byte address
   * - ``s_axi_wvalid``
     - in
     - 1
     - south
     - in 889 ps
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - south
     - out 889 ps
     - write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - south
     - in 889 ps
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - south
     - in 889 ps
     - byte lane strobes
   * - ``s_axi_bvalid``
     - out
     - 1
     - south
     - out 889 ps
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - south
     - in 889 ps
     - write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - south
     - out 889 ps
     - write response, OKAY or SLVERR
   * - ``s_axi_arvalid``
     - in
     - 1
     - south
     - in 889 ps
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - south
     - out 889 ps
     - read address ready
   * - ``s_axi_araddr``
     - in
     - 8
     - south
     - in 889 ps
     - read byte address
   * - ``s_axi_rvalid``
     - out
     - 1
     - south
     - out 889 ps
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - south
     - in 889 ps
     - read data ready
   * - ``s_axi_rdata``
     - out
     - 32
     - south
     - out 889 ps
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - south
     - out 889 ps
     - read response, OKAY or SLVERR

Mesh link
---------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 7 14 51

   * - Name
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``mesh_east_in``
     - in
     - 288
     - west
     - in 490 ps
     - eastbound link from the west neighbour, bit 0 is its valid bit
   * - ``mesh_east_out``
     - out
     - 288
     - east
     - out 445 ps
     - eastbound link to the east neighbour
   * - ``mesh_west_in``
     - in
     - 288
     - east
     - in 490 ps
     - westbound link from the east neighbour, bit 0 is its valid bit
   * - ``mesh_west_out``
     - out
     - 288
     - west
     - out 445 ps
     - westbound link to the west neighbour

Bit ``i`` of a direction enters and leaves at the same height and on the same
layer on the two edges, and an abutting bank must use the same heights. The
mesh pins are M6 pins on a band of M6 tracks at a 0.064 um pitch. The band
keeps four gaps of ten tracks under the power grid's M8 straps, where the
grid's via stacks stand. The other tracks are taken in order from the bottom,
eastbound bit ``i`` and then westbound bit ``i``.

.. list-table::
   :header-rows: 1

   * - Item
     - Height above the south edge (um)
   * - eastbound bit 0
     - 197.264
   * - westbound bit 0
     - 197.328
   * - gaps of ten tracks, centred at
     - 208.752, 211.952, 221.936 and 225.136
   * - eastbound bit 287
     - 236.560
   * - westbound bit 287
     - 236.624

The floorplan stage writes the full table to ``reports/mesh_pins.tsv`` in the
top's build folder.

Scan ports
----------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 7 18 47

   * - Name
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - south
     - constant in each mode
     - shift enable and test enable of the clock gates, 0 in functional
       operation
   * - ``scan_in``
     - in
     - 28
     - south
     - 2.5 ns in ``shift``
     - chain inputs, no effect while ``scan_en`` is 0
   * - ``scan_out``
     - out
     - 28
     - south
     - 2.5 ns in ``shift``
     - chain outputs, tied to 0 in the RTL

The scan ports have budgets only in ``shift``, and in functional operation
only their hold checks apply. The clock of each chain is given under Scan.

Request ports
=============

A transfer happens at a rising ``clk`` edge at which ``valid`` and ``ready``
are both 1, and the request fields are sampled at that edge. Each port has a
two-entry input buffer. ``ready`` is 1 in a cycle when the buffer held at most
one entry after the previous edge and the core is not in reset. ``ready``
does not depend on ``valid`` in the same cycle. As with AXI, a sender keeps
``valid`` and the fields stable until the transfer happens.

A read on port 0 returns the line on return port 0. An eviction on port 1 is
a read of the line returned on return port 1. Each read and eviction
returns four beats. Return ports have no back-pressure, so the
receiver must take every beat.

A fill is four transfers on port 1 with ``req1_op`` at 1 and chunk index 0,
1, 2 and 3 in that order. Gaps between them are allowed. The index-0 transfer
carries the set and way and starts a new line, and the later transfers use
the set and way of the index-0 transfer and ignore their own. A fill's ID is
not used, and fills produce no return. Each chunk is written to the line as
its transfer is performed.

- An eviction also starts a new line on port 1.
- A fill transfer with index 1, 2 or 3 that is not the next one expected is
  accepted and discarded. This includes such an index with no fill open and a
  repeated index. It writes nothing and the open fill stays open, still
  expecting the same index. An index-0 transfer always starts a new line.
- A new line on port 1 (an index-0 transfer or an eviction) ends an
  unfinished fill. The abandoned line is undefined. Each of its chunks may
  hold old data, new data or anything else, and may read back with any
  flags. The sub-bank that the abandoned fill held is released before the
  new line's own checks.
- A request naming way 12 to 15 is accepted and dropped. It returns nothing,
  writes nothing and changes no state. An eviction or index-0 transfer
  naming such a way is therefore not a new line and leaves an open fill
  open, and the fill transfers that follow it are judged against that fill.

Issue and order
===============

Ways ``2s`` and ``2s+1`` form sub-bank ``s`` (``s = way[3:1]``). Requests to
one sub-bank are performed in the order in which they were accepted, across
both ports. A fill takes its place by its index-0 transfer, and its later
transfers belong to it. A request is not issued while a request to the same
sub-bank accepted at an earlier edge waits in the other port's buffer.
Requests accepted at the same edge that target the same sub-bank are served
in round-robin order, by one pointer for the bank that alternates after each
such tie and points to port 0 after a core reset. Each port is served in
order.

The following rules bound when a request can be issued to its sub-bank.

- A read or eviction issued at edge ``t`` keeps its sub-bank busy, so the
  next request to that sub-bank is issued at ``t+4`` at the earliest.
- A fill holds its sub-bank from the issue of its index-0 transfer to the
  issue of its index-3 transfer. Meanwhile only that fill's transfers are
  issued to it, and the next request can be issued at the edge after the
  index-3 transfer. The index-0 transfer also needs the sub-bank not busy.
- Each port issues at most one read or eviction per four edges, because a
  line takes its return port for four beats. Fill transfers are not limited
  by this rule and are issued at most one per edge.

A request is without contention when, at the edge after its acceptance, it is
at the head of its buffer, its port issued no read or eviction at the three
edges before, its sub-bank is neither busy nor held by another fill, no
earlier request to its sub-bank waits on the other port, and it does not
lose a tie. Such a request is issued at the edge after its acceptance. Under
contention only the order, the data and the bounds above are specified, not
the exact cycle.

A read that waits behind an unfinished fill proceeds when the fill's index-3
transfer has been issued or the fill is ended by a new line on port 1, so a
sender must not leave a fill unfinished while it waits for such a read.

Latency and beats
=================

Without contention, the first beat of a read or eviction accepted at edge E0
is sampled by the receiver at edge E0 + 8, so ``retN_valid`` is 1 in the
cycle after edge E0 + 7. Beats 1 to 3 are sampled at E0 + 9 to E0 + 11. This
holds for all sub-banks and both ports. A request issued later than the edge
after its acceptance returns its beats later by the same number of cycles.
The four beats of a request are always on consecutive cycles.

The beats carry chunks ``c``, ``c+1``, ``c+2`` and ``c+3`` modulo 4, where
``c`` is the critical chunk of the request. Each beat has the following
content.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``retN_data``
     - the chunk's data as the decoder returns it (section Error correction)
   * - ``retN_chunk``
     - the chunk index, ``(c + p) mod 4`` for beat ``p``
   * - ``retN_id``
     - the request's ID
   * - ``retN_corrected``
     - the chunk's corrected flag
   * - ``retN_uncorrectable``
     - the chunk's uncorrectable flag

Port 0 reading one sub-bank and port 1 evicting from another, each accepting
one request every four cycles, gives one beat per cycle on each return port.

Error correction
================

Each chunk is stored as a 266-bit codeword. Codeword bit positions 0 to 255
are data bits 0 to 255 and positions 256 to 265 are check bits 0 to 9. Data
bit ``i`` has the 10-bit column ``bank_pkg::ecc_column(i)``, the ``i``-th
value of weight 3 in ascending order for ``i`` up to 119 and then the values
of weight 5 in ascending order. For example, data bit 0 has column 7, data
bit 119 has 896, data bit 120 has 31 and data bit 255 has 563. Check bit
``j`` is the XOR of the data bits whose column has bit ``j`` set
(``bank_pkg::ecc_encode``), and its own column is the unit vector ``j``.

A read computes the syndrome as ``ecc_encode(data) ^ check`` from the data
and check bits as stored, and the chunk's response depends on the syndrome
alone. It is therefore the same however the stored codeword came about, by
injection, a faulty subarray or any number of inverted bits.

.. list-table:: Response to a stored codeword
   :header-rows: 1

   * - Syndrome
     - Data returned
     - Flags
   * - 0
     - as stored
     - none
   * - the column of data bit ``i``
     - as stored with bit ``i`` inverted
     - corrected
   * - the column of check bit ``j`` (unit vector ``j``)
     - as stored
     - corrected
   * - any other value
     - as stored
     - uncorrectable

Every nonzero even syndrome is uncorrectable, and so are the 246 odd values
that match no column. These are 116 values of weight 5, 120 of weight 7 and 10
of weight 9, for example 803. The two flags are never 1 together.

Repair
======

Each way has a repair pointer, an enable and an index ``f`` (register
``REPAIR_w``). With the pointer enabled, chunk ``k`` is stored in data
subarray ``k`` for ``k < f`` and in subarray ``k+1`` otherwise, and subarray
4 is the spare. With the pointer disabled, chunk ``k`` is in subarray ``k``.
The mapping is not visible at the ports unless a subarray is faulty. A
testbench can show it by corrupting the contents of the subarray that the
pointer retires (``u_subbank<s>.u_data_<a|b><f>.u_macro``) and checking that
the line still reads back clean.

A pointer may be changed only while its way holds no valid line, has no
accepted read or eviction outstanding and no unfinished fill. No request to
that way may be offered until the B response of the pointer write has been
received. The B response follows the register update, and requests
accepted after it use the new pointer. After a change, the lines of the
way are undefined until they are filled again. A pointer change outside this
rule leaves the lines of that way, and all requests to it, undefined.

Register map
============

Addresses are byte addresses of 32-bit registers, and an address with bit 1
or bit 0 set is not mapped. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00 + 4w, w = 0 to 11
     - ``REPAIR_w``
     - RW
     - 0
     - repair pointer of way ``w``
   * - 0x40
     - ``STATUS``
     - RW1C
     - 0
     - sticky error flags
   * - 0x44
     - ``CE_COUNT``
     - RW
     - 0
     - corrected beats
   * - 0x48
     - ``UE_COUNT``
     - RW
     - 0
     - uncorrectable beats
   * - 0x4C
     - ``UE_ADDR``
     - RO
     - 0
     - first uncorrectable beat since ``STATUS[1]`` was last clear
   * - 0x50
     - ``INJECT``
     - RW
     - 0
     - error injection into fills

A read of any other address returns 0 with SLVERR (2'b10), and a write to it
is ignored with SLVERR. An access to a mapped address gets OKAY, including
a write to ``UE_ADDR``, which changes nothing. A byte lane whose ``wstrb`` bit
is 0 keeps its value, and for ``STATUS`` such a lane clears nothing.

.. list-table:: REPAIR_w (0x00 + 4w)
   :header-rows: 1

   * - Bits
     - Access
     - Reset
     - Meaning
   * - 0
     - RW
     - 0
     - enable
   * - 2:1
     - RW
     - 0
     - index ``f`` of the retired subarray
   * - 31:3
     - RO
     - 0
     - unused

.. list-table:: STATUS (0x40)
   :header-rows: 1

   * - Bits
     - Access
     - Reset
     - Meaning
   * - 0
     - RW1C
     - 0
     - a beat with the corrected flag has left a return port
   * - 1
     - RW1C
     - 0
     - a beat with the uncorrectable flag has left a return port
   * - 2
     - RW1C
     - 0
     - a further uncorrectable beat arrived after the one held in
       ``UE_ADDR``
   * - 31:3
     - RO
     - 0
     - unused

.. list-table:: CE_COUNT (0x44) and UE_COUNT (0x48)
   :header-rows: 1

   * - Bits
     - Access
     - Reset
     - Meaning
   * - 15:0
     - RW
     - 0
     - number of beats with the corrected (``CE_COUNT``) or uncorrectable
       (``UE_COUNT``) flag, saturating at 0xFFFF, and loaded with the
       written value by a write
   * - 31:16
     - RO
     - 0
     - unused

.. list-table:: UE_ADDR (0x4C)
   :header-rows: 1

   * - Bits
     - Access
     - Reset
     - Meaning
   * - 5:0
     - RO
     - 0
     - set
   * - 9:6
     - RO
     - 0
     - way
   * - 11:10
     - RO
     - 0
     - chunk index of the beat
   * - 12
     - RO
     - 0
     - return port
   * - 15:13
     - RO
     - 0
     - unused
   * - 23:16
     - RO
     - 0
     - ID of the request
   * - 31:24
     - RO
     - 0
     - unused

.. list-table:: INJECT (0x50)
   :header-rows: 1

   * - Bits
     - Access
     - Reset
     - Meaning
   * - 0
     - RW
     - 0
     - enable, cleared by the bank after a one-shot injection
   * - 1
     - RW
     - 0
     - double, also invert position b
   * - 2
     - RW
     - 0
     - persistent (0 is one-shot)
   * - 3
     - RO
     - 0
     - unused
   * - 12:4
     - RW
     - 0
     - position a, a codeword bit 0 to 511
   * - 15:13
     - RO
     - 0
     - unused
   * - 24:16
     - RW
     - 0
     - position b, a codeword bit 0 to 511
   * - 31:25
     - RO
     - 0
     - unused

Error log
=========

Each beat that leaves a return port with its corrected flag adds 1 to
``CE_COUNT`` and sets ``STATUS[0]``. Each beat with its uncorrectable flag
adds 1 to ``UE_COUNT`` and sets ``STATUS[1]``. Beats on both ports in one
cycle add 2. An uncorrectable beat loads ``UE_ADDR`` when ``STATUS[1]`` is 0,
and port 0 is taken first when both ports carry one in the same cycle. When
``STATUS[1]`` is already 1, or for the second uncorrectable beat of the same
cycle, ``STATUS[2]`` is set instead and ``UE_ADDR`` keeps its value. Clearing
``STATUS[1]`` lets the next uncorrectable beat load ``UE_ADDR``. An
uncorrectable beat in the cycle of a clear of ``STATUS[1]`` counts as after
the clear.

Counters and status are updated in the cycle in which the return port drives
the beat or one cycle later. An AXI read whose address handshake is at least
two ``clk`` cycles after the edge at which the receiver sampled the beat
returns a value that includes it.

When a write to a counter meets an event in the same cycle, the write wins,
and a lane whose ``wstrb`` bit is 0 keeps its value from before that cycle,
so the event is not counted. For ``STATUS`` the event's set wins over the
clear. At the ports this
gives a window. A flagged beat sampled before the edge of the write's address
and data handshake is overwritten by the write, a beat sampled at or after
the first edge at which ``BVALID`` is 1 is counted on top of the written
value, and a beat sampled in between may be either.

Error injection
===============

While ``INJECT[0]`` is 1, each fill chunk that is written is encoded with
codeword bit ``a`` inverted and, if ``INJECT[1]`` is 1, also bit ``b``.
Positions 266 to 511 invert nothing, and ``a = b`` with double inverts
nothing. The injection is applied where the top encodes the chunk, between
the transfer's acceptance and its issue. It is applied only to in-sequence
transfers of a fill to ways 0 to 11. A dropped or discarded transfer is not
injected and does not use up a one-shot.

If ``INJECT[2]`` is 0 (one-shot), ``INJECT[0]`` clears after the first chunk
it was applied to, so exactly one chunk is hit. A read of ``INJECT`` shows
the cleared enable once a read of the injected line, accepted after the
fill's last transfer, has returned its first beat. If ``INJECT[2]`` is 1,
all written chunks are injected until software clears ``INJECT[0]``.

A fill transfer accepted after the B response of the ``INJECT`` write is
encoded with the new setting. A transfer accepted earlier may be encoded
with the old or the new setting, so a testbench that needs a definite chunk
keeps port 1 idle from the write until its B response.

.. list-table:: Read-back of an injected chunk
   :header-rows: 1

   * - Injection
     - Flags
     - Data returned
   * - one position below 256 (a data bit)
     - corrected
     - the original data
   * - one position 256 to 265 (a check bit)
     - corrected
     - the original data
   * - two different positions below 266
     - uncorrectable
     - the original data with every injected data bit inverted
   * - no position below 266, or ``a = b`` with double
     - none
     - the original data

With double set and only one of the two positions below 266, the chunk has a
single error at that position.

AXI4-Lite protocol
==================

At most one write and one read are in progress at a time. A write is in
progress from its address and data handshake until its B handshake, and a
read from its address handshake until its R handshake.

- ``AWREADY`` and ``WREADY`` rise together for one ``axi_clk`` cycle when
  ``AWVALID`` and ``WVALID`` are both 1 and no write is in progress, so a
  master that offers only one of them waits.
- ``BVALID`` rises after the register has been updated in the ``clk``
  domain and stays 1 until ``BREADY`` is 1.
- ``ARREADY`` is 1 while no read is in progress and 0 while one is, from
  the cycle after the address handshake to the cycle of the R handshake.
  ``RVALID`` rises with the data and stays 1 until ``RREADY`` is 1.
- A read and a write can be in progress at the same time. A read of a
  register that is being written returns the old or the new value.

The latency of a write or read is not specified. A master waits for the
handshakes.

Resets
======

The core reset (``rst_n``) clears the request buffers, the issue stage, the
fill state, the sub-banks and the return stage. The AXI reset (``axi_rst_n``)
clears the AXI slave, including the core-clock side of its handshakes. The
register file (repair pointers, ``STATUS``, counters, ``UE_ADDR`` and
``INJECT``) is reset only when both are asserted together. A reset of one
domain alone leaves the other domain and the register file running. AXI
accesses complete during a core reset, and request traffic continues during
an AXI reset. The mesh station has no reset and neither reset touches it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n`` alone
     - low for 8 ``clk`` cycles
   * - ``axi_rst_n`` alone
     - low for 4 ``axi_clk`` cycles (8 ``clk`` cycles)
   * - both, to reset the register file
     - both low together for 4 ``axi_clk`` cycles

Core reset
----------

Let ``j`` be the first ``clk`` edge that samples ``rst_n`` low and ``k`` the
first that samples it high again.

.. list-table::
   :header-rows: 1

   * - Edge or cycle
     - Behaviour
   * - up to edge ``j+1``
     - transfers are still accepted, but a request not finished by then is
       lost with the pipeline
   * - from the cycle after ``j+1``
     - ``req0_ready`` and ``req1_ready`` are 0
   * - from the cycle after ``j+2``
     - ``ret0_valid`` and ``ret1_valid`` are 0
   * - up to the cycle ending at edge ``k+2``
     - both ``ready`` outputs stay 0
   * - from the cycle after ``k+2``
     - both ``ready`` outputs are 1
   * - edge ``k+3``
     - the first transfer can be accepted, and it has the latency of a
       request without contention

A read or eviction returns only the beats sampled at edge ``j+2`` or
earlier. No beat is driven after that until a request accepted after the
reset returns. After the reset no fill is open, so a fill transfer with index
1 to 3 is discarded until the next index-0 transfer.

A fill whose chunks were not all written leaves its line undefined. Which
fills finished is not visible at the ports. For a fill sent in order, the
index-3 transfer is written three edges after its acceptance, because the
buffer takes it only after the fill's index-0 and index-1 transfers have been
issued. A fill whose index-3 transfer was accepted at edge ``j-4`` or earlier
is therefore complete. Any other fill that was open or waiting when ``rst_n``
fell is taken as cut, and its line as undefined. All other lines keep their
contents.

AXI reset
---------

Let ``j`` and ``k`` now be the first ``axi_clk`` edges that sample
``axi_rst_n`` low and high.

.. list-table::
   :header-rows: 1

   * - Edge or cycle
     - Behaviour
   * - up to edge ``j+1``
     - handshakes are still accepted
   * - from the cycle after ``j+1``
     - ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` are 0
   * - the cycle after ``k+2``
     - ``ARREADY`` is 1, and ``AWREADY`` and ``WREADY`` can rise
   * - edge ``k+3``
     - the first AXI transfer can be accepted

A write in progress when the AXI reset starts is either performed completely
or not at all, and gets no response. A read in progress gets no response.

Both resets
-----------

When both resets are asserted together for at least the joint minimum length,
all registers of the register file are reset to 0. Each reset then also has
the effect described above. If they overlap for less, the register file may or
may not be reset. Resets count as separate only when the later pin falls at
least 4 ``clk`` cycles after the earlier one rises. Closer, the register file
may be reset. A joint reset disables all repair pointers, and a line
written with its way's pointer enabled is therefore undefined after it. A line
written with its way's pointer disabled keeps its contents, because a disabled
pointer moves no chunk whatever its index.

Mesh station
============

At each rising ``clk`` edge, ``mesh_east_out`` takes the value of
``mesh_east_in`` and ``mesh_west_out`` the value of ``mesh_west_in``, one
cycle from edge to edge. The station has no reset and no enable, and bit 0
of each direction, the link's valid bit, passes like any other bit. Flits
pass during any reset. Before the first clock edge after power-up the
outputs are unknown. In ``shift`` the station's flops are on scan chains and
the outputs carry scan data.

Scan
====

Every register except the two reset synchronizers becomes a scan flop after
synthesis. In ``shift`` both clocks run at 5 ns in phase, ``scan_en`` is 1
and both reset pins are held at 1. Each chain then moves one bit per rising
edge of its clock from ``scan_in[n]`` to ``scan_out[n]``. Clock gates pass
the clock while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Chain ``n``
     - Clock
     - Registers
   * - ``4s`` to ``4s+3`` (0 to 23)
     - ``clk``
     - chains 0 to 3 of sub-bank ``s``
   * - 24 to 26
     - ``clk``
     - the top's core registers
   * - 27
     - ``axi_clk``
     - the AXI slave's ``axi_clk`` registers

The RTL ties ``scan_out`` to 0, because the chains are stitched after
synthesis. Their lengths and order are reported by scan insertion. In a
shift with random data on ``scan_in``, a stitched chain's output changes
within the chain's length, while the RTL's output stays 0.

Meetings of requests
====================

The table gives the outcome wherever requests can meet on one address or
resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - requests on both ports to one sub-bank, accepted at different edges
     - performed in acceptance order, the later one issued four edges after
       a read or eviction at the earliest, or the edge after a fill's
       index-3 transfer
   * - requests on both ports to one sub-bank, accepted at the same edge
     - round-robin by the bank's tie pointer (section Issue and order), each
       returns a whole line
   * - a read and a fill of one line, the read accepted before the fill's
       index-0 transfer
     - the read returns the whole old line
   * - a read and a fill of one line, the read accepted after the fill's
       index-0 transfer
     - the read waits for the fill and returns the whole new line, or an
       undefined line if the fill is abandoned or cut
   * - a read and a fill's index-0 transfer of one line accepted at the same
       edge
     - the whole old or the whole new line, order free, never a mixture
   * - an eviction, then a fill of the same line on port 1
     - the eviction returns the old line (port order)
   * - a fill, then an eviction of the same line on port 1 after the fill's
       index-3 transfer
     - the eviction returns the new line
   * - an eviction or index-0 transfer on port 1 while a fill is open
     - the open fill is abandoned and its line is undefined, its sub-bank is
       released before the new line's busy check, the new line proceeds
   * - a fill transfer out of sequence
     - accepted and discarded, writes nothing, the open fill stays open
   * - a request naming way 12 to 15
     - accepted and dropped, returns, writes and changes nothing, and an
       open fill stays open
   * - a read of a line never written since power-up, or of an abandoned or
       cut fill's line
     - data and flags undefined, and so are the counts and status that its
       beats cause
   * - a repair pointer written during traffic
     - allowed only under the repair rule, requests accepted after the B
       response use the new pointer, the way's lines are undefined until
       filled again
   * - AXI accesses during a core reset alone
     - performed normally, the register file keeps running
   * - AXI accesses during an AXI reset alone
     - not accepted, a write in progress is performed completely or not at
       all with no response, a read in progress gets no response
   * - AXI accesses during both resets
     - not accepted, the register file is reset if both are low together
       for the joint minimum length
   * - request traffic during an AXI reset alone
     - performed normally, counts and status are updated
   * - request transfers during a core reset
     - not accepted from the cycle after edge ``j+1``, those at ``j+1`` or
       earlier are lost unless finished
   * - error injection on a fill
     - each written chunk encoded while enabled is injected, a one-shot
       hits exactly one chunk, discarded transfers are not injected
   * - an ``INJECT`` write while fill transfers wait in port 1's buffer
     - those transfers take the old or the new setting, order free
   * - two uncorrectable beats on both ports in one cycle
     - ``UE_COUNT`` adds 2, ``UE_ADDR`` takes port 0's beat if
       ``STATUS[1]`` was 0, ``STATUS[2]`` is set
   * - a counter or ``STATUS`` write meeting flagged beats
     - counter write wins, the status set wins, beats inside the write's
       window are counted or not (free)
   * - an AXI read of a register being written
     - the old or the new value, order free
   * - mesh flits during any reset
     - each leaves exactly one cycle after it entered
