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
wires on M6 (blue) and M7 (red) of the routed database of run r18.

## Status

The design is **signed off** by the machine's sign-off command. The figures
below come from run r18 (runs/r18_signoff.rst), `make signoff` from a clean
checkout of commit `0a1fd65`, every stage from synthesis to the sign-off run
in one invocation; that checkout was advanced to `406b010`, which changes only
`signoff/pending`, before the sign-off step. Run r19 (runs/r19_signoff.rst)
repeated it from a clean checkout of `13bd14a`, untouched while it ran, with
identical figures. Both ended:

    SIGNOFF PASS binner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of that run passes except `rules`: manufacturability rule 1
has 2,679 clock trunk shapes on M2 to M5. The trunk pass leaves them: each
lies in the 0.5 um window of another trunk net's pin, or straddles two
windows, since the pass opens every window to every trunk. Four
attempts missed it, and it stands in `signoff/pending` with its best figure
and cause. Rules 2 and 3 are clean. Hold at SS is +1.2 ps on a scan input
port path. The flow repairs hold 5 ps in hand, since the sign-off timer
counts port budgets from a register that it picks itself, and that choice
moved port-path slack by 1.4 to 1.9 ps against the flow's one-corner reading
in two runs, and by 3.8 ps against the ECO's two-corner reading in r18.
The design is flat, so no flat timing across levels applies. Power and IR drop
rest on the typical-only SRAM model with 3 mW per macro, so they are
estimates. Release 1.1 rests on r18: `signoff run signoff/binner.toml
--release` on its database ended `SIGNOFF PASS binner: 29 passed`. Release
1.0 rested on the earlier run r17, which failed slack and electrical.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 1.176 ns | >= 0 | +29.2 ps | r18 sign-off |
| Hold at SS / TT / FF | >= 0 | +1.2 / +5.9 / +5.0 ps | r18 sign-off |
| `lite_clk` at 2.352 ns, shift mode at 10 ns | >= 0 | setup and hold met at every corner | r18 sign-off |
| Slew at SS | 320 ps | 0 pins over | r18 sign-off |
| Ports meeting logic without a buffer | 0 | 0 | r18 sign-off |
| Core skew, SS / FF | 80 ps | 46.1 / 30.9 ps | r18, `make skew` |
| `lite_clk` insertion against `clk`, SS / FF | 40 ps | +19.9 / +10.8 ps | r18, `make skew` |
| Clock slew at registers (TT) | 60 ps | 54.9 ps | r18 sign-off |
| Throughput, 16-point patches, footprints up to 3x4 | 5.0 cycles a patch | 5.000 | r18 bench `test=workload` |
| Same traffic with L2 back-pressure | reported only | 5.000 | r18 bench `test=backpressure` |
| Last beat to first tile-state write | 18 cycles | 15 | r18, `make latency` |
| Static IR drop, VDD / VSS (estimate) | 3% | 1.17% / 1.44% | r18 sign-off |
| Power at the workload, TT (estimate) | | 59.63 mW | r18 sign-off |
| Die area | 44,074 um2 | 44,073 um2 (177.429 x 248.400 um, 1.4:1) | r18 sign-off |
| Starting utilization | 56% | 56.27% | r18, `make utilization` |
| Scan chains | at most 400 flops | 47 clk chains of 353 or 354, 1 `lite_clk` chain of 186 | r18, `make floorplan-check` |
| Scan flush through every chain | all pass | 48 of 48 on the routed netlist | r18, `make scan-flush` |
| Four-state check after reset | no unknown control output | pass in both reset orders | r18, `make xcheck` |
| SLVT share | at most 25% of cells | 7.8% | r18, `make slvt` |
| Line and branch coverage | 90% | 99.40% and 99.18% | r18 sign-off |
| Mutants, all and control | 85% and 70% | 28 of 30 and 18 of 20 | r18 sign-off |
| Equivalence, DRC, LVS, routing | clean | pass | r18 sign-off |
| Manufacturability rules 1 / 2 / 3 | 0 | 2,679 / 0 / 0 | r18, `make rules` |
| Hand-off views read back | all read, timing within 5 ps of sign-off | pass: every view read; setup equal to sign-off, hold at SS 1.4 ps above it, at FF 0.7 ps below | r18, `make handoff-check` |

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
| `make finish handoff` | clock tree, global and detailed routing, the ECO on extracted parasitics (repeated on its own routed result while a limit is missed, at most three passes), fill, GDS and the hand-off views |
| `make signoff` | everything above, then `signoff run` and every own check, the hand-off read-back last; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff-check` | reads every hand-off view back in the tool that consumes it and compares its timing with the sign-off report |
| `make rules` | the manufacturability rule report on the routed database and its abstract |
| `make trunk-image` | the picture above, from the routed database |
| `make rules-selftest`, `make handoff-check-fault`, `make backend-checks-fault`, `make floorplan-check-fault`, `make scan-flush-selftest`, `make xcheck-selftest` | each own check run on a damaged input, where it must fail |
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
