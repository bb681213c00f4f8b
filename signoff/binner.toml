include = "signoff/binner.limits.toml"
design = "design.json"
related_clocks = [["clk", "lite_clk"]]   # lite_clk is divided synchronously from clk at the source, edges aligned
patience = 4

[files]
synth = "build/binner/1_synth.v"
odb = "build/binner/6_final.odb"
gds = "build/binner/6_final.gds"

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
max = 5.0

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awid", "m_axi_awcache", "m_axi_awprot", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_wstrb", "m_axi_wlast", "s_axil_bresp", "s_axil_rresp"]
reason = "single-beat 16-byte writes with fixed attributes, and a register block that always answers OKAY"

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "every write uses ID 0, so responses come back in order and their ID carries nothing"

# FAULTS
# A walker slower than the stream falls behind it on rated patches, and misses the required rate.
[[fault]]
patch = "tests/faults/slow_walker.patch"
fails = "bench:run/test=rated,seed=13"
