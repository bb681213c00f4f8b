Binner interface
================

The binner takes tessellated patches from the hull-shader stage, reduces each
control hull to a screen box, grows the box by the patch's displacement bound
and appends the patch ID to the list of every 32x32-pixel tile that the box
touches. Lists and one bound record per binned patch are written to the GPU L2.
This note gives everything that is seen at the ports and registers, so that the
block can be verified from it.

Two blocks are built from the same RTL. ``binner`` has eight append lanes and
``binner4`` has four, with two tile-state banks in each lane. Both have the
ports, clocks, resets, registers and stream format below. They differ in
where a tile's state is kept, in the groups that the walker steps, and
therefore in the order in which pool chunks are handed out, in the pool
figures, in the ``ID`` value and in the walk rate. Where the text gives one
figure or rule, it holds for both blocks.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 850 MHz (1.176 ns)
     - stream, L2 master, every unit but the registers
   * - ``lite_clk``
     - 425 MHz (2.352 ns)
     - AXI4-Lite registers and ``irq``

``lite_clk`` is a synchronous divide-by-two of ``clk``. Its rising edges are
aligned with every other rising edge of ``clk`` at the pins, and every transfer
between the domains is timed as a single-cycle path at the ``clk`` period. No
signal crosses asynchronously, so there are no synchronizers.

Both resets are active low and synchronous to their own clock. ``rst_n``
resets the core and the L2 link (the L2 port and the stream sender must be
reset with it). ``lite_rst_n`` resets the register block. The resets are
described in full under `Resets`_.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``, ``lite_clk``
     - in
     - 1
     -
     - core and register clocks
   * - ``rst_n``, ``lite_rst_n``
     - in
     - 1
     - own clock
     - synchronous resets, active low
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - in, out, in
     - 1
     - ``clk``
     - patch stream handshake and packet end
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - header or point beat
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     - ``clk``
     - write address handshake
   * - ``m_axi_awaddr``
     - out
     - 40
     - ``clk``
     - byte address, 16-byte aligned
   * - ``m_axi_awlen``, ``awsize``, ``awburst``
     - out
     - 8, 3, 2
     - ``clk``
     - constant 0, 4 (16 bytes), 1 (INCR)
   * - ``m_axi_awid``, ``awcache``, ``awprot``
     - out
     - 4, 4, 3
     - ``clk``
     - constant 0, 4'b0011, 0
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     - ``clk``
     - write data handshake
   * - ``m_axi_wdata``, ``wstrb``, ``wlast``
     - out
     - 128, 16, 1
     - ``clk``
     - one granule or record, strobes all ones, last always 1
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - ``clk``
     - write response handshake
   * - ``m_axi_bresp``, ``m_axi_bid``
     - in
     - 2, 4
     - ``clk``
     - response, ID ignored
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - 
     - 
     - ``lite_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``irq``
     - out
     - 1
     - ``lite_clk``
     - level interrupt
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 48, 48
     - 
     - scan, with ``scan_out`` driven low until scan insertion

Every output leaves a register, except the five ready outputs. Each of
``s_axis_tready``, ``m_axi_bready``, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` is its register ANDed with its domain's reset input, so no
port accepts a transfer in the cycle in which its reset is first asserted.
``m_axi_bready`` is high whenever ``rst_n`` is high, so it is ``rst_n``
itself.

Patch stream
------------

A patch is one header beat followed by ``ceil(count / 4)`` point beats. The
last point beat carries ``s_axis_tlast``. A pass ends with an end-of-pass beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - patch ID (0xFFFFFFFF and 0xFFFFFFFE are reserved)
   * - [36:32]
     - control-point count, 3 to 16
   * - [37]
     - end-of-pass flag
   * - [63:48]
     - displacement bound, FP16
   * - [79:64]
     - viewport scale, FP16
   * - other
     - zero, ignored

.. list-table:: Point slot k of a point beat (k = 0 to 3)
   :header-rows: 1

   * - Bits
     - Field
   * - [64k+23:64k]
     - x, signed 16.8 pixels
   * - [64k+47:64k+24]
     - y, signed 16.8 pixels
   * - [64k+63:64k+48]
     - 1/w, unsigned 1.15

The points fill the slots in order. In the last beat only the first
``count - 4 * (beats - 1)`` slots are valid, and the others are ignored.

End of pass
   A header beat with bit 37 set and ``s_axis_tlast`` on the header itself.
   Its other fields are ignored. It is always accepted and closes the pass.

Malformed packets
   The decoder drops a packet, counts it once in ``ERROR_COUNT`` and sets the
   ``DECODE_ERR`` event, in each of these cases:

   * the count is below 3 or above 16,
   * the ID is 0xFFFFFFFF or 0xFFFFFFFE,
   * bit 37 is set but the header has no ``s_axis_tlast``,
   * the header has ``s_axis_tlast`` but bit 37 is clear,
   * ``s_axis_tlast`` comes on a point beat before the last one that the count
     calls for (the packet ends there),
   * the last point beat that the count calls for has no ``s_axis_tlast``.

   After a malformed header or a missing ``s_axis_tlast`` every beat is
   discarded through the next beat that carries ``s_axis_tlast``. The beat
   after that is taken as a header. A malformed header that carries
   ``s_axis_tlast`` ends its own packet. A header with several faults counts
   once.

   Note that a packet whose last beat lacks ``s_axis_tlast`` is discarded
   through the next ``s_axis_tlast``, which can be that of the end-of-pass
   beat. The pass then stays open, and an ``ABORT`` of it waits, until the
   sender sends another end-of-pass beat.

``s_axis_tready`` is high only while a pass is open (from the end of the bank
clear until the end-of-pass beat is accepted) and while an aborted pass
discards its stream. It falls when the bound FIFO nears full, so
that no beat is lost. After ``rst_n`` the first beat is taken as a header.

Bound computation
-----------------

The bound unit reduces the valid points of a patch to ``xmin``, ``xmax``,
``ymin``, ``ymax`` (signed 16.8) and ``wmax``, the largest 1/w (unsigned).

The margin ``M`` is computed in 1/256 pixel from the header's bound ``b`` and
scale ``s``. Only their magnitudes are used, so a flipped viewport still grows
the box.

1. If either FP16 value has exponent 31 (infinity or NaN), the margin covers
   the whole pass.
2. For each value, the significand ``m`` is ``1024 + fraction`` and the
   exponent ``e`` is its exponent field when that field is 1 to 30. For a zero
   or subnormal value ``m`` is the fraction and ``e`` is 1.
3. ``P = m_b * m_s * wmax`` (at most 38 bits) and ``k = e_b + e_s - 57``. The
   margin is ``M = P << k`` when ``k >= 0`` and ``M = ceil(P / 2^-k)`` when
   ``k < 0``. This is the exact product ``|b| * |s| * wmax / 2^15`` in pixels,
   rounded up to 1/256 pixel.
4. If ``M >= 2^23`` (a margin of 2^15 pixels or more), the margin covers the
   whole pass.

The box is grown in signed 18.8 so that no sum wraps: ``xmin - M``,
``xmax + M``, ``ymin - M`` and ``ymax + M``. It is rounded outward to whole
pixels by taking the floor of each coordinate (an arithmetic shift right by 8),
so the box covers pixels ``px0`` to ``px1`` inclusive, and likewise in y.

The pass is ``W`` tiles wide and ``H`` tiles high (``PASS_SIZE``), with its
first tile at the signed tile origin (``ox``, ``oy``) from ``TILE_ORIGIN``.
Pixel coordinates are made relative to the pass, ``rx = px - 32 * ox`` and
``ry = py - 32 * oy``. The patch is culled, with no record and no append, if
``rx1 < 0``, ``rx0 > 32 * W - 1``, ``ry1 < 0`` or ``ry0 > 32 * H - 1``.
Otherwise each coordinate is clamped to the pass, ``0 <= rx <= 32 * W - 1`` and
``0 <= ry <= 32 * H - 1``, and the tile rectangle is ``tx = rx >> 5`` and
``ty = ry >> 5`` at both ends. A whole-pass margin gives the box
``(0, 0)`` to ``(32 * W - 1, 32 * H - 1)`` and is never culled.

Bound record
------------

Every patch that is not culled gets one 128-bit record, written to
``RECORD_BASE + 16 * sequence`` (modulo 2^40). The sequence number counts the records of the
pass from 0, in stream order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - patch ID
   * - [63:32]
     - sequence number
   * - [69:64], [75:70]
     - tile columns ``tx0``, ``tx1``
   * - [80:76], [85:81]
     - tile rows ``ty0``, ``ty1``
   * - [96:86], [107:97]
     - clamped pixel columns ``rx0``, ``rx1``
   * - [117:108], [127:118]
     - clamped pixel rows ``ry0``, ``ry1``

The end-of-pass beat writes no record.

Tile lists
----------

Tile (``tx``, ``ty``) of the pass has the index ``t = 64 * ty + tx``, whatever
the pass width. Its state is kept as follows.

.. list-table::
   :header-rows: 1

   * - Block
     - Lane
     - Bank of the lane
     - Bank address
   * - ``binner``
     - ``tx % 4 + 4 * (ty % 2)``
     - its only bank
     - ``{ty[4:1], tx[5:2]}``
   * - ``binner4``
     - ``tx % 2 + 2 * (ty % 2)``
     - ``tx[1]``
     - ``{ty[4:1], tx[5:2]}``

Bank ``b`` of lane ``l`` in ``binner4`` therefore holds exactly the tiles of
lane ``l % 2 + 2 * b + 4 * (l / 2)`` in ``binner``, at the same addresses.

Lists are built of 16-byte granules. A granule pointer ``p`` (30 bits) stands
for the byte address ``LIST_BASE + 16 * p``, modulo 2^40. A chunk is
``2^CHUNK_LOG2`` granules and chunk ``c`` starts at granule ``c << CHUNK_LOG2``.
Tile ``t`` starts its list at chunk ``t``. Pool chunks are handed out from 2048
upwards, below ``POOL_END``. In each chunk the last granule is the link and the
others hold data.

Each tile keeps three pending entries, a fill count and its pointer. An append
of patch ID ``id`` to a tile works as follows.

* With fewer than three pending entries, ``id`` becomes the next pending entry.
* Otherwise the data granule ``{id, e2, e1, e0}`` (``e0`` in bits [31:0]) is
  written at ``p`` and the count returns to 0. Then ``p`` is incremented. If
  ``p`` now points at the link granule of its chunk, the next pool chunk ``c``
  is taken, the link granule is written at ``p`` with 0xFFFFFFFE in bits
  [31:0], the pointer ``c << CHUNK_LOG2`` in bits [61:32] and zeros elsewhere,
  and ``p`` becomes ``c << CHUNK_LOG2``.

At the end of a pass every tile of the pass (``tx < W``, ``ty < H``) gets one
last granule at ``p``: its pending entries in order, padded with 0xFFFFFFFF.
A tile with no pending entry gets four of them. A list therefore always ends
in a granule that holds 0xFFFFFFFF. Tiles outside the pass are not written.
The flush walks the pass in the groups of the block, so a 64x32 pass flushes
256 tiles in each lane of ``binner`` and 512 in each lane of ``binner4``.

Both blocks walk a footprint in group rows that start at its top row ``ty0``
and step by two. ``binner`` walks each row in 4x2 windows that start at the
footprint's left column ``tx0``. Any 4x2 window, wherever it starts, holds one
tile of each of the eight lanes, so lane ``l`` takes the tile of the window
whose ``tx % 4`` and ``ty % 2`` are its own. ``binner4`` walks each row in the
2-wide columns of its fixed grid that the footprint touches, since a column's
``tx[1]`` is the bank that sets the group's issue slot, and lane ``l`` takes
the tile whose ``tx % 2`` and ``ty % 2`` are its own. In both blocks group rows
form the outer loop and group columns the inner one, and a lane whose tile
lies outside the footprint does nothing for that group.

.. list-table::
   :header-rows: 1

   * - Block
     - Group
     - Groups, rows outer
     - Tile of lane ``l`` in the group at ``gx``, ``gy``
   * - ``binner``
     - 4x2 tiles
     - ``gy`` = ``ty0``, ``ty0 + 2`` ... up to ``ty1``, ``gx`` = ``tx0``,
       ``tx0 + 4`` ... up to ``tx1``
     - ``(gx + (l % 4 - gx) mod 4, gy + (l / 4 - gy) mod 2)``
   * - ``binner4``
     - 2x2 tiles
     - ``gy`` = ``ty0``, ``ty0 + 2`` ... up to ``ty1``, ``gx`` = ``tx0 >> 1``
       to ``tx1 >> 1``
     - ``(2 * gx + l % 2, gy + (l / 2 - gy) mod 2)``

The end-of-pass walk starts at tile (0, 0), so its groups are those of the
fixed grid.

Pool chunks are handed out in a fixed order on both blocks: groups in issue
order (patches in stream order, see `Ordering`_), and within a group by lane
number. Since the groups differ, so does the order of the tiles. If every
tile of a 3x4 footprint took a chunk in one patch, the chunks would go to
these tiles in turn:

.. list-table::
   :header-rows: 1

   * - Footprint
     - Block
     - Tiles (``tx``, ``ty``) in chunk order
   * - ``tx`` 4 to 6, ``ty`` 2 to 5
     - ``binner``
     - (4,2) (5,2) (6,2) (4,3) (5,3) (6,3), then (4,4) (5,4) (6,4) (4,5) (5,5)
       (6,5)
   * -
     - ``binner4``
     - (4,2) (5,2) (4,3) (5,3), then (6,2) (6,3), then (4,4) (5,4) (4,5)
       (5,5), then (6,4) (6,5)
   * - ``tx`` 2 to 4, ``ty`` 1 to 4
     - ``binner``
     - (4,2) (2,2) (3,2) (4,1) (2,1) (3,1), then (4,4) (2,4) (3,4) (4,3) (2,3)
       (3,3)
   * -
     - ``binner4``
     - (2,2) (3,2) (2,1) (3,1), then (4,2) (4,1), then (2,4) (3,4) (2,3)
       (3,3), then (4,4) (4,3)

The lists hold the same entries in the same order on both blocks, and the
records and each tile's first chunk are the same, but the two L2 images of
one stream differ in the pool chunks that the lists use. The L2 image of a
pass depends only on the block, the configuration and the stream, not on
timing. Every write of a pass goes to a different address, provided that
software keeps the record area clear of the list area up to ``POOL_END``.

L2 write master
---------------

Every write is a single beat of 16 bytes: ``awlen`` 0, ``awsize`` 4,
``awburst`` INCR, ``awid`` 0, ``awcache`` 4'b0011, ``awprot`` 0, ``wstrb`` all
ones and ``wlast`` 1. Address and data leave from separate queues, one beat a
cycle each, so ``m_axi_wvalid`` can come before ``m_axi_awvalid`` of the same
write. They are in the same order on both channels. Once asserted, a valid is
held with its payload until accepted, even through ``ABORT``.

A write is outstanding from the cycle it is queued until its B response. Up to
255 writes can be outstanding. A response other than OKAY sets the
``AXI_ERR`` event, and the pass still completes. A response with nothing
outstanding is accepted and ignored, raises no event, and the count never goes
below zero.

The order of writes between granules of different tiles and records is free.
The testbench must judge the final L2 image, the pairing of AW and W, and that
no address is written twice in a pass.

Pass control
------------

A pass runs through the states below. ``STATUS`` shows them.

.. list-table::
   :header-rows: 1

   * - State
     - What happens
     - Next
   * - IDLE
     - nothing is accepted on the stream
     - CLEAR on ``START``
   * - CLEAR
     - the configuration has been copied. All 256 entries of every bank are
       cleared in 256 cycles. On ``binner4`` both banks of a lane are cleared
       together, at the same address. The stream opens (``s_axis_tready`` can
       first be high) at the 259th ``clk`` edge after the edge at which a
       ``START`` written in IDLE completes
     - RUN
   * - RUN
     - the stream is open. Patches are bound, queued and walked
     - DRAIN two cycles after the end-of-pass beat is accepted (``STATUS``
       reads RUN until then)
   * - DRAIN
     - the walker finishes the patches ahead of the end-of-pass marker, then
       walks every tile of the pass to write its last granule
     - WAIT
   * - WAIT
     - every write has been queued. The block waits for every B response
     - IDLE, with ``PASS_DONE``, at the ``clk`` edge after the one that
       accepts the last B response, so an ``rst_n`` asserted at that edge
       loses the event
   * - ABORT
     - see below
     - IDLE, with ``ABORT_DONE``

``START`` copies the configuration registers (``TILE_ORIGIN``, ``PASS_SIZE``,
``LIST_BASE``, ``RECORD_BASE``, ``CHUNK_LOG2``, ``POOL_END``) into the core,
sets ``POOL_NEXT`` to 2048 and clears the pass counters. Register writes during
a pass never change it. A ``START`` written while the core is not IDLE stays
pending (``STATUS.CMD_PENDING``) and is taken when the core returns to IDLE.

``POOL_UPDATE`` copies ``POOL_END`` into the running allocator at any time.
It is the only way to change the pool limit of a running pass. Groups issued
before a lowered ``POOL_END`` reaches the registered copies can still take
chunks below the previous ``POOL_END``.

The walker issues a group only if ``POOL_END - POOL_NEXT >= 32``, as seen in
registered copies. The threshold is the same on both blocks. The difference is
signed and does not wrap, so a ``POOL_END`` below ``POOL_NEXT`` holds every
group back. The check applies to every group of a patch, whether or not it
takes a chunk, so the pool is never overdrawn. While a group is held back for
the pool, ``STATUS.OOM`` is high and the ``OOM`` event is set in every cycle.
The walk of the end of a pass takes no chunk and is never held back for the
pool.

The registered copy of ``POOL_NEXT`` can miss the grants of the groups issued
in the six cycles before, so a stall begins with fewer than 32 chunks free, and
a group can still be issued while fewer are free:

.. list-table::
   :header-rows: 1

   * - Block
     - Groups the copy can miss
     - Chunks a group can take
     - Fewest chunks free at an issue
   * - ``binner``
     - 3
     - 8
     - 8
   * - ``binner4``
     - 6
     - 4
     - 8

``ABORT`` in CLEAR, RUN, DRAIN or WAIT moves the core to ABORT.

* The walker stops issuing, and the rest of the bound FIFO is discarded.
* Groups already issued complete, and every granule and record already queued
  is written. No write is withdrawn, and both halves of every write are
  presented until accepted.
* A pass that ``START`` began owns the stream from the start of its bank
  clear. Unless its end-of-pass beat has arrived, the decoder keeps
  ``s_axis_tready`` high in ABORT and discards beats through the end-of-pass
  beat, wherever the ``ABORT`` falls, CLEAR included. The stream sender must
  therefore finish the pass.
* When all of that is done and no write is outstanding, ``ABORT_DONE`` is set
  and the core returns to IDLE.

``ABORT`` in IDLE does nothing. An ``ABORT`` during the bank clear that
follows ``rst_n`` ends that clear too, with ``ABORT_DONE``. That clear belongs
to no pass, so no beat is taken. Every ``START`` clears the banks again.

Registers
---------

Registers are 32 bits wide at word addresses. Unmapped addresses, and
addresses whose two low bits are not zero, read as 0 and ignore writes. Their
response code depends on the revision (see `Revisions`_). Write strobes are
honoured byte by byte. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x424E00nn, 0x424E04nn
     - [31:8] block identifier (0x424E00 on ``binner``, 0x424E04 on
       ``binner4``), [7:0] revision ``nn``
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - [0] ``START``, [1] ``ABORT``, [2] ``POOL_UPDATE``. Writing 1 posts the
       command. Reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [2:0] state (0 IDLE, 1 CLEAR, 2 RUN, 3 DRAIN, 4 WAIT, 5 ABORT),
       [3] ``OOM`` (live), [4] ``CMD_PENDING``
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``PASS_DONE``, [1] ``ABORT_DONE``, [2] ``DECODE_ERR``,
       [3] ``AXI_ERR``, [4] ``OOM``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x014
     - ``TILE_ORIGIN``
     - RW
     - 0
     - [10:0] ``ox``, [26:16] ``oy``, signed tiles
   * - 0x018
     - ``PASS_SIZE``
     - RW
     - 0
     - [5:0] ``W - 1``, [20:16] ``H - 1``
   * - 0x01C
     - ``CHUNK_LOG2``
     - RW
     - 3
     - [2:0], 3 to 6. A write of bits [2:0] below 3 stores 3, and above 6
       stores 6
   * - 0x020
     - ``LIST_BASE_LO``
     - RW
     - 0
     - [31:4] address bits 31:4
   * - 0x024
     - ``LIST_BASE_HI``
     - RW
     - 0
     - [7:0] address bits 39:32
   * - 0x028
     - ``RECORD_BASE_LO``
     - RW
     - 0
     - [31:4] address bits 31:4
   * - 0x02C
     - ``RECORD_BASE_HI``
     - RW
     - 0
     - [7:0] address bits 39:32
   * - 0x030
     - ``POOL_END``
     - RW
     - 0
     - [23:0] first chunk beyond the pool
   * - 0x034
     - ``POOL_NEXT``
     - RO
     - 0
     - [23:0] next chunk the allocator hands out
   * - 0x040
     - ``PATCH_COUNT``
     - RO
     - 0
     - well-formed patches accepted in the pass, culled ones included, so
       it equals ``CULL_COUNT + RECORD_COUNT`` once the pass ends with
       ``PASS_DONE``. After ``ABORT`` it also counts the patches that the
       abort dropped from the bound FIFO
   * - 0x044
     - ``CULL_COUNT``
     - RO
     - 0
     - patches culled in the pass
   * - 0x048
     - ``ERROR_COUNT``
     - RO
     - 0
     - malformed packets dropped in the pass
   * - 0x04C
     - ``RECORD_COUNT``
     - RO
     - 0
     - records queued in the pass

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered. An event sets
its ``IRQ_STATUS`` bit until software writes 1 to it, and an event in the same
cycle as the clear wins. ``OOM`` is set in every cycle of a pool stall, so it
cannot be cleared while the stall lasts.

The pass counters, ``POOL_NEXT`` and ``STATUS`` are read from the core as they
stand. They are cleared by ``START`` and by ``rst_n``.

AXI4-Lite handshakes
   A write is taken when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high
   and no response is waiting (a response counts as waiting through the edge
   at which it is accepted). ``s_axil_awready`` and ``s_axil_wready`` rise
   together for one cycle, in the cycle after the slave sees both valids, and
   ``s_axil_bvalid`` follows in the next cycle. A read is taken when
   ``s_axil_arvalid`` is high and no read data is waiting (a response counts
   as waiting through the edge at which it is accepted). ``s_axil_arready``
   rises for one cycle, in the cycle after the slave sees the valid, and
   ``s_axil_rvalid`` follows in the next cycle with the register's value at
   the edge of the read handshake. Reads and writes are independent.

Commands and events between the clocks
   A command is a request level that the core acknowledges. It is posted when
   the register write completes, and taken by the core one ``clk`` cycle
   later. A command whose write completes at an edge where ``rst_n`` is low is
   dropped. Events from the core are held as levels that the register block
   compares with its own copy in every ``lite_clk`` cycle, so an event is
   never lost while both domains run.

Revisions
---------

The low byte of ``ID`` holds the revision number. All eight bits are
metal-programmable on both blocks. Each bit is driven through a buffer from a
tie cell, and a tie cell of the other value stands unused beside it, so a
metal-only change can set any revision. The upper 24 bits are fixed for each
block, so a driver can tell the blocks apart.

.. list-table::
   :header-rows: 1

   * - Block
     - Revision
     - ``ID``
     - Change
   * - ``binner``
     - 1
     - 0x424E0001
     - first release
   * - ``binner``
     - 2
     - 0x424E0002
     - SLVERR on unmapped or misaligned AXI4-Lite addresses
   * - ``binner4``
     - 2
     - 0x424E0402
     - first tape-out of the four-lane block, with the responses of revision 2

``binner4`` is a new tape-out of every layer. It takes the function of
revision 2 from its first tape-out, starts at revision 2 and has no
revision 1, so its responses are those of the revision-2 column below.

The mapped addresses are the offsets of the register table, 0x000 to 0x034 and
0x040 to 0x04C, with address bits [1:0] at zero. Every other address is
unmapped (0x038, 0x03C, 0x050 and above), and so is every address with
bits [1:0] not zero. Read-only registers are mapped for writes as well, so a
write to ``ID`` answers OKAY and is ignored.

.. list-table:: AXI4-Lite response codes
   :header-rows: 1

   * - Access
     - Revision 1
     - Revision 2
   * - read of a mapped address
     - OKAY
     - OKAY
   * - write to a mapped address
     - OKAY
     - OKAY
   * - read of an unmapped or misaligned address
     - OKAY, data 0
     - SLVERR (2'b10), data 0
   * - write to an unmapped or misaligned address
     - OKAY, ignored
     - SLVERR (2'b10), ignored

An ignored write changes no register, posts no command and clears no event.
At revision 1 ``s_axil_rresp`` and ``s_axil_bresp`` are tied to OKAY. At
revision 2 they are registers. Each holds the code of the last read or write
taken until the next one is taken, and is OKAY after ``lite_rst_n``. Bit 0 of
both is always 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n``
     - 2 ``clk`` cycles
     - Returns the core to a state that clears every bank (256 cycles, state
       CLEAR) and then goes to IDLE. Empties every queue and pipeline. Forgets
       outstanding writes, since L2 is reset with it. Clears the pass counters
       and ``POOL_NEXT``
   * - ``lite_rst_n``
     - 1 ``lite_clk`` cycle (2 ``clk`` cycles)
     - Returns every register to its reset value and drops ``irq``

Two ``clk`` cycles span one rising edge of ``lite_clk``, which the register
side needs to see a core reset. The register side needs one ``lite_clk`` edge
to clear itself, and the core sees ``lite_rst_n`` at every ``clk`` edge.

A reset of one domain alone has these effects on the other.

* ``rst_n`` alone: the registers keep their values and stay accessible.
  ``STATUS`` reads state 1 (CLEAR) during the reset and the clear after it,
  and the counters read 0. A command whose
  write completes while ``rst_n`` is low is dropped, and no event is raised.
  A pass that was running is lost, and software must start it again.
* ``lite_rst_n`` alone: the core keeps running the pass with its own copy of
  the configuration. No command is posted during the reset, and a command
  still pending when it begins (a ``START`` held while busy) is dropped.
  Events raised while ``lite_rst_n`` is low are not recorded, so software
  that resets the registers in a pass must poll ``STATUS`` for its end.

While either reset is asserted, the receiving side of every command and every
event follows the sender's current level. No command is therefore seen that
software did not write after both resets ended, and none runs twice.

During ``rst_n`` the L2 outputs ``m_axi_awvalid`` and ``m_axi_wvalid`` are low,
and ``s_axis_tready`` and ``m_axi_bready`` are low from the first cycle of the
reset. During ``lite_rst_n`` the AXI4-Lite ready outputs are low from the
first cycle of the reset, and ``s_axil_bvalid``, ``s_axil_rvalid`` and
``irq``, which are registers, are low from the first ``lite_clk`` edge of the
reset.

Ordering
--------

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two appends to one tile in consecutive groups
     - the second sees the first's state, including a new chunk. Entries stay
       in patch order. On ``binner`` this holds whichever tiles the two
       groups start at, and on ``binner4`` also with a group for the other
       bank between the two
   * - chunk requests in one cycle (up to eight on ``binner``, four on
       ``binner4``)
     - all from one group, granted in lane order, all in one cycle, never
       refused
   * - patches in flight
     - groups are issued in stream order, so every tile's list is in stream
       order. A patch whose header arrives while the walker still steps an
       earlier footprint waits for it
   * - register write and read of one address in one cycle
     - the read returns the value before the write
   * - event and ``IRQ_STATUS`` clear in one cycle
     - the event wins
   * - ``START`` during a pass
     - pending until the core is IDLE, then taken once
   * - ``ABORT`` and ``START`` posted together
     - the abort runs first, then the pass starts
   * - a command written during either reset
     - dropped when ``rst_n`` is low at the write. While ``lite_rst_n`` is low
       no write is accepted
   * - end-of-pass beat behind a stalled patch
     - the marker follows the patch through the FIFO. The pass closes only
       after every group of that patch has been issued
   * - writes of a pass on AW and W
     - order between different addresses is free. AW and W carry the same
       order

Latency and throughput
----------------------

A rated patch has 16 control points (five beats) and a footprint of at most
3x4 tiles that stays in one 4-wide tile column (``tx0 >> 2`` equals
``tx1 >> 2``) and spans at most two group rows (``ty1 >> 1`` at most
``(ty0 >> 1) + 1``), for example 3 tiles wide and 4 high starting on an even
row.

From the clock edge at which the last beat of a patch is accepted to the edge
at which its first tile state is written into a bank, at most 18 cycles pass
with the bound FIFO empty. The rate is one 16-point patch every five cycles on
``binner`` and every eight on ``binner4``. The requirements ask both for
footprints up to 3x4 tiles wherever they lie; the table below shows where
each block meets them.

The walker issues groups at these rates.

.. list-table::
   :header-rows: 1

   * - Block
     - Issue
     - Rated footprint
   * - ``binner``
     - one 4x2 group every two cycles
     - two groups, issued in at most four cycles, and so for any 3x4
       footprint
   * - ``binner4``
     - a group for bank 0 (``tx[1]`` = 0) only on even cycles and one for bank
       1 only on odd cycles, so a group can follow one for the other bank in
       the next cycle, and two groups for one bank are at least two cycles
       apart
     - up to four groups, in two group columns of alternating banks, issued
       within five cycles

Groups start at the footprint's top row on both blocks and at its left
column on ``binner``, so a 3x4 footprint is two groups on ``binner`` and four
on ``binner4`` wherever it lies. On both blocks the walker is also held back
by its lane-queue credits when many tiles of successive footprints reach
their fourth append together, so that their granules come in bursts.
Measured with an L2 that accepts every beat (bench runs and ``make latency``
of run r34):

.. list-table::
   :header-rows: 1

   * - Traffic, 16-point patches unless named
     - ``binner``
     - ``binner4``
   * - rated footprints (``test=rated``)
     - 5.004 cycles a patch, met
     - 5.009 cycles a patch, met
   * - footprints up to 3x4, the worse of the next two rows
       (``patch_cycles``)
     - 5.004 cycles a patch, within 2 x 8 / 1,099 of 5.0 (below); the
       sign-off goal, at 5.0 itself, stays open
     - 5.191 cycles a patch, met
   * - footprints up to 3x4 at any tile offset (``test=workload``, first pass)
     - 5.000 cycles a patch
     - 5.008 cycles a patch
   * - every footprint 3x4 at x0 equal to 2 or 3 modulo 4 and y0 odd, off the
       fixed grid the most (``test=workload``, second pass)
     - 5.004 cycles a patch
     - 5.191 cycles a patch
   * - rated footprints, one repeated; 16 side by side in turn; 16 spread in
       turn (``test=workload``, its three later passes)
     - 5.028, 6.359 and 6.440 cycles a patch, **missed**
     - 5.712, 6.605 and 6.532 cycles a patch, met
   * - latency of the shortest patch (3 points) right behind a 3x4 footprint
       at any offset, x modulo 4 and y modulo 2, in every lane
       (``make latency``)
     - at most 17 cycles, met
     - at most 18 cycles, met
   * - latency of a 16-point patch five cycles behind such a footprint
     - 14 cycles, met
     - at most 15 cycles, met
   * - latency with the walker idle, and of rated patches back to back
     - at most 15 cycles, met
     - at most 15 cycles, met

So ``binner`` meets the latency for footprints up to 3x4 wherever they lie,
and keeps the rate for them as long as their granules do not come in bursts:
on the stream off the grid its walker takes a record every 5.000 cycles, and
the figure's 5.004 is the last record's longer wait on W. Where granules
come in bursts, the patches behind wait in the bound FIFO and the stream is
held back. ``binner4`` meets both for every stream measured.

The testbench measures the rate as ``patch_cycles`` at the output. A record's
write is the cycle in which its beat is accepted on W. Over a run of at least
1,000 patches, the cycles between the writes of the first and the last bound
records are divided by the number of patches between them (one less than the
number of records). A walker slower than the stream therefore shows in the
figure however much the bound FIFO holds, and no pipeline latency is counted.
A record's write waits on W behind at most one granule write of each lane
(round-robin), two beats where a chunk fills and its link write follows, and
with an L2 that accepts every beat the first record waits for none. A figure
within 2 x LANES / (n - 1) of the limit, for n records, therefore meets it.
The same measure serves both blocks.

Scan
----

Every flop is a scan flop in the netlist. ``scan_en`` high shifts up to 48 chains,
``scan_in[i]`` to ``scan_out[i]``, of at most 400 flops each, with the
``lite_clk`` flops on chains of their own. The chains invert, because the
scan flops have only an inverted output. Every clock gate passes the clock
while ``scan_en`` is high. In the RTL ``scan_out`` is driven low and
``scan_en`` reaches only the clock gates.
