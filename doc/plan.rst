Binner plan
===========

The binner sits at the GPU front end, behind the hull-shader stage. For each
tessellated patch it reduces the control hull to a screen box, grows the box by
the patch's displacement bound and appends the patch to the list of every
32x32-pixel tile that the box touches. Per-tile rendering then walks those
lists, so domain evaluation runs only for patches that can reach the tile.

The block is built flat on ASAP7 at 850 MHz with nine 256x128 SRAM macros.
What is seen at the ports and registers is given in the interface note
(doc/interface.rst), and the signals between units in doc/units.rst. This note
covers the units, the pipeline, clocking, resets, test, the floorplan and the
main sizes.

The same RTL builds two blocks. ``binner`` has eight append lanes with one
bank each. ``binner4`` has four lanes with two banks each, for a smaller SoC,
and is described in `Four-lane block`_ where it differs. Other sections are
written for ``binner`` unless they name ``binner4``.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Cycles after the last beat
   * - ``stream_decoder``
     - registers every beat at the west edge, parses the header, checks the
       count against ``s_axis_tlast`` and drops malformed packets
     - 1
   * - ``bound_unit``
     - min and max of x and y and max of 1/w over the valid points of each
       beat, folded into a running box
     - 2
   * - ``expand_unit``
     - margin from bound, scale and 1/w, growth in 18.8, floor to pixels,
       cull, clamp, tiles
     - 4
   * - ``bound_fifo``
     - 256x128 SRAM FIFO of records with a two-entry prefetch and a bypass
       register when empty
     - 2
   * - ``tile_walker``
     - steps each footprint in 4x2 groups from its corner, one every two
       cycles, and hands each record to the write master
     - 1, plus up to 1 to reach parity
   * - ``append_lane`` (x8)
     - read-modify-write of its tile-state bank, forwarding, granule and link
       emission
     - 5 (G, R, C, U, W)
   * - ``chunk_allocator``
     - bump pointer over up to eight requests a cycle, in lane order
     -
   * - ``write_master``
     - arbitrates eight granule queues and the record queue onto separate AW
       and W queues
     -
   * - ``pass_control``
     - start, clear, run, drain, flush, wait, abort
     -
   * - ``lite_regs``
     - AXI4-Lite registers and interrupt on ``lite_clk``
     -

The latency from the last beat of a patch to its first bank write is
1 + 2 + 4 + 2 + 1 + 5 = 15 cycles, plus up to one cycle to reach the read
parity, so 16 against the 18 that the front end's patch window assumes. The
bound holds with the FIFO empty and the walker idle. A rated footprint's two
groups leave within four cycles of its record, and the next rated patch
arrives five cycles later, so rated patches sent back to back also find the
walker idle, unless bursts of granules hold it back (`Queue credits and lane
queue depth`_). A patch that arrives while the walker still steps a larger
footprint waits for it, because every list stays in patch order. Because
the groups start at the footprint's corner, a 3x4 footprint is two groups
wherever it lies (four on ``binner4``, `Tiles, banks and groups`_). The
shortest patch, three points in one beat, has its last beat two cycles after
such a footprint's and waits for the footprint's last group. ``make latency``
sends it behind 3x4 footprints at every offset, x modulo 4 and y modulo 2, in
each lane: 17 cycles at worst on ``binner`` and 18 on ``binner4``, against 18.

Append lane
-----------

Each bank is single-ported, so a lane takes one group every two cycles. Reads
fall on one parity of the cycle and writes on the other. A 4x2 window gives
every lane exactly one tile, wherever the window starts. The walker issues a
group only on parity 0, so a group issued at cycle t reads at t+1 and writes
at t+4, and the next group reads at t+3. A group that updates the tile that the previous group
wrote one cycle before its read takes the state from the written-state register
of W instead of the read data. Since that register holds the state after the
grant has been folded in, a following group on the same tile sees the new
chunk (finding OP1 of the design review). The compare is on the lane's bank
address, so it holds when the two groups start at different tiles, as
consecutive footprints at different offsets do.

A group carries its origin tile (``gx``, ``gy``) and the far corner of its
footprint. The lane's tile is ``gx + (LANE % 4 - gx) mod 4``,
``gy + (LANE / 4 - gy) mod 2``, a two-bit subtraction and an add, and the
lane compares it with the far corner only, since the origin already lies in
the footprint. G registers the bank address ``{ty[4:1], tx[5:2]}`` for R, so
the arithmetic ends at a flop and the path into the macro's address pins is
the address multiplexer alone.

In U the lane adds the entry. On the fourth append it emits the data granule
and clears the count. If that granule fills the last data slot of the chunk,
the lane requests a chunk in the same cycle. Lanes compute in lockstep, so up to
eight requests reach the allocator at once. The allocator's pointer register
takes the sum in one cycle and registers each lane's grant. In W the lane folds
the grant into the new state and emits the link granule behind the data
granule.

Stalls are decided before a group is issued, because up to three groups can
be past the walker when a queue fills. A lane pushes at most one queue entry
for each group: a data granule, with its link attached when the granule fills
a chunk. The write master sends the two as consecutive writes. The walker
issues a group only when every lane queue has one free entry for each group
in flight and one for the new group, and when a registered flag shows at least
32 free chunks. A group can take at most eight chunks, and the flag can miss
up to three earlier groups, so grants are all or none and the pool limit is
kept out of the allocator's loop. Lanes never stall.

Throughput and write bandwidth
------------------------------

A 16-point patch is five beats. A footprint of up to 3x4 tiles is at most one
window across and two down from its corner, so two groups, or four cycles,
wherever it lies, and the stream sets the rate at five cycles. The bench's
workload run measures footprints at any tile offset and a stream whose every
footprint is 3x4 and lies off the fixed 4x2 grid the most (x0 equal to 2 or 3
modulo 4, y0 odd), and takes the worse of the two as ``patch_cycles``.

The write channel carries, for each such patch with 12 appends:

* 12 / 4 = 3 data granules,
* at chunks of eight granules (seven data slots), 3 / 7 = 0.43 links,
* one bound record,

or 4.43 beats in five cycles, 89% of the W channel. The five-cycle figure
therefore assumes an L2 that accepts every AW and W beat. The testbench
measures it so, and a second run with back-pressure reports its own figure.

Lane count
----------

The requirements accept four to eight lanes. ``binner`` takes ``LANES`` = 8,
and ``binner4`` is a wrapper that sets ``LANES`` = 4 and its own block
identifier on ``binner``. For any other value ``binner`` stops elaboration
with a message, so that no tool builds a third block by mistake. Each lane
count has its own generate branches: ``g_lane`` of ``append_lane`` and
``g_dual_lane`` of ``dual_bank_lane`` in the top, and the group step and issue
slot in the walker.

Four-lane block
---------------

``binner4`` keeps the ports, registers, clocks, resets, front end, FIFO,
allocator, write master and pass control of ``binner``. Its macro count stays
at nine: eight tile-state banks, two in each lane, and the FIFO. It is built
from the revision-2 sources, because as a new tape-out of every layer it takes
revision 2's AXI4-Lite responses from the start.

Tiles, banks and groups
~~~~~~~~~~~~~~~~~~~~~~~

Tile (``tx``, ``ty``) goes to lane ``tx[0] + 2 * ty[0]`` (``dual_bank_lane``),
to bank ``tx[1]`` of that lane, at bank address ``{ty[4:1], tx[5:2]}``. Each
bank therefore holds the 256 tiles of one eight-lane bank, and the clear
counter, the cleared pointer ``t << CHUNK_LOG2`` and the 64x32 pass carry
over unchanged.

The walker steps 2x2 groups, group rows outside and group columns inside.
The group columns are those of the fixed grid, ``tx[5:1]``: bit 0 is the
bank, and the upper four bits are the bank address column, so the tiles of a
group all fall in one bank. The bank travels with the group as
``group_bank``. The group rows start at the footprint's top row ``ty0`` and
step by two, as on ``binner``. Any two neighbouring rows hold one tile of each
lane's ``ty[0]``, so the lane whose ``ty[0]`` is the origin row's takes the
origin row and the other takes the row below, ``gy + (LANE / 2 + gy) mod 2``.
The lane compares the row with ``ty1`` only, and registers its bank address
``{bank, ty[4:1], tx[5:2]}`` at the end of G as before. A footprint up to 3x4
tiles is therefore two group columns and two group rows, four groups,
wherever it lies. Columns cannot start at the footprint as well: a 2-wide
window at an odd ``tx0`` would hold tiles of both banks, whose reads fall on
opposite parities.

A group for bank 0 has its ``group_valid`` only on even cycles and one for
bank 1 only on odd cycles. Each bank then keeps the read and write parities of
an eight-lane bank, and a group can issue in the cycle after a group for the
other bank. Neighbouring group columns alternate banks, so the four groups of
a rated footprint (two group columns in one 4-wide tile column, two group
rows) leave in four cycles, or five when the first must wait a cycle for its
parity. The same holds for any 3x4 footprint, since its two group columns
also alternate banks. With one group every two cycles, as at eight lanes, the
same footprint would take eight cycles.

Lane pipeline
~~~~~~~~~~~~~

The lane keeps the G, R, C, U and W stages at the cycles of the eight-lane
lane, counted from the cycle g of ``group_valid``: G at g+1, the bank read in
R at g+2, read data in C at g+3, the append in U at g+4, and the grant, bank
write and entry count in W at g+5. Since groups can come in consecutive
cycles, every stage holds a group of its own, with its tile address
``{bank, row, column}``, flush flag and ID. Only the bank of the group is
enabled in R and W, and C selects the read data by the bank bit.

A group for one bank reads at g+2 and writes at g+5, and all groups for that
bank have g of one parity, so a bank never sees a read and a write in one
cycle. The other bank's group in the next cycle uses the other macro.

Forwarding is kept. When a group is in C, W holds the group two cycles ahead,
if any, which is the previous group for the same bank, and its bank write
lands after this group's read. The compare takes the whole tile address, bank
bit included. The group one cycle ahead is in U, belongs to the other bank and
is not compared. The written-state register may hold a group of the other
bank, which the bank bit keeps from matching. A group four cycles ahead has
written its bank before this group reads it.

The latency is that of ``binner``: 15 cycles from the last beat to the first
bank write, plus up to one cycle to reach the bank's parity, so 16 against 18.
A 3x4 footprint's groups leave within five cycles of its record, so the next
16-point patch, five cycles later, finds the walker idle as at eight lanes,
with the same exception for bursts of granules (below). A 3-point patch two
cycles behind it waits for the footprint's last group and reads 18 cycles at
worst in ``make latency``.

Queue credits and lane queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group pushes at most one entry into each lane queue, in U at g+4. The entry
is counted at the end of W, so ``queue_free`` shows it from g+6. The walker's
credit flag is computed in cycle c and registered, and the issue in c+1 uses
it for a group whose ``group_valid`` is at c+2. The flag must therefore cover:

* every group with ``group_valid`` in c-5 to c, which ``queue_free`` does not
  show yet,
* the group issued in c, whose ``group_valid`` is at c+1,
* the new group.

At eight lanes groups have ``group_valid`` on even cycles only, so the first
item is at most the three groups at c, c-2 and c-4, and no group is issued in
c (it would have its ``group_valid`` on an odd cycle). At four lanes groups
can come in every cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``binner``
     - ``binner4``
   * - groups with ``group_valid`` in c-5 to c, at most
     - 3 (c, c-2, c-4)
     - 6
   * - groups issued in c
     - 0
     - 1
   * - free entries needed in every lane queue
     - groups in c, c-2, c-4, plus 1
     - groups in c-5 to c, plus 2
   * - largest requirement
     - 4
     - 8
   * - lane queue depth
     - 6
     - 8

Under rated traffic the walker issues four groups in four or five cycles, and
the records of patches five cycles apart fall on alternating parities, so the
groups come in runs of eight cycles with two idle cycles between runs. Six
consecutive cycles can then all carry a group, and the requirement reaches 8.
A queue of eight entries is the least with which such a run can issue at all,
and then only while every lane queue is empty. A shallower queue would hold
back every full run. Grants stay all or none and lanes never stall, as at
eight lanes.

The queues drain through one write master, one beat a cycle for all lanes and
the record queue together. An entry that still waits when the flag is
computed holds the walker back for at least one slot, and the walker's own
slack is one cycle in five, since with records waiting it needs four cycles
for a rated patch at either lane count. Where many tiles of successive footprints reach their fourth
append together, their granules come in bursts that hold the walker back at
either lane count, more often at four lanes, where the requirement leaves no
entry to wait. At eight lanes such streams miss the five-cycle rate (5.028 to
6.440 cycles a patch in run r34's workload run, a listed miss); at four
lanes they read 5.712 to 6.605, inside the eight cycles required there.

Deeper queues do not mend it at a cost that fits. With 16 footprints side by
side, taken in turn, all 192 of their tiles reach a fourth append within the
same 16 patches, and their granules, links and records need about 230 beats
in the 80 cycles that the stream gives those patches. The backlog is then
about 150 beats against 48 lane queue entries of 189 bits. A bench trial with
14-entry queues (trial q14, runs/r33_rev2.rst, on the walk of the fixed grid)
read 5.921 and 5.969 cycles a patch for the side-by-side and the spread
streams, against 6.359 and 6.439 with six entries.

Pool headroom
~~~~~~~~~~~~~

The allocator keeps the registered 32-chunk headroom flag. A chunk request is
high in U at g+4, ``pool_next`` takes the grant at the end of g+4, and the
flag is registered from ``pool_next`` at the end of g+5, so it shows a grant
from g+6. An issue in cycle i uses the flag of cycle i, which has not seen the
grants of groups with ``group_valid`` in i-5 to i.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``binner``
     - ``binner4``
   * - groups with ``group_valid`` in i-5 to i, at most
     - 3
     - 6
   * - chunks a group can take
     - 8
     - 4
   * - chunks those groups can take unseen
     - 24
     - 24
   * - fewest chunks free when a group issues
     - 8
     - 8
   * - chunks the new group can take
     - 8
     - 4

The same threshold of 32 therefore keeps the pool from being overdrawn at
both lane counts, with four chunks to spare at four lanes, and software sees
the same threshold on both blocks.

Chunk order
~~~~~~~~~~~

The allocator serves the requests of one cycle in lane order. At either lane
count the requests of one cycle come from the U stage of a single group,
because groups are at least two cycles apart at eight lanes and at least one
at four. Chunks are therefore handed out by group in issue order, then by lane
within a group. The groups differ, so the same stream gives the two blocks
different pool addresses for its lists. The interface note gives both orders.

Rates and sizes
~~~~~~~~~~~~~~~

* Throughput. A rated patch is five beats, and its groups, four at most,
  leave within five cycles, so the stream sets the rate at five cycles as at
  eight lanes, inside the eight cycles that the requirements accept at four
  lanes.
  The goal for ``binner4`` is ``bench_patch_cycles`` at most 8.0.
* Write bandwidth. The appends, granules, links and records of a patch do not
  depend on the lane count, so the count of Throughput and write bandwidth
  holds: 4.43 beats in five cycles, 89% of the W channel.
* Clear. Both banks of a lane take the same clear address and are cleared
  together, so the clear still takes 256 cycles.
* Flush. The end-of-pass walk steps every 2x2 group of the pass, 512 groups at
  64x32, so each lane flushes 512 tiles, 256 from each bank. Both blocks
  write 2,048 flush granules for such a pass, so the W channel sets the
  length of the flush on both.
* Identifier. ``lite_regs`` takes the block identifier as the parameter
  ``BLOCK_ID`` (0x424E00 by default), and the wrapper sets 0x424E04. The
  lines of ``lite_regs`` and of the testbench's reference package that
  eco/revision2.patch edits or keeps as context stay as they are, so the
  patch applies without fuzz for both blocks.

Workload figure
~~~~~~~~~~~~~~~

The workload figure was the span of accepted stream beats over 640 patches
divided by the patches. With a walker slower than the stream, the FIFO takes
253 records before the stream stalls, so that figure read 5.000 even with one
group every two cycles at four lanes. The same holds at eight lanes, where a
walker at six cycles a patch would fill the FIFO only after about 1,500
patches. The figure is therefore taken at the output, from the writes of the
first and last bound records over at least 1,000 patches, as the interface
note defines it, for both blocks. A walker slowed on purpose must be seen to
fail it once in each configuration.

Clocks
------

``clk`` runs at 850 MHz (1.176 ns). ``lite_clk`` runs at 425 MHz and comes
from a synchronous divide-by-two of the core clock in the SoC, with its rising
edges aligned to every other ``clk`` edge at the pins. The constraints create
both clocks on their ports and time them together, so each transfer between
them is a single-cycle path at the core period and the block has no
synchronizer. Commands from the registers cross as request levels that the
core acknowledges, and events from the core as levels that the register side
compares with its copy. See the interface note for the cycle-level rules.

The ``clk`` tree enters at the north centre, with its trunk on M6 and M7 down
the spine. Clock gates are kit ICG cells behind the ``clock_gate`` wrapper,
with their test enable on ``scan_en``. The tree stage clones each gate by
placement: its registers are cut into clusters of at most 20 within 40 um
(half-perimeter), the size and diameter of the tree builder's own leaf
clusters, and each cluster gets the gate or a clone with the gate's clock,
enable and test enable at its centre, ICGx5 or ICGx8DC so that its output
slew stays within 50 ps at SS. The tree builder then builds only on the port
nets, and its last level drives the gates, the 413 ungated ``clk`` registers and the
SRAM feed buffers, so that only the levels above the gates are trunks (41 nets
in run r20, against 1,098 when each gate drove a buffered sub-tree in r18).
Clock cells whose trunk pin windows touch another cell's are moved apart
before the tree is locked, and a trunk that still leaves its own windows after
the trunk pass is routed again alone (the manufacturability rules below).
Gated branches are not balanced by buffers, which would sit below the last
level and make each leaf net a trunk; the registers' spread stays within
80 ps (58.3 ps at SS and 44.0 ps at FF on r34's routed eight-lane block,
``make skew``).

SRAM clock pins are taken off the tree builder's macro tree and hung on the
tree through a feed buffer at a node picked so that each macro is clocked
about 50 ps at FF ahead of the registers that launch its inputs. The macro
inputs need about 50 ps of hold, while the read path, a 218 ps clock-to-output
into a register, has setup to spare. The cloned tree has fewer levels to pick
from, and on the routed blocks of r34 the lead on the registers' mean
came out as below (``make skew``). The ``lite_clk`` tree is balanced to the
core tree's insertion delay within 40 ps.

The requirement's core skew of 80 ps counts every sink of the tree, so the
SRAM clock pins with their lead put it out of reach on both blocks, a listed
miss:

.. list-table::
   :header-rows: 1

   * - Block, corner
     - Registers' skew
     - SRAM lead on the registers' mean
     - Core skew, every sink
   * - ``binner`` SS / FF
     - 58.3 / 44.0 ps
     - 75.6 to 120.4 / 44.3 to 75.0 ps
     - 147.7 / 98.9 ps, missed
   * - ``binner4`` SS / FF
     - 56.3 / 34.5 ps
     - 60.1 to 88.4 / 33.6 to 53.0 ps
     - 113.4 / 69.9 ps, missed at SS

Timing budget at the slow corner (SS, 0.63 V, 100 C):

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 1176
   * - setup uncertainty
     - 35
   * - OCV, 5% of a path of about 1 ns
     - about 50
   * - flop clock-to-output and setup
     - about 80
   * - left for logic and wire
     - about 1010

Setup margin
------------

We hold 5% of the period, about 59 ps, of setup slack at SS on the placed
design with its port buffers, so that the clock tree, routing and the ECO
have room. The paths below missed that at placement, or lost most after the
clock tree, and were restructured in the RTL after the freeze (run r15).
None of the changes moves a pipeline stage or changes the latency, the
throughput or anything seen at the ports.

* Lane write data. The chunk size shifts the link target and the cleared
  pointer into each bank's write data. One shared register fanned out to all
  eight banks, so ``pass_control`` now keeps a copy for each lane.
* Write master grant. A compare on ``record_free`` stood at the head of the
  grant, and one grant bit drove all 191 select bits of the stage through
  three buffer levels. The record queue now keeps a registered
  ``record_waiting`` flag, and each 32-bit slice of the granule data takes
  its grant from a copy of the priority mask of its own. The stage data
  register takes the selected granule with no mux behind it, and the link
  granule is formed at the W queue input.
* Outstanding writes. ``m_axi_bvalid`` sets only a register, and the count
  takes the response off one cycle later. Every reader uses the count net of
  that register, so the figure that it gives is unchanged. The full flag
  ahead of the stage clock gate is a register too.
* Chunk allocator. The high pointer bits plus one are a register, so no
  20-bit increment lies between ``pool_next`` and the nine grant muxes.
* Pass control. ``lite_rst_n`` has a 500 ps input budget. The clear address
  now steps on the state alone, and the pass-done and abort-done events are
  decoded without the next state, so ``lite_rst_n`` reaches neither through
  the state logic.

The ``rst_n`` and ``scan_en`` trees and the port-to-port path from ``rst_n``
to ``s_axis_tready`` are left to the flow.

Resets
------

Both resets are synchronous and active low, so every flop is a plain D flop
and can take a scan flop. Only control flops are reset. The minimum lengths
are two ``clk`` cycles for ``rst_n`` and one ``lite_clk`` cycle for
``lite_rst_n``. Two ``clk`` cycles span one ``lite_clk`` edge, which the
register side needs to see a core reset and to make its command levels follow.
The core samples ``lite_rst_n`` at every ``clk`` edge. The effects of each
reset alone are given in the interface note.

The ready outputs are their registers ANDed with the reset input of their
domain, so that no port accepts a transfer in the first cycle of a reset. The
reset inputs carry tight budgets (250 ps for ``rst_n``, 500 ps for
``lite_rst_n``) to leave room for those port-to-port paths, and the reset pins
stand near the ends of the edges that carry the ready pins.

Test
----

The block has full scan. Synthesis maps only to flops that have a scan twin,
and a placement script swaps in SDFH cells and stitches chains by location.
Chains hold at most 400 flops, and ``lite_clk`` flops get chains of their
own, so no chain mixes clocks. The scan flops have only QN, so chains invert.
Shift runs at 100 MHz in mode ``shift``. There ``scan_en`` is a tester input
with the same 30% budget as the other ports, so its tree to the SE pins and to
the clock gates' test enables is timed for setup at SS and hold at FF. The
flow times it at the functional budget of ``clk``, which is tighter. Each
chain keeps to the north or the south half of the core, so that no shift hop
crosses between the clock branches of the two macro rows.

The first synthesis gave about 17,700 flops, against the 10,000 that the
first estimate assumed, because every lane keeps a queue of 189-bit entries.
Thirty-two chains of 400 would carry only 12,800, so the block has 48 scan
ports (19,200 flops at most), and the lane queues were cut from eight entries
to six, which still covers the four groups that the walker must reserve.

Floorplan
---------

The die is a 1.4:1 rectangle with its long side north-south, and the core sits
inside it. The core is sized for 56% starting utilization, counted as the cell
area of the scan-replaced netlist with taps, plus the macros, over the core.

Each macro (``fakeram_256x128``) is 16.72 um wide and 84 um high, 1,404 um2,
so the nine take 12,640 um2. With an estimated 9,900 um2 of cells, the core
needs (9,900 + 12,640) / 0.56 = 40,250 um2, about 170 x 238 um. Two rows of
84 um macros leave a spine of about 70 um between them.

At RTL freeze the scan-replaced netlist had 9,440 um2 of cells and 170 um2 of
taps, which gave a die of 177.429 x 248.400 um (44,074 um2) and a core of
168.750 x 235.440 um. The outline is now fixed at those numbers in the flow's
settings, and the specification bounds the die area at 44,074 um2, so a later
RTL change moves the utilization and not the outline.

* Banks 0 to 3 (even tile rows) stand along the north edge in two pairs, with
  a gap at the centre for the clock entry and ``lite_regs``.
* The FIFO macro and banks 4 to 7 stand along the south edge, the FIFO at the
  west end.
* Macros stand flush with the core edge. Each macro's pin edge faces a
  channel of at least 12 um, where its lane's pipeline sits. Other inner edges
  keep a 2 um halo.
* The spine carries the front end at the west, the walker and allocator at the
  centre and the write master at the east edge.
* Stream pins spread along the west edge on M4 and M6, AXI4 pins along the east
  edge, register and clock pins along the north edge clear of the reserved M7
  tracks, and scan pins along the south edge.

The power grid uses M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh
with the block's supply pins on M9. Macros get an M5 grid to their M4 pins.
Vias from M6 to M8 land on M7 off the reserved tracks. Static IR drop is held
to 3% on each net with 3 mW per macro. Those figures rest on a typical-only
SRAM model and are estimates.

Four-lane outline
~~~~~~~~~~~~~~~~~

The four-lane block (``binner4``) is sized by the same rule from its own
first synthesis: 37,973 cells and 11,948 flops, with 6,955 um2 of cells
once scan-replaced, against the estimate of about 34,000 cells and 6,300 um2
with taps. The nine macros take 12,640 um2. Taps came to 163 um2 on a first
core of 34,800 um2, about 0.47% of the core, so 56% needs a core of
(6,955 + 12,640) / (0.56 - 0.0047) = 35,290 um2.

The grids are those of the eight-lane block:

* the die height is a multiple of 2.16 um, with core margins of 6.48 um
  north and south, so the core holds a whole number of rows,
* the die width is the height over 1.4, to 0.001 um,
* the core starts 4.320 um from the west edge and holds a whole number of
  0.054 um sites.

Die heights of 233.28 and 235.44 um bracket the target, with cores of
34,800 and 35,489 um2, or 56.8% and 55.7% starting utilization. We take the
nearer one: a die of 168.171 x 235.440 um (39,594 um2) and a core of
159.516 x 222.480 um (824 rows of 2,954 sites), which the floorplan reports
at 55.6%. The two rows of 84 um macros leave a spine of 54.5 um.

The south row has 9.9 um to spare once its channels and halos are in. Spread
evenly as on the eight-lane block, it left a 2 um sliver between lanes 2 and
3 where placement stranded registers that no spare cluster could reach, so
those two lanes stand back to back at two halos (4 um) and the rest widens
the FIFO channel to 17.3 um and the lane channels to 27.3 um. The north row
shares its 40.6 um evenly: lane channels of 37.5 um and a centre gap of
17.5 um.

Spare cells and revision field
------------------------------

A functional fix after tape-out must be possible in metal and vias alone, so
the block carries spare cells and a revision number that a metal change can
set.

The low byte of ``ID`` comes from ``revision_field``: each bit has a tie-high
and a tie-low cell and one buffer that reads the tie that ``REVISION``
selects, and the read multiplexer reads the buffers. The three cells and the
tie nets are dont_touch from the floorplan stage, so neither tie repair nor
resizing merges them. The unused tie has no load, so placement puts both ties
beside their buffer before legalization and fixes all three once legal. A
metal change moves the buffer's input from one tie to the other. All eight
bits are programmable, and bits 8 to 31 stay constant.

Spare cells stand in clusters. A cluster holds

* two scan flops (``SDFHx1``), for a new state bit each,
* two NAND2, two NOR2, one NAND3, one NOR3, one AOI21, one OAI21, one AOI22,
  one OAI22 and one XOR2, all of x1 drive,
* two INVx1, one INVx3, one BUFx2 and one BUFx4,
* one tie-low cell, which holds every spare input, and one spare tie-high.

Clusters at the pass control, the allocator, the write master, the stream
decoder and the AXI4-Lite registers hold twice the gates. The two clusters
beside the AXI4-Lite registers clock their flops from ``lite_clk``, and all
others from ``clk``. Spare gates are fixed and dont_touch with inputs tied
and outputs open. Spare flops are fixed but not dont_touch, because the tree
builder must connect them (a dont_touch flop stops it), and take the root net
of their clock, so that they land on ungated leaves. They join the scan chains
like any other flop, so a flop that a fix uses keeps its test story: it stays
in its chain, and capture then sees the new logic at its D pin. The kit's scan
flops have only an inverted output and no reset, so each new state bit needs
about four spare gates for its synchronous reset and hold multiplexer besides
its logic, which is why each cluster keeps sixteen gates for two flops.

The distance from a register to a cluster is set by wire delay at SS. An x1
gate of the kit adds about 5 ps per fF there, and a signal wire carries
0.173 fF/um and 32 ohm/um, so a route of L um adds about 0.87 L + 0.0028 L^2
ps. We allow 40 ps for one patch net, which gives about 40 um of route, or
about 28 um in a straight line once a Manhattan route with some detour is
allowed for. Every register must lie within 25 um of a cluster on the routed
database. Clusters are chosen after the first placement pass with 20 um, since
the second pass moves registers by a few microns. The seeds are the control
units, and then the register farthest from any cluster gets the next one until
all lie within 20 um. No cluster stands on a macro or its halo, or in a 10 um
bin where run r20 routed 70% or more of the tracks of any of M2 to M5 (six
bins, listed in the flow's settings). In the narrow channels between macros a
cluster takes four or eight shorter rows.

A fix of the AXI4-Lite registers reads their inputs, and a metal-only
change routes every net that it loads again among the nets that it keeps,
so those nets need slew headroom at revision 1. Their port buffers stand on
the north edge, 130 to 170 um from the registers and the clusters beside
them. On BUFx2, revision 2 in r28 added one or two loads to five of them and
routed them again 7 to 24 um longer, and their slew at SS rose from within
the timing ECO's 288 ps to 328 to 353 ps, over the 320 ps limit. With BUFx4
the same nets and parasitics read 251 to 272 ps (OpenSTA on r28's revision-2
views). So both address buses, the three valids, the two response readies
and ``lite_rst_n`` take BUFx4 port buffers, 30 in all, held against resizing
from placement on. BUFx4's input has BUFx2's capacitance (0.53 against
0.52 fF at SS), so the load that each port shows is unchanged. In r29 the
nets that revision 2 changes read at most 260 ps at SS. The write-data and
strobe inputs keep BUFx2, since no planned fix reads them; r29's revision 2
raised the slew of one of them, which it did not change, from 264.7 to
305.4 ps, most likely through its new wires beside it.

In each row padded cells (the scan flops, AOI22 and OAI22) alternate with
unpadded ones, with one empty site between cells, so the padding rule holds
without the legalizer. Spare cells are named ``spare_<cluster>_<cell>``,
with ``spare_lite00`` and ``spare_lite01`` at the AXI4-Lite registers and
``spare_c*`` for the others.

Revision 2 in metal
-------------------

Revision 2 (SLVERR for unmapped or misaligned AXI4-Lite addresses, ``ID``
revision 2) is made by ``make eco-rev2`` on the routed database of revision
1 with connections alone (eco/revision2.tcl, eco/stage.tcl):

* The ties of revision bits 0 and 1 swap: each bit's buffer moves to its
  other tie, and the tie that it leaves keeps one pin and no wire.
* Each response bit is built in one AXI4-Lite cluster, reads in
  ``spare_lite00`` (west) and writes in ``spare_lite01`` (east), where the
  address, valid, ready and reset nets already end. A mapped address is
  aligned and lies in 0x000 to 0x034 or 0x040 to 0x04C: two NOR3, one
  OAI21, one NAND3, three NOR2 and two NAND2 decode it from the twelve
  address bits. Each bit is read from the net that carries it nearest the
  cluster: its port buffer's own net or the output of a buffer that
  revision 1 put behind it. Read at BUFx2 port buffers, six bits brought new
  branches of 65 to 160 um from the north edge in r27, and two read-address
  nets then missed the slew limit at SS; read nearer, r28 still missed it on
  five nets from BUFx2 port buffers that the ECO loads and routes again
  (runs/r28_signoff.rst). With the BUFx4 port buffers of Spare cells and
  revision field, above, r29 read every bit at its port buffer and the
  changed nets stayed at or under 260 ps (runs/r29_signoff.rst).
  A NAND2 (reads) or NAND3 (writes)
  of the port's ready and the valid inputs marks the handshake. The bit is
  held in the cluster's first ``lite_clk`` scan flop, whose D takes the
  inverse of the next state (NOR2, AOI21 and INV for the hold multiplexer,
  NAND2 for the synchronous reset), so that QN is the bit itself. The reset
  reaches that NAND2 through the cluster's two BUFx2, since straight from its
  port buffer it missed hold at FF by 29.7 ps in the r22 trial.
* The response port's own buffer stands where placement left it at revision
  1, when a tie drove it: over 100 um from the cluster, with 260 um of wire
  to the pin. The buffer gives the port up, keeps its tie and is left without
  a load, and the cluster's BUFx4 drives the port from the flop.

That is 18 spare cells a bit, 36 in all, and no cell is added, removed,
moved or resized. The changed nets are routed on a copy of the database in a
session of its own (eco/metal_route_held.tcl), and only their wires come back
into the block (eco/metal_route.tcl), so every other net keeps its wire:

1. Pin access is worked out while every net is an ordinary one.
2. The changed nets lose their wires and are routed globally with the flow's
   own layers and derates, the other nets' wires counting against the grid.
   Changed nets whose pins span more than 20 um are laid on M4 to M7, as
   revision 1 laid such nets: left to choose, global routing put three
   150 um address nets mostly on M2 and M3, and seven pins then missed the
   slew limit by up to 31 ps.
3. Every other net becomes a special net whose special wires are exactly its
   shapes, and the changed nets are routed in full. The router routes no
   special net, but its near-marker rounds rip up every net beside a marker,
   held ones included: on r31 a marker that stayed from round 3 on was
   followed from round 33 by 172 held nets routed anew and 43 markers
   between held nets. The held route therefore ends at round 24, and
   eco/held_check.py compares every held net's written-back wire with its
   wire before the route. Any change but an added patch fails the stage; an
   added patch is listed, since the block does not take it and its rules
   check judges the block without it.
4. A changed net can need room that a held net takes. The detailed router
   can stop on a pin of a net that it is not routing (DRT-1231), and a
   changed pin's access point can lie under a held wire. The session is then
   repeated with the net named by DRT-1231, or with every held signal net
   that shares a marker with a changed net at the end of the session, routed
   as well, up to three sessions, and the stage names such nets as
   neighbours. On r23's database DRT-1231 came once, on a 32-load
   scan-enable net, which came back 0.7 um longer. On r31's, the tie-low
   output of revision bit 0 had its one access point under a held M2 wire of
   ``_14330_``, and the second session routed that net too (run r33).

Manufacturability rules
-----------------------

The rules are applied by script from placement on, and ``make rules`` reports
them on the routed database.

* Every clock net above the last buffer level runs on M6 and M7 only, apart
  from the via stacks at its pins. A net is above the last buffer level when a
  clock buffer or inverter lies anywhere downstream of it, traced through
  clock gates.

  The trunks are routed alone before the signals, with M2 to M5 closed
  except within 0.5 um of a trunk pin. Obstructions hold for every net
  alike, so each window is open to every trunk: the tree stage keeps the
  windows of different clock cells apart, and a trunk that strays into the
  window of its driver's or load's other pin is routed again alone with only
  its own windows open, one trunk to a session until none strays (with
  several routed again together, each could stray into another's window).

  The detailed router rips up any net beside a marker, so the trunks are
  then held as special nets, with special wires of exactly their shapes,
  through the signal route and the timing ECO's route (flow/held_wires.tcl);
  the router cannot move them, and each gets its own wire back afterwards.
  Without that, the signal route laid a 0.7 um M5 jog into a trunk in r24
  and the ECO's route took another down to M2 to M5 in r25. The router
  writes a copy of each held net's shapes back as an ordinary wire; the
  stage drops it only where every shape of it lies within the held shapes.

  A clock cell's pins are M1 strips 18 nm wide. A stack to M6 lands V1 on
  the pin and then one via per layer on the nearest track of the layer
  above. M3 shares the M1 grid, M4 and M5 have a 48 nm pitch and M6 a 64 nm
  pitch, so the stack drifts at most 24, 24 and 32 nm from its access point.
  The largest pad is the M4 or M5 pad at its minimum area of 0.002 um2, 83 nm
  long at 24 nm width, which reaches 42 nm past its via. A nearest-track
  stack therefore stays within about 0.12 um of the pin. The rule allows
  0.5 um, which also covers a stack that lands two tracks further out on each
  of M4, M5 and M6 (another 0.32 um) when the nearest tracks are taken.
* Scan flops and cells with five or more pins keep one empty site on each
  side. Only filler cells may stand there.
* Every fourth M7 track across the block carries no metal of the block.

Repeatable builds
-----------------

The flow builds the same database every time at a fixed thread count (8, the
flow's default), so that the commit of a release rebuilds that release's
layout and a metal revision can be remade on it by the same make:

* Placement ends with ``detailed_placement`` and no ``optimize_mirroring``.
  That command broke ties differently from run to run: r23, r24 and r25 placed
  three flops with other orientations from one global placement, and every
  later figure differed with them (runs/r24_r25_rebuilds.rst). Without it, two
  placement runs from r23's global placement wrote byte-identical databases,
  and two builds with this flow from there agreed byte for byte after
  placement, the clock tree, global routing and detailed routing.
* The trunk repair and the held trunks in the signal route and the ECO's
  route (Manufacturability rules, above) kept rule 1 at 0 in r27, its
  trial build and r29, where r22, r24 and r25 had failed it.
* The revision-2 stage, run twice from r29's revision 1 in folders of their
  own, wrote byte-identical databases (runs/r29_signoff.rst).
