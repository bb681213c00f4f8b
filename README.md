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
| `binner`, revisions 1 and 2 | 8 | one a lane | 4x2 tiles from the footprint's corner | 50,751 | 177.429 x 248.400 um | SIGNOFF OPEN in r34, revision 2 a metal-only change of revision 1: two rate goals and core skew missed (listed) |
| `binner4` (revision 2 from its first tape-out) | 4 | two a lane | 2x2 tiles, rows from the footprint's top row | 38,143 | 168.171 x 235.440 um | SIGNOFF PASS in r34; core skew at SS missed in an own check (listed) |

`LANES` other than 4 or 8 stops elaboration.

<img src="runs/binner_trunks.png" width="240" alt="macros, cell area and the M6 and M7 clock trunks of the routed block">

The picture shows the macros (dark), the cell area (grey) and the clock trunk
wires on M6 (blue) and M7 (red) of revision 1's routed database in run r34.

## Status

The figures below come from run r34 (runs/r34_walk.rst) and from `signoff
run` on its databases from a clone of commit `449feb9` beside the
specification lock. The layouts carry the walk of commit `c5f5ccf`, in which
groups start at the footprint's top row on both blocks and at its left
column on `binner`, so that a 3x4 footprint is two groups on `binner` and
four on `binner4` wherever it lies. Later commits change only documents, run
records and signoff/pending. The bench measures the rate for footprints at
any tile offset, for a stream of footprints off the fixed grid and for
repeated and rotated footprints; `make latency` sends the shortest patch and
a 16-point one right behind 3x4 footprints at every offset; `make skew`
counts the SRAM clock pins.

### Eight-lane block

`binner` revision 1 is **not signed off**. Its layout is `make finish
handoff` at 8 threads of the files of commit `159da0c` (run in a clone of a
branch commit with the same rtl/, flow/, eco/ and constraints/), whose stage
inputs equal those of `c5f5ccf`: the same synthesized netlist byte for byte
and the same flow. `make signoff-eight SIGNOFF_ARGS=--record` of `c5f5ccf`
then found every layout stage up to date. `signoff run signoff/binner.toml --record` on that database, from a
clone of `449feb9` beside the specification lock, ended:

    SIGNOFF OPEN binner (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

The open items are the two rate goals, which stand in signoff/pending. The
same run from a clone of `4a582c7`, without `--record`, read 29 passed with
the record item among them. The own checks ended `OWN CHECKS FAILED: skew`,
a listed miss, and every other own check passed.

Missed, measured and listed:

* Rate, goal `bench_patch_cycles`: 5.004 cycles a patch against 5.0, the
  worse of two passes of the workload run: 16-point footprints up to 3x4 at
  any tile offset read 5.000, and a stream whose every footprint is 3x4 and
  lies off the fixed grid the most (x0 equal to 2 or 3 modulo 4, y0 odd)
  5.004. The walker takes that stream's records every 5.000 cycles; the
  figure is taken at the L2 writes of the first and last records, and the
  last one waited four cycles longer on W, behind granule writes
  (runs/r34_walk.rst). The interface note's measure allows 2 x 8 / 1,099 for
  that wait, but the goal compares the figure with 5.0 itself.
* Rate for rated footprints that repeat or rotate, goal
  `bench_footprints_patch_cycles`: bursts of granules fill the six-entry lane
  queues, and the credits hold the walker back. The three streams read
  5.028, 6.359 and 6.440 cycles a patch.
* Core skew with the nine SRAM clock pins: 147.7 ps at SS and 98.9 ps at FF,
  against 80 ps. The registers alone read 58.3 and 44.0 ps. The tree clocks
  each SRAM 75.6 to 120.4 ps (SS) and 44.3 to 75.0 ps (FF) ahead of the
  registers' mean, on purpose, for the macros' input hold (doc/plan.rst,
  Clocks; `make skew`).

Revision 2 is laid out as a metal-only change of r34's revision 1 (`make
-o ... handoff-rev2` of the same files, whose eco/ equals that of `c5f5ccf`,
with revision 1's stage outputs held). `signoff run
signoff/binner_rev2.toml --record` from a clone of `449feb9` beside the
specification lock ended:

    SIGNOFF OPEN binner-rev2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Its open items are the same two rate goals, and its own checks miss core
skew as revision 1 does (147.4 ps at SS and 99.0 ps at FF); every other own
check passed. The frozen check reads 0 cells added, removed, resized or
moved, 71 nets rerouted, and the clock tree and V7 to M9 unchanged.

Release 1.4 rests on r29 (runs/r29_signoff.rst), which was signed off on the
RTL before the `ABORT` fix and before the walk from the footprint: there an
`ABORT` in a pass's bank clear leaves the pass's stream at the port, and the
next pass bins it as its own. No release rests on r34.

| Target (binner, revision 1) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 1.176 ns / TT / FF | >= 0 | +28.9 / +179.3 / +207.4 ps | r34 sign-off |
| Hold at SS / TT / FF | >= 0 | +16.6 / +10.7 / +5.0 ps | r34 sign-off |
| `lite_clk` at 2.352 ns, shift mode at 10 ns | >= 0 | met at every corner; shift setup +3.60 ns at SS | r34 sign-off |
| Slew at SS | 320 ps | 0 pins over, worst 291.2 ps | r34 sign-off |
| Core skew, SS / FF, every sink | 80 ps | **147.7 / 98.9 ps, missed**: registers 58.3 / 44.0 ps, the nine SRAM clock pins 75.6 to 120.4 / 44.3 to 75.0 ps ahead of the registers' mean | r34, `make skew` |
| `lite_clk` insertion against `clk`, SS / FF | 40 ps | +2.6 / +2.7 ps | r34, `make skew` |
| Clock slew at registers (TT) | 60 ps | 50.0 ps | r34 sign-off |
| Throughput, 16-point patches, footprints up to 3x4: the worse of any tile offset and every footprint off the fixed grid | 5.0 cycles a patch | **5.004, goal missed**: within 2 x 8 / 1,099 of 5.0, which the interface note's measure allows for the last record's wait on W, but the goal compares with 5.0 (any offset 5.000; off the grid 5.004) | r34 bench `test=workload` |
| Throughput, rated footprints repeated or rotated | 5.0 cycles a patch | **5.028 / 6.359 / 6.440, missed** | r34 bench `test=workload` |
| Throughput, rated footprints (one 4-wide column, two group rows) | 5.0 cycles a patch | 5.004 (within 2 x 8 / 999 of 5.0) | r34 bench `test=rated` |
| Same traffic with L2 back-pressure | reported only | 5.046 | r34 bench `test=rated` |
| Last beat to first tile-state write | 18 cycles | 17 at worst, for a 3-point patch right behind a 3x4 footprint at any offset; 14 for a 16-point patch behind it; 15 with the walker idle and for rated patches back to back | r34, `make latency` |
| Static IR drop, VDD / VSS (estimate) | 3% | 1.34% / 1.55% | r34 sign-off |
| Power at the rated workload, TT (estimate) | | 60.19 mW, of which the clock 4.19 mW | r34 sign-off |
| Die area | 44,074 um2 | 44,073 um2 (177.429 x 248.400 um, 1.4:1) | r34 sign-off |
| Starting utilization | 56% | 56.24%; final 59.40% with the spare cells, 59.05% without | r34, `make utilization`, `make spare-check` |
| Scan chains | at most 400 flops | 48 chains of 190 to 363 flops, spare flops included | r34, `make floorplan-check` |
| Scan flush through every chain | all pass | 48 of 48 on the routed netlist (16,909 flops) | r34, `make scan-flush` |
| Four-state check after reset | no unknown control output | pass, both resets released together, at both `lite_clk` phases | r34, `make xcheck` |
| SLVT share | at most 25% of cells | 8.4% | r34, `make slvt` |
| Line and branch coverage | 90% | 99.76% and 99.72% | r34 sign-off |
| Mutants, all and control | 85% and 70% | 27 of 30 and 19 of 20 | r34 sign-off |
| Equivalence, DRC, LVS, routing | clean | pass | r34 sign-off |
| Spare cells | about 1 to 2% of the cells, every register within 25 um | 1,116 cells in 51 clusters, 1.87%; 19.4 um | r34, `make spare-check` |
| Manufacturability rules 1 / 2 / 3 | 0 | 0 / 0 / 0 | r34, `make rules` |
| Hand-off views read back | all read, timing within 5 ps of sign-off | pass, within 0.05 ps | r34, `make handoff-check` |
| Revision 2, metal-only, on r34's revision 1 | signed off with the base layers frozen | SIGNOFF OPEN on the rate goals only, as revision 1; frozen check 0 cells changed, 71 nets rerouted; setup +10.1 ps at SS and hold +3.8 ps at FF; own checks pass but core skew (147.4 / 99.0 ps) | r34 sign-off, `make signoff-rev2` |

### Four-lane block

`binner4` has **SIGNOFF PASS** at this commit, and misses one requirement in
an own check: core skew with the SRAM clock pins at SS. Run r34's four-lane
half is `make rev2-source && make signoff-four SIGNOFF_ARGS=--record` of
commit `c5f5ccf` in a clean clone at 8 threads: synthesis to GDS, the
hand-off views, the sign-off run and the own checks. `signoff run
signoff/binner4.toml --record` on its database, from a clone of
`449feb9` beside the specification lock, ended:

    SIGNOFF PASS binner4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

From a clone of `4a582c7`, without `--record`, it read `SIGNOFF PASS
binner4: 30 passed`, the record item included. r34 passes every own check
but `make skew`: 113.4 ps at SS against 80 ps,
with the registers alone at 56.3 ps and the SRAMs 60.1 to 88.4 ps ahead of
their mean (69.9 ps at FF, within the limit). The rates and the latency are
met for every stream measured, footprints off the grid included. Power and
IR drop rest on the typical-only SRAM model, so they are estimates.

| Target (binner4) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS / TT / FF, 1.176 ns | >= 0 | +12.2 / +189.3 / +201.7 ps | r34 sign-off |
| Hold at SS / TT / FF | >= 0 | +16.7 / +9.4 / +5.0 ps | r34 sign-off |
| Shift mode at 10 ns | >= 0 | setup +3.59 ns at SS, hold met | r34 sign-off |
| Slew at SS | 320 ps | 0 pins over, worst 289.1 ps | r34 sign-off |
| Core skew, SS / FF, every sink | 80 ps | **113.4, missed** / 69.9 ps: registers 56.3 / 34.5 ps, the nine SRAM clock pins 60.1 to 88.4 / 33.6 to 53.0 ps ahead of the registers' mean | r34, `make skew` |
| `lite_clk` insertion against `clk`, SS / FF | 40 ps | +7.6 / +7.4 ps | r34, `make skew` |
| Clock slew at registers (TT) | 60 ps | 47.2 ps | r34 sign-off |
| Throughput, footprints up to 3x4: the worse of any tile offset and every footprint off the fixed grid | 8.0 cycles a patch | 5.191 (any offset 5.008; off the grid 5.191) | r34 bench `test=workload` |
| Throughput, rated footprints repeated or rotated | 8.0 cycles a patch | 5.712 / 6.605 / 6.532 | r34 bench `test=workload` |
| Throughput, rated footprints | 8.0 cycles a patch | 5.009 | r34 bench `test=rated` |
| Last beat to first tile-state write | 18 cycles | 18 at worst, for a 3-point patch right behind a 3x4 footprint at any offset; at most 15 for a 16-point patch behind it, with the walker idle and for rated patches back to back | r34, `make latency` |
| Static IR drop, VDD / VSS (estimate) | 3% | 1.18% / 1.47% | r34 sign-off |
| Power at the rated workload, TT (estimate) | | 59.37 mW, of which the clock 3.24 mW | r34 sign-off |
| Die area | 39,594.2 um2 (goal) | 39,594 um2 (168.171 x 235.440 um, 1.4:1) | r34 sign-off |
| Starting utilization | 56% | 55.66% at the floorplan, 56.29% placed; final 58.20% with the spare cells | r34, `make utilization`, `make floorplan-check`, `make spare-check` |
| Scan chains | at most 400 flops | 48 chains of 192 to 252 flops | r34, `make floorplan-check` |
| Scan flush through every chain | all pass | 48 of 48 (11,989 flops) | r34, `make scan-flush` |
| Four-state check after reset | no unknown control output | pass, both resets released together, at both `lite_clk` phases | r34, `make xcheck` |
| SLVT share | at most 25% of cells | 11.3% | r34, `make slvt` |
| Line and branch coverage | 90% | 99.76% and 99.73% | r34 sign-off |
| Mutants, all and control | 85% and 70% | 28 of 30 and 20 of 20 | r34 sign-off |
| Equivalence, DRC, LVS, routing, faults | clean | pass | r34 sign-off |
| Spare cells | about 1 to 2%, every register within 25 um | 756 cells in 33 clusters, 1.68%; 19.7 um | r34, `make spare-check` |
| Manufacturability rules 1 / 2 / 3 | 0 | 0 / 0 / 0 | r34, `make rules` |
| Hand-off views read back | timing within 5 ps of sign-off | pass: every view read; setup and hold within 0.05 ps of sign-off | r34, `make handoff-check` |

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
| `ABORT` in the bank clear after the freeze (interface note, Pass control; review R2.1) | commit `637f469`, in pass control for both blocks: a pass owns the stream from the start of its clear, one register fewer; 50,800 synthesized cells (binner) and 38,115 (binner4) by sign-off's count |
| Walk from the footprint after the freeze (interface note, Tile lists; review WF1 to WF5) | commits `159da0c` and `c5f5ccf`, in the walker and the lanes: groups start at the footprint's top row on both blocks and at its left column on `binner`, and each lane works out its own tile; 50,751 synthesized cells (binner) and 38,143 (binner4) by sign-off's count |

The four-lane RTL was frozen at commit `7820bb7`, after its first full pass
(r30); the RTL changes since are the `ABORT` fix of `637f469` and the walk of
`c5f5ccf`, both shared with the eight-lane block. At `7820bb7`:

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
| `make eco-compare`, `make eco-edit-list`, `make eco-image` | revision 1's and revision 2's routed databases compared cell by cell and net by net against the ECO's edit list (part of `make signoff-rev2`), the list of spare cells used with their nets, and the picture of the edit (runs/r34_eco.png) |
| `make spare-check` | the revision ties by name and every spare cluster on a routed database (`SPARE_DB`), with utilization with and without the spares |
| `make bench-rev2` | the testbench on the revision-2 sources, a copy of rtl/ and tb/ with eco/revision2.patch applied |
| `make handoff-check` | reads every hand-off view back in the tool that consumes it and compares its timing with the sign-off report |
| `make rules` | the manufacturability rule report on the routed database and its abstract |
| `make trunk-image` | the picture above, from the routed database |
| `make tree-report`, `make tree-power ACTIVITY=...` | the clock tree of a database (`TREE_DB`, default the clock-tree stage): gates, trunks and their pin windows, depth, insertion, skew, clock slew and gate-enable slack, and its clock power at TT with a workload's switching activity |
| `make eco-compare-fault`, `make held-check-fault`, `make held-wires-selftest`, `make spare-check-fault`, `make rules-selftest`, `make handoff-check-fault`, `make backend-checks-fault`, `make floorplan-check-fault`, `make scan-flush-selftest`, `make xcheck-selftest` | each own check run on a damaged input, where it must fail |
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
