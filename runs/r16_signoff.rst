r16: first make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``4eb29f7`` with its own build folder. It was the first build of the
restructured RTL (CH4 and the event spacing) through every stage, with the
ECO on extracted parasitics, and it did not end: two faults of the flow
stopped it or made its database unfit to sign off. Both are fixed in the
scripts, and r17 rebuilds from the clock tree.

Stage times at 8 threads, from the file times of the build folder:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis to placement
     - 4
     - 50,945 cells synthesized, placement setup +0.4 ps (the ``rst_n`` to
       ``s_axis_tready`` port path), hold +11.9 ps
   * - clock tree
     - 6
     - skew 48.9 ps at SS and 37.1 ps at FF, setup +11.9 ps, hold +2.4 ps
   * - global route with the trunk pass
     - 7
     - no overflow, setup +15.3 ps, hold +4.7 ps, 1,098 trunks routed alone
       and fixed with 0 violations
   * - detailed route
     - 17
     - 0 violations
   * - ECO
     - 10 to the first stop, then 16
     - see below
   * - finish and hand-off views
     - 8
     - rule 1 at 2,869 shapes, rules 2 and 3 clean

ECO stop
--------

The ECO's detailed route stopped on a pin of a net that the ECO had not
changed:

.. code-block:: text

   ECO: 149 cells added or resized
   ECO: 249 nets routed again
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.g_entry\[2\].target\[24\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 186 DRT-1231

The route now runs in a session of its own (``flow/eco_route.tcl``). After
such a stop, the nets on the named pin's cell lose their wires, global routing
gives them new guides and the route runs again (``082921f``). The same
checkout was pulled to that commit, and ``make signoff`` went on from the ECO,
since every earlier stage's inputs were unchanged:

.. code-block:: text

   ECO: 1 pins without access, 5 nets routed again
   Detailed route: 0 violations
   5_2_eco setup: worst slack max 46.1
   5_2_eco hold: worst slack min 2.3
   5_2_eco slew: 0 pins over the limit

Sign-off findings
-----------------

The tool's run was stopped after 22 of its groups had ended, once the two
failures below were understood, to free the machine for r17. Timing and the
electrical checks passed in both modes. They failed only on the pending rows
that no longer had anything to fail (hold, slew and port buffers).

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - +44.0 / +0.1
     - +198.9 / +3.4
     - +209.9 / +2.3
   * - shift
     - +3,688.1 / +0.1
     - +3,743.9 / +3.4
     - +3,778.8 / +2.3

``equiv`` failed: 12 registers' next states differed from the synthesized
netlist (``error_count[20]`` to ``[31]``). Running the check on each stage's
database found the change between ``3_place`` (pass) and ``4_cts`` (fail). In
``3_place`` a slew buffer, ``load_slew1263``, hung on the QN net of
``error_count[20]``, the last flop of its chain, and fed both the
``scan_out`` port buffer and the counter's carry logic. The scan reorder after
the tree took that buffer for the chain's tail and moved it to the new last
flop, ``error_count[19]``, so the carry logic read the wrong bit. A chain now
keeps its order when any net from its tail repeater to the port carries
anything else (``547597d``). Reordering the placed database of this run with
the old script fails the tool's equivalence check on the same 12 registers,
and with the new one passes.

``routing`` failed on 1,099 cut shorts, each with a single net, almost all on
trunk nets and 739 of them on V6. ``fix_wire`` marks a trunk FIXED by placing
a copy of one of its vias in front of the wire, and the tool's routing check
counts the doubled via as a short. The trunk pass is kept behind the setting
``trunk_first_route`` and is off (``6bffab8``), so rule 1 is open again in
r17.

Not run in r16: ``drc``, ``mutants``, ``rtl`` and the project's own checks.
