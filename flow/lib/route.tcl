source [file dirname [info script]]/common.tcl
source $::env(DESIGN_DIR)/clock.tcl
source scripts/backend_timing.tcl
set_thread_count $::env(BACKEND_THREADS)
set step $::env(ROUTE_STEP)
set prefix $build_dir/reports/5_route

if {$step eq "global"} {
    read_db $build_dir/4_cts.odb
    read_corner_libraries
    apply_dont_use
    set_wire_parasitics

    # The router takes the clock nets to their own layers only once it knows the clocks.
    set mode [lindex $repair_modes 0]
    read_mode_constraints $mode placement ""

    # GLOBAL ROUTE
    foreach {layer adjustment} $routing_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -congestion_report_file ${prefix}_congestion.rpt -congestion_iterations 100 -verbose

    # TIMING WITH ROUTED WIRES
    # The first mode is repaired here on the global routes, and the nets that the repair
    # touched are routed again before the database is written.
    estimate_parasitics -global_routing
    tighten_macro_paths $macro_path_uncertainty_ps
    report_worst_slack -max
    report_worst_slack -min
    set time_unit [sta::unit_scale time]
    global_route -start_incremental
    repair_electrical
    repair_timing -setup -setup_margin [expr {$setup_margin_ps * 1e-12 / $time_unit}] -repair_tns 100
    repair_timing -hold -hold_margin [expr {$hold_margin_ps * 1e-12 / $time_unit}]
    set_placement_padding -global -left $cell_padding -right $cell_padding
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental -congestion_report_file ${prefix}_congestion_repair.rpt

    # REPORTS
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    write_timing_summary $build_dir/reports/5_1_grt $mode
    write_db $build_dir/5_1_grt.odb

    # Detailed routing starts only when timing on the global routes, macro margin
    # included, is nearly met. Global routing itself stops on any overflow.
    set setup_floor_ps -25
    set hold_floor_ps -10
    set setup_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold_ps [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {$setup_ps < $setup_floor_ps || $hold_ps < $hold_floor_ps} {
        error [format "route: setup %.1f ps and hold %.1f ps on the global routes, below %d and %d ps" \
            $setup_ps $hold_ps $setup_floor_ps $hold_floor_ps]
    }
    exit
}

# PORT REGISTER CLOCKS
# One corner, the slow one that the port budgets are judged at, on the parasitics of the
# global routes; resized cells are legalized and their nets routed again.
if {$step eq "clock"} {
    read_db $build_dir/5_1_grt.odb
    if {![grt::have_routes]} {
        error "5_1_grt.odb holds no global routes"
    }
    read_libraries $slow_corner
    apply_dont_use
    set_wire_parasitics
    read_mode_constraints func global_route ""
    global_route -start_incremental
    size_port_register_clocks $port_register_target_ps $clock_size_ladders $clock_size_steps $clock_size_max_sinks \
        {estimate_parasitics -global_routing}
    set_placement_padding -global -left $cell_padding -right $cell_padding
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental -congestion_report_file ${prefix}_congestion_clock.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    write_db $build_dir/5_1_clock_sized.odb
    exit
}

# A register that now takes its clock earlier launches earlier too, so hold is repaired
# again on the new routes, in a session of its own as the resizes leave the estimator
# unable to repair (EST-0104), and with both corners as the global step repairs.
if {$step eq "clock_hold"} {
    read_db $build_dir/5_1_clock_sized.odb
    if {![grt::have_routes]} {
        error "5_1_clock_sized.odb holds no global routes"
    }
    read_corner_libraries
    apply_dont_use
    set_wire_parasitics
    read_mode_constraints func global_route ""
    report_worst_slack -max
    report_worst_slack -min
    global_route -start_incremental
    repair_timing -hold -hold_margin [expr {$hold_margin_ps * 1e-12 / [sta::unit_scale time]}]
    set_placement_padding -global -left $cell_padding -right $cell_padding
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental -congestion_report_file ${prefix}_congestion_clock_hold.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    write_db $build_dir/5_1_clock.odb
    exit
}

# DETAILED ROUTE
read_db $build_dir/5_1_clock.odb
if {![grt::have_routes]} {
    error "5_1_clock.odb holds no global routes"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
check_antennas -report_file ${prefix}_antennas.rpt
write_db $build_dir/5_route.odb

# PARASITICS
# Extracted after the database is written, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
