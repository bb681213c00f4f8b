Unit interfaces
===============

The top module ``binner`` wires the units below. Names are fixed so that the
units can be written side by side. Widths are for ``LANES`` = 8, and at
``LANES`` = 4 (the wrapper ``binner4``) every signal of ``LANES`` entries has
four. Every signal is on ``clk`` unless noted. A pulse is high for one cycle.
The walker and the lanes differ at four lanes as given in their sections.

A ``LANES`` other than 4 or 8 stops elaboration of ``binner`` with ``$fatal``.
Yosys (``read_slang``, as in ``make synth``) and Icarus exit with an error.
Verilator reports it as the warning ``USERFATAL`` and stops only where
warnings are fatal. With ``-Wno-fatal``, as in the bench and unit builds, it
exits 0.

Configuration copies
--------------------

``pass_control`` holds the core's copy of the configuration, loaded at
``START`` and stable for the whole pass. The chunk size has one register for
each lane, all loaded together, and the top wires ``cfg_chunk_log2[l]`` to the
``cfg_chunk_log2`` input of lane ``l``. The copies let placement put the
chunk size beside each bank's pointer shifts.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cfg_origin_x``, ``cfg_origin_y``
     - 11, 11
     - signed tile origin
   * - ``cfg_width_m1``, ``cfg_height_m1``
     - 6, 5
     - pass size in tiles minus one
   * - ``cfg_list_base``, ``cfg_record_base``
     - 36, 36
     - byte address bits 39:4
   * - ``cfg_chunk_log2[l]``
     - 3 for each lane
     - 3 to 6, one copy for each lane
   * - ``pool_end``
     - 24
     - live pool limit, loaded at ``START`` and at ``POOL_UPDATE``

Pass control
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``pass_start``
     - pass_control, all
     - pulse when ``START`` is taken. Clears counters and framing of the pass
   * - ``stream_open``
     - pass_control, decoder
     - level, state RUN
   * - ``stream_discard``
     - pass_control, decoder
     - level, accept and discard beats through the end-of-pass beat
   * - ``marker_seen``
     - decoder, pass_control
     - pulse, end-of-pass beat accepted (also while discarding)
   * - ``clear_valid``, ``clear_addr[7:0]``
     - pass_control, lanes
     - bank clear, one address a cycle for 256 cycles. ``clear_addr`` is
       defined only while ``clear_valid`` is high, and an abort leaves it one
       step on for one cycle
   * - ``walk_stop``
     - pass_control, walker and FIFO
     - level in ABORT: no new group or record, FIFO emptied
   * - ``flush_done``
     - walker, pass_control
     - pulse, the walk of the end of the pass has issued its last group
   * - ``back_idle``
     - top, pass_control
     - walker idle, every lane pipeline empty and ``write_idle``
   * - ``walker_idle``
     - walker, top
     - no record held, and no group or record in the walker's output registers
   * - ``write_idle``
     - write master, top
     - every lane queue head, the record queue, the stage register and the AW
       and W queues empty, and no write outstanding. A response taken at the
       last edge already counts as returned
   * - ``count_patch``, ``count_error``, ``count_cull``, ``count_record``
     - units, pass_control
     - counter pulses (decoder, decoder, expand unit, walker)
   * - ``axi_error``
     - write master, pass_control
     - pulse on a B response other than OKAY
   * - ``oom_stall``
     - walker, pass_control
     - level, a group is held back for the pool

Front end
---------

The decoder, bound unit, expand unit and bound FIFO form one chain. The FIFO
gives the walker one record at a time.

The decoder registers every accepted beat and checks it in the next cycle,
the same cycle in which the bound unit takes its first stage. The bound unit
takes two cycles and the expand unit four. An empty FIFO moves an entry into
its output register in one cycle, so ``record_valid`` rises 7 cycles after
the edge that accepts the last beat of a patch. Every ``record_*`` output
leaves a register.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``record_valid``, ``record_ready``
     - 1, 1
     - FIFO to walker handshake
   * - ``record_marker``
     - 1
     - end-of-pass marker, other fields zero
   * - ``record_id``
     - 32
     - patch ID
   * - ``record_tx0``, ``record_tx1``, ``record_ty0``, ``record_ty1``
     - 6, 6, 5, 5
     - tile rectangle
   * - ``record_rx0``, ``record_rx1``, ``record_ry0``, ``record_ry1``
     - 11, 11, 10, 10
     - clamped pixel box

Inside the chain the signals are these. The top wires ``beat_data[79:0]``
to the expand unit's ``header_data``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``stream_ready``
     - 1
     - decoder's ready register, ANDed with ``rst_n`` at the port
   * - ``beat_header``
     - 1
     - a header beat is in the decoder's input register
   * - ``beat_point``, ``beat_first``, ``beat_end``
     - 1, 1, 1
     - a point beat of a patch that is well formed so far, which is its
       first, and which is the last of a well-formed patch
   * - ``beat_marker``
     - 1
     - the end-of-pass beat
   * - ``beat_slots``
     - 4
     - valid point slots of the beat
   * - ``beat_data``
     - 256
     - the registered beat
   * - ``box_valid``, ``box_marker``
     - 1, 1
     - pulse, the box of a patch or the marker leaves the bound unit
   * - ``box_xmin``, ``box_xmax``, ``box_ymin``, ``box_ymax``
     - 24 each
     - box of the valid points, signed 16.8
   * - ``box_wmax``
     - 16
     - largest 1/w
   * - ``entry_valid``, ``entry_marker``
     - 1, 1
     - pulse, a record or the marker enters the FIFO
   * - ``entry_id``, ``entry_rx0``, ``entry_rx1``, ``entry_ry0``, ``entry_ry1``
     - 32, 11, 11, 10, 10
     - record fields. The FIFO takes the tile rectangle from bits [10:5] and
       [9:5] of the pixel box
   * - ``fifo_reserve``
     - 1
     - pulse from the decoder, a record is on its way (``beat_end`` or
       ``beat_marker``)
   * - ``fifo_room``
     - 1
     - registered, the FIFO has at most 253 credits taken

The FIFO holds a credit for every record from the cycle its last beat is
checked until the record is popped or culled (``count_cull``). The ready
register looks one cycle back, and two more beats can arrive before their
credit is counted, so three of the 256 places are kept back. The FIFO
therefore never holds more than 256 records, and no accepted beat is lost.

The stream closes itself. ``stream_ready`` falls in the cycle after the
end-of-pass beat is accepted and stays low until ``pass_start``, whatever
``stream_open`` does meanwhile. While ``stream_discard`` is high the decoder
keeps the framing of the stream but passes nothing on and pulses no count,
and ``marker_seen`` still pulses for the end-of-pass beat. ``walk_stop`` and
``pass_start`` clear every valid of the chain, the FIFO and its credits.

Walker, lanes and allocator
---------------------------

At eight lanes the walker issues a group only in cycles where the global
parity is 0, so every lane reads its bank in one parity and writes it in the
other. It steps 4x2 windows from the footprint's corner, ``gx`` from ``tx0``
by 4 and ``gy`` from ``ty0`` by 2 up to the far corner, and a group carries
its origin tile. At four lanes it steps 2x2 groups, ``gy`` from ``ty0`` by 2
and the group column ``tx[5:1]`` from ``tx0 >> 1`` by 1, and bit 0 of that
column (``tx[1]``) selects the bank. A group for bank 0 is issued
only on parity 0 and one for bank 1 only on parity 1, so each bank keeps the
eight-lane parities and groups for alternating banks can come in consecutive
cycles.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``group_valid``
     - 1
     - pulse, a group is issued
   * - ``group_flush``
     - 1
     - the group writes the last granule of each tile
   * - ``group_bank``
     - 1
     - bank of the group (``tx[1]``) at four lanes, tied to 0 at eight
   * - ``group_col``, ``group_row``
     - 6, 5 (5, 5 at four lanes)
     - origin tile ``gx``, ``gy``. At four lanes the group column
       (``tx[5:1]``, bank in bit 0) and the origin row ``gy``
   * - ``group_tx0``, ``group_tx1``, ``group_ty0``, ``group_ty1``
     - 6, 6, 5, 5
     - footprint, so each lane knows whether its tile is inside. Eight-lane
       lanes take only ``group_tx1`` and ``group_ty1``, four-lane lanes
       ``group_tx0``, ``group_tx1`` and ``group_ty1``; no lane reads
       ``group_ty0``
   * - ``group_id``
     - 32
     - patch ID
   * - ``chunk_request[l]``
     - LANES
     - pulse in lane ``l``'s U stage
   * - ``chunk_grant[l]``
     - LANES x 24
     - registered chunk number, valid in the lane's W stage
   * - ``pool_headroom``
     - 1
     - registered, ``pool_end - pool_next >= 32``
   * - ``pool_next``
     - 24
     - the allocator's next chunk
   * - ``queue_free[l]``
     - LANES x 4
     - free entries of lane ``l``'s granule queue
   * - ``lane_idle[l]``
     - LANES
     - no group in lane ``l``'s pipeline

The walker keeps its own parity flop, cleared by ``rst_n`` and toggled in
every cycle. At eight lanes ``group_valid`` is high only in even cycles
counted from the end of the reset. At four lanes it is high in even cycles for
bank 0 and in odd cycles for bank 1. Lanes need no parity input, because two
groups for one bank are always at least two cycles apart.

The walker counts queue credits for the groups that ``queue_free`` does not
show yet. A group whose ``group_valid`` is high in cycle g pushes at most one
entry into each lane queue, and ``queue_free`` counts it from g+6. The credit
flag is computed in cycle c from every lane's ``queue_free``, registered, and
used for an issue in c+1.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Every ``queue_free`` in cycle c must be at least
     - Lane queue depth
   * - 8
     - the groups with ``group_valid`` in c, c-2 and c-4, plus 1
     - 6
   * - 4
     - the groups with ``group_valid`` in c-5 to c, plus 2
     - 8

At four lanes the second credit covers a group issued in c itself, which
cannot happen at eight lanes. The plan derives both figures.

Append lane
-----------

At ``LANES`` = 8 each lane is an ``append_lane``. Lane ``LANE`` holds the
tiles with ``tx % 4 = LANE % 4`` and ``ty % 2 = LANE / 4``, so its tile at
bank address ``a`` is ``tx = {a[3:0], LANE[1:0]}``,
``ty = {a[7:4], LANE[2]}``. Every unit with
clock gates has a ``scan_en`` input, which the top ties to the port of that
name.

The lane pipeline is timed from the cycle g in which ``group_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - G
     - g+1
     - group register, the lane's tile and whether it is inside the
       footprint, bank address registered
   * - R
     - g+2
     - bank read at the registered address
   * - C
     - g+3
     - read data arrives. The chunk request is registered
   * - U
     - g+4
     - ``chunk_request`` high. Append, data or flush granule written to the
       queue
   * - W
     - g+5
     - grant folded in, bank write, link target written, queue entry counted

The lane's tile is ``tx = gx + (LANE % 4 - gx) mod 4``,
``ty = gy + (LANE / 4 - gy) mod 2``, and it is inside when ``tx <= tx1`` and
``ty <= ty1``. Only its bank address is registered for R, so that the
arithmetic stays off the macro's address pins. The rest of the group register
is not copied into an R register, and the append register serves both C and
U, because groups are at least two cycles apart. Reads fall
in cycles g+2 and writes in g+5, so a lane's bank never sees both in one cycle
while every group is issued on the same parity.

The written-state register holds the last state written to the bank, with
the grant folded in, and ``clear_valid`` invalidates it. U takes the tile
state from it when its address matches, and from the registered bank data
otherwise. C makes that choice a cycle early and registers it with the count,
because the chunk request must leave a flop to keep the allocator's loop
short. A flush group writes its granule in U and nothing back to the bank.

A data pointer never stands on a link granule, so the lane increments only
its low six bits.

Tile state, as stored in the bank:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0], [63:32], [95:64]
     - pending entries e0, e1, e2, oldest first
   * - [125:96]
     - granule pointer ``p``
   * - [127:126]
     - count of pending entries, 0 to 3

The clear writes count 0, zero entries and ``p = t << CHUNK_LOG2`` at one
address a cycle. The data granule of a full tile is the new ID above bits
[95:0] of its state.

The granule queue holds six entries, one for each group that emits a
granule. An entry is a data or flush granule with its pointer and, when the
granule fills the last data slot of its chunk, the link to the new chunk. The
write master writes the link granule at ``granule_pointer + 1``, with
0xFFFFFFFE in bits [31:0], ``granule_link_pointer`` in bits [61:32] and zeros
elsewhere. The granule is written in U and the link target in W, and the entry
is counted at the end of W (or of the cycle after U for a flush group), so a
granule never leaves without its link.

``granule_valid`` and ``queue_free`` are registers, and ``queue_free`` shows
an entry from g+6. The head is selected by a one-hot pointer, so the queue
outputs are an AND-OR of registers, and ``granule_ready`` moves the pointer at
the clock edge. ``lane_idle`` is a register that is low from G to W of every
group whose tile is inside its footprint, and in G alone for a group that
misses the tile.

The allocator registers ``pool_headroom`` from its registered ``pool_next``
and the live ``pool_end``, as an unsigned 25-bit difference, so
``pool_end`` below ``pool_next`` gives no headroom. ``pass_start`` sets
``pool_next`` to 2048 and ``rst_n`` to 0.

Four-lane lane
--------------

At ``LANES`` = 4 the top builds ``g_dual_lane`` of ``dual_bank_lane`` in place
of ``g_lane``, with the same ports and a ``group_bank`` input. Lane ``LANE``
holds the tiles with ``tx % 2 = LANE % 2`` and ``ty % 2 = LANE / 2``. Its bank
``b`` (``g_banks[b].u_bank``) holds those with ``tx[1] = b``, so the tile at
bank address ``a`` is ``tx = {a[3:0], b, LANE[0]}``,
``ty = {a[7:4], LANE[1]}``.

The stages are at the cycles of the table above, but groups for the two banks
can come in consecutive cycles, so R, C and U each register the group's tile
address ``{bank, row, column}`` (9 bits), flush flag and ID, and W registers
the address with the new state. In R and W
only the bank of the group is enabled, and C selects the read data by the bank
bit. Within a bank, reads fall in g+2 and writes in g+5 with g of the bank's
parity, so a bank never sees both in one cycle.

Forwarding compares the whole 9-bit tile address, in W and in the
written-state register, so a group of the other bank never forwards, although
the written-state register may hold one.

The clear writes both banks of a lane at ``clear_addr`` in the same cycle,
each with the pointer of its own tile, so it still takes 256 cycles.

The granule queue holds eight entries. A group in U writes its granule into
the slot at ``push_slot``, which then moves on, and in W writes its link
target into the slot that it pushed, kept in ``link_slot``, because the next
group's push can come in the same cycle. The entry is counted at the end of
W, so ``queue_free`` shows it from g+6 as at eight lanes.

Queues into the write master
----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``granule_valid[l]``, ``granule_ready[l]``
     - 1, 1
     - lane queue handshake
   * - ``granule_data[l]``
     - 128
     - granule
   * - ``granule_pointer[l]``
     - 30
     - granule pointer
   * - ``granule_link[l]``
     - 1
     - a link granule follows at ``granule_pointer + 1``
   * - ``granule_link_pointer[l]``
     - 30
     - first granule of the new chunk, bits [61:32] of the link granule
   * - ``record_push``
     - 1
     - pulse from the walker, one record
   * - ``record_data``
     - 128
     - the record with its sequence number
   * - ``record_free``
     - 4
     - free entries of the record queue (four), a register that counts a push
       from the cycle after ``record_push``

The write master drives ``m_axi_bready`` with ``rst_n`` itself, since it takes
every response. The top connects the port straight through.
