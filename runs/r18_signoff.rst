r18: make signoff from a clean checkout, SIGNOFF PASS
====================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of ``0a1fd65``
with an empty build folder, every stage from synthesis to the sign-off run in
one invocation, at 8 threads. The checkout was advanced to ``406b010`` while
the ECO ran, before the sign-off step; that commit changes only
``signoff/pending`` (it removes the four slew and hold rows, which the tool
fails once nothing fails under them). Against r17 the flow routes the trunks
first again, now without the FIXED marking, runs the ECO in passes until its
own routed result meets the limits, and repairs hold 5 ps in hand instead of 2.

Trials on the r17 database
--------------------------

Two trials ran on copies of r17's stage databases before r18 started, each in
a build folder of its own, with the scripts of ``0a1fd65``.

**ECO in passes** (from r17's ``5_route``, 6 threads). r17's slew misses came
from the reroute, not from the repair: before the ECO, ``_56069_/Y`` read
284.3 ps, inside the 288 ps target (10% under the limit), so ``repair_design``
rightly left its net alone, and the net's wire capacitance then rose from
17.8 to 21.0 fF in the ECO's route. The hold miss came from the reference
register of the port budgets: sign-off, at one corner on its own extraction,
counted ``scan_in[43]`` from ``g_lane[2].u_lane.g_entry[2].granule[39]``
(early clock arrival 325.3 ps), the flow's own reading from
``u_write.data_entry[49]`` (327.2 ps), both within a picosecond or two of
the mean, and every other line of the two path reports is equal. The ECO now
repeats its repair on its own routed and extracted result while a limit is
missed there (setup under 0, hold under 2 ps, any slew or capacitance pin),
at most three passes, and repairs hold 5 ps in hand instead of 2.

.. code-block:: text

   5_2_eco_before slew: 49 pins over the limit
   ECO: 390 cells added or resized
   ECO: 734 nets routed again
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.g_entry\[2\].target\[24\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.g_entry\[2\].granule\[98\]$_DFF_P_/D does not have access point
   5_2_eco setup: worst slack max 23.6
   5_2_eco hold: worst slack min 4.7
   5_2_eco slew: 2 pins over the limit
   ECO: pass 1 ends with 2 slew and 0 capacitance pins over the limit: another pass asked
   5_2_eco_before_p2 slew: 2 pins over the limit      (output667/A 336.2 ps, _56069_/Y 333.1 ps)
   ECO: 20 cells added or resized
   ECO: 36 nets routed again
   5_2_eco slew: 0 pins over the limit
   ECO: pass 2 ends clean, setup 23.6 ps, hold 5.0 ps

The first pass stopped twice on the same two pins as r17, so the stops are
repeatable, not random. ``signoff run --only slack,electrical`` on the finished
database passed every item of both groups except the four pending rows for
these misses, which it asked to remove (setup +21.9 ps, hold +5.0 ps at SS).

**Trunks first, unmarked** (from r17's ``4_cts``, 8 threads). The trunk pass
of r16 without ``fix_wire``: global routing 10 minutes, detailed routing 23,
0 violations, and rule 1 at 2,679 shapes on ``5_route`` (r17: 3,183; r16 with
the FIXED marking: 2,869). Of the 2,679, 1,040 are on M5, 437 on M4, 273 on M3
and 214 on M2, the rest vias; 2,088 lie within 1.5 um of a pin of their net,
and 1,552 of the wire shapes are under 1 um long; 402 of the 1,098 trunk nets
have any, and the worst two (``clknet_0`` of two lane-0 granule gates) 133
and 132 each.

The full run
------------

Stage times from the file times of the build folder (start 12:37, end 14:14,
1 hour 38 minutes): synthesis 1 minute (50,945 cells), floorplan to placement
4, clock tree 7, global route with the trunk pass 8, detailed route 18, ECO 25
(two passes), finish and GDS 3, hand-off views 5, the sign-off run 19, the own
checks 8.

.. code-block:: text

   Clock after repair clk      slow: 16632 sinks, mean  377.2 ps,  348.1 to  397.1, skew  48.9 ps
   4_cts setup: worst slack max 11.9
   Trunks: 17156 obstructions outside 3969 pin windows
   Trunks: 1098 routed alone, 0 violations
   5_1_grt setup: worst slack max 11.9
   5_1_grt hold: worst slack min 4.5
   Detailed route: 0 violations
   5_2_eco_before setup: worst slack max 32.7
   5_2_eco_before hold: worst slack min -10.7
   5_2_eco_before slew: 62 pins over the limit
   ECO: 341 cells added or resized
   ECO: 635 nets routed again
   [ERROR DRT-1231] Pin g_lane\[2\].u_lane.g_entry\[5\].granule\[131\]$_DFF_P_/SE does not have access point
   ECO: pass 1 ends with 1 slew and 0 capacitance pins over the limit: another pass asked
   5_2_eco_before_p2 slew: 1 pins over the limit
   ECO: 14 cells added or resized
   ECO: 24 nets routed again
   5_2_eco slew: 0 pins over the limit
   ECO: pass 2 ends clean, setup 31.3 ps, hold 5.0 ps

Global routing had no overflow on any layer. The clock tree and global route
are the same as in the trunk trial, as the same inputs and thread count give.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 161 s
   PASS  slack        36 of 36 items passed, 167 s
   PASS  routing      5 of 5 items passed, 787 s
   PASS  drc          3 of 3 items passed, 984 s
   SIGNOFF PASS binner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - +29.2 / +1.2
     - +199.0 / +5.9
     - +210.0 / +5.0
   * - shift
     - +3,604.5 / +1.2
     - +3,686.9 / +5.9
     - +3,738.1 / +5.0

The worst setup path is the ``lite_rst_n`` port (500 ps budget) to the enable
of ``u_pass.u_record_gate``. The worst hold path is again a scan input port,
``scan_in[40]`` to the SI pin of ``g_lane[7].u_lane.g_entry[3].target[1]``,
at +1.2 ps: the ECO left it 5.0 ps in hand with both corners loaded, the
hand-off read-back reads +2.6 ps at SS alone, and sign-off +1.2 ps. The
read-back and sign-off differ, as in r17, only in the register that the port
budget counts from (``g_lane[3].u_lane.g_tx1[5]`` at 324.3 ps against
``g_lane[2].u_lane.g_entry[4].granule[87]`` at 322.9 ps), with every data line
equal; the ECO's reading with both corners loaded was not compared line by
line. The 5 ps margin covered a spread of 3.8 ps here. Equivalence, LVS,
bench (14 of 14), coverage (99.40% and 99.18%), mutants (28 of 30 and 18 of
20), power (59.63 mW), IR (1.17% VDD, 1.44% VSS), clock slew at registers
(54.9 ps at TT) and port skew (26.7 ps) pass. ``record`` wrote the run's
figures to ``runs/signoff.csv``.

The project's own checks, run by the same ``make signoff``: scan flush (48
chains, 16,818 flops), the four-state check in both reset orders, latency (15
cycles against 18), SLVT (5,160 of 66,480 cells, 7.8%), skew (46.1 ps at SS,
30.9 ps at FF; ``lite_clk`` +19.9 and +10.8 ps), utilization (56.27%), clock
slew, the floorplan check and the hand-off read-back pass. ``rules`` fails on
rule 1 alone:

.. code-block:: text

   rule 1: 2679 violations (clock trunks on M6 and M7; 1098 trunk nets)
   rule 2: 0 violations (padding beside scan flops and cells of five or more pins; 24276 padded cells)
   rule 3: 0 violations (reserved M7 tracks; 693 reserved tracks, database and build/binner/handoff/binner.lef)

   mode   corner check   views ps  sign-off ps  difference
   func   SS     setup       29.2         29.2         0.0
   func   SS     hold         2.6          1.2         1.4
   func   FF     setup      210.0        210.0         0.0
   func   FF     hold         4.3          5.0        -0.7
   HANDOFF CHECK PASS
   OWN CHECKS FAILED: rules

``signoff run signoff/binner.toml --release`` on the same database, with
the pending list of ``406b010`` (the rule 1 row only), ended:

.. code-block:: text

   SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rule 1 stays in the pending list after four attempts, with 2,679 as its best
figure. The shapes come from the trunk pass, not from the signal route: the
same count on r18's global-route database, after the trunk pass and before
detailed routing, finds 2,673 of them, and every one lies in the union of the
pin windows. 2,246 lie inside the 0.5 um window of a pin of another trunk net
and 427 straddle two windows; none is outside every window. The pass opens
each window to every trunk, since obstructions cannot be given to one net,
so a trunk runs on M2 to M5 wherever clock cells stand close together. A
fifth attempt would route the trunks in groups whose windows do not touch;
its trial is the last section.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r17
     - r18
   * - setup at SS, func (ps)
     - +1.8
     - +21.9
     - +29.2
   * - hold, worst corner (ps)
     - -0.9 (FF)
     - -0.045 (SS)
     - +1.2 (SS)
   * - slew misses at SS
     - 93
     - 2
     - 0
   * - sign-off verdict
     - FAIL, 26 passed
     - FAIL, 26 passed
     - PASS, 28 passed
   * - rule 1 shapes
     - 3,459
     - 3,183
     - 2,679

Left open: rule 1; the hold margin on scan input ports rests on a spread
measured twice (1.9 and 3.8 ps), not on the sign-off timer's choice of
reference register, which the flow does not reproduce; the ECO's route stops
on pins of cells that it did not change (DRT-1231) and needs a second round
each time.

Trial: trunks in groups
-----------------------

``runs/r18_trunk_groups.py`` (a trial script, not part of the flow) took
r18's global-route database, removed the trunk wires and routed the trunks
again in groups: a greedy colouring keeps two trunks apart when any of their
pin windows come within 0.1 um, and each group is routed with M2 to M5 closed
except its own windows and the wires of the groups before it, every other net
held out as in the flow's pass. It ran at 6 threads.

.. code-block:: text

   Trunk groups: 16 groups of 154, 169, 137, 123, 110, 103, 78, 73, 51, 43, 26, 14, 9, 5, 2, 1 trunks
   Trunk group 1: 154 trunks, 6844 obstructions, 2 violations, 0 unrouted, 591 s
   Signal 11 received
    2# grt::GlobalRouter::findPinAccessPointPositions(...)

The clock cells stand so close together that the windows need 16 groups, and
the first group's detailed route took 591 s at 6 threads, against 264 s at 8 threads for all
1,098 trunks at once, so the pass would take well over an hour. The global
route for the second group, in the same session after the detailed route,
stopped with a segmentation fault in the global router's pin access. The
trial was stopped there and its rule 1 count not taken. A next attempt
would route each group in a session of its own, or place the clock cells of
a cluster apart by their windows, which would cut the number of groups.
