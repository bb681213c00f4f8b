r31 and r32: the ABORT fix laid out on both blocks, and the tests of the missed requirements
=============================================================================================

What ran
--------

* **r31**: ``make signoff SIGNOFF_ARGS=--record`` of commit ``f6e9ff7`` in a
  clean clone, build folder empty, 8 threads a block, ``binner`` and
  ``binner4`` side by side, 06:51 to 09:31 UTC. ``f6e9ff7`` holds the RTL fix
  (an ``ABORT`` in a pass's bank clear discards the pass's stream,
  ``637f469``), the ECO's input-hold allowance (``6e3b4c3``), the latency
  cases off the group grid (``141a734``) and ``make skew`` with the SRAM clock
  pins (``f6e9ff7``). Its bench was still the one before ``1eb25a8``, whose
  ``ABORT`` test expected the old behaviour, so every in-run ``signoff run``
  failed bench, coverage, mutants and gate simulation on that test. Those
  verdicts do not count. Commit ``141a734`` also carried binner4.toml's power
  workload and footprint goal ahead of the bench that provides them, so
  binner4's in-run power, IR and goals checks could not run.
* **r32**: ``make rev2-source && make signoff-four SIGNOFF_ARGS=--record`` of
  commit ``aba8f8a`` in a second clean clone, 8 threads, 08:16 to 09:36 UTC:
  ``binner4`` again from synthesis, after r31's spare check failed on it
  (below). Its in-run ``signoff run`` was stopped when the final run began,
  which also ended that make before its own checks. The own checks were then
  run from the final clone on a copy of r32's database.
* **Final sign-off**: ``signoff run signoff/NAME.toml -j 6 --record`` from a
  clone of ``95e0009`` beside the specification lock, on copies of r31's
  ``binner`` and r32's ``binner4`` databases (09:31 to 10:01 UTC). The
  own checks whose scripts changed after ``f6e9ff7`` (``make skew``, both
  modes since ``a296b0e``) ran again from that clone, with every stage output
  held (``make -o``) so that nothing was rebuilt.

Synthesis moved with the RTL change: ``binner`` 50,800 cells (release 1.4:
50,949), ``binner4`` 38,115 (r30: 37,887, by sign-off's count). One register
went (``stream_opened``); the rest is synthesis taking another path.

Layout
------

::

    stage              binner (r31)                     binner4 (r31, r32 the same)
    placement          setup +3.9 ps, hold +9.6 ps      setup +3.9 ps, hold +13.6 ps
    ECO before repair  setup +28.4, hold -29.5 ps (a)   setup +35.2, hold -28.4 ps (a)
    ECO repair         620 cells added or resized,      418 cells, 343 hold buffers,
                       485 hold buffers, 1,181 nets     801 nets routed again
                       routed again
    ECO after route    pass 1 clean: setup +27.4,       pass 1 clean: setup +35.1,
                       hold +4.9 ps                     hold +4.9 ps

(a) with every input port's hold counted 12 ps inside its budget
(``eco_input_hold_extra``). Both ECO routes stopped once on DRT-1231 for a
pin of an unchanged cell and recovered by routing the five nets around it
again, as in earlier runs.

r30 had missed hold at SS by 5.2 ps on scan-input paths in its first pass.
With the allowance, sign-off reads hold at +4.9 ps at FF and +19.6 ps at SS
on ``binner`` and +4.9 ps at FF and +16.9 ps at SS on ``binner4``.

binner4's spare check in r31
----------------------------

``make spare-check`` failed on r31's ``binner4``: ``spare_c07_flop1_leaf``, a
BUFx12 that is not dont_touch, drives the clock of the spare flop
``spare_c07_flop1``. The flow gives every register left on a trunk net a leaf
buffer named after the register (``separate_trunk_sinks``), so a spare flop's
buffer took the spare clusters' prefix, and the check (and a metal change
that looks for spares by that prefix) took it for a spare in use.
``aba8f8a`` names such a buffer ``clock_leaf_<flop>``, and r32 was built with
it. The eight-lane block had no spare flop on a trunk net (its clock-tree
database has no such buffer), so its layout does not depend on that commit.
r32's ``binner4`` passes the spare check, and its ECO and sign-off figures
equal r31's.

Revision 2 of binner on r31
---------------------------

``make signoff-rev2`` within r31 made the revision-2 netlist and started the
metal-only ECO on r31's revision 1 (eco/stage.tcl): 70 changed nets, 30 of
them longer than 20 um on M4 to M7, every other net held as a special net.
The detailed route went from 800 violations to 5 after its second iteration
and 1 after its fourth, then back up to 3, 9 and finally 43 from its 49th
iteration on. The 43 (27 end-of-line keep-outs, 7 metal spacings, 4 shorts,
4 end-of-line spacings, 1 cut short) all lie in one 6 x 5 um area near
(44, 120) um, on M1 to M3, mostly between nets that were held, next to the
AXI4-Lite register cluster. The stage stopped (``ECO: the changed nets route
with 43 violations``), and there is no revision-2 database of r31. This was
not traced further or tried again in this job. The same edit routed clean on
r29's revision 1.

Sign-off
--------

From the clone of ``95e0009``, with ``--record``::

    SIGNOFF OPEN binner (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_patch_cycles=6.35 bench_footprints_patch_cycles=6.439 bench_rated_patch_cycles=5.004 bench_backpressure_patch_cycles=5.021 synth_cells=50800 die_area_um2=44073 core_area_um2=39730 cell_area_um2=10793 wire_length_um=5.5971e+05 power_mw=60.117 period_ns=1.176 setup_slack_ns=0.030432 hold_slack_ns=0.004923

    SIGNOFF PASS binner4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_patch_cycles=5.613 bench_footprints_patch_cycles=6.605 bench_rated_patch_cycles=5.011 bench_backpressure_patch_cycles=5.068 synth_cells=38115 die_area_um2=39594 core_area_um2=35489 cell_area_um2=7834.6 wire_length_um=4.1336e+05 power_mw=59.344 period_ns=1.176 setup_slack_ns=0.037895 hold_slack_ns=0.004905

``binner``'s open goals are the two rate goals, both listed in
signoff/pending. A first final run of ``binner`` at ``e2a29eb`` failed only
its fault check, since the slowed-walker entry named the rated run without
its seed (``bench:run/test=rated``). ``95e0009`` names it as sign-off does,
and the second run above caught the fault (7.58 cycles a patch). The lock was
compared and passed in both runs.

::

                       binner (r31)              binner4 (r32)
    setup SS/TT/FF     +30.4 / +191.8 / +203.6   +37.9 / +185.3 / +199.7 ps
    hold SS/TT/FF      +19.6 / +11.1 / +4.9      +16.9 / +9.5 / +4.9 ps
    slew at SS         299.4 ps worst, 0 over    290.2 ps worst, 0 over
    clock slew (TT)    50.2 ps                   44.1 ps
    IR VDD / VSS       1.16% / 1.41%             1.12% / 1.42%
    power (TT, rated)  60.12 mW, clock 4.06      59.34 mW, clock 3.24
    coverage           99.76% / 99.72%           99.76% / 99.73%
    mutants            27/30, 18/20              28/30, 20/20

runs/signoff.csv holds both blocks' rows from these runs. ``binner-rev2``'s
rows are still r29's, since revision 2 has no layout of r31.

Own checks
----------

``binner`` (r31, ``make signoff-base`` of ``f6e9ff7``; ``make skew`` again
from the final clone): ``OWN CHECKS FAILED: latency skew``; scan flush (48
chains, 16,915 flops), xcheck, slvt (7.6%), utilization (56.23%), rules
(0 / 0 / 0), clock-slew, floorplan check, spare check (1,076 cells in 49
clusters, farthest register 20.5 um) and hand-off read-back passed.

``binner4`` (r32, own checks from the final clone): every own check passed but
``make skew``: scan flush (48 chains, 12,017 flops), xcheck, slvt (10.8%),
utilization (55.66%), rules (0 / 0 / 0), clock-slew, floorplan check (chains
of 192 to 254 flops), spare check (796 cells in 35 clusters, farthest
register 20.2 um), latency (16 cycles at most) and the hand-off read-back
(every view read, setup and hold within 0.1 ps of the final sign-off).

``make skew``, every sink of ``clk`` (limit 80 ps), both modes alike::

    binner  SS  registers 57.5 ps, SRAMs 46.2 to 118.3 ps ahead, core skew 147.8 ps  FAIL
    binner  FF  registers 39.3 ps, SRAMs 20.2 to  73.7 ps ahead, core skew  95.4 ps  FAIL
    binner4 SS  registers 52.4 ps, SRAMs 54.9 to  85.2 ps ahead, core skew 114.9 ps  FAIL
    binner4 FF  registers 38.8 ps, SRAMs 29.5 to  51.0 ps ahead, core skew  75.9 ps  pass

``make latency``: ``binner`` 22 cycles for a 1x1 patch five cycles behind the
3x4 footprint at tiles x 2 to 4, y 1 to 4 (LATENCY FAIL, limit 18), 15 with
the walker idle and for 48 rated patches back to back; ``binner4`` 16 at most.

Bench figures (sign-off bench)::

                                  binner     binner4
    workload, any tile offset     6.350      5.613
    footprints repeated/rotated   5.025 / 6.359 / 6.439   5.712 / 6.605 / 6.520
    rated footprints              5.004      5.011
    rated, L2 back-pressure       5.021      5.068

What failed, what went unchecked, what we would change
------------------------------------------------------

* The eight-lane block misses the rate for footprints off the group grid and
  for repeated or rotated footprints, the latency behind a footprint off the
  grid, and core skew with the SRAM clock pins. A footprint-aligned walk
  (any 4x2 window of tiles falls in eight different lanes) would mend the
  first and third, deeper lane queues or credits only for groups that push
  the second; neither was tried here.
* Revision 2 has no layout of the fixed RTL (above).
* binner4 misses core skew at SS only (114.9 ps).
* ``make signoff`` at a later commit would rebuild both blocks from
  synthesis, since design.json, whose bench list changed, is an input of
  synthesis. The databases here come from ``f6e9ff7`` (``binner``) and
  ``aba8f8a`` (``binner4``). Their RTL and constraints equal ``95e0009``'s;
  ``binner``'s flow differs from it only in the name of a spare flop's clock
  leaf buffer, which ``binner`` does not have.
