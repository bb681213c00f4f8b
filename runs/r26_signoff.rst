r26: revision 2 as a metal-only change of release 1.3, signed off
=================================================================

r26 is ``make -o build/binner/6_final.odb signoff-rev2 SIGNOFF_ARGS=--record``
of ``56793cc`` in a clean clone under /work, at 8 threads, with build/binner a
link to r23's build folder: the routed database of release 1.3 itself, whose
``6_final.odb`` read the same checksum before and after the run. The clone
built the revision-2 sources and their netlist, made the ECO on r23's
database, wrote the revision-2 GDS and hand-off views, ran ``signoff run
signoff/binner_rev2.toml`` and the own checks. The release run used a second
clone of ``69724e7``, the commit that carries this run's rows in
runs/signoff.csv, on the same build folder, and ended ``SIGNOFF PASS
binner-rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults``,
the record check (19 items) and the specification lock included. Release
1.4 rests on these two runs.

::

    ECO: revision bit 0 now on u_regs.u_revision.g_bit\[0\].u_low
    ECO: revision bit 1 now on u_regs.u_revision.g_bit\[1\].u_high
    ECO: read response in spare_lite00, write response in spare_lite01
    ECO: 36 spare cells used, 70 nets changed
    Metal route: 30 changed nets span more than 20.0 um, routed on M4-M7
    Metal route: DRT-1231 on u_write.g_record\[1\].stored\[9\]$_DFF_P_/SE in session 1; its net net1609 is routed again too
    Metal route: 0 violations after detailed route
    Metal route: 69 wires spliced in, 0 violations
    SIGNOFF PASS binner-rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    REVISION 2 OWN CHECKS PASSED: scan-flush skew rules spare-check handoff-check

The hand-off views of revision 2 read back within 0.2 ps of sign-off (func
SS setup +20.9 against +21.1 ps, hold +13.2 against +13.4 ps; FF equal).
The spare check found the revision field at revision 2 and 36 spare cells
connected to logic, all of them in the stage's list; utilization stays
59.41% with the spare cells and 59.07% without.

Why it starts from r23's database
---------------------------------

The plan was one ``make signoff`` that rebuilds revision 1 and then makes the
ECO. Two such rebuilds from r23's inputs (runs/r24_r25_rebuilds.rst) gave
databases other than r23's, since ``optimize_mirroring`` flips three flops
differently from run to run, and both failed rule 1 where a detailed route
moved a clock trunk. A metal change must apply to the database whose masks
exist, so the ECO starts from release 1.3's own database, which make takes
as it is (``-o``) and which the frozen check compares against.

The edit
--------

.. image:: r26_eco.png
   :width: 240

runs/r26_eco.png (``make eco-image``) draws the wires of the 71 rerouted
nets (red) and the 36 spare cells used (blue) over the die and its macros:
the address, valid, ready and response nets run from the pins on the north
edge to the two AXI4-Lite clusters near the middle of the die.


runs/r26_edits.txt (written by ``make eco-edit-list``) lists each of the 36
spare cells with the net on every pin; every cell is in ``spare_lite00``
(read response) or ``spare_lite01`` (write response). For each bit:

* decode of a mapped address from the twelve address bits behind their port
  buffers: ``nor3x1_0`` (bits 11 to 9), ``nor3x1_1`` (8, 7, 1),
  ``oai21x1_0`` and ``nand3x1`` (6 to 3), ``nor2x1_0`` and ``nor2x1_1``
  (bit 0 and the 0x040 to 0x04C window), ``nand2x1`` twice and
  ``nor2x1_2`` (mapped);
* the handshake: ``nand2x1_0`` of ``s_axil_arready`` (the net into its
  port buffer) and ``s_axil_arvalid`` for reads, ``nand3x1_0`` of
  ``s_axil_awready``, ``s_axil_awvalid`` and ``s_axil_wvalid`` for writes;
* the state: ``flop0`` on ``lite_clk`` with D = NAND2(reset, next), next
  from ``nor2x1_3``, ``aoi21x1_0`` and ``invx1_0``, the reset through
  ``bufx2_0`` and ``bufx2_1``;
* the port: ``bufx4_0`` from QN to ``s_axil_rresp[1]`` or
  ``s_axil_bresp[1]``. The ports' revision-1 buffers (``_77617_`` and
  ``_77619_``, 100 um and more to the south) keep their ties and lose their
  loads.

Nets changed: the 70 of the stage's list (32 new, 38 with changed pins: the
24 address nets, the two ready and three valid nets, ``lite_rst_n`` behind
its buffer, the two flops' QN nets, the two clusters' tie-low nets, the four
revision tie nets and the two response port nets) and one neighbour,
``net1609``: 32 scan-enable loads behind ``fanout1658``, which the router
stopped on in round 2 of the first session (DRT-1231) and then routed again
with the others, 24.1 um before and 24.8 um after.

Frozen figures and comparison
-----------------------------

Sign-off's frozen check against ``build/binner/6_final.odb`` (release 1.3):

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells added / removed / resized / moved
     - 0 / 0 / 0 / 0
   * - nets rerouted
     - 71
   * - base layers, ports, pins, pin order, outline, clock tree
     - 0 changes each
   * - V7, M8, V8, M9, V9
     - 0 changes each

``make eco-compare`` on the same pair (by hand after the run, since the
target came after ``56793cc``) reads ``METAL COMPARE PASS: 71 nets changed,
all of them allowed``, no cell and no special net changed, and the layers
V0, V7, M8, V8, M9, V9 and Pad unchanged; ``make eco-compare-fault`` drops
the neighbour from the list and the comparison fails.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r23)
     - revision 2 (r26)
   * - setup at SS / TT / FF, func
     - +20.9 / +124.5 / +151.9 ps
     - +21.1 / +158.1 / +183.9 ps
   * - hold at SS / TT / FF
     - +13.5 / +11.4 / +4.7 ps
     - +13.4 / +11.4 / +4.7 ps
   * - slew at SS
     - 0 pins over
     - 0 pins over
   * - core skew at SS / FF (own check)
     - 63.1 / 38.9 ps
     - 63.2 / 38.9 ps
   * - power at TT
     - 59.25 mW
     - 59.25 mW
   * - rules 1 / 2 / 3
     - 0 / 0 / 0
     - 0 / 0 / 0

Setup at TT reads +158.1 ps against +124.5 ps on the same path, ``rst_n`` to
``s_axis_tready``, which the ECO does not touch: the ECO stage writes the
revision-2 SDC in its own session, and the budget of ``rst_n`` counts from
the register nearest the mean clock arrival, which that session picked anew
(``g_lane[0].u_lane.written_state[36]`` in place of
``g_lane[7].u_lane.g_entry[1].granule[155]``; doc/integration.rst, timing).
At SS the same path reads +21.1 ps against +20.9 ps.

Trials that led here
--------------------

All on r23's database, in /work/main:

* Long nets forced onto M4 to M6 while the global route saw only the changed
  nets: 28 markers after two rounds, then DRT-1231 in round 2.
* Global route of the whole copy (other nets' wires counted): 15 markers
  after two rounds, then the same DRT-1231. The same stop came with the
  other nets left as ordinary nets, so it is not caused by holding them.
* Ordinary held nets and incremental rounds only (0 and 1, repeated on the
  nets left with markers): 9, then 18 markers on the same eight nets; not
  converging.
* Special held nets with the DRT-1231 retry: 0 markers, and sign-off failed
  only slew, 7 pins at up to 351 ps on three address nets that global
  routing had laid on M2 and M3 (net174 at 159 um, 104 um of it on M2 and
  M3). Hold, which the r22 trial missed by 29.7 ps, passed with the reset
  through two buffers.
* With changed nets over 20 um on M4 to M7: the run above.
