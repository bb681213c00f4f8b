r23: release 1.3 candidate, spare cells and revision field signed off
=====================================================================

r23 is ``make signoff-base SIGNOFF_ARGS=--record`` of ``3617e51`` in a clean
clone under /work, every stage from synthesis to the own checks in one
invocation at 8 threads, the checkout untouched while it ran. It carries the
spare clusters of r21 (no clusters at the address pins), the move of early
gates onto leaf nets, and the move of buffers between two trunks clear of the
M6 straps. The release run used a second clone of ``b2226b1`` (the same flow,
with runs/signoff.csv from this run) on the same build folder and ended
``SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, the record check and the specification lock included.

::

    Clock: u_expand.u_entry_gate.u_cell, 47.2 ps ahead of the median branch, moved from clknet_3_0__leaf_clk to clknet_leaf_0_clk
    Trunks: after the repair, 0 markers against its obstructions, 0 trunks leave their own windows
    ECO: pass 1 ends clean, setup 30.5 ps, hold 4.7 ps
    SIGNOFF PASS binner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    skew func  slow clk      16726 sinks, insertion  294.0 ps ( 256.2 to  319.4), skew  63.1 ps, limit 80: pass
    rule 1: 0 violations (clock trunks on M6 and M7; 43 trunk nets)

::

    OWN CHECKS PASSED: scan-flush xcheck latency slvt skew utilization rules clock-slew floorplan-check spare-check handoff-check
    mode   corner check   views ps  sign-off ps  difference
    func   SS     setup       20.0         20.9        -0.9
    func   FF     hold         4.7          4.7        -0.0

The other rows of the hand-off read-back agree within 0.1 ps.

The ECO stopped twice on DRT-1231 (``m_axi_wdata[91]$_DFF_P_/SE``, then
``g_lane[5].u_lane.g_entry[2].granule[18]$_DFF_P_/SI``, pins of cells that
it did not change) and its clear-and-retry rounds routed on.

.. list-table::
   :header-rows: 1

   * - figure
     - r20 (release 1.2)
     - r23
   * - setup at SS
     - +27.0 ps
     - +20.9 ps
   * - hold at SS / TT / FF
     - +10.9 / +7.8 / +5.0 ps
     - +13.5 / +11.4 / +4.7 ps
   * - core skew at SS / FF (own check, limit 80 ps)
     - 47.8 / 35.2 ps
     - 63.1 / 38.9 ps
   * - ``lite_clk`` against ``clk``, SS / FF (limit 40 ps)
     - -12.1 / -6.7 ps
     - +13.2 / +9.7 ps
   * - clock slew at registers, TT (limit 60 ps)
     - 46.2 ps
     - 42.5 ps
   * - rules 1 / 2 / 3
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - power at the workload, TT (estimate)
     - 59.16 mW, clock 3.84 mW
     - 59.25 mW, clock 3.94 mW
   * - IR drop (estimate)
     - 1.46%
     - 1.54%
   * - placed cells
     - 58,273
     - 60,144
   * - utilization
     - 56.27% starting
     - 56.30% starting; 59.41% final with the spares, 59.07% without
   * - line / branch coverage
     - 99.40 / 99.18%
     - 99.52 / 99.45%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

Spare cells: 49 clusters, 1,076 cells (AOI21 55, AOI22 55, BUFx2 55, BUFx4
55, INVx1 110, INVx3 55, NAND2 110, NAND3 55, NOR2 110, NOR3 55, OAI21 55,
OAI22 55, SDFHx1 98, TIEHI 49, TIELO 49, XOR2 55), 94 spare flops on ``clk``
and 4 on ``lite_clk``, every register within 20.3 um of a cluster. The
picture runs/spares.png (``make spare-image``) shows them over the macros.

Figures that got worse
----------------------

* **Setup at SS**, +20.9 ps against +27.0 ps, on the same path as in r20:
  ``rst_n`` port to ``g_lane[6].u_lane.lane_idle``, an ungated register that
  the tree clocks a gate's delay ahead of the gated ones. The spare clusters
  sit as fixed cells among the lanes and move the lane logic and its tree
  leaf; the port budget counts from the mean arrival of the gated registers.
  Not repaired: the path is a port path whose budget the specification sets.
* **Hold at FF**, +4.7 ps against the ECO's 5 ps margin. The global routing
  stage repairs hold without incremental routing since r21 (GRT-0228) and
  left +0.5 ps; the ECO's floor is 2 ps on its own extraction and its pass
  ended at +4.7 ps, so it asked for no second pass.
* **Skew** 63.1 ps against 47.8 ps, within the limit. The early gate of r21
  moved onto a leaf net; the spread is the gated branches around the spare
  clusters.
