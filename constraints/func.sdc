source /opt/signoff/sdc.tcl

# CLOCKS
# lite_clk is the synchronous divide-by-two of clk with rising edges aligned, so both are created on
# their ports and every transfer between them is timed as a single-cycle path.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name lite_clk -period 2352 -waveform {0 1176} [get_ports lite_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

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

# INPUT HOLD
# The flow's last hold repair may count input ports' hold against a minimum delay earlier than the budget
# (::input_hold_extra, ps), since it picks the budgets' reference register on its own extraction and
# sign-off on another. Sign-off and every other reader leave it unset, and the minimum is 0.
set input_min [expr {[info exists ::input_hold_extra] ? -$::input_hold_extra : 0}]

# PATCH STREAM
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 470 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$core -min $input_min [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_output_delay {*}$core -max 470 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# L2 WRITE MASTER
set l2_inputs [get_ports m_axi_* -filter "direction == input"]
set l2_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core -max 590 $l2_inputs
set_input_delay {*}$core -min $input_min $l2_inputs
set_output_delay {*}$core -max 650 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# CORE RESET
set_input_delay {*}$core -max 250 [get_ports rst_n]
set_input_delay {*}$core -min $input_min [get_ports rst_n]

# REGISTERS
set lite [at_mean_arrival lite_clk]
set register_inputs [get_ports {s_axil_*} -filter "direction == input"]
set register_outputs [get_ports {s_axil_* irq} -filter "direction == output"]
set_input_delay {*}$lite -max 1060 $register_inputs
set_input_delay {*}$lite -min $input_min $register_inputs
set_output_delay {*}$lite -max 1060 $register_outputs
set_output_delay {*}$lite -min 0 $register_outputs
set_input_delay {*}$lite -max 500 [get_ports lite_rst_n]
set_input_delay {*}$lite -min $input_min [get_ports lite_rst_n]

# SCAN
# The last chain holds the lite_clk flops, and the other chains the clk flops.
set lite_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < $lite_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 352.8 $core_scan_in
set_input_delay {*}$core -min $input_min $core_scan_in
set_output_delay {*}$core -max 352.8 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$lite -max 705.6 [get_ports "scan_in\[$lite_chain\]"]
set_input_delay {*}$lite -min $input_min [get_ports "scan_in\[$lite_chain\]"]
set_output_delay {*}$lite -max 705.6 [get_ports "scan_out\[$lite_chain\]"]
set_output_delay {*}$lite -min 0 [get_ports "scan_out\[$lite_chain\]"]
