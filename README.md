# Tessellated-patch tile binner

The binner sits at the GPU front end, behind the hull-shader stage. It takes
patches on a 256-bit AXI4-Stream, reduces each control hull to a screen box,
grows the box by the patch's displacement bound and appends the patch ID to the
list of every 32x32-pixel tile that the box touches. Lists and one bound record
per binned patch go to the GPU L2 on a 128-bit AXI4 write master. Software
drives it through AXI4-Lite registers. The block is flat on ASAP7 at 850 MHz,
with eight append lanes, nine `fakeram_256x128` SRAM macros (eight tile-state
banks and the bound FIFO) and about 51,000 synthesized cells. Only the
eight-lane build exists: the four-lane variant (two banks a lane, 2x2 groups,
one patch in eight cycles) is not implemented, and any other `LANES` stops
elaboration.

<img src="runs/binner_trunks.png" width="240" alt="macros, cell area and the M6 and M7 clock trunks of the routed block">

The picture shows the macros (dark), the cell area (grey) and the clock trunk
wires on M6 (blue) and M7 (red) of revision 1's routed database in run r27.

## Status

Revision 1 with spare cells and a metal-programmable revision field is
**signed off** from one clean checkout in run r27 (runs/r27_signoff.rst):
`make signoff SIGNOFF_ARGS=--record` of commit `7ebdf3e` in a clean clone, at
8 threads, every stage from synthesis to the own checks, then revision 2 on
the routed database that the same run built. Revision 1 ended:

    SIGNOFF PASS binner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN CHECKS PASSED: scan-flush xcheck latency slvt skew utilization rules clock-slew floorplan-check spare-check handoff-check

From `7ebdf3e` on, the flow repeats itself at 8 threads: placement ends
without `optimize_mirroring`, whose ties fell differently from run to run, and
a trial build of the same flow matched r27 byte for byte at every stage from
placement to the finished database and the revision-2 ECO (doc/plan.rst,
Repeatable builds). Rule 1 no longer rests on the router's luck: each trunk
that strays from its pin windows after the trunk pass is routed again alone,
one a session, and the trunks are held as special nets through the signal
route and the timing ECO's route (r22, r24 and r25 had failed rule 1 there).

Revision 2 (SLVERR for unmapped or misaligned AXI4-Lite addresses, `ID`
revision 2), made in r27 as a metal-only ECO of r27's revision 1, is **not
signed off** there: sign-off's frozen check, equivalence, timing, rules and
every own check passed (0 cells added, removed, resized or moved, 70 nets
rerouted, V7 to M9 and the clock tree unchanged), but eight pins on two
read-address nets missed the 320 ps slew limit at SS (worst 381 ps). The ECO
read each address bit at its port buffer, 65 to 160 um from the cluster, where
r27's revision 1 has a buffer of the same bit within 20 um. Commit `711e3a2`
reads it there instead; run r28 made that ECO on r27's revision 1 and missed
the limit on five other nets (21 pins, worst 352.5 ps), each a 130 to 165 um
net from a BUFx2 port buffer that met the limit at revision 1 and that the
ECO loads and routes again (runs/r28_signoff.rst). The ECO's slew therefore
depends on how the changed nets happen to route: r26 passed at 311.4 ps on
r23's layout. What it needs (slew headroom at revision 1 on the nets that
an ECO will load, a slew check or re-buffering inside the ECO stage, or
keeping revision-1 wires and routing only new branches) is in that record.

Releases are unchanged: release 1.3 rests on r23 and release 1.4 on r26, the
metal-only change of r23's own database (runs/r23_signoff.rst,
runs/r26_signoff.rst), both with `--release` passed. r27's revision 1 is a new
layout of the same RTL and constraints, not release 1.3's database; release
1.3's flow did not repeat itself (runs/r24_r25_rebuilds.rst), so its
database cannot be rebuilt byte for byte from any commit. Release 1.2 rested
on r20, 1.1 on r18 and 1.0 on r17.

Revision 1 in r27: 1,076 spare cells in 49 clusters (1.80% of the core
cells), every register within 20.3 um of one; the low byte of `ID` from eight
tie pairs that a metal change can swap (doc/plan.rst, doc/integration.rst).
Hold at FF reads +3.7 ps, 1.3 ps inside the ECO's 5 ps margin, on a register
into the bound FIFO's SRAM: the timing ECO repairs hold to 5 ps and accepts a
routed result above 2 ps. Power and IR drop rest on the typical-only SRAM
model with 3 mW per macro, so they are estimates.

Open: revision 2 on the repeatable flow's revision 1 misses the slew limit
(r27, r28), so one `make signoff` that builds both revisions does not yet
pass; the SRAM clocks lead their
launching registers by more than the 50 ps that the plan asks at FF (up to
81 ps in r22); detailed routes of the ECOs still stop on pins of cells that
they did not change (DRT-1231, once in r27's timing ECO) and recover by
clearing and routing again; port budgets count from a register that each
timer picks itself; four mutants survive, and a fifth (a revision tie stuck
at its own value) is an equivalent mutant, with reasoning but no proof in
doc/verification.rst.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 1.176 ns | >= 0 | +53.5 ps (r23: +20.9) | r27 sign-off |
| Hold at SS / TT / FF | >= 0 | +10.1 / +10.3 / +3.7 ps (r23: +13.5 / +11.4 / +4.7) | r27 sign-off |
| `lite_clk` at 2.352 ns, shift mode at 10 ns | >= 0 | setup and hold met at every corner | r27 sign-off |
| Slew at SS | 320 ps | 0 pins over, worst 303.2 ps | r27 sign-off |
| Ports meeting logic without a buffer | 0 | 0 | r27 sign-off |
| Core skew, SS / FF | 80 ps | 65.9 / 41.3 ps | r27, `make skew` |
| `lite_clk` insertion against `clk`, SS / FF | 40 ps | +4.6 / +4.0 ps | r27, `make skew` |
| Clock slew at registers (TT) | 60 ps | 46.7 ps | r27 sign-off |
| Throughput, 16-point patches, footprints up to 3x4 | 5.0 cycles a patch | 5.000 | r27 bench `test=workload` |
| Same traffic with L2 back-pressure | reported only | 5.000 | r27 bench `test=backpressure` |
| Last beat to first tile-state write | 18 cycles | 15 | r27, `make latency` |
| Static IR drop, VDD / VSS (estimate) | 3% | 1.18% / 1.55% | r27 sign-off |
| Power at the workload, TT (estimate) | | 59.23 mW, of which the clock 3.93 mW (r23: 59.25 and 3.94) | r27 sign-off |
| Die area | 44,074 um2 | 44,073 um2 (177.429 x 248.400 um, 1.4:1) | r27 sign-off |
| Starting utilization | 56% | 56.30%; final 59.34% with the spare cells, 59.00% without | r27, `make utilization`, `make spare-check` |
| Scan chains | at most 400 flops | 47 clk chains of at most 356, 1 `lite_clk` chain of 190, spare flops included | r27 placement log, `make floorplan-check` |
| Scan flush through every chain | all pass | 48 of 48 on the routed netlist (16,916 flops) | r27, `make scan-flush` |
| Four-state check after reset | no unknown control output | pass in both reset orders | r27, `make xcheck` |
| SLVT share | at most 25% of cells | 7.8% | r27, `make slvt` |
| Line and branch coverage | 90% | 99.52% and 99.45% | r27 sign-off |
| Mutants, all and control | 85% and 70% | 27 of 30 and 18 of 20 | r27 sign-off |
| Equivalence, DRC, LVS, routing | clean | pass | r27 sign-off |
| Spare cells | about 1 to 2% of the cells, every register within 25 um | 1,076 cells in 49 clusters, 1.80%; 20.3 um | r27, `make spare-check` |
| Revision 2 on r27's revision 1 | signed off | SIGNOFF FAIL on slew at SS (8 pins, worst 381.2 ps); every other check and own check passed | r27 sign-off |
| Same, address read near the clusters | signed off | SIGNOFF FAIL on slew at SS (21 pins on five nets, worst 352.5 ps) | r28 sign-off |
| Revision 2, metal-only, on r23 (release 1.4) | signed off with the base layers frozen | SIGNOFF PASS; 0 cells added, removed, resized or moved, 71 nets rerouted, V7 to M9 unchanged | r26 sign-off |
| Revision 2 timing at SS / TT / FF | >= 0 | setup +21.1 / +158.1 / +183.9 ps, hold +13.4 / +11.4 / +4.7 ps | r26 sign-off |
| Revision 2 slew, power, IR drop | 320 ps; reported; 3% | worst 311.4 ps at SS; 59.25 mW at TT; 1.14% / 1.54% | r26 sign-off |
| Revision 2 coverage and mutants | 90%; 85% and 70% | 99.53% and 99.46%; 27 of 30 and 18 of 20 | r26 sign-off (revision-2 sources) |
| Revision 2 rules 1 / 2 / 3, hand-off read-back | 0; within 5 ps | 0 / 0 / 0; within 0.2 ps | r26, `make rules`, `make handoff-check` |
| Manufacturability rules 1 / 2 / 3 | 0 | 0 / 0 / 0 | r27, `make rules` |
| Hand-off views read back | all read, timing within 5 ps of sign-off | pass: every view read; setup and hold within 0.1 ps of sign-off | r27, `make handoff-check` |

## RTL freeze

The RTL was frozen at commit `e4c347f`. Later RTL changes need a reason from a
report, a review or a failing test. At that commit:

| Item | Value |
| --- | --- |
| Synthesized cells | 50,099 (46,758 without buffers and ties) |
| Scan-replaced cell area | 9,440 um2 |
| Tap cells | 170 um2 |
| Macros | 9 x 1,404.5 um2 = 12,640 um2 |
| Core at 56% starting utilization | 168.750 x 235.440 um, now fixed in the flow's settings |
| Die | 177.429 x 248.400 um (1.4:1, 44,074 um2, the specification's bound) |
| Setup change after the freeze (runs/r15_rtl.rst, review CH4 in doc/design_review.rst) | commit `6c1bc6c`, 50,735 synthesized cells (47,320 without buffers and ties) |
| Event spacing after the freeze (review CH4.4) | commit `21d1923`, eight flops more in pass control, so that two events of one kind in consecutive cycles still reach the registers; 50,945 synthesized cells |
| Revision field after the freeze (doc/design_review.rst, metal-only revision) | commit `2192d2f`, the low byte of `ID` from tie pairs in `revision_field`, so that a metal change can set the revision; 50,949 synthesized cells |

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model tests, the four-state reset check, the sign-off
tool's lock, design, bench, coverage and mutant checks, the flow through detailed
placement, the early sign-off on the placed database, the floorplan and scan
check and the scan flush of the placed netlist.

Other targets:

| Target | What it does |
| --- | --- |
| `make place` | synthesis, floorplan, power grid and placement into build/binner |
| `make finish handoff` | clock tree with the clock gates cloned to the leaves, global routing with the trunks routed first (and each trunk that strays from its own pin windows routed again alone, one a session), detailed routing with the trunks held as special nets, the ECO on extracted parasitics with the trunks held again (repeated on its own routed result while a limit is missed, at most three passes), fill, GDS and the hand-off views |
| `make signoff` | revision 1 as `make signoff-base` does, then revision 2 as `make signoff-rev2` does; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make signoff-base` | everything above, then `signoff run` and every own check on revision 1, the hand-off read-back last |
| `make signoff-rev2` | revision 2 as a metal-only change of revision 1's routed database (eco/), its views, `signoff run signoff/binner_rev2.toml` and the own checks on it |
| `make eco-compare`, `make eco-edit-list`, `make eco-image` | revision 1's and revision 2's routed databases compared cell by cell and net by net against the ECO's edit list (part of `make signoff-rev2` after r26), the list of spare cells used with their nets, and the picture of the edit (runs/r26_eco.png) |
| `make spare-check` | the revision ties by name and every spare cluster on a routed database (`SPARE_DB`), with utilization with and without the spares |
| `make bench-rev2` | the testbench on the revision-2 sources, a copy of rtl/ and tb/ with eco/revision2.patch applied |
| `make handoff-check` | reads every hand-off view back in the tool that consumes it and compares its timing with the sign-off report |
| `make rules` | the manufacturability rule report on the routed database and its abstract |
| `make trunk-image` | the picture above, from the routed database |
| `make tree-report`, `make tree-power ACTIVITY=...` | the clock tree of a database (`TREE_DB`, default the clock-tree stage): gates, trunks and their pin windows, depth, insertion, skew, clock slew and gate-enable slack, and its clock power at TT with a workload's switching activity |
| `make eco-compare-fault`, `make held-wires-selftest`, `make spare-check-fault`, `make rules-selftest`, `make handoff-check-fault`, `make backend-checks-fault`, `make floorplan-check-fault`, `make scan-flush-selftest`, `make xcheck-selftest` | each own check run on a damaged input, where it must fail |
| `make model` | the two Murphi models of the list protocol (needs rumur) |
| `make bench` | every testbench run in Verilator |
| `make smoke`, `make latency`, `make unit-lane`, `make unit-walker`, `make unit-front` | integration, latency and unit tests |

build/ should be a link to a folder outside the checkout, for example
`ln -s /var/cache/binner-build build`. The hand-off views land in
build/binner/handoff; doc/integration.rst describes them for the chip team.

## Tools

The project needs `signoff` (the sign-off command of this machine; only its
SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur.

## Documents

- doc/interface.rst: ports, registers, formats and behaviour, enough to verify from.
- doc/plan.rst: units, pipeline, clocks, resets, test, floorplan, rules and the main sizes.
- doc/units.rst: the signals between units.
- doc/integration.rst: notes for the chip team on the hand-off views, pins, supplies, clocks, resets and budgets.
- doc/design_review.rst: review findings and the tests that cover them.
- doc/verification.rst, doc/model.rst, doc/models.rst: the testbench, the reference model and the Murphi models.
- runs/: the run table and a record of each run that decided something.
