r28: revision 2 on r27's revision 1 with address taps near the clusters, not signed off
=======================================================================================

r28 is ``make -o build/binner/6_final.odb signoff-rev2 SIGNOFF_ARGS=--record``
of ``711e3a2`` in a clean clone under /work, at 8 threads, with build/binner a
link to r27's revision-1 build folder (``6_final.odb`` checksum
b7ab97d8494a39981778b0e209c0f6a5 before and after). ``711e3a2`` changes only
eco/revision2.tcl against r27's ``7ebdf3e``: each address bit is read from the
net of its buffer tree that has a pin nearest the cluster, not from its port
buffer's own net. The run began at 14:04 and ended at 14:47 (UTC), with exit status 2 from the
failed sign-off.

::

    ECO: s_axil_araddr[3] read from net6672, one of 3 nets behind its port buffer, 18.4 um from spare_lite00
    ECO: s_axil_araddr[4] read from net6671, one of 2 nets behind its port buffer, 17.2 um from spare_lite00
    ECO: s_axil_araddr[6] read from net6669, one of 3 nets behind its port buffer, 17.2 um from spare_lite00
    ECO: s_axil_araddr[9] read from net6668, one of 2 nets behind its port buffer, 19.8 um from spare_lite00
    ECO: s_axil_araddr[10] read from net6675, one of 2 nets behind its port buffer, 19.2 um from spare_lite00
    ECO: s_axil_araddr[11] read from net6674, one of 2 nets behind its port buffer, 19.3 um from spare_lite00
    ECO: s_axil_awaddr[0] read from net6667, one of 2 nets behind its port buffer, 5.7 um from spare_lite01
    ECO: s_axil_awaddr[10] read from net6666, one of 2 nets behind its port buffer, 8.1 um from spare_lite01
    Metal route: 0 violations after detailed route, 548 s
    Metal route: 68 wires spliced in, 0 violations, 553 s in all
    SIGNOFF FAIL binner-rev2 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
            fail slew/func/SS: 21 pins over; worst _44250_/B 0.3525 ns (at most 0.32), _55832_/B 0.3525 ns (at most 0.32)
    METAL COMPARE PASS: 70 nets changed, all of them allowed
    REVISION 2 OWN CHECKS PASSED: eco-compare scan-flush skew rules spare-check handoff-check

Every other check passed: the frozen check read 0 cells added, removed,
resized or moved and 70 nets rerouted, with the base layers, ports, pins,
pin order, outline, clock tree and V7 to V9 unchanged; rules 1 to 3 at 0 on
the database and its abstract; coverage 99.53% and 99.46%, mutants 27 of 30
and 18 of 20. Setup at SS fell to +13.9 ps (r27's revision 2: +52.9 ps) on
the same ``lite_rst_n`` path into a clock gate's enable, since that port's
buffer net is one of the five below; hold +10.2, +10.3 and +4.3 ps at SS,
TT and FF; power 59.23 mW. ``--record`` wrote ``binner-rev2`` rows, which
are not committed.

The fix did not hold
--------------------

The worst slew fell from 381 to 352.5 ps, but 21 pins are now over the limit
at SS against 8 in r27. The 21 pins lie on five nets, each of which a BUFx2
port buffer on the north edge drives for 130 to 165 um to loads near the
AXI4-Lite clusters, and to which the ECO adds one or two spare inputs:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Port
     - Pins at revision 1 / 2
     - Wire at revision 1 / 2
     - Worst slew at SS
   * - ``net165`` (``input166``)
     - ``s_axil_araddr[7]``
     - 5 / 6
     - 165.0 / 173.5 um
     - 352.5 ps
   * - ``net177`` (``input178``)
     - ``s_axil_awaddr[6]``
     - 3 / 5
     - 151.2 / 157.9 um
     - 344.9 ps
   * - ``net150`` (``input151``)
     - ``lite_rst_n``
     - 5 / 7
     - 132.9 / 156.7 um
     - 341.6 ps
   * - ``net168`` (``input169``)
     - ``s_axil_arvalid``
     - 3 / 4
     - 148.6 / 170.0 um
     - 339.0 ps
   * - ``net176`` (``input177``)
     - ``s_axil_awaddr[5]``
     - 4 / 6
     - 155.1 / 164.8 um
     - 328.3 ps

(Wire lengths from the revision-1 and revision-2 databases; the pins and
slews from sign-off's slew report of r28.)

These nets met the limit at revision 1, where the timing ECO repairs slew to
10% inside it (288 ps), and the revision-2 ECO destroys each changed net's
wire and routes the whole net again among held neighbours. The new route is
7 to 24 um longer, and with the added inputs that takes a net that stood
within 30 ps of the limit over it. Which nets cross depends on the route:
r26 on r23's layout read 311.4 ps at worst and passed, r27 failed on two
nets, r28 on these five. Reading the address nearer the clusters shortened the
new branches but left the port-buffer nets of the other bits, the valid nets
and the reset, which the ECO still reads at their port buffers; ``net163``,
the worst net of r27, is not among them in r28.

What it needs
-------------

Not done in this run, for want of time; each is a finding, not a change
made:

* Slew headroom at revision 1 on the nets that an ECO is planned to load:
  the AXI4-Lite inputs from their port buffers to the clusters (address,
  valid, ready and ``lite_rst_n``) repaired to a tighter target, or their
  port buffers one size up, in the flow of revision 1. That changes revision
  1's layout.
* A slew check inside the ECO stage, on extracted parasitics of the routed
  copy, that fails the stage (or re-buffers a net through a spare BUFx2 or
  BUFx4 near its driver) before the sign-off run finds it.
* Keeping a changed net's revision-1 wire and routing only the branch to its
  new pins, so that the route of an existing net does not move.
