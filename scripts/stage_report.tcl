source flow/lib/common.tcl
source [file dirname [info script]]/backend_timing.tcl
set_thread_count $::env(BACKEND_THREADS)
set stage $::env(STAGE)
set mode $::env(MODE)
set parasitics $::env(PARASITICS)
set corners [list $::env(CORNER)]
set prefix $build_dir/reports/$stage

read_db $build_dir/$stage.odb
read_corner_libraries
set_wire_parasitics
if {$parasitics eq "global_route"} {
    read_guides $build_dir/$stage.guide
}
read_mode_constraints $mode $parasitics $build_dir/$stage.spef
write_timing_summary $prefix $mode

# CLOCKS
# Arrival of the rising edge at every register and macro clock pin, midway between
# early and late as the port budgets take it, and the slowest transition there.
# Port registers are those on a timed path from a data input or to an output.
if {$mode ne "func"} {
    exit
}
set time_ps [expr {[sta::unit_scale time] * 1e12}]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk hclk core_rst_n hresetn test_mode scan_en}} {
        lappend inputs $port
    }
}
# Each search frees the paths of the one before, so every list is read before the next.
set port_registers [dict create]
foreach {from to end} [list $inputs {} endpoint {} [all_outputs] startpoint] {
    set options [expr {[llength $from] ? [list -from $from] : [list -to $to]}]
    foreach path [find_timing_paths {*}$options -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path $end]
        if {![get_property $pin is_port] && ![string match *sync_stage* [get_full_name $pin]]} {
            dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}

set macros [get_cells -filter {ref_name =~ fakeregfile_*} *]
set clock_pins [concat [all_registers -clock_pins] [get_pins -of_objects $macros -filter {name == rclk || name == wclk}]]
set arrival [dict create]
foreach pin $clock_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set kind [expr {[string match fakeregfile_* [get_property $cell ref_name]] ? "macros" : "registers"}]
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 * $time_ps}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * $time_ps}]
    dict lappend arrival "[get_name [lindex $clocks 0]] $kind" [list $time [get_full_name $cell] $slew]
}

set stream [open ${prefix}_clocks_$::env(CORNER).txt w]
puts $stream [format "%-9s %-10s %6s %8s %8s %8s %8s %8s" clock sinks count min_ps mean_ps max_ps port_ps slew_ps]
dict for {key items} $arrival {
    set times [lmap item $items {lindex $item 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port 0.0
    foreach item $items {
        if {[dict exists $port_registers [lindex $item 1]]} {
            set port [expr {max($port, abs([lindex $item 0] - $mean))}]
        }
    }
    puts $stream [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] $port \
        [tcl::mathfunc::max {*}[lmap item $items {lindex $item 2}]]]
}
close $stream
