include = "signoff/binner4.limits.toml"
design = "binner4.json"
related_clocks = [["clk", "lite_clk"]]   # lite_clk is divided synchronously from clk at the source, edges aligned
patience = 4

[files]
synth = "build/binner4/1_synth.v"
odb = "build/binner4/6_final.odb"
gds = "build/binner4/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

[power]
# Rated patches at the stream's full rate: every block keeps pace with them.
workload = "test=rated,seed=13"

# THROUGHPUT
# Rated patches whose footprints repeat or rotate (the worst of three streams); the requirement's rate
# holds for them too.
[[goal]]
figure = "bench_footprints_patch_cycles"
max = 8.0

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awid", "m_axi_awcache", "m_axi_awprot", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_wstrb", "m_axi_wlast", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "single-beat 16-byte writes with fixed attributes, and AXI4-Lite responses that are OKAY or SLVERR (2'b10), so bit 0 of each stays low"

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "every write uses ID 0, so responses come back in order and their ID carries nothing"

# OUTLINE
# Held here until the locked limits take the four-lane outline at RTL freeze (doc/plan.rst, Four-lane outline).
[[goal]]
figure = "die_area_um2"         # 1.4:1 outline at 56% starting utilization of the first four-lane synthesis: 168.171 x 235.440 um
max = 39594.2

# FAULTS
# A walker slower than its required rate misses it on rated patches.
[[fault]]
patch = "tests/faults/slow_walker.patch"
build = "make rev2-source"                 # the bench reads the revision-2 copy of rtl/
fails = "bench:run/test=rated,seed=13"

# The same walker makes rated patches sent back to back wait past the 18-cycle latency.
[[fault]]
name = "slow_walker_latency"
patch = "tests/faults/slow_walker.patch"
command = "make latency-binner4"
says = "LATENCY FAIL"
