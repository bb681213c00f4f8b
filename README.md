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
wires on M6 (blue) and M7 (red) of the routed database of run r20.

## Status

The design is **signed off** by the machine's sign-off command, and every own
check passes, the manufacturability rules included. The figures below come
from run r20 (runs/r20_signoff.rst), `make signoff` from a clean clone of
commit `e0c6cb2`, every stage from synthesis to the sign-off run and the own
checks in one invocation at 8 threads, with the checkout untouched while it
ran. It ended:

    SIGNOFF PASS binner: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OWN CHECKS PASSED: scan-flush xcheck latency slvt skew utilization rules clock-slew floorplan-check handoff-check

The lock was not applicable there only because that clone had no
specification lock beside it; the release run below compared it. Later
commits change only records, documents and the pending list, which is now
empty. In r20 each clock gate is cloned to the leaves, so the tree builder
builds only the levels above the gates: 41 trunk nets instead of r18's
1,098, and rule 1 (trunks on M6 and M7 only) reads 0 shapes, against 2,679
in r18. Setup at SS is +27.0 ps, 2.2 ps below r18's, on the `rst_n` port
path to an ungated register, which now arrives a gate's delay ahead of the
mean of the gated ones; hold at SS rose from +1.2 to +10.9 ps. The design is
flat, so no flat timing across levels applies. Power and IR drop rest on the
typical-only SRAM model with 3 mW per macro, so they are estimates. Release
1.2 rests on r20: `signoff run signoff/binner.toml --release` on its
database, with the specification lock compared, ended `SIGNOFF PASS binner:
29 passed` (runs/r20_signoff.rst). Release 1.1 rested on
r18, release 1.0 on r17.

Open, with no check failing: the SRAM clocks lead their launching registers
by 41 to 95 ps at FF at the clock-tree stage, against the 50 ps that the plan
asks, since the cloned tree has fewer levels to hang a feed on (three trials
did not close it; runs/r20_signoff.rst); the ECO's detailed route still stops
once on a pin of a cell that it did not change (DRT-1231), and its
clear-and-retry round costs about ten minutes, cause unknown; port budgets
count from a register that each timer picks itself, which moved port-path
slack by 1.4 to 3.8 ps between timers in r17 and r18; four mutants survive,
with reasoning but no proof in doc/verification.rst.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 1.176 ns | >= 0 | +27.0 ps | r20 sign-off |
| Hold at SS / TT / FF | >= 0 | +10.9 / +7.8 / +5.0 ps | r20 sign-off |
| `lite_clk` at 2.352 ns, shift mode at 10 ns | >= 0 | setup and hold met at every corner | r20 sign-off |
| Slew at SS | 320 ps | 0 pins over | r20 sign-off |
| Ports meeting logic without a buffer | 0 | 0 | r20 sign-off |
| Core skew, SS / FF | 80 ps | 47.8 / 35.2 ps | r20, `make skew` |
| `lite_clk` insertion against `clk`, SS / FF | 40 ps | -12.1 / -6.7 ps | r20, `make skew` |
| Clock slew at registers (TT) | 60 ps | 46.2 ps | r20 sign-off |
| Throughput, 16-point patches, footprints up to 3x4 | 5.0 cycles a patch | 5.000 | r20 bench `test=workload` |
| Same traffic with L2 back-pressure | reported only | 5.000 | r20 bench `test=backpressure` |
| Last beat to first tile-state write | 18 cycles | 15 | r20, `make latency` |
| Static IR drop, VDD / VSS (estimate) | 3% | 1.15% / 1.46% | r20 sign-off |
| Power at the workload, TT (estimate) | | 59.16 mW, of which the clock 3.84 mW (r18: 59.63 and 4.34) | r20 sign-off |
| Die area | 44,074 um2 | 44,073 um2 (177.429 x 248.400 um, 1.4:1) | r20 sign-off |
| Starting utilization | 56% | 56.27% | r20, `make utilization` |
| Scan chains | at most 400 flops | 47 clk chains of 353 or 354, 1 `lite_clk` chain of 186 | r20, `make floorplan-check` |
| Scan flush through every chain | all pass | 48 of 48 on the routed netlist | r20, `make scan-flush` |
| Four-state check after reset | no unknown control output | pass in both reset orders | r20, `make xcheck` |
| SLVT share | at most 25% of cells | 8.9% | r20, `make slvt` |
| Line and branch coverage | 90% | 99.40% and 99.18% | r20 sign-off |
| Mutants, all and control | 85% and 70% | 28 of 30 and 18 of 20 | r20 sign-off |
| Equivalence, DRC, LVS, routing | clean | pass | r20 sign-off |
| Manufacturability rules 1 / 2 / 3 | 0 | 0 / 0 / 0 | r20, `make rules` |
| Hand-off views read back | all read, timing within 5 ps of sign-off | pass: every view read; setup and hold within 0.1 ps of sign-off | r20, `make handoff-check` |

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
| `make finish handoff` | clock tree with the clock gates cloned to the leaves, global routing with the trunks routed first (and any trunk that strays from its own pin windows routed again alone), detailed routing, the ECO on extracted parasitics (repeated on its own routed result while a limit is missed, at most three passes), fill, GDS and the hand-off views |
| `make signoff` | revision 1 as `make signoff-base` does, then revision 2 as `make signoff-rev2` does; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make signoff-base` | everything above, then `signoff run` and every own check on revision 1, the hand-off read-back last |
| `make signoff-rev2` | revision 2 as a metal-only change of revision 1's routed database (eco/), its views, `signoff run signoff/binner_rev2.toml` and the own checks on it |
| `make spare-check` | the revision ties by name and every spare cluster on a routed database (`SPARE_DB`), with utilization with and without the spares |
| `make bench-rev2` | the testbench on the revision-2 sources, a copy of rtl/ and tb/ with eco/revision2.patch applied |
| `make handoff-check` | reads every hand-off view back in the tool that consumes it and compares its timing with the sign-off report |
| `make rules` | the manufacturability rule report on the routed database and its abstract |
| `make trunk-image` | the picture above, from the routed database |
| `make tree-report`, `make tree-power ACTIVITY=...` | the clock tree of a database (`TREE_DB`, default the clock-tree stage): gates, trunks and their pin windows, depth, insertion, skew, clock slew and gate-enable slack, and its clock power at TT with a workload's switching activity |
| `make spare-check-fault`, `make rules-selftest`, `make handoff-check-fault`, `make backend-checks-fault`, `make floorplan-check-fault`, `make scan-flush-selftest`, `make xcheck-selftest` | each own check run on a damaged input, where it must fail |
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
