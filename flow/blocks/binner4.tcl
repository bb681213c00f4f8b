# FOUR-LANE BLOCK
set flow_threads 8

# SYNTHESIS
# The wrapper sets LANES on binner, so the top takes no parameter.
set design_top binner4
set synth_parameters {}

# FLOORPLAN
# Sized as the eight-lane outline from this block's first synthesis (doc/plan.rst, Four-lane outline): 56%
# starting utilization at 1.4:1, the same core margins, rows and sites.
set die_width 168.171                   ;# um
set die_height 235.440                  ;# um
set core_box {4.320 6.480 163.836 228.960} ;# um, 159.516 x 222.480

# West to east. The two banks of a lane face each other across the lane's channel.
set north_row {
  {u_binner.g_dual_lane[0].u_lane.g_banks[0].u_bank.u_macro east}
  {u_binner.g_dual_lane[0].u_lane.g_banks[1].u_bank.u_macro west}
  {u_binner.g_dual_lane[1].u_lane.g_banks[0].u_bank.u_macro east}
  {u_binner.g_dual_lane[1].u_lane.g_banks[1].u_bank.u_macro west}
}
set south_row {
  {u_binner.u_fifo.u_store.u_macro east}
  {u_binner.g_dual_lane[2].u_lane.g_banks[0].u_bank.u_macro east}
  {u_binner.g_dual_lane[2].u_lane.g_banks[1].u_bank.u_macro west}
  {u_binner.g_dual_lane[3].u_lane.g_banks[0].u_bank.u_macro east}
  {u_binner.g_dual_lane[3].u_lane.g_banks[1].u_bank.u_macro west}
}
# The south row has about 10 um to spare. Lanes 2 and 3 stand back to back at two halos, since a
# narrower sliver between them would strand registers where no spare cluster fits, and the rest widens the
# FIFO's and the lanes' channels.
set gap_shares {north {1 1 1} south {1 1 0 1}}

# PLACEMENT
# Every AXI4-Lite input takes eco_port_buffer from the start. On the eight-lane block the write data and
# strobes kept BUFx2, and a metal-only revision raised the slew of one of them to 305 ps at SS, 15 ps inside
# the limit, through new wires beside it.
set eco_read_ports {s_axil_araddr* s_axil_awaddr* s_axil_wdata* s_axil_wstrb* s_axil_arvalid s_axil_awvalid s_axil_wvalid s_axil_rready s_axil_bready lite_rst_n}
set eco_read_port_count 66

# REVISION FIELD
set revision_field u_binner.u_regs.u_revision

# SPARE CELLS
set spare_control_units {u_binner.u_pass u_binner.u_alloc u_binner.u_write u_binner.u_decoder}
# The first global route used under 70% of the tracks of each of M2 to M5 in every 10 um bin (at most 58%
# on M3, make congestion-map), so no bin is kept free of spare clusters.
set spare_keepouts {}
