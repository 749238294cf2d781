source [file dirname [info script]]/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set prefix $build_dir/reports/${stage}_${mode}_$corner

read_stage $stage $corner
read_sdc $sdc_dir/$mode.sdc
set_wire_parasitics
estimate_parasitics -placement

# SUMMARY
set stream [open $prefix.txt w]
foreach {check delay} {setup max hold min} {
    if {$check eq "setup" && $corner ne $slow_corner} {
        continue
    }
    puts $stream "${check}_wns [sta::format_time [sta::worst_slack_cmd $delay] 2]"
    puts $stream "${check}_tns [sta::format_time [sta::total_negative_slack_cmd $delay] 1]"
    puts $stream "${check}_violations [sta::endpoint_violation_count $delay]"
}
puts $stream "max_slew_violations [sta::max_slew_violation_count]"
puts $stream "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $stream

# PATHS
# One path per endpoint, so that the list shows distinct paths for the RTL to fix.
if {$corner eq $slow_corner} {
    report_checks -path_delay max -group_path_count $report_setup_paths -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format json > ${prefix}_setup.json
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
        > ${prefix}_setup.rpt

    # Paths into and out of every macro, held to their own margin
    set macros [get_cells -filter {ref_name =~ fakeregfile*} *]
    report_checks -path_delay max -to $macros -group_path_count 5000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format json > ${prefix}_macro_in.json
    report_checks -path_delay max -through [get_pins -of_objects $macros -filter {direction == output}] \
        -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint -format json \
        > ${prefix}_macro_out.json
}
report_checks -path_delay min -group_path_count $report_hold_paths -endpoint_path_count 1 \
    -format json > ${prefix}_hold.json
report_check_types -max_slew -max_capacitance -violators > ${prefix}_electrical.rpt
