r29: both revisions from one clean checkout, both signed off
============================================================

r29 is ``make signoff SIGNOFF_ARGS=--record`` of ``24a8022`` in a clean
clone under /work, at 8 threads, with build/ a link to an empty folder. One
invocation synthesised revision 1, built it to GDS, wrote its hand-off views,
ran ``signoff run signoff/binner.toml`` and every own check on it, then made
revision 2 as a metal-only change of that routed database, wrote its views,
ran ``signoff run signoff/binner_rev2.toml`` and the revision-2 own checks.
It began at 15:23:47 and ended at 17:50:59 (UTC), 2 hours 27 minutes in
all, with exit status 0.

::

    SIGNOFF PASS binner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN CHECKS PASSED: scan-flush xcheck latency slvt skew utilization rules clock-slew floorplan-check spare-check handoff-check
    SIGNOFF PASS binner-rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    REVISION 2 OWN CHECKS PASSED: eco-compare scan-flush skew rules spare-check handoff-check

``--record`` wrote rows for both configurations into runs/signoff.csv of the
clone; they are committed as ``294cb8c``. The release runs
(``signoff run ... --release``) used a second clone of ``294cb8c`` on the
same build folder and passed for both configurations (Release runs, below).

What changed against r27 and r28
--------------------------------

Commit ``24a8022`` changes placement alone (flow/place.tcl and the flow's
settings): the 30 AXI4-Lite inputs that a fix of those registers reads (both
address buses, the three valids, the two response readies and
``lite_rst_n``) take BUFx4 port buffers in place of BUFx2, held against
resizing. The cause is in runs/r28_signoff.rst: revision 2 adds loads to
those port nets and routes them again among held neighbours, and on BUFx2
five of them (130 to 165 um from the north edge to the AXI4-Lite clusters)
rose from within the timing ECO's 288 ps to 328 to 353 ps at SS. Before the
commit, the same nets and parasitics were read in OpenSTA on r28's
revision-2 views with each driver swapped: 251 to 272 ps with BUFx4 (BUFx3
274 to 296, BUFx6f 228 to 248). BUFx4's input is 0.53 fF against BUFx2's
0.52 fF at SS, so each port's load is unchanged. Hold at FF on the same
views, read with the BUFx2 drivers only, was 63 ps or more from those inputs
and 97 ps or more from ``lite_rst_n`` to the spare flops; hold with BUFx4
was not read there, and r29's sign-off below is its measure. The
placement stage on r27's global placement then read the same cell count,
setup +0.2 ps and hold +10.8 ps as before, with 30 buffers resized.

Revision 1
----------

::

    Port buffers: 30 AXI4-Lite inputs on BUFx4_ASAP7_75t_L
    Trunks: round 1, 3 of 43 trunks leave their own windows: clk_regs (5 shapes), clknet_3_5__leaf_clk (7 shapes), clknet_3_4__leaf_clk (7 shapes)
    Trunks: round 2, 2 of 43 trunks leave their own windows: clknet_3_5__leaf_clk (7 shapes), clknet_3_4__leaf_clk (7 shapes)
    Trunks: round 3, 1 of 43 trunks leave their own windows: clknet_3_4__leaf_clk (7 shapes)
    Trunks: after the repair of clknet_3_4__leaf_clk, 0 markers against its obstructions, 0 trunks leave their own windows
    Held trunks: 43 of 43 trunks held with 3708 shapes
    Detailed route: 0 violations
    ECO: 538 cells added or resized
    ECO: 944 nets routed again
    Detailed route: 0 violations
    ECO: pass 1 ends with hold -4.8 ps, under the 2 ps floor: another pass asked
    ECO: 30 cells added or resized
    ECO: 51 nets routed again
    [ERROR DRT-1231] Pin g_lane\[5\].u_lane.g_entry\[2\].granule\[88\]$_DFF_P_/SI does not have access point
    ECO: 1 pins without access, 5 nets routed again
    Detailed route: 0 violations
    ECO: pass 2 ends clean, setup 39.6 ps, hold 5.0 ps

(The log line of the end of pass 1 reads ``hold -4.ith hold -4.8 ps``: two
writers' output interleaved in the log; it is quoted here as the script
formats it.)

Stage times (file times in the build folder): synthesis to placement 4
minutes, clock tree 5, global route with the trunk pass and three repair
sessions 9, signal route 18, timing ECO 32 (two passes; the second pass's
route stopped once on DRT-1231 and recovered in its next round), finish and
GDS 3, hand-off views 4, sign-off 21, own checks 9.

Figures (sign-off unless named):

* Setup at SS +81.1 ps (``lite_rst_n`` to the enable of a cloned clock gate
  in pass control, the same path as r27's +53.5 ps, now through a BUFx4
  port buffer), TT +231.2 ps, FF +315.4 ps; port setup at SS +93.7 ps.
* Hold at SS +8.9 ps (a tile-state macro's ``rd_out[112]`` to its read
  register), TT +11.1 ps, FF +5.0 ps (5.016 ps, a scan input between two
  granule registers): at SS, TT and FF within the ECO's 5 ps margin.
* Slew: 0 pins over, worst 298.4 ps at SS (``output613/A``, limit 320);
  capacitance worst 16.97 fF at FF (limit 23.04); clock slew at the
  registers 50.5 ps at TT (limit 60; r27 46.7 ps).
* Skew (own check, hand-off parasitics): ``clk`` 65.8 ps at SS and 43.0 ps
  at FF; ``lite_clk`` insertion +2.9 and +3.6 ps from ``clk`` (window 40).
* Power 59.23 mW at TT on the workload, of which the clock 3.93 mW; IR drop
  1.17% (VDD) and 1.54% (VSS).
* Cells 59,634 in the core, 4,650 SLVT (7.8%); 47,507 cells without buffers
  and ties; wire length 573,894 um; 90,144 timed endpoints.
* Utilization 56.30% at the floorplan, 57.17% after placement, 59.33% final
  with the spare cells and 59.00% without; 1,076 spare cells in 49 clusters,
  every register within 20.3 um of one, 0 connected to logic; the revision
  field reads revision 1 by name.
* 48 scan chains of 190 to 362 flops; scan flush 48 of 48 chains (16,916
  flops); four-state check passes in both reset orders; latency 15 cycles
  (limit 18).
* Coverage 99.52% of lines and 99.45% of branches; mutants 27 of 30 and 18
  of 20 (the five survivors listed in doc/verification.rst).
* Equivalence, DRC, LVS and routing checks clean; rules 1, 2 and 3 at 0 on
  the database and the abstract; the hand-off views read back within 0.1 ps
  of sign-off at SS and FF in both modes.

Revision 2
----------

::

    ECO: revision bit 0 now on u_regs.u_revision.g_bit\[0\].u_low
    ECO: revision bit 1 now on u_regs.u_revision.g_bit\[1\].u_high
    ECO: read response in spare_lite00, write response in spare_lite01
    ECO: 36 spare cells used, 70 nets changed
    Metal route: 30 changed nets span more than 20.0 um, routed on M4-M7
    Metal route: 60420 nets held with 1313792 shapes, 70 nets to route, 132 s
    Metal route: 0 violations after detailed route, 566 s
    Metal route: 68 wires spliced in, 0 violations, 572 s in all
    SIGNOFF PASS binner-rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    METAL COMPARE PASS: 70 nets changed, all of them allowed
    REVISION 2 OWN CHECKS PASSED: eco-compare scan-flush skew rules spare-check handoff-check

No address bit had a revision-1 buffer nearer the cluster than its port
buffer's own net in this layout, so the ECO read all 24 at their port
buffers (``input_net_near`` printed no other choice). The ECO ran without a
DRT-1231 stop and named no neighbour. While r29 ran sign-off on revision 1,
the same ECO and views were made from a copy of r29's ``6_final.odb`` in a
folder of their own: the revision-2 database came out byte-identical
(checksum 4afc9959ed3cb76830958f363fd74b32 in both), which repeats the
stage.

The edit
--------

.. image:: r29_eco.png
   :width: 240

runs/r29_eco.png (``make eco-image``) draws the wires of the 70 rerouted
nets (red) and the 36 spare cells used (blue) over the die and its macros.
runs/r29_edits.txt (``make eco-edit-list``) lists each spare cell used with
the net on every pin: 18 cells of ``spare_lite00`` for the read response
and 18 of ``spare_lite01`` for the write response, the same cells and
functions as in r26 (doc/plan.rst, Revision 2 in metal):

* decode of a mapped address from the twelve address bits: ``nor3x1_0``
  (bits 11 to 9), ``nor3x1_1`` (8, 7, 1), ``oai21x1_0`` and ``nand3x1``
  (6 to 3), ``nor2x1_0`` and ``nor2x1_1`` (bit 0 and the 0x040 to 0x04C
  window), ``nand2x1`` twice and ``nor2x1_2`` (mapped);
* the handshake: ``nand2x1_0`` of the ready net into ``s_axil_arready``'s
  port buffer and ``s_axil_arvalid`` for reads, ``nand3x1_0`` of the
  ``s_axil_awready`` net, ``s_axil_awvalid`` and ``s_axil_wvalid`` for
  writes;
* the state: ``flop0`` on ``lite_clk`` with D = NAND2(reset, next), next
  from ``nor2x1_3``, ``aoi21x1_0`` and ``invx1_0``, the reset through
  ``bufx2_0`` and ``bufx2_1``;
* the port: ``bufx4_0`` from QN to ``s_axil_rresp[1]`` or
  ``s_axil_bresp[1]``; the ports' revision-1 buffers keep their ties and
  lose their loads.

Nets changed: 70, of which 32 new and 38 with changed pins (the 24 address
nets, the two ready and three valid nets, ``lite_rst_n`` behind its buffer,
the two flops' QN nets, the two clusters' tie-low nets, the four revision
tie nets and the two response port nets); runs/r29_metal_compare.txt is the
full ``make eco-compare`` report.

Frozen figures
--------------

Sign-off's frozen check of revision 2 against ``build/binner/6_final.odb``,
r29's own revision 1:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells added / removed / resized / moved
     - 0 / 0 / 0 / 0
   * - nets rerouted
     - 70
   * - base layers, ports, pins, pin order, outline, clock tree
     - 0 changes each
   * - V7, M8, V8, M9, V9
     - 0 changes each

``make eco-compare`` on the same pair: no cell added, removed, moved or
remastered (fill and taps included), no special net changed, 70 nets with
changed wires and all of them on the edit list, and V0, V7, M8, V8, M9, V9
and Pad unchanged.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1 (r29)
     - revision 2 (r29)
   * - setup at SS / TT / FF, func
     - +81.1 / +231.2 / +315.4 ps
     - +67.7 / +221.1 / +307.6 ps
   * - port setup at SS
     - +93.7 ps
     - +94.9 ps
   * - hold at SS / TT / FF
     - +8.9 / +11.1 / +5.0 ps
     - +9.5 / +11.1 / +5.0 ps
   * - slew at SS, worst
     - 298.4 ps, 0 pins over
     - 305.4 ps, 0 pins over
   * - core skew at SS / FF (own check)
     - 65.8 / 43.0 ps
     - 65.9 / 42.7 ps
   * - power at TT, IR drop VDD / VSS
     - 59.23 mW; 1.17% / 1.54%
     - 59.24 mW; 1.17% / 1.54%
   * - rules 1 / 2 / 3
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - coverage, mutants
     - 99.52% / 99.45%; 27 of 30, 18 of 20
     - 99.53% / 99.46%; 27 of 30, 18 of 20

Setup at SS falls from +81.1 to +67.7 ps on the same ``lite_rst_n`` path,
whose port net the ECO loads with the two clusters' reset buffers and routes
again. The changed nets' slew at SS, read in OpenSTA on the hand-off views,
is at most 259.8 ps at revision 2 (``net161``, ``s_axil_araddr[3]``) and at
most 279.5 ps on the same nets at revision 1 (``net164``,
``s_axil_araddr[6]``); the cause of the fall was not traced.

The worst slew of revision 2, 305.4 ps at ``_74718_/A2``, is on a net that
the ECO does not change: ``net196``, the port net of ``s_axil_wdata[20]``
behind its BUFx2. Its wires are the same in both databases (it is not among
the 70), but its capacitance in the slow SPEF rose from 30.7 to 36.0 fF and
its slew from 264.7 to 305.4 ps, 14.6 ps inside the limit. The likely cause
is the ECO's new wires beside it, whose coupling the extraction adds to the
net's capacitance. The write-data inputs keep BUFx2 port buffers, since no
planned fix reads them; a fix that routes new wires along them can take
this headroom.

Release runs
------------

Both ran from a second clone of ``294cb8c`` (the commit with r29's rows in
runs/signoff.csv) on r29's build folder, side by side from about 17:52 to 18:16 UTC::

    signoff run signoff/binner.toml --release -j 6 --out build/signoff/binner-release
    SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/binner_rev2.toml --release -j 6 --out build/signoff/binner-rev2-release
    SIGNOFF PASS binner-rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check (19 items each) and the specification lock passed in
both. Release 1.4 rests on these two runs and on r29.

Not done or not seen
--------------------

* Revision 1's hold at FF sits at the ECO's 5 ps margin (5.016 ps), not
  above it; the timing ECO repairs hold to 5 ps and ended its second pass
  there.
* No second run of the whole of ``make signoff`` was made at ``24a8022``;
  only the revision-2 stage was repeated (above).
* The slew headroom of revision 2 is measured for this ECO only. A
  different fix that loads other port nets (``s_axil_wdata``,
  ``s_axil_wstrb``) or lays new wires beside them has no such margin
  planned.
