source flow/lib/common.tcl
source $::env(DESIGN_DIR)/clock.tcl
source [file dirname [info script]]/backend_timing.tcl
set_thread_count $::env(BACKEND_THREADS)
set mode $::env(MODE)
set input $::env(INPUT)
set output $::env(OUTPUT)
set parasitics $::env(PARASITICS)
set prefix $build_dir/reports/$output

read_db $build_dir/$input.odb
read_corner_libraries
apply_dont_use
set_wire_parasitics
if {$parasitics eq "global_route"} {
    read_guides $build_dir/$input.guide
}
read_mode_constraints $mode $parasitics ""
if {$mode in $setup_modes} {
    tighten_macro_paths $macro_path_uncertainty_ps
}
report_worst_slack -max
report_worst_slack -min

# ELECTRICAL REPAIR
if {$mode eq [lindex $repair_modes 0]} {
    repair_electrical
}

# TIMING REPAIR
set time_unit [sta::unit_scale time]
if {$mode in $setup_modes} {
    repair_timing -setup -setup_margin [expr {$setup_margin_ps * 1e-12 / $time_unit}] -repair_tns 100
}
repair_timing -hold -hold_margin [expr {$hold_margin_ps * 1e-12 / $time_unit}]

# LEGALIZATION
# Legalizing the hold buffers moves cells, so setup is repaired once more on the legal
# placement.
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
if {$mode in $setup_modes} {
    read_parasitics $parasitics ""
    repair_timing -setup -setup_margin [expr {$setup_margin_ps * 1e-12 / $time_unit}] -repair_tns 100
    detailed_placement
}
check_placement -verbose
global_connect

# REPORTS
read_parasitics $parasitics ""
report_worst_slack -max
report_worst_slack -min
write_timing_summary $prefix $mode
report_design_area
write_db $build_dir/$output.odb
