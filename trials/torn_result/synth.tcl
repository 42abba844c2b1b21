# Result unit synthesis

yosys -import

set rtl_dir $::env(RTL_DIR)
set work_dir $::env(WORK_DIR)
set scripts_dir $::env(FLOW_HOME)/scripts

# read the slow-corner libraries of the three flavours, LVT first
set liberty_args {}
foreach flavour {L R SL} {
  foreach liberty [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2\[0-2\]*.lib*]] {
    lappend liberty_args -liberty $liberty
  }
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  lappend dont_use_args -dont_use $pattern
}

# read the cells as black boxes, then the RTL
foreach {option liberty} $liberty_args {
  read_liberty -overwrite -setattr liberty_cell -lib $liberty
}
read_slang $rtl_dir/vtx_pkg.sv $rtl_dir/vtx_reset_sync.sv $rtl_dir/vtx_collector.sv $rtl_dir/result_unit.sv \
  --top vtx_result_unit
hierarchy -check -top vtx_result_unit
synth -flatten -top vtx_result_unit -noabc

# keep the register names on the flops
renames -wire
opt -purge

# map flops, then logic with the flow's speed script
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero
set constraints [open $work_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $scripts_dir/abc_speed.script -D 892.857 -constr $work_dir/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
check -assert -mapped
tee -o $work_dir/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -nohex -nodec $work_dir/vtx_result_unit_synth.v
