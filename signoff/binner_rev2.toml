include = "signoff/binner.limits.toml"
name = "binner-rev2"
design = "eco/design.json"
related_clocks = [["clk", "lite_clk"]]   # lite_clk is divided synchronously from clk at the source, edges aligned
patience = 4

[files]
synth = "build/binner_rev2_synth/1_synth.v"
odb = "build/binner_rev2/6_final.odb"
gds = "build/binner_rev2/6_final.gds"

# Revision 2 is made on the routed database of revision 1 by connections between cells that are already
# placed, spare cells among them.
[frozen]
start = "build/binner/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "revision 2 is a metal-only change of the revision-1 database that this flow builds: no cell is added, removed, moved or resized"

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
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awid", "m_axi_awcache", "m_axi_awprot", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_wstrb", "m_axi_wlast", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "single-beat 16-byte writes with fixed attributes, and AXI4-Lite responses that are OKAY or SLVERR (2'b10), so bit 0 of each stays low"

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "every write uses ID 0, so responses come back in order and their ID carries nothing"
