yosys -import

set design $::env(DESIGN)
set out $::env(BUILD_DIR)
source flow/platform.tcl
source flow/settings/$design.tcl

# LIBRARIES
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${flop_vt}VT_SS_nldm_220123.lib
set logic_libs [cell_libs SS $synth_vts]
foreach lib $logic_libs {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $macro_lib

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}

# ELABORATION
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [lsort [glob rtl/*.sv]]
}
set blackboxed {}
foreach module $synth_blackboxes {
  lappend blackboxed --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$blackboxed {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc
dict for {module count} $synth_instances {
  select -assert-count $count t:$module
}
chformal -remove
delete t:\$print

# Flops are named after the register they hold, so later stages and equivalence find them.
yosys rename -wire
opt -purge

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# LOGIC
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$flop_vt"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_period_ps -constr $constraints \
  {*}$liberty_args {*}$dont_use
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$flop_vt A Y

# The netlist readers of the later stages take no parameters on a hardened block's instances.
foreach module $synth_blackboxes {
  foreach parameter [expr {[info exists blackbox_parameters] ? $blackbox_parameters : {}}] {
    setparam -unset $parameter t:$module
  }
}

# REPORTS
tee -o $out/synth_check.rpt check -assert -mapped
tee -o $out/synth_cells.rpt stat {*}$liberty_args -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
