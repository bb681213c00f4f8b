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
wires on M6 (blue) and M7 (red) of the routed database of run r17.

## Status

The design is **not signed off**. The last full run, r17 (runs/r17_signoff.rst),
is `make signoff` from a clean checkout, with the clock tree, routing, the ECO,
the views and the tool's run rebuilt at commit `6bffab8` (synthesis to
placement came from r16 at `4eb29f7`, whose inputs are the same) and the
sign-off read at `6bd65c5`, which changes only the pending list and the run
records. It ended:

    SIGNOFF FAIL binner (not signed off): 26 passed; failed: slack, electrical

The other 26 groups pass, equivalence, DRC, LVS, routing, bench, coverage,
mutants, power and IR among them. The misses, each a row of `signoff/pending`
with its cause:

- slew at SS on two pins, 337.9 and 334.7 ps against 320 ps, left after the
  ECO's three routing rounds,
- hold at SS of -0.045 ps on one endpoint, `scan_in[43]` to its first SI pin,
- manufacturability rule 1: 3,183 clock trunk shapes on M2 to M5. Three
  attempts missed it (runs/r15_trunks.rst); the best, 2,869 in r16, routed the
  trunks first but doubled a via on each, which fails the routing check, so it
  is off. Rules 2 and 3 are clean.

Every own check of that run passes except `rules`. Release 1.0 rests on r17.
`signoff run signoff/binner.toml --release` on its database ended
`SIGNOFF FAIL binner (not signed off): 27 passed; failed: slack, electrical`,
on the same slew and hold items, and with the rows above still pending the
release bars cannot pass. The
design is flat, so no flat timing across levels applies. Power and IR drop
rest on the typical-only SRAM model with 3 mW per macro, so they are
estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 1.176 ns | >= 0 | +21.9 ps | r17 sign-off |
| Hold at SS / TT / FF | >= 0 | -0.045 ps (1 of 34,994 endpoints) / +4.7 ps / +2.1 ps | r17 sign-off |
| `lite_clk` at 2.352 ns, shift mode at 10 ns | >= 0 | setup met at every corner; hold as in the row above | r17 sign-off |
| Slew at SS | 320 ps | 2 pins over, worst 337.9 ps | r17 sign-off |
| Ports meeting logic without a buffer | 0 | 0 | r17 sign-off |
| Core skew, SS / FF | 80 ps | 45.9 / 29.5 ps | r17, `make skew` |
| `lite_clk` insertion against `clk`, SS / FF | 40 ps | +16.3 / +8.9 ps | r17, `make skew` |
| Clock slew at registers (TT) | 60 ps | 56.4 ps | r17 sign-off |
| Throughput, 16-point patches, footprints up to 3x4 | 5.0 cycles a patch | 5.000 | r17 bench `test=workload` |
| Same traffic with L2 back-pressure | reported only | 5.000 | r17 bench `test=backpressure` |
| Last beat to first tile-state write | 18 cycles | 15 | r17, `make latency` |
| Static IR drop, VDD / VSS (estimate) | 3% | 1.18% / 1.44% | r17 sign-off |
| Power at the workload, TT (estimate) | | 59.65 mW | r17 sign-off |
| Die area | 44,074 um2 | 44,073 um2 (177.429 x 248.400 um, 1.4:1) | r17 sign-off |
| Starting utilization | 56% | 56.27% | r17, `make utilization` |
| Scan chains | at most 400 flops | 47 clk chains of 353 or 354, 1 `lite_clk` chain of 186 | r17, `make floorplan-check` |
| Scan flush through every chain | all pass | 48 of 48 on the routed netlist | r17, `make scan-flush` |
| Four-state check after reset | no unknown control output | pass in both reset orders | r17, `make xcheck` |
| SLVT share | at most 25% of cells | 7.8% | r17, `make slvt` |
| Line and branch coverage | 90% | 99.40% and 99.18% | r17 sign-off |
| Mutants, all and control | 85% and 70% | 28 of 30 and 18 of 20 | r17 sign-off |
| Equivalence, DRC, LVS, routing | clean | pass | r17 sign-off |
| Manufacturability rules 1 / 2 / 3 | 0 | 3,183 / 0 / 0 | r17, `make rules` |
| Hand-off views read back | all read, timing within 5 ps of sign-off | pass: every view read; setup equal to sign-off, hold at SS 1.9 ps above it on the `scan_in[43]` path | r17, `make handoff-check` |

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
| `make finish handoff` | clock tree, global and detailed routing, the ECO on extracted parasitics, fill, GDS and the hand-off views |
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
