r27: both revisions from one clean checkout, signed off
=======================================================

r27 is ``make signoff SIGNOFF_ARGS=--record`` of ``7ebdf3e`` in a clean clone
under /work, at 8 threads, with build/ a link to an empty folder. One
invocation synthesised revision 1, built it to GDS, wrote its hand-off views,
ran ``signoff run signoff/binner.toml`` and every own check on it, then made
revision 2 as a metal-only change of that routed database, wrote its views,
ran ``signoff run signoff/binner_rev2.toml`` and the revision-2 own checks.
It began at 11:33 and ended at 14:03 (UTC), 2 hours 30 minutes in all, with
exit status 2 from the failed revision-2 sign-off.

::

    SIGNOFF PASS binner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN CHECKS PASSED: scan-flush xcheck latency slvt skew utilization rules clock-slew floorplan-check spare-check handoff-check
    SIGNOFF FAIL binner-rev2 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
    REVISION 2 OWN CHECKS PASSED: eco-compare scan-flush skew rules spare-check handoff-check

Revision 1 is signed off in r27. Revision 2 is not: eight pins over the slew
limit at SS (below). ``--record`` wrote rows for both configurations; only
the ``binner`` rows are committed, and the ``binner-rev2`` rows stay those of
r26 until a revision-2 run passes.

What changed in the flow
------------------------

Commit ``7ebdf3e`` changes revision 1's flow, not its RTL or constraints:

* Placement no longer ends with ``optimize_mirroring``, which broke ties
  differently from run to run (runs/r24_r25_rebuilds.rst).
* A trunk that strays from its own pin windows after the trunk pass is routed
  again alone, one trunk to a session, until none strays. With all strays
  routed again together, each one's windows were open to the others: in this
  flow's first build, ``clk_regs`` came back with a via stack down to M4 in a
  window of ``clknet_0_clk_regs``, which was routed in the same session. One
  trunk a session took three sessions and left none straying.
* The 43 trunks are held as special nets, with special wires of exactly their
  shapes, through the signal route and through each detailed route of the
  timing ECO (flow/held_wires.tcl), and get their own wires and guides back
  afterwards. The router writes each held net's shapes back as an ordinary
  wire as well; the stage drops that copy only where every shape of it lies
  within the held shapes, and fails otherwise (``make held-wires-selftest``
  shows both outcomes on r23's trunks). A build whose trunks still stray
  after ``TRUNK_REPAIR_ROUNDS`` sessions fails the stage and leaves no
  ``5_1_grt.odb``: with ``TRUNK_REPAIR_ROUNDS=1`` on the trial build's clock
  tree, the stage stopped with ``trunks still leave their windows after 1
  rounds`` and named the two trunks left.

Before this run, the changes were tried on earlier databases:

* r25's timing-ECO route, redone from r25's own input with the trunks held:
  0 markers, and rule 1 at 0 on its result (r25 had 15).
* Two builds of this flow from r23's global placement, in folders of their
  own: byte-identical databases after placement, the clock tree, global
  routing and detailed routing (``3_place``, ``4_cts``, ``5_1_grt``,
  ``5_route``), 0 markers after the signal route with the trunks held, and
  rules 1 to 3 at 0 on ``5_route.odb`` and on the finished ``6_final.odb``.
  One of them was then taken on through the timing ECO and the finish stage
  as a trial build of the same flow; r27's databases are byte-identical to
  that build's at every stage from placement to ``6_final.odb``
  (``3_place``, ``4_cts``, ``5_1_grt_trunks``, ``5_1_grt``, ``5_route``,
  ``5_2_eco``, ``6_final``: checksums compared while r27 ran), and its GDS
  differs only in the time stamps of its library and structure headers
  (BGNLIB and BGNSTR records).
* The revision-2 ECO on one of those builds' ``6_final.odb``: 36 spare cells,
  70 nets changed, 0 markers after the held route, no DRT-1231 stop.

Revision 1
----------

::

    Trunks: round 1, 3 of 43 trunks leave their own windows: clk_regs (5 shapes), clknet_0_clk_regs (5 shapes), clknet_3_4__leaf_clk (7 shapes)
    Trunks: after the repair of clk_regs, 0 markers against its obstructions, 2 trunks leave their own windows
    Trunks: after the repair of clknet_0_clk_regs, 0 markers against its obstructions, 1 trunks leave their own windows
    Trunks: after the repair of clknet_3_4__leaf_clk, 0 markers against its obstructions, 0 trunks leave their own windows
    Held trunks: 43 of 43 trunks held with 3698 shapes
    Detailed route: 0 violations
    ECO: 604 cells added or resized
    ECO: 1070 nets routed again
    ECO: 1 pins without access, 5 nets routed again
    Detailed route: 0 violations
    ECO: pass 1 ends clean, setup 39.4 ps, hold 3.7 ps
    SIGNOFF PASS binner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN CHECKS PASSED: scan-flush xcheck latency slvt skew utilization rules clock-slew floorplan-check spare-check handoff-check

Stage times: synthesis to placement 5 minutes, clock tree 8, global route
with the trunk pass and three repair sessions 13, signal route 23, timing
ECO 26 (two detailed-route rounds, the first stopped by DRT-1231 on
``g_lane[6].u_lane.g_entry[4].granule[80]$_DFF_P_/SE``, whose cell's five
nets were routed again), finish and GDS 2, hand-off views 4, sign-off 21,
own checks 9.

Figures (sign-off unless named):

* Setup at SS +53.5 ps (``lite_rst_n`` to the enable of a cloned clock gate
  in pass control), TT +216.9 ps, FF +306.4 ps; port setup at SS +79.5 ps.
* Hold at SS +10.1 ps (``scan_in[7]`` to a scan input), TT +10.3 ps, FF
  +3.7 ps (``entry_id[25]`` to ``wd_in[67]`` of the bound FIFO's macro).
  FF is 1.3 ps inside the ECO's 5 ps margin: the timing ECO repairs hold to
  5 ps on extracted parasitics, and a pass that ends above its 2 ps floor
  (``eco_hold_floor``) asks for no other; the route of the repaired nets
  left this path at 3.7 ps, as the ECO's own extraction read it too.
* Slew: 0 pins over, worst 303.2 ps at SS (limit 320); capacitance worst
  17.67 fF (limit 23.04); clock slew at the registers 46.7 ps at TT (limit
  60).
* Skew (own check, hand-off parasitics): ``clk`` 65.9 ps at SS and 41.3 ps
  at FF; ``lite_clk`` insertion +4.6 and +4.0 ps from ``clk`` (window 40).
* Power 59.23 mW at TT on the workload; IR drop 1.18% (VDD) and 1.55% (VSS).
* Cells 59,663 in the core, 4,650 SLVT (7.8%); 47,507 cells without buffers
  and ties; wire length 573,852 um; 90,144 timed endpoints.
* Utilization 56.30% at the floorplan, 57.16% after placement, 59.34% final
  with the spare cells and 59.00% without; 1,076 spare cells in 49 clusters,
  every register within 20.3 um of one, 0 connected to logic; the revision
  field reads revision 1 by name.
* Scan flush 48 of 48 chains (16,916 flops);
  four-state check passes in both reset orders; latency 15 cycles (limit
  18).
* Coverage 99.52% of lines and 99.45% of branches; mutants 27 of 30 and 18
  of 20 (the five survivors listed in doc/verification.rst).
* Equivalence, DRC, LVS and routing checks clean; rules 1, 2 and 3 at 0 on
  the database and the abstract; the hand-off views read back within 0.1 ps
  of sign-off at SS and FF in both modes.

Revision 2
----------

::

    ECO: read response in spare_lite00, write response in spare_lite01
    ECO: 36 spare cells used, 70 nets changed
    Metal route: 30 changed nets span more than 20.0 um, routed on M4-M7
    Metal route: 0 violations after detailed route, 556 s
    Metal route: 68 wires spliced in, 0 violations, 562 s in all
    SIGNOFF FAIL binner-rev2 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
            fail slew/func/SS: 8 pins over; worst spare_lite00_nand3x1_0/A 0.3812 ns (at most 0.32), _44250_/D 0.3811 ns (at most 0.32)
    REVISION 2 OWN CHECKS PASSED: eco-compare scan-flush skew rules spare-check handoff-check

The ECO ran without a DRT-1231 stop (no neighbour), and every other check of
revision 2 passed: the frozen check read 0 cells added, removed, resized or
moved and 70 nets rerouted, with the base layers, ports, pins, pin order,
outline, clock tree and V7 to V9 unchanged; setup +52.9 ps at SS, hold
+10.2, +10.3 and +3.8 ps at SS, TT and FF; rules 1 to 3 at 0; ``make
eco-compare`` passed (70 nets changed, all on the edit list).

Revision 2 is **not signed off** in r27: eight pins at SS are over the 320 ps
slew limit, on two read-address nets of ``spare_lite00``:

* ``net163`` (``s_axil_araddr[5]`` behind its port buffer ``input164``, a
  BUFx2 on the north edge) already ran about 165 um to its revision-1 loads
  near (50, 115) um, 7 um from the cluster. At revision 1 those loads saw
  268 ps at SS (the hand-off views of r27's revision 1, read in OpenSTA); at
  revision 2, 381 ps, with two spare inputs more and the net routed again on
  nearly the same layers (M4 45 um, M5 126 um against 36 and 126).
* ``net164`` (``s_axil_araddr[6]`` behind ``input165``) was a 5 um net to a
  BUFx6f repeater at revision 1; the ECO hung the cluster's two loads on it
  directly, 165 um away, and they saw 323 ps.

The ECO read every address bit from its port buffer's own net, as it did on
r23's database in r26 (worst slew 311.4 ps there). In r27's layout six
read-address bits have a revision-1 buffer within 20 um of the cluster but
their port-buffer nets 65 to 160 um from it, so the ECO laid six new long
branches from the north edge, routed beside each other and beside
``net163`` on M4 to M7: the added coupling is the likely cause of the rise on
``net163``, which the two spare inputs alone do not explain. Commit ``711e3a2``
reads each address bit from the net of its buffer tree that has a pin
nearest the cluster; run r28 made that ECO on r27's revision 1 and failed
the slew limit too, on five other nets (runs/r28_signoff.rst).

Against r23 and r26
-------------------

r27's revision 1 is a new layout of release 1.3's RTL and constraints, not
release 1.3's database: placement differs from r23 in the orientation of
three flops and every route after it, and the trunk repair and held trunks
change the routes of the clock trunks and their neighbours. Setup at SS is
+53.5 ps against r23's +20.9 (the worst path moved from ``rst_n`` into an
ungated register to ``lite_rst_n`` into a clock gate's enable), hold at FF
+3.7 against +4.7 ps, power 59.23 against 59.25 mW, wire length 573,852
against 574,713 um. Release 1.3 remains r23's database and release 1.4
r26's metal change of it. Their commits hold the flow and records of those
runs, but a rebuild at those commits is not byte-equal to r23, since that
flow did not repeat itself (runs/r24_r25_rebuilds.rst).

Not done or not seen
--------------------

* No second run of the whole of ``make signoff`` was made. The trial build
  above repeats r27's revision-1 layout and its revision-2 ECO, but it ran
  no sign-off and no own check, and the hand-off views were not compared.
* The build folder of r23 (release 1.3's database, also the base of r26) was
  partly rebuilt by mistake during this work: a ``make`` in the main checkout,
  whose build/binner linked to it, ran the new flow's floorplan, grid,
  placement, clock-tree and global-routing stages there and overwrote their
  databases, their logs and reports, and ``scan_chains.txt``. ``6_final.odb`` (checksum 67af426c437b33a3c3c6bf6e3a37aba7, as
  before), its GDS, DEF, netlist, SDC and hand-off views and the routed
  stages after global routing were not touched; r23's intermediate databases
  up to global routing no longer exist.
