r17: make signoff after the r16 fixes
=====================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of ``6bffab8``, with
the synthesis, floorplan and placement of r16 copied into its build folder
(their inputs are unchanged, so make kept them) and every stage from the clock
tree rebuilt. The checkout was advanced to ``6bd65c5`` before the sign-off
step. That commit changes only ``signoff/pending`` and the run records.
Against r16 the flow keeps a scan chain's order when its tail repeater also
drives logic, and global routing no longer routes the trunks first.

.. code-block:: text

   Scan: chain 7 keeps its order, since it has repeaters between its flops or before its port
   Scan: chain 19 keeps its order, since it has repeaters between its flops or before its port
   5_1_grt setup: worst slack max 11.9
   5_1_grt hold: worst slack min 4.5
   Detailed route: 0 violations
   5_2_eco_before setup: worst slack max 2.3
   5_2_eco_before hold: worst slack min -8.1
   5_2_eco_before slew: 49 pins over the limit
   ECO: 162 cells added or resized
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.g_entry\[2\].target\[24\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.g_entry\[2\].granule\[98\]$_DFF_P_/D does not have access point
   ECO time: detailed route round 3        1707 s
   5_2_eco setup: worst slack max 23.5
   5_2_eco hold: worst slack min 2.0
   5_2_eco slew: 2 pins over the limit

The ECO needed all three of its routing rounds. Each stop named one pin of a
cell that the ECO had not changed, 3.6 to 4.5 um from the nearest new cell.
The equivalence check of the clock-tree database passed before routing began.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL binner (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/SS: 2 pins over; worst output667/A 0.3379 ns (at most 0.32), _56069_/Y 0.3347 ns (at most 0.32)
   fail hold/func/SS: -4.5e-05 ns (at least 0), scan_in[43] to g_lane[7].u_lane.g_entry[3].granule[94]$_DFF_P_/SI; 1 of 34994 endpoints miss

Equivalence, routing, DRC, LVS, bench, coverage (99.40% and 99.18%), mutants
(28 of 30 and 18 of 20), power (59.65 mW), IR (1.18% and 1.44%) and the clock
checks pass. ``record`` wrote the run's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - +21.9 / -0.045
     - +190.7 / +4.7
     - +210.0 / +2.1
   * - shift
     - +3,696.1 / -0.045
     - +3,751.3 / +4.7
     - +3,785.6 / +2.1

The misses:

* Slew at SS on two pins, ``output667/A`` at 337.9 ps and ``_56069_/Y`` at
  334.7 ps (limit 320 ps). The ECO had repaired every slew to 10% inside the
  limit before routing, and its own extraction after the route shows the same
  two pins. They came out of the routing rounds slower than planned. The ECO
  does not repair again after its route.
* Hold at SS of -0.045 ps from ``scan_in[43]`` to the SI pin of
  ``g_lane[7].u_lane.g_entry[3].granule[94]``, one endpoint. The ECO read
  +2.0 ps of hold after its route, on the flow's functional budget for the
  scan ports.
* Rule 1, 3,183 trunk shapes on M2 to M5 (rules 2 and 3 clean). Without the
  trunk pass of r16 (2,869) the count is back near r13's 3,459, a little lower
  with M7 no longer derated twice.

The project's own checks, run by the same ``make signoff``: scan flush
through 48 chains (16,818 flops), the four-state check in both reset orders,
latency, SLVT (7.8%), skew (45.9 ps at SS, 29.5 ps at FF, ``lite_clk``
+16.3 and +8.9 ps), utilization (56.27%), clock slew and the floorplan check
pass. ``rules`` fails on rule 1. The hand-off read-back passes. It times the netlist with
its SPEF in OpenSTA and finds setup equal to sign-off's and hold at SS 1.9 ps
better (+1.9 against -0.045 ps on the ``scan_in[43]`` path), within its 5 ps
tolerance. The ECO's own reading agreed with OpenSTA, so the hold miss is a
difference between sign-off's timer and ours on this port path, not yet
traced.

.. code-block:: text

   mode   corner check   views ps  sign-off ps  difference
   func   SS     setup       21.9         21.9         0.0
   func   SS     hold         1.9         -0.0         1.9
   func   FF     setup      210.0        210.0         0.0
   func   FF     hold         2.0          2.0         0.0
   HANDOFF CHECK PASS
   OWN CHECKS FAILED: rules

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r16
     - r17
   * - setup at SS, func (ps)
     - +1.8
     - +44.0
     - +21.9
   * - hold, worst corner (ps)
     - -0.9 (FF)
     - +0.1 (SS)
     - -0.045 (SS)
   * - slew misses at SS
     - 93
     - 0
     - 2
   * - ports without buffer
     - 115
     - 0
     - 0
   * - equivalence
     - pass
     - fail (scan reorder)
     - pass
   * - routing check
     - pass
     - 1,099 cut shorts (trunk pass)
     - pass
   * - rule 1 shapes
     - 3,459
     - 2,869
     - 3,183

Release 1.0 rests on this run. ``signoff run signoff/binner.toml --release``
on the same database, started with the pending list of ``6bd65c5`` (the rule 1
row only), ended:

.. code-block:: text

   SIGNOFF FAIL binner (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

What was not done: a second ECO round for the three timing misses, since it
would have taken another route and sign-off within this session. The next step
is to repair slew and hold again on the ECO's own final extraction, and to run
the trunk pass with a FIXED marking that adds no via.
