source [file dirname [info script]]/common.tcl
set prefix $build_dir/reports/3_place_global_route

read_stage 3_place $slow_corner
read_sdc $sdc_dir/func.sdc
set_wire_parasitics

# GLOBAL ROUTE
# A trial route of the placed design, for congestion and for wire parasitics closer to
# those after routing than the placement estimate.
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $prefix.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# REPORTS
set stream [open $prefix.txt w]
puts $stream "setup_wns [sta::format_time [sta::worst_slack_cmd max] 2]"
puts $stream "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $stream "setup_violations [sta::endpoint_violation_count max]"
close $stream
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format json > $prefix.json
