r15: clock trunks routed alone on M6 and M7
===========================================

Rule 1 was the largest open layout item after r14. We measured where the
trunk metal goes, gave global routing the real M7 capacity, and moved trunk
routing into the global-routing stage, where the trunks are routed alone and
fixed before the signals. The rule is not met yet. This record gives the
measurements, the two changes and the causes that remain.

All runs below start from the r15 clock tree in ``build/binner`` (the port
buffers, the closed tracks beside the reserved ones and the timed
``scan_en``), so the reference route and ours share one placement and one
tree. Our stages ran in ``build/trunk-dev`` with 4 threads.

Where the trunk metal was
-------------------------

``checks/rules.py`` counts a trunk shape on M2 to M5 (or V2 to V5) unless it
lies within 0.5 um of one of its own net's pins. The r13 and r14 databases,
and the r15 tree routed by the previous scripts, give:

.. list-table::
   :header-rows: 1

   * - figure
     - r13 final
     - r14 final
     - r15 tree, previous scripts
   * - trunk nets
     - 1,332
     - 1,334
     - 1,264
   * - rule 1 shapes (nets)
     - 3,459 (629)
     - 5,369 (794)
     - 6,983 (818)
   * - 0.5 to 1 um past the pin box
     - 1,662
     - 1,942
     - 2,193
   * - 1 to 2 um
     - 905
     - 1,586
     - 2,061
   * - 2 to 5 um
     - 665
     - 1,274
     - 1,844
   * - over 5 um
     - 227
     - 567
     - 885
   * - M5 and V5 shapes
     - 1,139 and 335
     - 2,135 and 850
     - 3,614 and 1,360

A third to a half of the shapes lie within 1 um of a pin, in pin stacks that
reach past 0.5 um. The rest are M5 runs along the way, and their share grew as
M7 tracks were closed.

The trunk nets of r13 are 723 nets driven by tree buffers, 169 clock gate
outputs (every gate drives a buffered sub-tree), 374 branch delay buffers,
49 delay buffers of the tree builder, 9 SRAM feeds, 6 lite_clk delays and the
2 ports. 1,210 of them lie below a clock gate and 122 above every gate. The
nets into the gates' CLK pins are trunks only because the gates drive buffered
sub-trees: 66 nets, 44 of which feed nothing but gates. The tree is 3 to 11
repeaters deep, most trunks at depth 6 to 9. The 169 gates clock 24 to 258
registers each (median 106, 16,367 in all).

Cause
-----

Global routing took the closed M7 tracks out twice. The obstructions over
the reserved tracks and the tracks beside them, with the M7 straps, leave
241,225 of 1,205,820 gcell-edge tracks, the one open track in four less the
straps. The 0.25 derate on top, rounded per gcell edge, left 143,654:

.. code-block:: text

   M6         Horizontal    1068350        724134          32.22%
   M7         Vertical       241225        143654          40.45%

With so little M7, global routing put the trunks' vertical runs on M5. On
the r15 tree the trunk guides held 11,603 um on M5 against 4,158 um on M7,
and 547 trunk nets had a low-layer guide longer than two gcells.

The detailed router keeps to M5 even when M7 is free. Routed alone, with no
signal net present, the trunks took 6,159 um of M5 against 4,634 um of M7
(trial on the r14 tree), and 6,226 shapes broke rule 1. The open M7 tracks
cost the router more than M5. When a trial forced the trunks onto M6 and M7,
end-of-line keep-outs were the largest class of violations in its first round
(1,005 on M7 and 828 on M6). Narrowing the obstructions beside the reserved
tracks removed few of them (852 on M7), so their cause was not found. The
layer range of ``set_routing_layers -clock`` does not bind in detailed
routing.

Fix
---

* **M7 capacity.** The global-routing stage now leaves M7 without a derate
  (``reserved_layer_adjustment 0.0``). Its capacity is the 241,225 open
  tracks. The trunk guides on M5 fell to 9,381 um, those on M7 rose to
  6,286 um, and the nets with a long low-layer guide fell to 398. With the
  tracks beside the reserved ones open again in the power grid, M7 keeps
  871,931 tracks instead of 603,997 (measured on the r13 placement).
  Placement still derates M7 by ``m7_adjustment`` in ``flow/gplace.tcl``.
* **Trunks first.** At the end of the global-routing stage the trunks are
  detail-routed alone. Every other net is held out as a special net without
  guides, and M2 to M5 are closed by obstructions outside a window of
  ``trunk_pin_window`` (0.5 um) around each trunk pin. The trunk wires are then
  marked FIXED, the obstructions removed, and global routing is run again to
  give the other nets their guides. The routing stage takes the fixed trunks
  as they are.

.. code-block:: text

   Trunks: 18228 obstructions outside 4290 pin windows
   [INFO DRT-0199]   Number of violations = 8569.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:44:45, elapsed time = 00:11:43, memory = 9790.89 (MB), peak = 10280.01 (MB)
   Trunks: 1264 of 1264 routed alone and fixed, 0 violations

Result
------

The routing stage ended clean in 35 minutes at 4 threads, against 24 minutes
at 8 threads for the previous scripts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:17:07, elapsed time = 00:35:28, memory = 13121.87 (MB), peak = 14091.52 (MB)
   Detailed route: 0 violations
   rule 1: 6196 violations (clock trunks on M6 and M7; 1264 trunk nets)
   rule 2: 0 violations (padding beside scan flops and cells of five or more pins; 23897 padded cells)
   rule 3: 0 violations (reserved M7 tracks; 693 reserved tracks, database only)

The count after the detailed route equals the count after the trunk pass,
shape for shape, so the router keeps the fixed trunks. Clock figures are from
a fresh extraction of each routed database (``extract_parasitics`` with the
ECO stage's via resistances), before any ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - previous scripts
     - this run
   * - M7 capacity in global routing
     - 143,654
     - 241,225
   * - trunk guides on M5 / M7 (um)
     - 11,603 / 4,158
     - 9,381 / 6,286
   * - trunk nets with a low guide over two gcells
     - 547
     - 398
   * - rule 1 shapes (nets)
     - 6,983 (818)
     - 6,196 (657)
   * - rule 1 shapes over 2 um past the pin box
     - 2,729
     - 1,951
   * - M5 and V5 shapes
     - 3,614 and 1,360
     - 2,997 and 1,393
   * - detailed route violations
     - 0
     - 0
   * - clk insertion and skew, SS (ps)
     - 373.1, 46.7
     - 367.2, 43.2
   * - clk insertion and skew, FF (ps)
     - 224.4, 30.6
     - 220.1, 28.0
   * - lite_clk insertion and skew, SS / FF (ps)
     - 380.7, 9.3 / 226.8, 6.9
     - 373.3, 10.0 / 222.2, 7.1
   * - setup / hold WNS before the ECO (ps)
     - -6.0 / -10.0
     - +5.0 / -5.9

Skew stays within the 80 ps of the plan at both corners. The tree was not
rebuilt, so the branch balance, the lite_clk delays, the SRAM clock lead and
the locked tree cells are those of the r15 tree stage.

What failed or went unchecked
-----------------------------

* The pin windows leak. A window belongs to every trunk, not only to the net
  of its pin, and clock cells stand close together, so windows overlap into
  corridors. Of the 6,196 shapes left after the trunk pass, 5,170 lie within
  0.5 um of another trunk's pin and 1,026 in the overlap of several windows.
* A trunk pass in two rounds, trunks of even and of odd tree depth apart,
  each with the windows of its own pins only, was started to close the
  corridors between a buffer's input and output nets. The even round routed
  568 trunks with no violations in 7 minutes, but its session then stopped in
  global routing (``Signal 11`` in ``grt::GlobalRouter::findPinAccessPointPositions``),
  where global routing had not run before the detailed router. The odd round
  was not run, so the gain is not known. In the stage itself global routing
  runs before the trunk pass and ran again after it without fault.
* Windows of 0.3 um did not converge. The trunk pass stayed at 90 violations
  from its fourth round and was stopped by the memory limit in the sixth.
* Narrowing the obstructions beside the reserved tracks to 12 nm, next to the
  reserved track, lowered the M7 end-of-line keep-outs of the forced trunk
  pass only from 1,005 to 852 in its first round, so it was not taken further.
* Cloned clock gates were judged on the tree only, not run. At 20 registers
  each the 169 gates would become 879, and the 1,141 trunk nets below the gates
  of the r15 tree would become leaf nets. That leaves the 123 nets above them
  and the levels that would feed the clones.
* Trunk buffers placed under free M6 and M7 tracks were not tried.
* The trunk pass adds about 12 minutes to the global-routing stage.
* The ECO stage routes again every net on a changed cell. A resized clock
  cell would lose its trunk wires to an ordinary route.
* The r15 tree had the tracks beside the reserved ones closed. They are open
  again in the power grid, and the trunk pass was not run with them open.
* No ECO, finish or sign-off ran on this database.
