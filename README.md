# Tessellated-patch tile binner

The binner sits at the GPU front end, behind the hull-shader stage. It takes
patches on a 256-bit AXI4-Stream, reduces each control hull to a screen box,
grows the box by the patch's displacement bound and appends the patch ID to the
list of every 32x32-pixel tile that the box touches. Lists and one bound record
per binned patch go to the GPU L2 on a 128-bit AXI4 write master. Software
drives it through AXI4-Lite registers. The block is flat on ASAP7 at 850 MHz,
with eight append lanes, nine `fakeram_256x128` SRAM macros (eight tile-state
banks and the bound FIFO) and about 51,000 cells.

<img src="runs/binner_route.png" width="240" alt="routed layout">

## Status

The design is **not signed off**. The RTL is frozen, and the first full pass
from the frozen RTL to a routed GDS and a whole `signoff run` in both modes
(`func` and `shift`) ended in SIGNOFF FAIL with 26 checks passed. The misses
stand in `signoff/pending`:

- one hold path misses by 0.9 ps at the fast corner (a scan SI hop),
- 93 pins exceed the 320 ps slew limit at the slow corner,
- 115 ports meet logic without a port buffer,
- the rule report counts 3,459 trunk shapes below M6 and 2,992 via pads on
  reserved M7 tracks (the padding rule is clean).

The design is flat, so no flat timing across levels applies. Power and IR
drop rest on the typical-only SRAM model with 3 mW per macro, so they are
estimates.

Routed figures come from run r13 (runs/r13_signoff.rst) on the database built
at commit `8fa76cd`, with the sign-off read at commit `579c185`. Placement
figures come from run r09 and the scan flush of the placed netlist from commit
`2e47d9e`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 1.176 ns | >= 0 | +1.8 ps | r13 sign-off |
| Hold at FF | >= 0 | -0.9 ps (1 of 34,834 endpoints) | r13 sign-off |
| `lite_clk` at 2.352 ns, shift mode at 10 ns | >= 0 | met at SS, TT, FF | r13 sign-off |
| Core skew | 80 ps | 55.2 ps | r13 sign-off, `make skew` |
| Clock slew at registers (TT) | 60 ps | 54.9 ps | r13 sign-off |
| Throughput, 16-point patches, footprints up to 3x4 | 5.0 cycles a patch | 5.000 | bench `test=workload` |
| Same traffic with L2 back-pressure | reported only | 5.000 | bench `test=backpressure` |
| Last beat to first tile-state write | 18 cycles | 15 | `make latency` |
| Static IR drop, VDD and VSS (estimate) | 3% | 1.62% | r13 sign-off |
| Power at the workload (estimate) | | 59.7 mW | r13 sign-off |
| Starting utilization | 56% | 56.0% | r09 |
| Die outline | 1.4:1, long side north-south | 177.43 x 248.40 um | r06 |
| Scan chains | at most 400 flops | 47 of at most 353, 1 of 186 (`lite_clk`) | scan flush |
| Scan flush through every chain | all pass | 48 of 48 on the placed and the routed netlist | `make scan-flush` |
| SLVT share | at most 25% of cells | 9.4% | `make slvt` |
| Line and branch coverage | 90% | 99.4% and 99.2% | r13 sign-off |
| Mutants | 85% and 70% | 28 of 30 and 18 of 20 | r13 sign-off |
| DRC and LVS | clean | pass | r13 sign-off |
| Manufacturability rules | 0 | 6,451 | `make rules` on r12 |

## RTL freeze

The RTL is frozen at commit `e4c347f`. Later RTL changes need a reason from a
report, a review or a failing test. At that commit:

| Item | Value |
| --- | --- |
| Synthesized cells | 50,099 (46,758 without buffers and ties) |
| Scan-replaced cell area | 9,440 um2 |
| Tap cells | 170 um2 |
| Macros | 9 x 1,404.5 um2 = 12,640 um2 |
| Core at 56% starting utilization | 168.750 x 235.440 um |
| Die | 177.429 x 248.400 um (1.4:1) |
| Setup change after the freeze (runs/r15_rtl.rst) | commit `6c1bc6c`, 50,735 synthesized cells (47,320 without buffers and ties) |
| Event spacing after the freeze | commit `21d1923`, eight flops more in pass control, so that two events of one kind in consecutive cycles still reach the registers |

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
| `make finish handoff` | clock tree, routing, ECO, fill, GDS and the hand-off views |
| `make signoff` | everything above, then `signoff run` and every own check |
| `make model` | the two Murphi models of the list protocol (needs rumur) |
| `make bench` | every testbench run in Verilator |
| `make smoke`, `make latency`, `make unit-lane`, `make unit-walker`, `make unit-front` | integration, latency and unit tests |
| `make rules` | the manufacturability rule report on the routed database |

build/ should be a link to a folder outside the checkout, for example
`ln -s /var/cache/binner-build build`.

## Tools

The project needs `signoff` (the sign-off command of this machine), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model`
also needs rumur.

## Documents

- doc/interface.rst: ports, registers, formats and behaviour, enough to verify from.
- doc/plan.rst: units, pipeline, clocks, resets, test, floorplan and the main sizes.
- doc/units.rst: the signals between units.
- doc/design_review.rst: review findings and the tests that cover them.
- doc/verification.rst, doc/model.rst, doc/models.rst: the testbench, the reference model and the Murphi models.
- runs/: the run table and a record of each run that decided something.
