r33: revision 2 of binner as a metal-only change of r31's revision 1
====================================================================

What ran
--------

* **Trial**: the held route of r31's revision 2 again, from r31's own copy
  (``build/binner_rev2/metal_route/start.odb`` of r31), stopped at round 5,
  to find the marker that r31's route kept from round 3 on.
* **r33**: ``make signoff-rev2 SIGNOFF_ARGS=--record`` of commit
  ``7d86b8e`` in a clean clone, 8 threads, 11:03 to 11:54 UTC, on a copy
  of r31's revision-1 database (the database of run r31's sign-off, the same
  file byte for byte). Every stage output of revision 1 was held with
  ``make -o`` so that nothing of it was rebuilt: at this commit make would
  otherwise rebuild revision 1 from synthesis, since the bench list in
  design.json is an input of synthesis and changed after r31.
* **Final sign-off**: ``signoff run signoff/binner_rev2.toml -j 8 --record``
  from a clone of ``7d86b8e`` beside the specification lock, on the same
  build folder, 11:55 to 12:12 UTC. The in-run sign-off of r33 gave the same
  verdict and figures, but with the clone away from the lock its lock item
  was not applicable (27 passed).

What r31's route did
--------------------

r31's held route ended with 43 markers, all between held nets, near
(44, 120) um. The five-round trial shows the one marker that stayed from
round 3 on::

    violation type: Short
        srcs: net:_14330_ net:u_regs.u_revision.g_bit\[0\].low
        bbox = (43.5550, 119.6820) - (43.7270, 119.7000) on Layer M2

Revision 2 moves the buffer of revision bit 0 from its tie-high to its
tie-low. The tie-low had no net at revision 1, and its one access point,
worked out before the hold, is a V1 at y = 119.691 um, on the M2 track
that ``_14330_`` (a scan and data net of ``cfg_origin_y[4]``) runs on from
x = 43.236 to 44.010 um. A held net cannot move, so that short could not be
mended. From round 33 on the router's rounds rip up every net beside a
marker, held nets included (``RipUpMode::NEARDRC``): comparing r31's routed
copy with its input, 172 held nets had come back with other wires, and
those made the 43 markers. The tie-low's net itself was no longer in any
marker at the end.

The stage now (eco/metal_route.tcl, eco/metal_route_held.tcl,
eco/held_check.py):

* ends the held route at round 24;
* routes again, in the next session, every held signal net that shares a
  marker with a changed net at the end of a session, and names it as a
  neighbour, as it did for DRT-1231;
* compares every held net's wire in the routed copy with its wire before the
  route, and fails on any change but an added patch.

``make held-check-fault`` removes the wire of one held net (``_00000_``)
from r33's routed copy, and the check then fails (``HELD CHECK FAIL``). It
also fails on r31's routed copy (``Held check: 60823 held nets
compared, 172 with a changed wire ... HELD CHECK FAIL``) and passes on the
five-round trial's copy, with one patch added to a held net and listed
(``_34793_``, an M4 patch of 36 x 24 nm at (67.885, 126.624) um; the block
does not take it, and its rules check and sign-off's DRC judge the block
without it).

The ECO
-------

::

    ECO: revision bit 0 now on u_regs.u_revision.g_bit\[0\].u_low
    ECO: revision bit 1 now on u_regs.u_revision.g_bit\[1\].u_high
    ECO: read response in spare_lite00, write response in spare_lite01
    ECO: 36 spare cells used, 70 nets changed
    Metal route: 30 changed nets span more than 20.0 um, routed on M4-M7
    Metal route: 60823 nets held with 1292777 shapes, 70 nets to route, 131 s
    Metal route: 1 violations after detailed route, 638 s
    Metal route: session 1 ended with markers between changed and held nets; routed again too: _14330_
    Metal route: 60822 nets held with 1292731 shapes, 71 nets to route, 132 s
    Metal route: 0 violations after detailed route, 588 s
    Held check: 60822 held nets compared, 0 with a changed wire, 1 with patches added and nothing else, 0 missing from the routed copy
      patch added: _34793_ M4:67885,126624,67921,126648
    HELD CHECK PASS
    Metal route: 69 wires spliced in, 0 violations, 1250 s in all

The second session's route reached 0 markers in its fourth round.
``_14330_`` came back 5.574 um long with 97 shapes and vias, against 6.499
um and 110 at revision 1. The same 36 spare cells carry the same functions
as in r29 (runs/r33_edits.txt, ``make eco-edit-list``; the net names differ
from r29's, since r31 was synthesised again). runs/r33_metal_compare.txt is
the full ``make eco-compare`` report: 0 cells added, removed, moved or
remastered, 71 nets with changed wires, all of them changed nets or the
named neighbour, no special net changed, layers V0 and V7 to M9 unchanged.

.. image:: r33_eco.png
   :width: 240

runs/r33_eco.png (``make eco-image``): the wires of the 71 rerouted nets
(red) and the 36 spare cells used (blue) over the die and its macros.

Sign-off
--------

From the clone of ``7d86b8e`` beside the lock, with ``--record``::

    SIGNOFF OPEN binner-rev2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_patch_cycles=6.35 bench_footprints_patch_cycles=6.439 bench_rated_patch_cycles=5.004 bench_backpressure_patch_cycles=5.021 synth_cells=50944 die_area_um2=44073 core_area_um2=39730 cell_area_um2=10793 wire_length_um=5.598e+05 power_mw=60.118 period_ns=1.176 setup_slack_ns=0.030131 hold_slack_ns=0.004923

Its only open item is the goals check, whose two rate goals revision 2
misses as revision 1 does (the bench is revision 1's but for the AXI4-Lite
responses); both stand in signoff/pending.

::

                        revision 2 (r33)          revision 1 (r31)
    setup SS/TT/FF      +30.1 / +191.8 / +203.6   +30.4 / +191.8 / +203.6 ps
    hold SS/TT/FF       +19.2 / +11.1 / +4.9      +19.6 / +11.1 / +4.9 ps
    shift setup SS      +3535.3                   +3533.6 ps
    slew at SS          299.5 ps worst, 0 over    299.4 ps worst, 0 over
    clock slew (TT)     50.2 ps                   50.2 ps
    IR VDD / VSS        1.16% / 1.41%             1.16% / 1.41%
    power (TT, rated)   60.12 mW, clock 4.06      60.12 mW, clock 4.06
    coverage            99.76% / 99.73%           99.76% / 99.72%
    mutants             27/30, 18/20              27/30, 18/20
    frozen              0 cells changed, 71 nets rerouted, clock tree and V7 to M9 unchanged

The worst setup path at SS is ``m_axi_wready`` into a clock gate of the
write master, as at revision 1. The worst slew at SS, 299.5 ps at
``_62986_/A``, is not on a changed net.

Own checks
----------

``make signoff-rev2`` ended ``REVISION 2 OWN CHECKS FAILED: skew``:
``make eco-compare`` (above), scan flush (48 chains, 16,915 flops, 615 shift
cycles), rules (0 violations), the spare check and the hand-off read-back
passed. ``make skew`` reads what it reads on revision 1, since the edit
touches no clock net::

    SS  registers 57.4 ps, SRAMs 46.3 to 118.4 ps ahead, core skew 147.7 ps  FAIL
    FF  registers 39.1 ps, SRAMs 20.3 to  73.7 ps ahead, core skew  95.3 ps  FAIL

The miss is listed in the README and in signoff/pending. The hand-off views
read back within 1.0 ps of sign-off (setup at SS +31.1 ps, hold at SS
+19.5 ps, hold at FF +4.9 ps; tolerance 5 ps).

Trial q14: deeper lane queues
-----------------------------

Beside r33, the bench of commit ``c27a530`` was built once more, outside the
tree, with ``QUEUE_DEPTH`` 14 instead of 6 in rtl/append_lane.sv (and a
four-bit write slot), and run ``+test=workload`` alone. It ended BENCH PASS
with the rate misses reported::

    workload: 6.348 cycles a patch
    one footprint repeated: 5.025 cycles a patch
    16 footprints side by side: 5.921 cycles a patch
    16 footprints spread: 5.969 cycles a patch

Against 6.350, 5.025, 6.359 and 6.439 with six entries, the queues take
about a third of the burst; the rest needs a backlog of some 150 beats
(doc/plan.rst, Queue credits and lane queue depth). No layout was made.

What failed, what went unchecked, what we would change
------------------------------------------------------

* After r33 the ECO stamp also counts eco/held_check.py and
  eco/metal_compare.py, which the stage runs, so ``make signoff-rev2`` at a
  later commit makes revision 2 again, with the same scripts.

* The held route relies on stopping before the router's near-marker rounds;
  the round at which they begin belongs to this router build. The held
  check catches any held net that moves all the same.
* The pin access of a changed pin is worked out before the hold, without the
  held wires, so a changed pin can get an access point under a held wire
  (as here). The stage then needs one more session (about 11 minutes).
* The revision-1 trunk hold of the flow (flow/held_wires.tcl) uses special
  nets too, and the same near-marker rounds could move a held trunk. In
  r31 they never ran there: the signal route of revision 1 ended after round
  3 and each of the timing ECO's routes after round 2 at most (their logs,
  build/binner/logs/route.log and eco_*.log). A route that reaches round 33
  would need the same check.
