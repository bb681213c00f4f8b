Binner integration notes
========================

The binner is a flat hard block on ASAP7 that sits at the GPU front end,
behind the hull-shader stage. It takes patches on a 256-bit AXI4-Stream from
the west, writes tile lists and bound records to the GPU L2 on a 128-bit AXI4
write master to the east, and is programmed over AXI4-Lite from the north. It
runs at 850 MHz on ``clk`` and 425 MHz on ``lite_clk``, holds nine
``fakeram_256x128`` SRAM macros and 60,015 cells in the core besides taps and
fill (r34), and routes its
signals on M1 to M7. These notes give what the chip team needs to place,
power, clock and time the block. The ports and their behaviour are specified
in the interface note, and the floorplan and clocking in the plan.

The views described here are those of run r34 (revision 1, and revision 2
as a metal-only change of it), whose walker starts each footprint's groups
at the footprint itself, so that the rate and the latency hold for
footprints off the fixed grid. The machine's sign-off command leaves both
revisions **open**: they pass every check but two rate goals, one of them
by 0.004 cycles a patch, and the own checks miss core skew with the SRAM
clock pins (see the last section). Release 1.4 (run r29) was signed off, but
on the RTL before the ``ABORT`` fix and the walk from the footprint, so its
views bin an aborted pass's stream in the next pass. Every figure below
names the run that made it.

The four-lane block ``binner4`` has the same ports, pins, clocks, resets,
supplies and budgets, and its own outline of 168.171 x 235.440 um with the
same core margins and pin sides. ``make BLOCK=binner4 handoff`` writes its
views, named ``binner4``, into ``build/binner4/handoff``. Run r34 built it
from one clean checkout, and it has SIGNOFF PASS on that database; its own
checks miss core skew at SS only (113.4 ps against 80 ps, README). The
figures below are the eight-lane block's.

Hand-off views
--------------

``make handoff`` writes the views into ``build/binner/handoff`` from the
routed database ``6_final.odb``, and ``make handoff-check`` reads each one
back in the tool that consumes it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back by
   * - ``binner.gds``
     - routed block with fill cells, the stream that sign-off reads (the
       SRAM cell is empty)
     - KLayout: one top cell, inside the outline
   * - ``binner.lef``
     - abstract: outline, pins, M9 supply pins and obstructions
     - OpenROAD: ``read_lef`` with the kit, pins against the netlist's ports
   * - ``binner.v``
     - final netlist, as LVS and sign-off read it
     - OpenROAD and OpenSTA: ``link_design`` with the kit
   * - ``binner_slow.spef``, ``binner_fast.spef``
     - parasitics extracted from the routed block
     - OpenSTA: ``read_spef`` on the netlist, timed against sign-off
   * - ``binner_func.sdc``, ``binner_shift.sdc``
     - constraints of the functional and the scan shift mode
     - OpenSTA, with the netlist and SPEF
   * - ``binner_func_slow.lib``, ``binner_func_fast.lib``,
       ``binner_shift_slow.lib``, ``binner_shift_fast.lib``
     - timing models of each mode at SS and FF
     - OpenSTA: ``read_liberty`` and a top that instantiates the model
   * - ``rules.txt``
     - manufacturability rule report of the routed database and the abstract
     - written by ``checks/rules.py``

The kit has one set of extraction rules, so the two SPEF files are the same.
Each timing model is written in an OpenROAD session of its own, with only its
corner's libraries loaded, from the routed block and the SPEF of that corner.
The models are written from a copy of the mode's constraints without
``set_driving_cell``, since the writer would otherwise count the input driver
into every arc, the clock ports' too. The chip applies its own drivers.

Both SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
counts each port budget from the mean clock arrival at the block's registers.
They must be read after the SPEF, with ``clock_tree_built`` set to 1, and the
SPEF read again afterwards.

Placement and orientation
-------------------------

The die is 177.429 x 248.400 um, with its long side north-south. The block is
placed in R0 only, since a mirror about either axis would move one pair of
pin edges to the opposite sides.

The block's M7 tracks lie at x = 0.016 + 0.064 k um from its origin. The
block's origin must therefore sit at an x where the chip's own M7 tracks meet
those positions, so that the reserved tracks below are chip tracks.

Pins
----

The pin sides and layers come from the flow's settings and the floorplan
script. Every pin touches the die edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``s_axis_*``
     - 259
     - west
     - M4 (200), M6 (59)
     - y 113.3 to 240.4
   * - ``m_axi_*``
     - 221
     - east
     - M4 (204), M6 (17)
     - y 0.7 to 240.4
   * - ``s_axil_*``, ``irq``, ``lite_rst_n``
     - 108
     - north
     - M5
     - x 82.3 to 93.6
   * - ``rst_n``
     - 1
     - north, east end
     - M5
     - x 169.5
   * - ``clk``, ``lite_clk``
     - 2
     - north centre
     - M7
     - x 88.72 and 85.904 (centres)
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 97
     - south
     - M5
     - x 5.5 to 171.9

Each reset pin stands beside the ready outputs that it gates, and ``rst_n``
beside ``m_axi_bready``, whose path from ``rst_n`` is a port-to-port path. The
clock pins are 0.032 x 0.128 um M7 pins on tracks that are not reserved. The
scan pins stand in pairs along the south edge, one pair for each strip of
flops that a chain covers.

Reserved M7 tracks
------------------

Every fourth M7 track across the whole block belongs to chip routing. These
are the tracks at x = 0.016 + 0.256 j um from the block's origin (phase 0,
period 4 in the flow's settings), 693 tracks in all. The block puts no metal
within one half wire width plus one spacing (0.048 um) of their centres.

Inside the flow, the floorplan puts a narrow obstruction over each reserved
track, and the power stage closes the two tracks beside each of them, so that
the block's own via pads keep off. The M7 power straps stand on the middle
track between two reserved tracks.

The abstract shows the chip router the same picture. M1 to M6 are closed over
the core, and the ring between core and die edge keeps its real shapes, so the
pins stay reachable. M7 is closed by bands between the reserved tracks, and
each band stops 0.048 um short of the track on each side, which leaves a
channel of one wire width and two spacings over every reserved track from the
south edge to the north edge. The clock pins keep a notch of one spacing. M8
and M9 show the block's real shapes. ``make rules`` runs rule 3 on the
abstract as well as on the database, and any abstract shape within 0.048 um of
a reserved track counts.

Supply
------

The supply pins are eight VDD and eight VSS straps on M9, 1.6 um wide, on a
21.6 um pitch, from y 6.471 to 241.929 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Strap x positions (um)
   * - VSS
     - M9
     - 5.52 + 21.6 n, n = 0 to 7
   * - VDD
     - M9
     - 8.72 + 21.6 n, n = 0 to 7

The grid inside the block has M1 and M2 rails, M5 straps (0.12 um on 5.4 um),
M6 straps (0.288 um on 5.4 um), M7 straps (0.032 um on 10.24 um, off the
reserved tracks), and an M8 and M9 mesh on 21.6 um. The SRAMs take an M5 grid
onto their M4 supply bars. The chip connects with M9 straps over our M9 pins,
at the same positions, and keeps its M8 off the block, where our M8 straps
stand.

The specification allows 3% of static IR drop on each supply, and the drops of
the chip grid and the block add. The block's own drop is measured with ideal
supplies at its M9 pins, so the chip grid must keep its drop to those pins
within the rest.

.. list-table::
   :header-rows: 1

   * - Net
     - Block drop
     - Left for the chip grid
     - Run
   * - VDD
     - 1.34% (9.4 mV)
     - 1.66%
     - r34 sign-off
   * - VSS
     - 1.55% (10.8 mV)
     - 1.45%
     - r34 sign-off

The drop analysis takes 3 mW for each SRAM macro, the specification's figure
at full load. On the rated workload run at TT the block draws 60.19 mW, of
which the clock 4.19 mW (r34 sign-off, both revisions). The macros' share of it rests on the typical SRAM model.

SRAM model
----------

The SRAM macro has only a typical Liberty view, which serves both corners.
The constraints derate it by 10% early and late instead of the 5% of the other
cells. The SRAM's power, and the IR drop above that rests on it, are
estimates.

Clocks
------

``lite_clk`` is a synchronous divide-by-two of ``clk`` made in the SoC, and
both arrive at their own ports. Their rising edges must be aligned at the
pins, every other ``clk`` edge with a ``lite_clk`` edge. The constraints time
every transfer between the two as a single-cycle path at the ``clk`` period,
and the block has no synchronizer. The constraints take both clocks as ideal
at the ports, so any skew between the two ports comes out of the margin of
those transfers and must be held by the chip's clock tree.

Inside the block the ``lite_clk`` tree is balanced to the ``clk`` tree's
insertion delay within 40 ps. The figures are the mean clock arrival at the
block's registers, which is the reference of every port budget, and the
farthest of the registers on port paths from that mean.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``lite_clk`` insertion
     - ``lite_clk`` after ``clk``
     - Farthest port register from the mean, ``clk`` and ``lite_clk``
     - Run
   * - SS
     - 300.4 ps
     - 303.0 ps
     - +2.6 ps
     - 25.4 ps, 12.2 ps
     - r34 sign-off and ``make skew``
   * - TT
     - 222.7 ps
     - 226.1 ps
     - +3.4 ps
     - 18.9 ps, 8.3 ps
     - r34 sign-off
   * - FF
     - 180.2 ps
     - 182.9 ps
     - +2.7 ps
     - 15.3 ps, 6.2 ps
     - r34 sign-off and ``make skew``

The registers' skew is 58.3 ps at SS and 44.0 ps at FF, and the worst clock
slew at a register 50.0 ps at TT (r34 sign-off and ``make skew``). The tree
clocks the nine SRAM clock pins ahead of the registers on purpose, for the
macros' input hold, and counted with them core skew misses the 80 ps target:
147.7 ps at SS and 98.9 ps at FF, with the SRAMs 75.6 to 120.4 ps (SS) and
44.3 to 75.0 ps (FF) ahead of the registers' mean (r34, ``make skew``;
revision 2 reads 147.4 and 99.0 ps).

Resets
------

Both resets are active low and synchronous to their own clock, so each must
be timed at the port against that clock like any other input.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Budget at the port
   * - ``rst_n``
     - ``clk``
     - 2 ``clk`` cycles
     - 250 ps
   * - ``lite_rst_n``
     - ``lite_clk``
     - 1 ``lite_clk`` cycle (2 ``clk`` cycles)
     - 500 ps

Either reset may be asserted alone, and the two may be released in either
order. The effect of each alone is given in the interface note. After
``rst_n`` ends, the core clears every tile-state bank for 256 cycles before it
goes idle, and ``STATUS`` reads state 1 (CLEAR) until then. No port
accepts a transfer in the first cycle of its domain's reset, because each
ready output is its register ANDed with the reset input.

Port budgets
------------

The functional constraints give each interface an external delay, counted from
the mean clock arrival at the block's registers. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 4 fF. Clock uncertainty is 35 ps
for setup and 10 ps for hold, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - Patch stream
     - ``s_axis_*``
     - ``clk``
     - 470
     - 470
   * - L2 write master
     - ``m_axi_*``
     - ``clk``
     - 590
     - 650
   * - Core reset
     - ``rst_n``
     - ``clk``
     - 250
     -
   * - Registers
     - ``s_axil_*``, ``irq``
     - ``lite_clk``
     - 1060
     - 1060
   * - Register reset
     - ``lite_rst_n``
     - ``lite_clk``
     - 500
     -
   * - Scan, ``clk`` chains
     - ``scan_in[0]`` to ``[46]``, ``scan_en``, ``scan_out[0]`` to ``[46]``
     - ``clk``
     - 352.8
     - 352.8
   * - Scan, ``lite_clk`` chain
     - ``scan_in[47]``, ``scan_out[47]``
     - ``lite_clk``
     - 705.6
     - 705.6

Scan
----

The block has full scan with 48 chains from ``scan_in[i]`` to
``scan_out[i]``: 47 chains of at most 363 ``clk`` flops and one chain of 190
``lite_clk`` flops, spare flops included (r34). The chains invert, because
the scan flops have only an inverted output. ``scan_en`` high shifts and opens every clock
gate. In the functional mode ``scan_en`` must be held low.

Shift runs at 100 MHz on both clocks, with rising edges aligned. The shift
constraints give every port, ``scan_en`` included, 3000 ps of input and
output delay on its own clock, 30% of the 10 ns period.

Spare cells and revision field
------------------------------

The block carries spare cells for functional fixes in metal and vias alone.
They stand in clusters named ``spare_<cluster>_<cell>`` (for example
``spare_c17_nand2x1_0`` or ``spare_lite00_flop1``), so that a report or a
rule deck can select them all with ``spare_*``. Every register lies within
25 um of a cluster. Spare gates are fixed and dont_touch, with every input on
their cluster's tie-low net (``spare_<cluster>_tie_low_net``) and their
outputs open. Spare flops are scan flops clocked from ``clk``, or from
``lite_clk`` in the two ``spare_lite*`` clusters at the AXI4-Lite
registers, and they sit in the scan chains with their D pins tied low. A chip-level tool must not remove, resize or
buffer any of them, and a chip-level ECO may use them.

The low byte of ``ID`` is the block's revision. Each of its eight bits is a
buffer (``u_regs.u_revision.g_bit[i].u_load``) between a tie-high
(``u_high``) and a tie-low (``u_low``) cell, so a metal change can move the
buffer's input from one tie to the other. The interface note lists what each
revision means.

The 30 AXI4-Lite inputs that a fix of those registers reads (both address
buses, the three valids, ``s_axil_rready``, ``s_axil_bready`` and
``lite_rst_n``) meet BUFx4 port buffers, held against resizing, so that a
metal change can load and reroute their nets within the slew limit; their
input capacitance is that of the BUFx2 on the other inputs.

Revision 2 is such a change, made in run r34 on r34's revision-1 database
(runs/r34_walk.rst; release 1.4 had it on r29's). Its views
come from ``make signoff-rev2`` into build/binner_rev2/handoff, with the same
names, pins, abstract outline, clock tree and layers V7 to M9 as revision 1.
It uses 36 spare cells of ``spare_lite00`` (reads) and ``spare_lite01``
(writes), among them each cluster's ``flop0``, which now holds a response
bit and stays in its scan chain; ``s_axil_rresp[1]`` and ``s_axil_bresp[1]``
are driven by those clusters' ``bufx4_0``, and the ports' revision-1 buffers
stay in place with a tie on their input and no load. The other spare cells
are still free for a later revision (runs/r34_edits.txt lists the used ones).
Besides its changed nets, one net of revision 1, ``_14536_``, shared a
routing marker with a changed net and was routed again.

Timing
------

We time the hand-off netlist with its SPEF and SDC in OpenSTA, one session
for each mode and corner, and compare the worst slacks with sign-off's on the
same database.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, sign-off
     - Setup, hand-off views
     - Hold, sign-off
     - Hold, hand-off views
     - Run
   * - func, SS, revision 1
     - +28.9 ps
     - +28.9 ps
     - +16.6 ps
     - +16.6 ps
     - r34
   * - func, SS, revision 2
     - +10.1 ps
     - +10.1 ps
     - +19.0 ps
     - +19.0 ps
     - r34
   * - func, FF, revision 1
     - +207.4 ps
     - +207.4 ps
     - +5.0 ps
     - +5.0 ps
     - r34
   * - func, FF, revision 2
     - +207.4 ps
     - +207.4 ps
     - +3.8 ps
     - +3.8 ps
     - r34
   * - shift, SS, revision 1
     - +3603.0 ps
     - +3603.0 ps
     - +16.6 ps
     - +16.6 ps
     - r34
   * - shift, SS, revision 2
     - +3572.7 ps
     - +3572.7 ps
     - +19.0 ps
     - +19.0 ps
     - r34
   * - shift, FF, revision 1
     - +3741.0 ps
     - +3741.0 ps
     - +5.0 ps
     - +5.0 ps
     - r34
   * - shift, FF, revision 2
     - +3721.9 ps
     - +3721.9 ps
     - +3.8 ps
     - +3.8 ps
     - r34

The figures agree within 0.05 ps, inside the check's 5 ps tolerance. The
worst setup path at SS starts at the ``lite_rst_n`` port and ends at the
enable of a clone of the pool registers' clock gate in pass control; in revision 2
the reset buffers of the spare flops that it uses load that net too. The worst port-to-port path starts
at ``rst_n``. A port's budget counts from the register nearest the mean clock
arrival. Each timer picks that register on its own parasitics, and the
registers near the mean differ in their arrival by a few picoseconds, which
moves the slack of port paths with it: by 1.4 to 3.8 ps between timers in
r17 and r18 (their records), by up to 1.0 ps in r31 and r33, and by less
than 0.05 ps in r34.

The timing models carry the block's clock insertion delay inside their arcs,
and the chip's timer adds its own clock arrival at our clock pins. The model
writer lists VDD and VSS as plain inputs without arcs. They carry no timing
and can be left unconnected in a netlist without supplies.

What is open
------------

The sign-offs of revision 1 and of revision 2 made on its routed database
(run r34) end SIGNOFF OPEN, with every check passed but the goals:

* The rate for 16-point patches with footprints up to 3x4 reads 5.004
  cycles a patch against 5.0: 5.000 at any tile offset, and 5.004 for a
  stream whose every footprint lies off the fixed grid, where the walker
  keeps the five-cycle pace and the last bound record waits four cycles
  longer on W than the first. Rated footprints that repeat or rotate read
  up to 6.440, because bursts of granules fill the lane queues.
* Core skew with the nine SRAM clock pins is 147.7 ps at SS against 80 ps
  (``make skew``, above).

Every other own check passes on both revisions. Each miss is listed in the
README and in signoff/pending; the interface note gives the rate and the
latency of each stream. The latency behind a 3x4 footprint at any offset is
17 cycles at worst, within 18 (``make latency``). The manufacturability rules read
0 on both databases, and rule 3 on their abstracts too, with each via judged
by its own M7 pad: the block's clock trunks run on M6 and M7 only, apart
from via stacks within 0.5 um of their own pins, and every fourth M7 track
carries none of the block's metal.

Worth knowing at the top:

* Setup at SS is +28.9 ps on the ``lite_rst_n`` port path to the enable of
  a clock gate of pass control (r34; +10.1 ps in revision 2, whose spare
  flops' reset buffers load that net; r23 read +20.9 ps on an ``rst_n`` path to an
  ungated register). Ungated registers
  are clocked a gate's delay ahead of the gated
  ones (the tree does not balance them with buffers below its last level),
  so a port path into one of them has that much less than its budget
  suggests.
* Hold at FF is +5.0 ps (r34, revision 1) on a scan input between two
  registers, the 5 ps that the block's own timing ECO aims for. Revision 2
  reads +3.8 ps at FF, on the path from ``entry_rx0[8]`` to a data input of
  the FIFO macro.
* Port budgets count from a register that each timer picks itself; a chip
  timer that picks another may read port paths a few picoseconds apart from
  the figures above.
* The SRAM clocks lead the registers' mean by 44.3 to 75.0 ps at FF and by
  75.6 to 120.4 ps at SS on the routed block (r34, ``make skew``; plan: about
  50 ps at FF). The block's own timing closes with that lead, and it is why
  core skew misses its target.
