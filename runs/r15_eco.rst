r15: post-route ECO on r13, and the setup lost after global routing in r14
==========================================================================

The ECO stage now runs to a routed database with no router markers. It
extracts the routed block, repairs slew, setup and hold on the extracted
parasitics, legalises only the cells that it added or resized, and routes their
nets again. The crash of r12 came from the extraction itself. It rewrote the
wires of the database in memory, and the router then saw shorts everywhere.
All runs below were made in ``build/eco-dev`` at 4 threads on copies of the
r13 and r14 databases.

The r13 database was built when the flow left setup from ``scan_en`` to the
shift mode. The present ``resume`` times it at the functional port budget, and
r13 misses that by 366 ps on 5,651 endpoints. Run 0, r13's ECO script as it
stood, therefore stopped in setup repair before it reached the router:

.. code-block:: text

   5_2_eco_before setup: worst slack max -366.3
   [INFO RSZ-0094] Found 5651 endpoints with setup violations.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout816/Y' and net 'net815' at grid (119985, 93195): found route to 1 pins, expected 21

That miss is work for the pre-route stages and not for an ECO. Runs 1 to 4 on
r13, and the r14 run, read ``func.sdc`` with
``set_false_path -setup -from [get_ports scan_en]`` added, as r13's own stages
did. Sign-off's functional mode holds ``scan_en`` at 0, so it sees the same
setup paths.

ECO stage
---------

Extraction agrees with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts with the same rules file. We compared the SPEF of the stage
with ``build/signoff/full/parasitics/SS.spef`` net by net. Of 66,646 nets, all
but five have the same total capacitance to within 1% (the largest difference
is 0.04 fF), and the summed resistance of every net is the same. Sign-off's ``FF.spef`` is identical to its
``SS.spef``. Sign-off sets a resistance on each cut layer before it extracts.
Doing the same in the stage left the SPEF unchanged, so the stage does not.

Timing on that SPEF now equals sign-off's: setup +1.8 ps at SS and 93 pins over
the 320 ps slew limit, as in r13's sign-off. r12's ECO had read -23.3 ps,
because 18 SRAM clock nets shared their names with their buffers, and the SPEF
reader took their nodes for pins of those cells (``STA-1652``). The stage now
renames such nets before it extracts, as the finish stage does. Hold reads
-2.1 ps at FF against sign-off's -0.9 ps, since the flow also times the paths
from the ``scan_in`` ports to SI pins at the functional budget.

Why detailed routing crashed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 1 repeated r12's order, with extraction in the same session as the repairs
and the router. The router's first pass counted more than a million
violations, and the run died after 425 broken nets:

.. code-block:: text

   Completing 30% with 1012229 violations.
   Completing 100% with 2536619 violations.
   elapsed time = 00:09:28, memory = 17163.94 (MB).
   Error2: bp.y() >= ep.y()( 64305 79263 ) ( 64305 79263 )
   Error: _00020_ 1 pin not visited #guides = 17
   Error: checkConnectivity break, net _03301_
   Command terminated by signal 11

``Error2`` names a wire segment of zero length, which no router writes. We
then ran ``drt::check_drc`` over two 20 um windows where the first markers lay,
on databases written after each step:

.. list-table::
   :header-rows: 1

   * - database
     - window at (15, 55) um
     - window at (15, 195) um
   * - ``5_route`` as routed
     - 0
     - 0
   * - after ``extract_parasitics`` alone
     - 23,365
     - 9,602
   * - after ``global_route -start_incremental`` and ``-end_incremental`` alone
     - 0
     - 0
   * - the ECO's database ahead of detailed routing
     - 23,354
     - 9,603

Most markers in the first window were ``Rect Only`` (9,779), ``Short`` (7,175)
and ``Min Area`` (4,160), on nets that the ECO never touched, clock nets among
them. Extraction leaves the wires of the database in a form that the detailed
router reads as broken metal, zero-length segments among them. We did not trace
this further into the extractor.

Fix. Each extraction runs in a session of its own (``flow/eco_extract.tcl``),
on a database that the stage writes first. The stage reads the SPEF back at
each corner, and it writes ``5_2_eco`` before the final extraction. No other
change was needed to route. Run 2 routed the 96 changed nets clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 538.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Detailed route: 0 violations

Two timing faults remained in run 2. The nets that the repairs changed were
timed with no wire (``EST-0027 no estimated parasitics``), so fresh extraction
read -17.5 ps of setup on ``pass_state[1]`` to ``ce_in`` of bank 1, through a
slew buffer that repair had added. And 19 pins stayed over the slew limit. All
19 drive an output port (``s_axil_rdata``, ``m_axi_wdata``) from an INVx1 or
INVx2, and ``repair_design`` leaves such nets alone. Run 3 made a placement estimate before it read the SPEF, so that changed nets
get Steiner wires, and stepped each such port driver up through its own family
until its slew met the limit. A global-route estimate was tried first, but some 500
nets of the routed database have guides that miss a pin
(``EST-0026 Missing route to pin``), and ``repair_design`` stopped on one
(``RSZ-0074 ... found route to 9 pins, expected 10``).

Results on r13
~~~~~~~~~~~~~~

Runs 3 and 4 differ only in the slew target. With repair to the
limit itself, two port drivers that had been just under it
(``m_axi_wdata[11]`` and ``[67]``) ended at 326 and 324 ps, after the changed
nets around them were routed again. Repair now aims 10% inside the limit
(288 ps), port drivers included, and run 4 met every target:

.. code-block:: text

   5_2_eco_before setup: worst slack max 1.8
   5_2_eco_before slew: 93 pins over the limit
   [INFO RSZ-0034] Found 131 slew violations.
   [INFO RSZ-0038] Inserted 141 buffers in 110 nets.
   ECO: 19 output port drivers sized up for slew
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO: 198 cells added or resized
   ECO: 357 nets routed again
   Detailed route: 0 violations
   5_2_eco setup: worst slack max 16.1
   5_2_eco hold: worst slack min 0.6
   5_2_eco slew: 0 pins over the limit

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (``5_route``)
     - run 2
     - run 3
     - run 4
   * - setup WNS at SS (ps)
     - +1.8
     - -17.5
     - +4.7
     - +16.1
   * - hold WNS at FF (ps)
     - -2.1
     - +0.6
     - +0.6
     - +0.6
   * - pins over 320 ps at SS
     - 93
     - 19
     - 2
     - 0
   * - router markers
     - 0
     - 0
     - 0
     - 0
   * - cells added or resized
     -
     - 55
     - 74
     - 198
   * - nets routed again
     -
     - 96
     - 133
     - 357
   * - design area (um2)
     - 24,530
     - 24,533
     - 24,535
     - 24,547
   * - detailed route (min)
     -
     - 17.4
     - 17.2
     - 14.7
   * - whole stage (min)
     -
     - 21.9
     - 21.5
     - 18.8
   * - peak memory (GB)
     -
     - 15.3
     - 15.7
     - 15.7

The r13 column is the stage's own reading of ``5_route``, which equals
sign-off's for setup and slew. Hold on the ECO database is the flow's reading,
whose worst path runs from ``scan_in[41]`` to an SI pin. The steps of run 4
took 89 s for the extraction (database written, extracted and read back), 46 s
for slew repair, 9 s for setup repair, 5 s for hold repair, 2 s for
legalisation and global routing, 880 s for detailed routing and 59 s for the
final extraction. In detailed routing, the first two passes visit every tile of
the block, although they route only the changed nets, and took 6.2 and 6.0
minutes at 4 threads. The later passes took seconds. Routing r13 from scratch
had taken 24 minutes at 8 threads. The worst setup path after the ECO runs from
``record_free[2]`` to ``u_write.stage_data[90]``, the path family of the r14
miss below.

A check in the stage stops it when a rerouted net has no guides after
``global_route -end_incremental``. It never fired in these runs. On the run 4
checkpoint with the guides of ``_03264_`` cleared, it stopped as meant
(``ECO: 1 rerouted nets have no guides: _03264_``).

The ECO on r14
~~~~~~~~~~~~~~

The same stage ran on a copy of r14's ``5_route.odb``. Its reading before
repair equals sign-off's for r14: setup -64.2 ps on 50 endpoints (TNS
-1,207.2 ps) and 13 pins over the slew limit. Setup repair swapped four
cells to another threshold flavour and read +2.9 ps:

.. code-block:: text

         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -64.170 |    -4177.2 |    -1168.8 |     50 | u_write.stage_data\[20\]$_SDFF_PN1_/D
      final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    2.909 |    -3965.3 |        0.0 |      0 | u_write.stage_data\[20\]$_SDFF_PN1_/D

After routing, fresh extraction read -6.5 ps on that one endpoint, with no
slew miss, hold at +1.2 ps and no router markers. Among the swapped cells was
``_50210_`` (NOR2x1, RVT to SLVT), and its nets had been routed again, the
29 um net ``_23968_`` among them. The flavours of a cell differ only in the
implant layer of its LEF (``RVTN`` against ``SLVTN``), so a threshold swap
needs no new wires. The stage now keeps the place and the wires of such a cell.
On r13, run 4 swapped no cell this way (53 cells resized, 145 added), so its
figures stand.

With that change the r14 ECO changed 55 cells and routed 104 nets again (59
and 119 before), and ended with no router markers after 15.3 minutes of
detailed routing:

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (``5_route``)
     - ECO, swaps rerouted
     - ECO, swaps kept
   * - setup WNS at SS (ps)
     - -64.2
     - -6.5
     - -4.8
   * - failing setup endpoints
     - 50
     - 1
     - 1
   * - hold WNS at FF (ps)
     - -3.0
     - +1.2
     - +1.2
   * - pins over 320 ps at SS
     - 13
     - 0
     - 0
   * - router markers
     - 0
     - 0
     - 0
   * - design area (um2)
     - 24,816
     - 24,821
     - 24,821
   * - whole stage (min)
     -
     - 20.1
     - 19.0

The last endpoint, ``u_write.stage_data[20]``, still ends 7.7 ps below what
repair read for it (+2.9 ps). The ECO repairs setup to a margin of 0. Repair to
the flow's setup margin of 10 ps (``setup_margin``) is the next step to try. It
was not run, and where the 7.7 ps went was not traced.

Setup from global route to sign-off in r14
------------------------------------------

In r14, global routing read +11.5 ps of setup and sign-off read -64.2 ps, on
``record_free[2]`` to ``u_write.stage_data[20]``. We timed that path in the flow
on ``build/binner-r14/5_1_grt.odb`` with the global-route estimate, and on
``6_final.odb`` with sign-off's own SPEF. The second session gave sign-off's
-64.2 ps exactly.

.. list-table::
   :header-rows: 1

   * - stage (ps, SS)
     - global route
     - extracted
     - change
   * - launch clock, to ``record_free[2]/CLK``
     - 396.9
     - 380.6
     - -16.2
   * - capture clock, to ``stage_data[20]/CLK``
     - 355.8
     - 341.7
     - -14.1
   * - data path, cells
     - 1,003.3
     - 1,071.8
     - +68.5
   * - data path, wires
     - 46.5
     - 70.4
     - +23.9
   * - setup time
     - 22.8
     - 24.1
     - +1.3
   * - slack
     - +27.4
     - -64.2
     - -91.6

The clocks are not the cause. Both are estimated long by 14 to 16 ps, and the
difference nets to +2.1 ps. The loss lies on four long data nets, whose
extracted capacitance exceeds the estimate by 10 to 45%:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - routed length and layer
     - estimate (fF)
     - extracted (fF)
   * - ``_23967_`` (``_50209_``)
     - 47 um, M3 and M4
     - 8.10
     - 9.86
   * - ``_23968_`` (``_50210_``)
     - 29 um, M2 to M4
     - 5.49
     - 6.04
   * - ``_38258_`` (``_70430_``)
     - 52 um, 46 of them M5
     - 8.89
     - 11.94
   * - ``_38260_`` (``_70432_``)
     - 58 um, 57 of them M5
     - 10.01
     - 14.47

The global-route lengths and layers agree with the routed ones. Each estimate
equals the net's routed length on each layer times that layer's capacitance in
the platform's ``setRC.tcl`` to within 7%, and the summed resistances agree to
within 6%. The
difference is coupling. Of the 14.47 fF on ``_38260_``, 12.40 fF couples to two
nets (``_38542_`` 6.18 fF, ``_38212_`` 6.03 fF) that run beside it on M5 at
minimum spacing, over its whole length. The platform's layer values are an
average over neighbourhoods. Over all signal nets longer than 20 um, a fit of
extracted capacitance to routed length per layer gives M3 to M5 within 10% of
them (M2, M6 and M7 lower), so the estimate is right on average. The spread is wide, though. The
table gives, for signal nets longer than 10 um with at least 70% of their
length on one layer, the extracted capacitance per micron that one net in four
and one in ten exceed (fF/um). M7 rests on 11 nets only.

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - platform
     - upper quartile
     - upper tenth
   * - M2
     - 157
     - 0.185
     - 0.181
     - 0.197
   * - M3
     - 2,099
     - 0.154
     - 0.184
     - 0.192
   * - M4
     - 801
     - 0.189
     - 0.207
     - 0.217
   * - M5
     - 930
     - 0.172
     - 0.209
     - 0.230
   * - M6
     - 625
     - 0.176
     - 0.185
     - 0.204
   * - M7
     - 11
     - 0.147
     - 0.152
     - 0.159

A bus routed as a bundle, like the ``u_write`` stage data, sits in the upper
tail. ``set_wire_rc`` cannot move it, since the global-route estimate takes the
values of each layer. With the platform's clock wire values in place of
``set_wire_rc -clock -layer M5``, the path still read +27.4 ps.

We tried higher slow-corner layer capacitance in the global-route estimate of
r14, with the fast corner left at the platform's values. The table gives the
estimate at global route against sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - slow-corner capacitance
     - path (ps)
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - hold WNS (ps)
   * - platform (now)
     - +27.4
     - +11.5
     - 0
     - 0
     - +7.3
   * - upper quartile of long r14 nets
     - -31.7
     - -48.5
     - -1,457.7
     - 71
     - +7.3
   * - upper tenth of long r14 nets
     - -65.2
     - -81.4
     - -4,334.2
     - 125
     - +7.3
   * - extracted (sign-off's SPEF)
     - -64.2
     - -64.2
     - -1,207.2
     - 50
     - -3.0

With the upper-quartile values, the slow-corner estimate finds the r14 miss at
global route with a TNS and a count of failing endpoints close to sign-off's.
It stays 16 ps short on the worst path and over-reads the total wire
capacitance (95.6 pF against 77.7 pF extracted, where the platform's values give
86.4 pF). The upper tenth matches the worst path, but more than triples the
TNS. We propose the upper-quartile values for the global-route stage at the slow
corner only, so that hold at FF keeps the average, and the ECO for the tail
that remains. The grt stage was not run with them here, so the cost in repair
cells and the slack after routing are not known yet.

Not done
--------

* Sign-off was not run on an ECO database. The figures after the ECO are the
  stage's own, on a fresh extraction whose reading of r13's ``5_route`` equalled
  sign-off's for setup and slew. Hold at FF after the ECO was not measured one
  corner at a time, as sign-off measures it.
* The stage was run by calling ``openroad`` on ``flow/eco.tcl`` directly, not
  through make. The finish stage, the rule report and the rule checks were not
  run on ``5_2_eco``.
* The timing of r13 and r14 in this record uses the constraint view that they
  were built with, in which setup from ``scan_en`` is left to the shift mode.
* The slow-corner layer capacitances proposed above were tried only on the
  estimate of r14's global-routed database, not through the repair and routing
  of a new run.
