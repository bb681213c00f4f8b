r22: early gates on leaf nets, spare clusters at the address pins
=================================================================

r22 is ``make signoff-base SIGNOFF_ARGS=--record`` of ``ae6e530`` in a clean
clone under /work, at 8 threads. Against r21 it moves gates that the tree
builder hung above the leaves onto a leaf net, and it adds two AXI4-Lite
clusters beside the address pins on the north edge, with ``lite_clk`` flops.
Revision 2 was then tried on its routed database.

Results
-------

::

    SIGNOFF FAIL binner (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/TT: 67.988 ps (at most 60), spare_lite07_flop1/CLK; 4 of 16924 pins over
    skew func  slow clk      16730 sinks, insertion  302.5 ps ( 274.4 to  329.9), skew  55.5 ps, limit 80: pass
    rule 1: 3 violations (clock trunks on M6 and M7; 43 trunk nets)
      clknet_0_lite_clk_regs: M5 at (60.000 143.856) (60.024 145.692)
    OWN CHECKS FAILED: rules

Every other own check passed: scan flush, four-state check, latency, SLVT
share, skew, utilization, clock slew, floorplan, spare check and the hand-off
read-back.

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r22
   * - setup at SS
     - +60.3 ps
     - +63.2 ps
   * - hold at SS / TT / FF
     - +0.2 / +3.9 / +3.1 ps
     - +16.0 / +9.9 / +5.0 ps
   * - core skew at SS (own check)
     - 85.1 ps
     - 55.5 ps
   * - rule 1
     - 14
     - 3
   * - clock slew at registers, TT (limit 60 ps)
     - within
     - 68.0 ps at four spare flops
   * - spare cells
     - 1,076 in 49 clusters
     - 1,188 in 53 clusters (1.98%), farthest register 19.8 um

No gate was moved onto a leaf net in r22: with the new clusters the tree
builder put no gate above the leaves. The skew fix was therefore not
exercised here; on r21's tree database it took the skew at SS from 81.9 to
69.1 ps.

Causes
------

* **Clock slew.** The ``lite_clk`` tree has no leaf buffers (its 194 sinks
  hang on the root and its delay chain), so the four flops of the two
  clusters at the north edge sat at the end of long ``lite_clk`` wires. The
  clusters were taken out again (``14df7a5``).
* **Rule 1.** The trunk pass and its repair left every trunk inside its
  windows (``after the repair, 0 markers against its obstructions, 0 trunks
  leave their own windows``), yet the routed database has one M5 segment of
  1.8 um on ``clknet_0_lite_clk_regs``. It appeared in the signal routing or
  the ECO's detailed route, which also moves clock trunks. Cause not traced.

Revision 2 trial on r22
-----------------------

``eco/stage.tcl`` built each response bit in a cluster beside the address
pins from port nets alone (30 spare cells, 66 nets, 0 route violations in
12 minutes). Equivalence, the frozen check (0 cells added, removed, resized
or moved; V7 to V9 unchanged), structure, placement, LVS and crossings
passed. Electrical and hold failed::

    fail slew/func/SS: 48 pins over; worst _77619_/A 0.7828 ns (at most 0.32), wire1299/A 0.5883 ns (at most 0.32)
    fail hold/func/FF: -0.0297 ns (at least 0), lite_rst_n to spare_lite07_flop0/D; 2 of 35900 endpoints miss

The worst pins are on the spare flops' output nets, which also carry a scan
hop to a distant flop, and on the address nets. The held route lays each
changed net anew, whole, so a long net that gains one load near its driver
still comes back longer than before. Branching at the pins therefore does not
help, and the remaining fix has to keep a changed net's old wire and route
only the new branch, or drive the new loads through spare buffers. The hold
miss is the short path from the ``lite_rst_n`` port buffer to the D pin; a
chain of spare buffers on that input would cover it.
