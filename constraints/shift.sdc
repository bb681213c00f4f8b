source /opt/signoff/sdc.tcl

# CLOCKS
# Scan shift runs every clock at 100 MHz from the tester, with rising edges aligned.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# scan_en is a tester input like the others, so its tree to the SE pins and to the clock gates' test
# enables is timed at the tester budget. No case value is set, and the clocks reach the registers through
# the gates.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so it takes a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE PORTS
# Tester timing is 30% of the period on every port.
set core [at_mean_arrival clk]
# The last chain holds the lite_clk flops, and the other chains the clk flops.
set lite_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_inputs [get_ports {s_axis_* m_axi_* rst_n} -filter "direction == input"]
set core_outputs [get_ports {s_axis_* m_axi_*} -filter "direction == output"]
for {set chain 0} {$chain < $lite_chain} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
lappend core_inputs [get_ports scan_en]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER PORTS
set lite [at_mean_arrival lite_clk]
set register_inputs [get_ports {s_axil_* lite_rst_n} -filter "direction == input"]
set register_outputs [get_ports {s_axil_* irq} -filter "direction == output"]
lappend register_inputs [get_ports "scan_in\[$lite_chain\]"]
lappend register_outputs [get_ports "scan_out\[$lite_chain\]"]
set_input_delay {*}$lite -max 3000 $register_inputs
set_input_delay {*}$lite -min 0 $register_inputs
set_output_delay {*}$lite -max 3000 $register_outputs
set_output_delay {*}$lite -min 0 $register_outputs
