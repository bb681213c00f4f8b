# Tessellated-patch tile binner

The binner sits at the GPU front end, behind the hull-shader stage. It takes
patches on a 256-bit AXI4-Stream, reduces each control hull to a screen box,
grows the box by the patch's displacement bound and appends the patch ID to the
list of every 32x32-pixel tile that the box touches. Lists and one bound record
per binned patch go to the GPU L2 on a 128-bit AXI4 write master. Software
drives it through AXI4-Lite registers. Each block is flat on ASAP7 at 850 MHz
with nine `fakeram_256x128` SRAM macros.

The repository builds two blocks from one RTL and one set of flow scripts:

| Block | Lanes | Banks | Groups | Synthesized cells | Die | State |
| --- | --- | --- | --- | --- | --- | --- |
| `binner`, revisions 1 and 2 | 8 | one a lane | 4x2 tiles | 50,949 | 177.429 x 248.400 um | signed off in r29 |
| `binner4` (revision 2 from its first tape-out) | 4 | two a lane | 2x2 tiles | 37,896 | 168.171 x 235.440 um | first full pass in r30 with SIGNOFF PASS, not yet from a clean `make signoff` |

`LANES` other than 4 or 8 stops elaboration.

<img src="runs/binner_trunks.png" width="240" alt="macros, cell area and the M6 and M7 clock trunks of the routed block">

The picture shows the macros (dark), the cell area (grey) and the clock trunk
wires on M6 (blue) and M7 (red) of revision 1's routed database in run r29.

## Status

### Eight-lane block

Both revisions of `binner` are **signed off** from one clean checkout in run r29
(runs/r29_signoff.rst): `make signoff SIGNOFF_ARGS=--record` of commit
`24a8022` in a clean clone, at 8 threads, built revision 1 from synthesis to
its own checks and then revision 2 as a metal-only ECO of the routed database
that the same run built. It ended:

    SIGNOFF PASS binner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN CHECKS PASSED: scan-flush xcheck latency slvt skew utilization rules clock-slew floorplan-check spare-check handoff-check
    SIGNOFF PASS binner-rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    REVISION 2 OWN CHECKS PASSED: eco-compare scan-flush skew rules spare-check handoff-check

Revision 2 (SLVERR for unmapped or misaligned AXI4-Lite addresses, `ID`
revision 2) changed 0 cells (none added, removed, resized or moved, fill and
taps included) and rerouted 70 nets, with the base layers, ports, pins, pin
order, outline, clock tree and V7 to M9 unchanged; it uses 36 spare cells of
the two AXI4-Lite clusters (runs/r29_edits.txt). The rows of
runs/signoff.csv for both configurations come from r29 (commit `294cb8c`),
except the bench figures, which `signoff run --only bench --record` renewed
at commit `1175da5` after the workload figure moved to the output (5.0 before
and after).

What made revision 2 pass on the repeatable flow: the 30 AXI4-Lite inputs
that a fix of those registers reads now take BUFx4 port buffers, held
against resizing (commit `24a8022`). On BUFx2, the ECO's added loads and new
routes took five such nets over the 320 ps slew limit at SS in run r28
(runs/r28_signoff.rst) and two in r27; in r29 the changed nets read at most
260 ps. BUFx4's input is BUFx2's size, so the ports' load is unchanged.

The flow repeats itself at 8 threads: placement ends without
`optimize_mirroring`, each trunk that strays from its pin windows is routed
again alone, and the trunks are held as special nets through the signal
route and the timing ECO's route (doc/plan.rst, Repeatable builds). The
revision-2 stage, made a second time from a copy of r29's revision 1,
wrote a byte-identical database.

Releases: release 1.4 rests on r29, both revision 2 and the revision-1
database that it is a metal change of, each with `signoff run ... --release`
passed on r29's build from a clone of `294cb8c` (`SIGNOFF PASS binner: 29
passed` and `SIGNOFF PASS binner-rev2: 30 passed`, the record check and the
specification lock included; runs/r29_signoff.rst). `make signoff` at the
release commit rebuilds both revisions with the same flow (a second full
rebuild at `24a8022` was not made; the revision-2 stage was repeated and
matched byte for byte). Earlier, release 1.3 rested on r23 and the first release 1.4 on r26,
the metal change of r23's own database; r23's flow did not repeat itself
(runs/r24_r25_rebuilds.rst), so those databases cannot be rebuilt byte for
byte from any commit, and r29's revision 1 is a new layout of the same RTL
and constraints with its AXI4-Lite port buffers one size up. Release 1.2
rested on r20, 1.1 on r18 and 1.0 on r17.

Revision 1 in r29: 1,076 spare cells in 49 clusters (1.80% of the core
cells), every register within 20.3 um of one; the low byte of `ID` from eight
tie pairs that a metal change can swap (doc/plan.rst, doc/integration.rst).
Hold at FF reads +5.0 ps in both revisions, at the ECO's 5 ps margin. Power
and IR drop rest on the typical-only SRAM model with 3 mW per macro, so they
are estimates.

Open: revision 2's worst slew at SS, 305.4 ps, is on a write-data port net
that the ECO does not change, whose extracted capacitance rose from 30.7 to
36.0 fF, most likely from the ECO's new wires beside it (not traced further), so a later fix near the write-data inputs has
less headroom than one near the address inputs; the SRAM clocks lead their
launching registers by more than the 50 ps that the plan asks at FF (up to
81 ps in r22); detailed routes of the ECOs still stop on pins of cells that
they did not change (DRT-1231, once in r29's timing ECO) and recover by
clearing and routing again; port budgets count from a register that each
timer picks itself; four mutants survive, and a fifth (a revision tie stuck
at its own value) is an equivalent mutant, with reasoning but no proof in
doc/verification.rst.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 1.176 ns | >= 0 | +81.1 ps (r27: +53.5, r23: +20.9) | r29 sign-off |
| Hold at SS / TT / FF | >= 0 | +8.9 / +11.1 / +5.0 ps | r29 sign-off |
| `lite_clk` at 2.352 ns, shift mode at 10 ns | >= 0 | setup and hold met at every corner | r29 sign-off |
| Slew at SS | 320 ps | 0 pins over, worst 298.4 ps | r29 sign-off |
| Ports meeting logic without a buffer | 0 | 0 | r29 sign-off |
| Core skew, SS / FF | 80 ps | 65.8 / 43.0 ps | r29, `make skew` |
| `lite_clk` insertion against `clk`, SS / FF | 40 ps | +2.9 / +3.6 ps | r29, `make skew` |
| Clock slew at registers (TT) | 60 ps | 50.5 ps | r29 sign-off |
| Throughput, 16-point patches, footprints up to 3x4 | 5.0 cycles a patch | 5.000 (r29, from the stream's beats); 5.0 taken at the L2 writes of the bound records | r29 bench `test=workload`; CI of `a671ec3` |
| Same traffic with L2 back-pressure | reported only | 5.000 | r29 bench `test=backpressure` |
| Last beat to first tile-state write | 18 cycles | 15 | r29, `make latency` |
| Static IR drop, VDD / VSS (estimate) | 3% | 1.17% / 1.54% | r29 sign-off |
| Power at the workload, TT (estimate) | | 59.23 mW, of which the clock 3.93 mW | r29 sign-off |
| Die area | 44,074 um2 | 44,073 um2 (177.429 x 248.400 um, 1.4:1) | r29 sign-off |
| Starting utilization | 56% | 56.30%; final 59.33% with the spare cells, 59.00% without | r29, `make utilization`, `make spare-check` |
| Scan chains | at most 400 flops | 48 chains of 190 to 362 flops (47 on `clk`, 1 on `lite_clk`), spare flops included | r29, `make floorplan-check` |
| Scan flush through every chain | all pass | 48 of 48 on the routed netlist (16,916 flops) | r29, `make scan-flush` |
| Four-state check after reset | no unknown control output | pass, both resets released together, at both `lite_clk` phases | r29, `make xcheck` |
| SLVT share | at most 25% of cells | 7.8% | r29, `make slvt` |
| Line and branch coverage | 90% | 99.52% and 99.45% | r29 sign-off |
| Mutants, all and control | 85% and 70% | 27 of 30 and 18 of 20 | r29 sign-off |
| Equivalence, DRC, LVS, routing | clean | pass | r29 sign-off |
| Spare cells | about 1 to 2% of the cells, every register within 25 um | 1,076 cells in 49 clusters, 1.80%; 20.3 um | r29, `make spare-check` |
| Manufacturability rules 1 / 2 / 3 | 0 | 0 / 0 / 0 | r29, `make rules` |
| Hand-off views read back | all read, timing within 5 ps of sign-off | pass: every view read; setup and hold within 0.1 ps of sign-off | r29, `make handoff-check` |
| Revision 2, metal-only, on r29's revision 1 | signed off with the base layers frozen | SIGNOFF PASS; 0 cells added, removed, resized or moved, 70 nets rerouted, V7 to M9 and the clock tree unchanged | r29 sign-off |
| Revision 2 timing at SS / TT / FF | >= 0 | setup +67.7 / +221.1 / +307.6 ps, hold +9.5 / +11.1 / +5.0 ps | r29 sign-off |
| Revision 2 slew, power, IR drop | 320 ps; reported; 3% | worst 305.4 ps at SS; 59.24 mW at TT; 1.17% / 1.54% | r29 sign-off |
| Revision 2 coverage and mutants | 90%; 85% and 70% | 99.53% and 99.46%; 27 of 30 and 18 of 20 | r29 sign-off (revision-2 sources) |
| Revision 2 rules 1 / 2 / 3, hand-off read-back | 0; within 5 ps | 0 / 0 / 0; within 0.1 ps | r29, `make rules`, `make handoff-check` |
| Revision 2 on r27's and r28's revision 1, BUFx2 port buffers | signed off | SIGNOFF FAIL on slew at SS (8 pins, worst 381.2 ps; 21 pins, worst 352.5 ps) | r27, r28 sign-off |

### Four-lane block

`binner4` is **not signed off**: it has had its first full pass, not a clean
`make signoff`. Run r30 (runs/r30_binner4.rst) built it in the working
checkout from synthesis to GDS and hand-off views, at 8 threads, with the flow
scripts of commit `5c81b2e`, and read it with `signoff run
signoff/binner4.toml` in both modes and every own check that `binner` runs.
The final `signoff run signoff/binner4.toml --record` on pass 2's database,
with the bench and fault entries of commit `a671ec3`, ended:

    SIGNOFF PASS binner4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Pass 1 of r30 missed hold by 5.2 ps at SS on three scan-input paths, which
the flow and sign-off count from different registers; pass 2, a new layout
from the frozen RTL, meets hold by +3.5 ps at SS and +0.8 ps at FF. The ECO keeps
`binner`'s 5 ps hold margin. binner4's row of runs/signoff.csv comes from
this run. A clean `make signoff`, which now builds `binner`, `binner-rev2`
and `binner4` (binner4 beside binner, 8 threads each), has not been run.
Power and IR drop rest on the typical-only SRAM model, so they are
estimates. The routed picture is runs/binner4_trunks.png.

Found and left open on both blocks: a probe outside the repository sent
rated patches that repeat one footprint or rotate 16 footprints, and lane
credits held the walker back, to about 6.2 cycles a patch with an L2 that
accepts every beat (the bench's own workload reads 5.0). The specification
states that the rate holds only while credits do not hold the walker back;
no test measures such streams yet.

| Target (binner4) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS / TT / FF, 1.176 ns | >= 0 | +37.9 / +200.7 / +286.8 ps | r30 sign-off |
| Hold at SS / TT / FF | >= 0 | +3.5 / +5.0 / +0.8 ps (pass 1: -5.2 ps at SS) | r30 sign-off |
| Shift mode at 10 ns | >= 0 | setup +3.59 ns, hold met | r30 sign-off |
| Slew at SS | 320 ps | 0 pins over, worst 287.5 ps | r30 sign-off |
| Core skew, SS / FF | 80 ps | 48.6 / 29.6 ps | r30, `make skew` |
| Throughput, 16-point patches, footprints up to 3x4 | 8.0 cycles a patch | 5.004 | r30 bench `test=workload` |
| Last beat to first tile-state write, rated patches back to back included | 18 cycles | 15 | r30, `make latency` |
| Static IR drop, VDD / VSS (estimate) | 3% | 1.15% / 1.53% | r30 sign-off |
| Power at the workload, TT (estimate) | | 59.36 mW, of which the clock 3.28 mW | r30 sign-off |
| Die area (goal until the limits carry it) | 39,594.2 um2 | 39,594 um2 (168.171 x 235.440 um, 1.4:1) | r30 sign-off |
| Starting utilization | 56% | 55.60% at the floorplan, 56.27% placed | r30, `make utilization`, `make floorplan-check` |
| Scan chains | at most 400 flops | 48 chains of 192 to 257 flops | r30, `make floorplan-check` |
| Scan flush through every chain | all pass | 48 of 48 (12,024 flops) | r30, `make scan-flush` |
| SLVT share | at most 25% of cells | 11.2% | r30, `make slvt` |
| Line and branch coverage | 90% | 99.77% and 99.73% | r30 sign-off |
| Mutants, all and control | 85% and 70% | 28 of 30 and 20 of 20 | r30 sign-off |
| Equivalence, DRC, LVS, routing | clean | pass | r30 sign-off |
| Spare cells | about 1 to 2%, every register within 25 um | 856 cells in 38 clusters, 1.93%; 19.6 um | r30, `make spare-check` |
| Manufacturability rules 1 / 2 / 3 | 0 | 0 / 0 / 0 | r30, `make rules` |
| Hand-off views read back | timing within 5 ps of sign-off | pass, within 1.8 ps | r30, `make handoff-check` |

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
| Four-lane block after the freeze (doc/plan.rst, Four-lane block; review FL1 to FL7) | commits `17c7fe8` to `7820bb7`: `binner4`, the dual-bank lane, the walker's issue by bank parity, `BLOCK_ID` as a parameter of `lite_regs`; the eight-lane netlist is byte-identical to release 1.4's (runs/r30_binner4.rst) |

The four-lane RTL is frozen at commit `7820bb7`, after its first full pass
(r30), which called for no RTL change. From there CI runs its coverage. At
that commit:

| Item (binner4) | Value |
| --- | --- |
| Synthesized cells | 37,896 (35,335 without buffers); the first synthesis gave 37,973 against the plan's estimate of about 34,000 |
| Flops and clock gates | 11,948 and 121 |
| Scan-replaced cell area | 6,955 um2 at the first synthesis (plan: about 6,300 um2 with taps) |
| Macros | 9 x 1,404.5 um2 = 12,640 um2 |
| Core at 56% starting utilization | 159.516 x 222.480 um, fixed in flow/blocks/binner4.tcl |
| Die | 168.171 x 235.440 um (1.4:1, 39,594 um2, a goal in signoff/binner4.toml until the limits carry it) |

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model tests, the four-state reset check, and then, side
by side, the sign-off tool's lock, design, bench, coverage and mutant checks
of `binner`, `binner-rev2` and `binner4`, and both blocks' flows through
detailed placement with the early sign-off on each placed database, the
floorplan and scan check and the scan flush of each placed netlist. Any flow
target takes `BLOCK=binner4` for the four-lane block (build/binner4).

Other targets:

| Target | What it does |
| --- | --- |
| `make place` | synthesis, floorplan, power grid and placement into build/binner |
| `make finish handoff` | clock tree with the clock gates cloned to the leaves, global routing with the trunks routed first (and each trunk that strays from its own pin windows routed again alone, one a session), detailed routing with the trunks held as special nets, the ECO on extracted parasitics with the trunks held again (repeated on its own routed result while a limit is missed, at most three passes), fill, GDS and the hand-off views |
| `make signoff` | `binner` revision 1 as `make signoff-base` does, then revision 2 as `make signoff-rev2` does, and beside them `binner4` as `make BLOCK=binner4 signoff-base` does; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make signoff-base` | everything above, then `signoff run` and every own check on revision 1, the hand-off read-back last |
| `make signoff-rev2` | revision 2 as a metal-only change of revision 1's routed database (eco/), its views, `signoff run signoff/binner_rev2.toml` and the own checks on it |
| `make eco-compare`, `make eco-edit-list`, `make eco-image` | revision 1's and revision 2's routed databases compared cell by cell and net by net against the ECO's edit list (part of `make signoff-rev2`), the list of spare cells used with their nets, and the picture of the edit (runs/r29_eco.png) |
| `make spare-check` | the revision ties by name and every spare cluster on a routed database (`SPARE_DB`), with utilization with and without the spares |
| `make bench-rev2` | the testbench on the revision-2 sources, a copy of rtl/ and tb/ with eco/revision2.patch applied |
| `make handoff-check` | reads every hand-off view back in the tool that consumes it and compares its timing with the sign-off report |
| `make rules` | the manufacturability rule report on the routed database and its abstract |
| `make trunk-image` | the picture above, from the routed database |
| `make tree-report`, `make tree-power ACTIVITY=...` | the clock tree of a database (`TREE_DB`, default the clock-tree stage): gates, trunks and their pin windows, depth, insertion, skew, clock slew and gate-enable slack, and its clock power at TT with a workload's switching activity |
| `make eco-compare-fault`, `make held-wires-selftest`, `make spare-check-fault`, `make rules-selftest`, `make handoff-check-fault`, `make backend-checks-fault`, `make floorplan-check-fault`, `make scan-flush-selftest`, `make xcheck-selftest` | each own check run on a damaged input, where it must fail |
| `make model` | the Murphi models of the list protocol and of the two-bank lane (needs rumur) |
| `make bench` | every testbench run in Verilator |
| `make smoke`, `make latency`, `make unit-lane`, `make unit-dual-lane`, `make unit-walker`, `make unit-walker4`, `make unit-front` | integration, latency (both blocks) and unit tests |
| `make congestion-map` | track use of M2 to M5 in 10 um bins at the first global route, the source of a block's spare-cell keep-outs |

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
