yosys -import
source $::env(DESIGN_DIR)/setup.tcl
source [file dirname [info script]]/kit.tcl
set build_dir $::env(BUILD_DIR)

# LIBRARIES
# Every cell is known as a black box, so that check sees the ports of mapped cells.
set slow_libs [liberty_files SS $vts]
set seq_lib [lindex [liberty_files SS $primary_vt] end]
foreach lib [concat $slow_libs [macro_liberty_files]] {
    read_liberty -lib $lib
}

# ELABORATION
read_slang {*}$::env(RTL_FILES) --top $top_module
hierarchy -check -top $top_module

# Synchronizer stages keep their own names through flattening, so that the flow can
# leave them off the scan chains.
setattr -set keep 1 w:*sync_stage*

# GENERIC SYNTHESIS
synth -top $top_module -flatten -noabc
opt -purge

# Flops are named after the register they hold, so that equivalence matches them by name.
splitnets
yosys rename -wire {t:$_*DFF*}

# CELL MAPPING
set dont_use_args {}
foreach pattern [concat $dont_use $synth_dont_use] {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $build_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell [cell_name $synth_driver $primary_vt]"
puts $stream "set_load $synth_load_ff"
close $stream

set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
abc -D $synth_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

# CLEAN UP
setundef -zero
hilomap -singleton -hicell [cell_name TIEHIx1 $primary_vt] H -locell [cell_name TIELOx1 $primary_vt] L
opt_clean -purge
insbuf -buf [cell_name BUFx2 $primary_vt] A Y
check -assert

# REPORTS
set stat_args $liberty_args
foreach lib [macro_liberty_files] {
    lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/1_synth_stat.txt stat {*}$stat_args
tee -q -o $build_dir/reports/1_synth_stat.json stat -json {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
