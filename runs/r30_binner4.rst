r30: the four-lane block's first full pass, and the eight-lane netlist against release 1.4
===========================================================================================

r30 is the first build of ``binner4`` to GDS. It ran in the working
checkout, at 8 threads, with ``make BLOCK=binner4`` on the flow scripts that
commit ``5c81b2e`` holds, from the revision-2 sources of RTL commit
``7820bb7``. It took two passes. Pass 1 began at 19:43 UTC from the RTL of
that time and reached GDS at 20:37. A ``make rev2-source`` then copied newer
RTL into build/rev2 (the walker's bank slot and credit sum, the last RTL
changes of this job), the synthesis stamp saw new contents, and pass 2 ran
again from synthesis: GDS at 21:17, sign-off at 21:43. Pass 1's databases,
logs and sign-off report were kept (build/binner4/pass1). The figures below
are pass 2's unless marked. The final sign-off run on pass 2's database,
with the bench and fault entries of commit ``a671ec3`` and ``--record``,
is in the last section.

Synthesis and outline
---------------------

::

    cells 37896
    cells_without_buffers 35335
    buffers 2561
    flops 11948
    clock_gates 121
    macros 9

The first synthesis (pass 1) gave 37,973 cells and 6,955 um2 of
scan-replaced cells, against the plan's estimate of about 34,000 cells and
6,300 um2 with taps: 11.7% more cells and 13% more area. The flops explain
it: 11,948 against the plan's 10,447, from the deeper lane queues (8 entries
of 189 bits against 6) and the stage copies that a group in every stage
needs. The outline follows from that synthesis as for ``binner``
(doc/plan.rst, Four-lane outline): die 168.171 x 235.440 um (39,594 um2),
core 159.516 x 222.480 um, 55.6% at the floorplan. It stands in
flow/blocks/binner4.tcl and as a goal on ``die_area_um2`` in
signoff/binner4.toml.

Floorplan and placement
-----------------------

The north row holds lane 0's two banks and lane 1's two banks, each pair
mirrored about the lane's channel with the pin edges facing it. The south
row holds the FIFO at the west end, then lanes 2 and 3. Shared evenly, the
south row's spare width left a 2 um sliver between lanes 2 and 3, and the
first try stopped in global placement because a register stranded there had
no spare cluster within reach. Lanes 2 and 3 now stand back to back at two
halos (``gap_shares``), and the rest widens the FIFO's and the lanes'
channels. The spine is 54.5 um high.

::

    Placement: 40143 cells, 7185.2 um2, SLVT 12.3%, setup slack 0.6 ps, TNS 0.0 ps, hold slack 13.3 ps
    Scan: 11948 flops replaced by their scan twins
    Scan: 11832 clk flops in 47 chains of at most 252, 192 lite_clk flops in chain 47

At placement the spine holds 48% cell area, with 10 um bins at 52 to 67%
between x 10 and 140 um and the east 20 um almost empty (port buffers
only). The worst placed path is the flow's own ``scan_en`` tree; the worst
register-to-register path (+48.0 ps) runs from ``pass_state`` through the
clear decode to the address pins of the banks, see below. Every AXI4-Lite
input, write data and strobes included, takes BUFx4 from the start.

Clock tree, route and ECO
-------------------------

::

    Clock after the tree clk      slow: 11832 sinks, mean  288.2 ps,  260.7 to  318.7, skew  57.9 ps
    Clock after the tree clk      fast: 11832 sinks, mean  173.1 ps,  154.7 to  198.3, skew  43.6 ps
    ECO: 272 cells added or resized
    ECO: 509 nets routed again
    Held trunks: 34 of 34 trunks held with 2750 shapes

==============  =============================  ========  ==================================================
Stage           Setup                          Hold      Other
==============  =============================  ========  ==================================================
placement       +0.6 ps (pass 1: +3.5)         +13.3 ps  40,143 cells, 38 spare clusters
clock tree      +12.4 ps                       +3.6 ps   121 gates cloned to 668 leaf gates
global route    +6.7 ps (-23.5 before repair)  +2.3 ps   overflow 0 on every layer, 1 of 34 trunks routed again
detailed route                                           0 violations, 413,024 um
timing ECO      +36.5 ps                       +3.5 ps   slew and capacitance 0 over
==============  =============================  ========  ==================================================

Congestion at the first global route (``make congestion-map``, track use of
M2 to M5 in 10 um bins): no bin reaches 70% on any layer, the peak being M3
at 57 to 58% in the lane-2 channel and along the lane-0 and lane-1
channels. binner4 therefore has no spare-cell keep-out. The same measure on
r29's eight-lane global route finds no bin at 60%, where r20's list had six
at 70% or more, so this measure reads lower than the one that gave r20's
list and is not calibrated against it.

Sign-off of pass 1 and pass 2
-----------------------------

Pass 1 read ``SIGNOFF FAIL: 27 passed; failed slack and record``. The slack
misses were hold only, three endpoints each, all from scan inputs to their
first SI pins: -5.2 ps at SS (``scan_in[8]`` to
``u_binner.u_walker.current_tx1[2]``) and -0.67 ps at FF. The timing ECO had
ended at its 5 ps margin on its own timer; sign-off counts the port budget
from the register that it picks itself (the cause of r17's miss), and read
those paths worse than the flow. Pass 2, with a different placement, ended
the ECO at +3.5 ps and read in sign-off:

::

    SIGNOFF FAIL binner4 (not signed off): 28 passed; failed: faults, record; not applicable: frozen, antenna, rebuilt, levels
    figures: bench_patch_cycles=5.004 synth_cells=37887 die_area_um2=39594 core_area_um2=35489 cell_area_um2=7832.3 wire_length_um=4.1332e+05 power_mw=59.365 period_ns=1.176 setup_slack_ns=0.037866 hold_slack_ns=0.000834

The two failures were of configuration: the first fault entries named a
goal, which cannot catch a fault, and runs/signoff.csv had no row for
binner4. Both are mended in ``a671ec3`` and the final run below.

Final sign-off run
------------------

``signoff run signoff/binner4.toml -j 6 --record`` on pass 2's database, in
the working checkout at commit ``a671ec3`` (23:14 to about 23:40 UTC):

::

    PASS  slack        36 of 36 items passed, 173 s
    PASS  bench        16 of 16 items passed, 850 s
    PASS  drc          3 of 3 items passed, 1173 s
    PASS  mutants      2 of 2 items passed, 1187 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 198 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS binner4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==============================  =====================================================================
Item                            Reading
==============================  =====================================================================
setup, func, SS / TT / FF       +37.9 / +200.7 / +286.8 ps (SS: ``lite_rst_n`` to a pass-control gate)
hold, func, SS / TT / FF        +3.5 / +5.0 / +0.8 ps (SS: ``scan_in[1]`` to its first SI pin)
slew, capacitance               0 pins over; worst slew 287.5 ps at SS
IR drop, VDD / VSS              1.151% / 1.530% (estimates)
power at the workload, TT       59.36 mW (estimate)
coverage, lines / branches      99.766% / 99.731%
mutants, all / control          28 of 30 / 20 of 20
faults                          the slowed walker fails ``test=workload`` and ``make latency``
goals                           bench_patch_cycles 5.004 (at most 8), die_area_um2 39,594
==============================  =====================================================================

binner4's rows of runs/signoff.csv are this run's. A pass under sign-off on
a working-checkout build is not the project's sign-off, which needs a clean
``make signoff``.

Own checks on pass 2
--------------------

Every own check that ``binner`` runs passed on pass 2's routed database:
scan flush (48 chains, 12,024 flops with the spare flops), four-state check
(both phases), latency (15 cycles at four and at eight lanes, limit 18,
rated patches back to back included), SLVT 11.2%, skew 48.6 ps at SS and
29.6 ps at FF with ``lite_clk`` 7.7 ps from ``clk`` (hand-off SPEF), utilization
55.60% at the floorplan, rules 0 / 0 / 0, floorplan check (56.27% after
placement, chains of 192 to 257 flops), spare check (revision 2, 38
clusters, 856 cells, 1.93% of the core cells, farthest register 19.6 um)
and the hand-off read-back (every view read, timing within 1.8 ps of
sign-off). The clock-slew check has no limit in binner4's constraints, as in
binner's. ``make spare-check-fault`` was run on binner4's database and on
r29's eight-lane one, and caught every fault in both.

The eight-lane block
--------------------

The eight-lane netlist was compared as follows. Commit ``6c2e5c3`` (release
1.4) was cloned into a scratch folder and synthesized with ``make synth``;
commit ``32b73ea`` (this job's RTL and flow scripts) was cloned into another
and synthesized with ``make BLOCK=binner synth``. The netlists are written
without attributes, so the files were compared byte for byte::

    f1df2d55ead55ed77b3a4d1a58bcc388  head-build/binner/1_synth.v
    f1df2d55ead55ed77b3a4d1a58bcc388  base-build/binner/1_synth.v
    cells 50949

They are identical, and equal to r29's. On the way there, an early form of
the walker moved the netlist (51,090 cells) while a blank line or a changed
comment in the same file did not: two added one-bit wires (a bank output
tied low and an issue-slot alias of ``parity``) were enough to change what
ABC made. The walker now carries the bank in bit 0 of a wider
``group_col`` at four lanes and puts the two issue conditions in the two
branches of a generate, so the eight-lane elaboration has no object that
release 1.4 did not have; the elaborated design of the final RTL, written
before any optimization, differs from release 1.4's only in source
positions.

With the new flow scripts, ``binner``'s 2_1_floorplan.odb and 3_place.odb at
8 threads are byte-identical to r29's and so are DEFs written from them, and
the revision-2 stage on a copy of r29's routed database wrote r29's
revision 2 (md5 4afc9959...). ``eco/revision2.patch`` applies without fuzz to
the new sources (``make rev2-source``, in CI). The eight-lane block was not
signed again in this job.

What failed, what went unchecked, what we would change
------------------------------------------------------

* Hold is thin: +0.8 ps at FF and +3.5 ps at SS in sign-off, from scan inputs.
  The ECO keeps the same 5 ps margin as ``binner``, but the flow and sign-off
  count those port budgets from different registers, and pass 1 missed by
  5.2 ps. A repair that counts from the earliest register of the capture
  clock, or a second pass below the margin, would close the gap.
* The worst register-to-register path at placement (+48.0 ps) is the clear
  decode in pass control fanning out to every bank's address and data
  multiplexers. It closes in sign-off (+37.9 ps at SS is elsewhere), and a
  registered copy would touch pass control, which the eight-lane block
  shares, so it was left alone.
* binner4's build reads build/rev2, which ``make rev2-source`` copies from
  rtl/ and tb/; that copy is what restarted pass 2 from synthesis.
* The build is a working-checkout build in two passes, not a clean
  ``make signoff``; no clean rebuild of binner4 was made in this job.
* A probe outside the repository (not kept, not a test) sent rated patches
  that repeat one footprint or rotate 16 footprints: lane credits then held
  the walker back and both blocks fell to about 6.2 cycles a patch, with an
  L2 that accepts every beat. The specification states the condition; no
  test measures it yet.
