r20: cloned clock gates, rule 1 at its cause
=============================================

Rule 1 (clock trunks on M6 and M7 only, apart from via stacks within 0.5 um
of a pin of their own net) stood at 2,679 shapes in r18. r18 traced them to
the tree itself: most trunk nets existed only because each of the 169 clock
gates drove a buffered sub-tree, and clock cells stood so close that their
pin windows overlapped. r20 changes the tree: every gate is cloned to the
leaves, the tree builder builds only the levels above the gates, clock cells
whose windows touch are moved apart, and a trunk that still strays from its
own windows after the trunk pass is routed again alone.

The flow of ``e0c6cb2``:

* ``clone_clock_gates`` (tree stage, before the tree is built) cuts each
  gate's registers in two along the longer side of their bounding box, with
  counts in proportion to the clusters that each half needs, until a part
  holds at most 20 registers within 40 um (half-perimeter), the cluster size
  and diameter of the tree's own leaf buffers. The gate keeps its first
  cluster and moves to its centre; each further cluster gets a clone named
  ``GATE_clone_N`` with the gate's clock, enable and test enable. This is a
  flow step and not an RTL change: the clones keep the registers' names and
  their gate's nets, the scan stitch is untouched, and sign-off's equivalence
  check proves clock gates as enables and takes cloned gates.
* ``clock_tree_synthesis -clk_nets {clk lite_clk}`` builds only the port
  nets; gates are its macro sinks, ten to a leaf buffer within 40 um.
* ``size_clock_gates`` gives each gate the first of ICGx5 and ICGx8DC whose
  output slew at SS on the built tree is within 50 ps. ICGx8DC at 23 fF gives
  37 ps at SS, within 3 ps of BUFx12; sign-off limits clock slew at registers
  to 60 ps at TT, where r18's routed tree read 53.6 ps against the flow's
  59.6 ps estimate at SS.
* The buffers that r18 put ahead of early gated branches are gone: on the
  cloned tree they sit below the last level and make each leaf net a trunk.
* ``spread_clock_cells`` moves each clock cell whose trunk windows (grown by
  0.1 um) touch another cell's clear of it, a micron past the overlap, and
  legalises again; SRAM feed buffers stand a quarter of the way from their
  tree node to the macro's leaf buffer, and the ``lite_clk`` delay chain's
  buffers 3 um apart.
* After the trunk pass, ``trunk_repair.tcl`` in a session of its own routes
  again, alone, each trunk with a shape outside its own windows, with M2 to
  M5 closed except its windows and every other trunk's wire covered.

Trials on r18's placement
-------------------------

Each trial started from r18's ``3_place`` (the full run's placement is the
same file) in a build folder of its own, at 6 to 8 threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - a
     - clones, tree on the port nets, r18's branch balance kept
     - the balance added 642 and then 714 buffers ahead of early branches
       (1,356), each making a leaf net a trunk; stopped
   * - b
     - branch balance dropped, clones held to 60 ps at SS
     - 998 gates (all ICGx5), 41 trunks, 219 windows, 41 touching a window of
       another cell; rule 1 after the trunk pass 31 shapes on 5 nets
   * - c
     - clones held to 50 ps, cells spread in steps of 0.2 um past the overlap
     - 961 ICGx5 and 37 ICGx8DC; the spread left 28 touching windows after
       six rounds, moving cells back and forth in the SRAM feed cluster
   * - d
     - feeds a quarter of the way to their macro, chain buffers 3 um apart,
       steps of 1 um
     - the spread reached 0 touching windows in eight rounds; the flow of
       ``e0c6cb2`` up to the tree
   * - d, groups
     - trunks in groups whose windows do not touch (3 groups of 13, 26, 2)
     - see below; dropped
   * - e
     - d with the single trunk pass
     - rule 1 at 5 shapes, one trunk (``clknet_1_1__leaf_clk_regs``), whose
       via stack lay 3 to 49 nm outside its driver's output window and inside
       the same cell's input window; 0 after ``trunk_repair.tcl``
   * - f
     - d with the pass opening 0.2 um round each pin instead of 0.5
     - 34 markers still open at the 8th of 64 iterations; stopped, and the
       opening stays at the rule's 0.5 um

Trial b's 31 shapes showed the causes that remained once the tree had 41
trunks: 13 shapes of ``clknet_3_5__leaf_clk`` ran through the windows of
seven SRAM feed buffers that stood side by side at one tree node, 12 of
``lite_clk`` and its chain ran through the windows of the five chain buffers
stacked at one point, 1 M3 wire crossed between the windows of a driver and
its load 0.8 um apart, and 5 were the in-cell stray that trial e repaired.

The trunk groups were tried three ways and each failed: two detailed routes
in one session (the second found the guides that it had read no longer
covering their pins, DRT-0218); a session per group with a 0.1 um margin
left open round the earlier groups' wires (the third group, the ``clk`` and
``clk_regs`` port nets, ran to 35 GB with 73 markers and was stopped); and a
session per group with the earlier groups held as special nets (the router
dropped their 13 wires). Detached during the route and attached again, the
earlier wires survived, but the third group again ran to 35 GB and ended
without a message. The repair of single trunks replaced the groups. Its first
two runs crashed (signal 11) in the router's writing back of pin access
points (``dbITerm::setAccessPoint``); with ``-no_pin_access`` it keeps the
trunk pass's access points and ran clean.

The tree, r18 against r20
-------------------------

``make tree-report`` and ``make tree-power`` on the ``4_cts`` databases of
r18 and r20, placement parasitics. Clock power is at TT with the switching
activity of r18's workload run (sign-off's ``activity.tcl`` of r18; a clone's
pins take their gate's activity, 3,316 pins).

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r20
   * - clock gates
     - 169
     - 998 (169 and 829 clones; 961 ICGx5, 37 ICGx8DC)
   * - trunk nets
     - 1,098
     - 41
   * - trunk pin windows
     - 3,969
     - 219
   * - windows touching another trunk's window, any cell / another cell
     - 3,512 / 3,334
     - 78 / 0 (the 78 are a buffer's own input and output)
   * - windows touching a window of their own net on another cell
     - 1,004
     - 0
   * - tree depth, clk / lite_clk (repeaters and gates)
     - 10 / 11
     - 7 / 8
   * - clk insertion at SS, mean (least to greatest)
     - 377.2 (348.1 to 397.1)
     - 329.3 (297.8 to 355.9)
   * - clk skew at SS / FF
     - 48.9 / 37.1
     - 58.2 / 44.0
   * - lite_clk mean at SS / FF
     - 381.8 / 229.6
     - 331.2 / 205.1
   * - clock slew at registers, worst of SS and FF
     - 59.6
     - 51.0
   * - clock slew at gate inputs
     - 36.3
     - 61.4
   * - slack at the gates' enables, setup / hold
     - +20.2 / +83.1
     - +49.9 / +42.7
   * - clock power at the workload, TT (clock group)
     - 4.383 mW
     - 3.952 mW
   * - hold buffers of the tree stage
     - 10,380
     - 3,771
   * - cell area after the tree stage
     - 24,566 um2 (62%)
     - 23,287 um2 (59%)
   * - setup / hold after the tree stage
     - +11.9 / +2.4
     - +11.2 / +3.3

Skew grew by 9 ps at SS: without buffers ahead of early branches, gated
branches keep their spread (mean arrival 297.5 to 354.6 ps, deciles 1, 5 and
9 at 316.6, 326.2 and 341.2 ps) and the 413 ungated registers arrive at
308.0 ps, a gate's delay ahead. Insertion fell by 48 ps and the tree needed
6,609 fewer hold buffers, since every register's clock now passes the same
depth. The gates' clock inputs see more slew (61.4 ps at SS): a leaf buffer
drives ten gate inputs of 2.1 to 5.8 fF. Sign-off's clock slew limit (60 ps
at TT) is at registers' clock pins; a gate input falls under the design-wide
slew limit of 320 ps at SS, and the constraints set no clock-path limit.

The full run
------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of ``e0c6cb2``
with an empty build folder at 8 threads, from 20:29 to 21:54 (1 hour 25
minutes), and the checkout was not touched while it ran. Stage times from the
file times of the build folder: synthesis 1 minute (50,936 cells), floorplan
to placement 3, clock tree 5, global route with the trunk pass 6, trunk
repair 1, detailed route 19, ECO 20 (one pass, two routing rounds), finish
and GDS 2, hand-off views 4, the sign-off run 17, the own checks 7. The
placement is the same file as r18's, and the clock tree the same as trial d's.

.. code-block:: text

   Gates: 169 clock gates, 829 clones, at most 20 registers a gate
   Gates: sized as ICGx5_ASAP7_75t_L 961 ICGx8DC_ASAP7_75t_L 37, worst output slew 50.1 ps at the slow corner
   Clock: round 7, 0 touching trunk windows of different cells, 0 cells moved
   4_cts setup: worst slack max 11.2
   4_cts hold: worst slack min 3.3
   Trunks: 2076 obstructions outside 219 pin windows
   Trunks: 41 routed alone, 0 violations
   Trunks: 1 of 41 trunks leave their own windows: clknet_1_1__leaf_clk_regs (5 shapes)
   Trunks: after the repair, 0 markers against its obstructions, 0 trunks leave their own windows
   5_1_grt setup: worst slack max 12.9
   5_1_grt hold: worst slack min 4.8
   Detailed route: 0 violations
   5_2_eco_before setup: worst slack max 19.4
   5_2_eco_before hold: worst slack min -14.5
   5_2_eco_before slew: 79 pins over the limit
   ECO: 391 cells added or resized
   ECO: 733 nets routed again
   [ERROR DRT-1231] Pin g_lane\[5\].u_lane.w_state\[114\]$_DFF_P_/D does not have access point
   ECO: 1 pins without access, 5 nets routed again
   ECO: pass 1 ends clean, setup 36.0 ps, hold 5.0 ps

Rule 1 read 0 on the global-route database after the repair, 0 on
``5_route`` and 0 on the final database (``make rules``, below).

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 186 s
   PASS  slack        36 of 36 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 517 s
   PASS  routing      5 of 5 items passed, 567 s
   PASS  drc          3 of 3 items passed, 917 s
   SIGNOFF PASS binner: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood where no specification lock lies beside it, so ``lock`` was
not applicable; the release run below compared it.

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - +27.0 / +10.9
     - +201.6 / +7.8
     - +211.2 / +5.0
   * - shift
     - +3,621.3 / +10.9
     - +3,704.8 / +7.8
     - +3,756.3 / +5.0

The worst setup path is the ``rst_n`` port (250 ps budget, counted from the
register nearest the mean clock arrival, 324.7 ps late at SS) to
``g_lane[6].u_lane.lane_idle``, whose clock arrives at 282.1 ps: 42.6 ps
ahead of the reference. That register is on the tree's ungated branch
(``clknet_leaf_17_clk_regs``), which arrives a gate's delay ahead of the
gated branches now that no buffers balance them. r18's worst path was the
``lite_rst_n`` port at +29.2 ps; r20's is 2.2 ps lower for this reason. The
worst hold paths are register to register (``u_walker.current_row[1]`` to
``current_ty0[2]`` at SS, ``g_lane[0].u_lane.g_entry[0].granule[147]`` to
``g_entry[2].granule[147]`` at FF at +5.0 ps, the ECO's margin), no longer a
scan input port. Equivalence (with the 829 cloned gates), LVS, bench (14 of
14), coverage (99.40% and 99.18%), mutants (28 of 30 and 18 of 20), gate-level
simulation, power (59.16 mW), IR (1.15% VDD, 1.46% VSS), clock slew at
registers (46.2 ps at TT), port skew and DRC pass. ``record`` wrote the run's
figures to ``runs/signoff.csv``.

The project's own checks, run by the same ``make signoff``, all pass: scan
flush (48 chains, 16,818 flops), the four-state check in both reset orders,
latency (15 cycles against 18), SLVT (5,166 of 58,171 cells, 8.9%), skew
(47.8 ps at SS, 35.2 ps at FF; ``lite_clk`` -12.1 and -6.7 ps), utilization
(56.27%), clock slew, the floorplan check, the rules and the hand-off
read-back:

.. code-block:: text

   rule 1: 0 violations (clock trunks on M6 and M7; 41 trunk nets)
   rule 2: 0 violations (padding beside scan flops and cells of five or more pins; 24276 padded cells)
   rule 3: 0 violations (reserved M7 tracks; 693 reserved tracks, database and build/binner/handoff/binner.lef)

   mode   corner check   views ps  sign-off ps  difference
   func   SS     setup       26.9         27.0        -0.1
   func   SS     hold        10.9         10.9        -0.0
   func   FF     setup      211.2        211.2        -0.0
   func   FF     hold         5.0          5.0         0.0
   HANDOFF CHECK PASS
   OWN CHECKS PASSED: scan-flush xcheck latency slvt skew utilization rules clock-slew floorplan-check handoff-check

.. list-table:: r18 against r20 at sign-off
   :header-rows: 1

   * - figure
     - r18
     - r20
   * - setup at SS, func (ps)
     - +29.2
     - +27.0
   * - hold at SS / TT / FF (ps)
     - +1.2 / +5.9 / +5.0
     - +10.9 / +7.8 / +5.0
   * - core skew at SS / FF (ps)
     - 46.1 / 30.9
     - 47.8 / 35.2
   * - lite_clk against clk at SS / FF (ps)
     - +19.9 / +10.8
     - -12.1 / -6.7
   * - clock slew at registers, TT (ps)
     - 54.9
     - 46.2
   * - power / clock power at the workload, TT (mW)
     - 59.63 / 4.34
     - 59.16 / 3.84
   * - placed cells
     - 66,582
     - 58,273
   * - SLVT share
     - 7.8%
     - 8.9%
   * - rule 1 shapes
     - 2,679
     - 0

Skew rose by 1.7 ps at SS and 4.3 ps at FF, for the gated branches' spread
that no buffers balance (above). SLVT rose from 7.8% to 8.9% with about the
same number of SLVT cells (5,166 against 5,160), since the tree needed 6,609
fewer hold buffers and the cell count fell. ``lite_clk`` now arrives ahead of
``clk``, within the 40 ps window.

Release
-------

``signoff run signoff/binner.toml --release`` on the r20 database, from a
clone of ``8142b85`` (the commit that empties the pending list) standing
beside the specification lock, from 21:59 to 22:17:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``.ci/run`` passed on a clean clone of ``68f3df6`` with an empty home folder
in 10 minutes.

SRAM clock lead
---------------

The feeds stand a quarter of the way from their tree node to the macro's
leaf buffer, so a feed moves with its node between the passes that pick the
node, and its delay with it. The cloned tree also offers fewer levels to pick
from on the register branch. At the clock-tree stage of r20 the macros came
out 40.6 to 94.5 ps ahead of their launching registers at FF (67.4 to 145.1
ps at SS), against the 50 ps asked; lane 3's macro, fed from the tree's first
delay buffer, was 94.5 ps ahead at FF, and its input path was the worst setup
path before the ECO (+19.4 ps at SS). The ECO's setup repair brought the
worst slack to +36.0 ps in the flow's own reading.

Three trials from r20's placement looked for a closer lead, and none was run
through to the end:

* g: the nearest leaf counted gate-tree leaves too, so that feeds could hang
  on the gate tree's levels. Leads at FF 38.7 to 63.1 ps, but the BUFx24 feeds
  on ``clknet_0_clk`` and ``clknet_1_0_0_clk`` slowed part of the gate tree
  and skew rose to 74.3 ps at SS, close to the 80 ps limit.
* h: feeds 3 um from their node towards the macro, 2 um further for each
  other feed on it. Lane 3 came to 57.1 ps at FF, but lanes 1 and 2 stayed
  at 79.3 and 68.8 ps, a whole level from the next node.
* i: h with the feed made smaller while a macro stays more than 10 ps ahead
  of its lead. Lanes 1 and 2 went down to BUFx4 and still read 75.3 and 64.0
  ps at FF.

The lead stays as r20 built it; the plan gives its measured range.

ECO stop on a pin without access (DRT-1231)
-------------------------------------------

The ECO's first detailed route stopped once more, 60% into its first
iteration, on ``g_lane[5].u_lane.w_state[114]`` pin D (SDFHx1, untouched:
same place and size in ``5_route`` and after the ECO's legalisation). Its net
has the same pins in both databases and its driver ``_64660_`` (AOI21x1) did
not change either. The nearest cells that the ECO added stand 2.35 um
(``wire6101``), 2.88 um and 3.55 um from the pin. The pin keeps one preferred
access point in the database before the ECO and after it, yet the router
reports none while routing. The clear-and-retry round then routed the cell's
five nets again, at a cost of 630 s for the stopped round. The trace ends
there: the database keeps the access point, and the router's own pin access
for the ECO does not produce one for that pin; why it does not is not known.
