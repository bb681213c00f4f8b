include = "signoff/binner.limits.toml"
name = "binner-rev2"
design = "eco/design.json"
related_clocks = [["clk", "lite_clk"]]   # lite_clk is divided synchronously from clk at the source, edges aligned
patience = 4

# ECO DATABASE
# [files], [frozen] and the layout tables of the revision-2 database belong here.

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
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awid", "m_axi_awcache", "m_axi_awprot", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_wstrb", "m_axi_wlast", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "single-beat 16-byte writes with fixed attributes, and AXI4-Lite responses that are OKAY or SLVERR (2'b10), so bit 0 of each stays low"

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "every write uses ID 0, so responses come back in order and their ID carries nothing"
