yosys -import
source $::env(FLOW_DIR)/settings.tcl

set out $::env(OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
set liberty {}
foreach vt {L R SL} {
  foreach group {AO_${vt}VT INVBUF_${vt}VT OA_${vt}VT SIMPLE_${vt}VT SEQ_${vt}VT} {
    set group [subst $group]
    lappend liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_SS_nldm_2*.lib*]
  }
}
set macro_liberty $lib_dir/${macro_master}.lib
set seq_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flop_vt}VT_SS_nldm_2*.lib]

foreach file $liberty {
  read_liberty -lib $file
}
read_liberty -lib $macro_liberty

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}

# ELABORATION
set parameters {}
foreach parameter $synth_parameters {
  lappend parameters -G $parameter
}
read_slang --top $design_top {*}$parameters --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design_top
setattr -unset init

# GENERIC SYNTHESIS
synth -flatten -top $design_top -noabc -run :fine
synth -top $design_top -noabc -run fine:check
opt -purge

# Name every flop after the register it holds, so that equivalence can pair them.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
# DFFHQx4 and the other flops without a scan twin are excluded, so that every flop can later become an SDFH cell.
dfflibmap -liberty $seq_liberty {*}$dont_use
opt
setundef -zero

# LOGIC
set constraint_file $out/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clock_period -constr $constraint_file {*}$liberty_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flop_vt H -locell TIELOx1_ASAP7_75t_$flop_vt L
insbuf -buf BUFx2_ASAP7_75t_$flop_vt A Y

# REPORTS
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$liberty_args -liberty $macro_liberty
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
