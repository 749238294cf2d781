# Paths from the BIST select registers in the bist mode, at one corner a session, on the
# extraction of a stage. Environment: SELECT_STAGE, SELECT_CORNER.
source flow/lib/common.tcl
source [file dirname [info script]]/backend_timing.tcl
set_thread_count $::env(BACKEND_THREADS)
set stage $::env(SELECT_STAGE)
set corner $::env(SELECT_CORNER)
set corners [list $corner]

read_db $build_dir/$stage.odb
read_corner_libraries
set_wire_parasitics
read_mode_constraints bist extracted $build_dir/$stage.spef
set ps [expr {[sta::unit_scale time] * 1e12}]

# SELECT REGISTERS
set registers [get_cells g_client*.bist_select*]
if {[llength $registers] != 8} {
    error "select_timing: [llength $registers] BIST select registers, not 8"
}
set held [lsort -unique [lmap pin [get_pins g_client*.bist_select*/QN] {sta::pin_sim_logic_value $pin}]]
if {$held ne "X"} {
    error "select_timing: the bist mode holds the select at $held"
}

# PATHS BY CHECK
set from [get_pins g_client*.bist_select*/CLK]
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $from -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {[llength $paths] == 0} {
        error "select_timing: no $check path from the select registers"
    }
    set worst [lindex $paths 0]
    set failing 0
    foreach path $paths {
        if {[get_property $path slack] < 0} {
            incr failing
        }
    }
    puts [format "select_timing: %s %s %s, %d endpoints, worst %+.1f ps at %s, %d below zero" \
        $stage $corner $check [llength $paths] [expr {[get_property $worst slack] * $ps}] \
        [get_full_name [get_property $worst endpoint]] $failing]
}
report_checks -from $from -path_delay max -fields {slew cap fanout} -digits 1
report_checks -from $from -path_delay min -fields {slew cap fanout} -digits 1
