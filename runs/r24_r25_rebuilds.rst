r24 and r25: revision 1 rebuilt from r23's inputs, not the same database
=========================================================================

r24 is ``make signoff SIGNOFF_ARGS=--record`` of ``1d1445a`` in a clean
clone under /work, at 8 threads. Against ``3617e51`` (r23) that commit
changes only documents, pictures, records and files under eco/, so every
revision-1 stage had the same inputs as in r23. The run was stopped by hand
in the revision-2 ECO, once the revision-1 part had ended, because the ECO
scripts of that commit were already known to stop (see below); it therefore
has no revision-2 figures and recorded no rows.

r25 is ``make signoff SIGNOFF_ARGS=--record`` of ``08b6ba4`` in another
clean clone, again with revision 1's inputs unchanged from r23. It was
stopped by hand after the revision-1 own checks, because that commit's ECO
lacked the later layer fix and still listed the revision-2 trial rows as
pending, so its revision-2 half could not pass.

Revision 1
----------

::

    SIGNOFF PASS binner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rule 1: 3 violations (clock trunks on M6 and M7; 43 trunk nets)
      clknet_2_2_0_clk_regs: M5 at (82.896 134.112) (82.920 134.812)
      clknet_2_2_0_clk_regs: M5 at (82.885 134.773) (82.931 134.827)
      clknet_2_2_0_clk_regs: V5 at (82.885 134.773) (82.931 134.827)
    OWN CHECKS FAILED: rules

Every other own check passed (scan flush, four-state check, latency, SLVT,
skew, utilization, clock slew, floorplan, spare check, hand-off read-back).

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r24
     - r25
   * - sign-off verdict
     - PASS
     - PASS
     - PASS
   * - setup at SS
     - +20.9 ps
     - +54.8 ps
     - +56.2 ps
   * - hold at SS / TT / FF
     - +13.5 / +11.4 / +4.7 ps
     - +10.5 / +10.5 / +4.2 ps
     - +11.7 / +10.7 / +4.1 ps
   * - core skew at SS (own check)
     - 63.1 ps
     - 69.2 ps
     - 71.1 ps
   * - power (TT)
     - 59.25 mW
     - 59.24 mW
     - 59.24 mW
   * - rule 1
     - 0
     - 3, laid by the signal route
     - 15, laid by the revision-1 ECO

Findings
--------

* **The flow does not repeat itself.** Synthesis, floorplan, grid and global
  placement gave byte-identical databases in r23 and r24; ``3_place.odb``
  differs. Listing every cell and net of both shows three flops
  (``g_lane[0].u_lane.a_id[22]``, ``g_lane[2].u_lane.g_entry[2].target[16]``,
  ``g_lane[2].u_lane.g_entry[5].target[16]``) at the same places with other
  orientations (MX against R180, R0 against MY): ``optimize_mirroring`` at
  the end of the placement stage does not decide ties the same way every
  time. From there the clock tree's reports agree, but global routing's
  wire length differs (694,017 against 693,973 um) and every later figure
  with it. The release record of r23 therefore stands for r23's database,
  and a rebuild gives a database of the same flow, not the same one.
* **Rule 1 again.** The trunk pass ended with every trunk inside its windows
  (``0 trunks leave their own windows``), and the signal route then laid a
  0.7 um M5 jog with its V5 into ``clknet_2_2_0_clk_regs``: ``checks/rules.py``
  reads the three violations on ``5_route.odb`` already, and on nothing
  before it. In r25 ``5_route.odb`` reads 0 and the revision-1 ECO's
  detailed route then took ``clknet_3_6__leaf_clk`` down to M2 to M5 over
  3 um (15 violations on ``5_2_eco.odb``). r22 showed the same on
  ``clknet_0_lite_clk_regs``. Both detailed routes may take up a trunk
  wherever a marker touches it, and three of the four builds since r22 have
  ended with rule 1 above 0. Holding the trunks as special nets in those two
  routes, as the revision-2 ECO holds every untouched net, is the next step;
  it changes revision 1's flow, so it is not in this release.

Revision 2
----------

The ECO of ``1d1445a`` (changed nets forced onto M4 to M6 in the held global
route) had already stopped on r23's database with ``DRT-1231`` (a scan-enable
pin of a flop that the ECO does not touch) in the third round of the held
detailed route, so the run was stopped by hand once it reached the ECO.
