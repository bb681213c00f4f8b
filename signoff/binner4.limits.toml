kind = "block"
kit = "asap7"
cells = 68000                   # about 34,000 instances estimated at four lanes; synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                 # static drop on VDD and on VSS

[power]
macro_mw.fakeram_256x128 = 3.0  # each SRAM at full load

[routing]
top_layer = "M7"                # signals on M1 to M7, M8 and M9 carry power

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176               # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 2.352               # 425 MHz, divided synchronously from clk
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

# PORTS
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.470]         # adjacent neighbour
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.590]         # L2 is distant
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.060]         # on lite_clk
output_ns = [0.0, 1.060]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.250]         # reset controller beside the block; ready outputs are gated by it

[[timing.port]]
name = ["lite_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.500]         # on lite_clk; ready outputs are gated by it

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]         # tester timing
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_patch_cycles"   # workload run: 16-point patches, footprints up to 3x4 tiles, four 2x2 groups each
max = 8.0
