r34: both blocks laid out with groups that start at the footprint
==================================================================

What ran
--------

The walk of commit ``c5f5ccf``: groups start at the footprint's top row on
both blocks and, on ``binner``, at its left column (plan, Pipeline and
Four-lane block; design review, Walk from the footprint).

* **binner, revision 1**: ``make finish handoff`` in a clean clone of
  ``adbed9d`` at 8 threads, 13:58 to 15:46 UTC. ``adbed9d`` is a branch
  commit whose rtl/, flow/, eco/, constraints/ and design.json are those of
  ``159da0c`` on main, the eight-lane walk of ``c5f5ccf``; the four-lane
  change after it sits in generate branches that eight lanes do not
  elaborate. Synthesis of ``c5f5ccf`` gave a ``1_synth.v`` identical byte
  for byte to ``adbed9d``'s, and no flow file differs, so every later stage
  has the same inputs.
* **binner, revision 2**: ``make -o ... handoff-rev2`` in that clone, on that
  routed database, with revision 1's stage outputs held by ``make -o``,
  16:48 to 17:16 UTC. No file under eco/ differs between ``adbed9d`` and
  ``c5f5ccf``.
* **binner4**: ``make rev2-source && make signoff-four SIGNOFF_ARGS=--record``
  of ``c5f5ccf`` in a clean clone at 8 threads, 17:00 to 18:13 UTC, from
  synthesis to the own checks.
* **binner, both revisions, sign-off**: ``make signoff-eight
  SIGNOFF_ARGS=--record`` of ``c5f5ccf`` in that clone, 17:22 to 18:22 UTC,
  with the two build folders above copied in (``cp -a``). Synthesis ran
  again, since its inputs' content had changed, and wrote the same netlist;
  make then found every layout stage of both revisions up to date by
  content and rebuilt no database. It wrote revision 1's GDS and hand-off
  views again from the same routed database, and synthesized the
  revision-2 sources again for the sign-off's equivalence check.
* **Final sign-off**: ``signoff run signoff/NAME.toml -j 8 --record`` of
  each configuration from a clone of ``449feb9`` beside the specification
  lock, on the same build folder: ``binner`` and ``binner4`` side by side
  from 18:26 UTC, ended 18:48, then ``binner_rev2``, ended 19:08 UTC. They
  ended::

      SIGNOFF OPEN binner (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
      SIGNOFF PASS binner4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
      SIGNOFF OPEN binner-rev2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

  The open goals are ``bench_patch_cycles`` (5.004) and
  ``bench_footprints_patch_cycles`` (6.440), both in signoff/pending.
* **Sign-off at 4a582c7**: ``signoff run`` of ``binner`` and ``binner4``
  without ``--record`` from a clone of ``4a582c7`` beside the lock, on the
  same build folder, 19:12 to 19:35 UTC: ``SIGNOFF OPEN binner (not signed
  off): 29 passed; open: goals`` and ``SIGNOFF PASS binner4: 30 passed``,
  the record item passing on both. ``binner_rev2`` was not run again.
* **CI**: ``.ci/run`` on a clean clone of ``449feb9`` with an empty HOME
  passed in 699 s.

The in-run sign-offs, away from the lock, read ``SIGNOFF OPEN binner: 27
passed; open: goals``, ``SIGNOFF OPEN binner-rev2: 27 passed; open: goals``
and ``SIGNOFF PASS binner4: 28 passed``, with the lock item not applicable.

Layout stages
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``binner``
     - ``binner4``
   * - Placement, setup / hold
     - +1.5 / +10.4 ps
     - +1.8 / +14.2 ps
   * - Global route, setup / hold
     - +2.5 / -11.6 ps
     - +10.4 / -1.6 ps
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Timing ECO
     - pass 1: four detailed-route rounds, each stopped by DRT-1231 on
       another unchanged flop's scan pin and resumed; ends at hold -1.4 ps,
       under the 2 ps floor. Pass 2 ends clean: setup +10.7, hold +5.0 ps
     - pass 1 ends clean: setup +10.1, hold +5.0 ps

Revision 2: the held route's first session ended with a marker between a
changed net and the held net ``_14536_``. The second session routed that net
too, named it as a neighbour and ended with 0 violations. The held check
compared 60,550 held nets: 0 changed, 0 with patches added, 0 missing. 69
wires were spliced back, 1,409 s for the route in all. ``make eco-compare``
reads 0 cells added, removed, moved or remastered and 71 nets with changed
wires, all of them on the edit list (runs/r34_metal_compare.txt,
runs/r34_edits.txt, runs/r34_eco.png).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``binner`` rev. 1
     - ``binner`` rev. 2
     - ``binner4``
   * - Setup at SS / TT / FF
     - +28.9 / +179.3 / +207.4 ps
     - +10.1 / +179.3 / +207.4 ps
     - +12.2 / +189.3 / +201.7 ps
   * - Hold at SS / TT / FF
     - +16.6 / +10.7 / +5.0 ps
     - +19.0 / +10.7 / +3.8 ps
     - +16.7 / +9.4 / +5.0 ps
   * - Worst slew at SS
     - 291.2 ps
     - 294.3 ps
     - 289.1 ps
   * - Power at TT, rated workload (clock)
     - 60.19 mW (4.19)
     - 60.19 mW (4.19)
     - 59.37 mW (3.24)
   * - Static IR drop, VDD / VSS
     - 1.34% / 1.55%
     - 1.34% / 1.55%
     - 1.18% / 1.47%
   * - Synthesized cells; wire length
     - 50,751; 571,431 um
     - 51,360 (revision-2 sources); 571,450 um
     - 38,143; 412,481 um
   * - Line and branch coverage
     - 99.76% / 99.72%
     - 99.76% / 99.73%
     - 99.76% / 99.73%
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
   * - ``patch_cycles`` (any offset; off the grid)
     - 5.004 (5.000; 5.004)
     - 5.004 (5.000; 5.004)
     - 5.191 (5.008; 5.191)
   * - ``footprints_patch_cycles`` (three streams)
     - 6.440 (5.028, 6.359, 6.440)
     - as revision 1
     - 6.605 (5.712, 6.605, 6.532)
   * - ``rated_patch_cycles``; with back-pressure
     - 5.004; 5.046
     - as revision 1
     - 5.009; 5.041

Revision 2's setup at SS is on the same path as revision 1's, ``lite_rst_n``
to the enable of a clone of the pool gate: the metal change adds the spare
flops' reset to that net.

The worst ``patch_cycles`` of ``binner``, 5.004 against the goal of 5.0, is
the off-grid stream's. A scratch copy of the RTL that printed the cycle of
each record the walker took (not in the tree) shows the walker taking that
stream's 1,100 records exactly 5,495 cycles apart from first to last, 5.000
cycles a patch. The bench's figure counts the L2 writes of the first and last
records, and the last one waited on W four cycles longer than the first,
behind granule writes at 89% of the channel. The goal stays open, listed in
signoff/pending.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - ``binner`` rev. 1
     - ``binner`` rev. 2
     - ``binner4``
   * - ``make latency``
     - 17 cycles at worst, pass
     - (revision 1's RTL core)
     - 18 cycles at worst, pass
   * - ``make skew``, core skew SS / FF
     - 147.7 / 98.9 ps, **fail** (registers 58.3 / 44.0)
     - 147.4 / 99.0 ps, **fail** (registers 58.7 / 44.4)
     - 113.4, **fail** / 69.9 ps (registers 56.3 / 34.5)
   * - ``make scan-flush``
     - 48 chains, 16,909 flops, pass
     - pass
     - 48 chains, 11,989 flops, pass
   * - ``make xcheck``, ``make slvt``
     - pass; 8.4% SLVT
     - (not in the revision-2 list)
     - pass; 11.3% SLVT
   * - ``make utilization``; spare check
     - 56.24%; 51 clusters, 1,116 cells (1.87%), farthest register 19.4 um
     - spare check at revision 2, pass
     - 55.66%; 33 clusters, 756 cells (1.68%), farthest register 19.7 um
   * - ``make rules`` 1 / 2 / 3
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - ``make floorplan-check``
     - pass, 48 chains of 190 to 363 flops
     -
     - pass, 48 chains of 192 to 252 flops
   * - ``make handoff-check``
     - pass, views within 0.05 ps of sign-off
     - pass
     - pass, views within 0.05 ps of sign-off
   * - ``make eco-compare``
     -
     - pass, 71 nets, all allowed
     -

Both tests that this walk answers fail on the RTL before it (commit
``7c690f0``, with ``c5f5ccf``'s bench and ``make latency``): ``make latency``
reads 25 cycles on ``binner`` and 20 on ``binner4``, and the workload run's
off-grid pass reads 11.995 cycles a patch on ``binner`` (6.350 at any
offset).
