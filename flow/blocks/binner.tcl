# EIGHT-LANE BLOCK
set flow_threads 8

# SYNTHESIS
set design_top binner
set synth_parameters {LANES=8}

# FLOORPLAN
# The outline is fixed in numbers: 56% starting utilization of the frozen RTL at a 1.4:1 aspect gave this
# die, whose area the specification's die_area_um2 limit bounds. The core keeps core_margin north and south,
# three periods of 2.16 um where rows and M4 tracks meet, and a whole number of sites east and west.
set die_width 177.429                   ;# um
set die_height 248.400                  ;# um
set core_box {4.320 6.480 173.070 241.920} ;# um, 168.750 x 235.440

# West to east. Each entry is the macro's instance name and the side its pins face.
set north_row {
  {g_lane[0].u_lane.u_bank.u_macro east}
  {g_lane[1].u_lane.u_bank.u_macro west}
  {g_lane[2].u_lane.u_bank.u_macro east}
  {g_lane[3].u_lane.u_bank.u_macro west}
}
set south_row {
  {u_fifo.u_store.u_macro east}
  {g_lane[4].u_lane.u_bank.u_macro east}
  {g_lane[5].u_lane.u_bank.u_macro west}
  {g_lane[6].u_lane.u_bank.u_macro east}
  {g_lane[7].u_lane.u_bank.u_macro west}
}
set gap_shares {north {1 1 1} south {1 1 1 1}} ;# the width left over, evenly over every gap

# PLACEMENT
# AXI4-Lite inputs that a metal-only fix of the AXI4-Lite registers reads. They take eco_port_buffer, with
# the drive to carry an added load and a longer route after such a fix (doc/plan.rst, Spare cells).
set eco_read_ports {s_axil_araddr* s_axil_awaddr* s_axil_arvalid s_axil_awvalid s_axil_wvalid s_axil_rready s_axil_bready lite_rst_n}
set eco_read_port_count 30

# REVISION FIELD
set revision_field u_regs.u_revision

# SPARE CELLS
set spare_control_units {u_pass u_alloc u_write u_decoder}
# Bins of 10 um in which run r20 routed 70% or more of the tracks of one of M2 to M5.
set spare_keepouts {
  {80 190 90 200}
  {90 140 100 150}
  {50 130 60 140}
  {20 30 30 40}
  {60 130 70 140}
  {90 110 100 120}
}
