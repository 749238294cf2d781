source [file dirname [info script]]/common.tcl

read_stage 3_2_scan $slow_corner
read_sdc $sdc_dir/func.sdc
apply_dont_use
set_wire_parasitics
estimate_parasitics -placement
report_worst_slack -max
report_tns

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell [cell_name BUFx4 $primary_vt]

# ELECTRICAL REPAIR
# Repair passes over nets held constant by case analysis, so the test ports are released
# for this step to get buffer trees for shift, and the constraints are read again after.
foreach port $test_ports {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 20 -cap_margin 20
read_sdc $sdc_dir/func.sdc

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# LEGALIZATION
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Cells by threshold flavor; taps and end caps are not counted as cells
set counts [dict create L 0 R 0 SL 0]
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor
    dict incr counts $flavor
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set stream [open $build_dir/reports/3_place_cells.txt w]
puts $stream "cells $total"
puts $stream "cell_area_um2 [format %.1f $area]"
foreach flavor {L R SL} {
    puts $stream "cells_$flavor [dict get $counts $flavor] [format %.1f%% [expr {100.0 * [dict get $counts $flavor] / $total}]]"
}
close $stream
write_db $build_dir/3_place.odb
write_verilog $build_dir/3_place.v
