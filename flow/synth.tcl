# ============================================================================
# synth.tcl: Yosys synthesis of berwick_pac to ASAP7 cells
# ============================================================================

yosys -import
source [file join [file dirname [info script]] common.tcl]

set netlist  $build_dir/1_synth.v
set reports  $build_dir/reports
file mkdir $reports

# Kit and macros as black boxes
set cell_libs [liberty_files $synth_corner 0]
foreach file [concat $cell_libs [macro_liberty]] {
  read_liberty -lib $file
}

# RTL
set sources [split [string trim $::env(FLOW_RTL)]]
read_slang -top $design --ignore-assertions {*}$sources
hierarchy -check -top $design

# Generic synthesis
synth -top $design -flatten -run :fine
opt_clean -purge
synth -top $design -run fine:check
chformal -remove

# Register names
splitnets
yosys rename -wire t:*DFF*

# Flip-flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set flop_lib [lindex $cell_libs 4]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic
setundef -zero
set lib_args {}
foreach file $cell_libs {
  lappend lib_args -liberty $file
}
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $platform/../../scripts/abc_speed.script -D $synth_period_ps -constr $constraints {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean

# Checks and reports
tee -o $reports/synth_check.txt check -assert -mapped
foreach file [macro_liberty] {
  lappend lib_args -liberty $file
}
tee -o $reports/synth_stat.txt stat {*}$lib_args
write_verilog -noexpr -nohex -nodec -noattr $netlist
