set odb_file $::env(CHECK_ODB)
set lib_dir $::env(CHECK_LIB_DIR)
set corner $::env(CHECK_CORNER)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set port_spread_ps 30.0
set_thread_count 2
suppress_message STA 1212

proc give_up {reason} {
    puts "clocks FAIL: $reason"
    exit 1
}

# INPUTS
foreach path [list $odb_file $spef_file constraints/func.sdc] {
    if {$path ne "" && ![file exists $path]} {
        give_up "$path is missing"
    }
}
set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${corner}_nldm_*.lib]]
if {[llength $libraries] != 15} {
    give_up "found [llength $libraries] $corner cell libraries in $lib_dir, expected 15"
}

read_db $odb_file
foreach library $libraries {
    read_liberty $library
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
set block [ord::get_db_block]

# UTILIZATION
# Standard cells, taps and macros over the core, with fill and decap left out
set dbu [$block getDbUnitsPerMicron]
set area [dict create CORE 0.0 CORE_WELLTAP 0.0 BLOCK 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
        set type CORE
    }
    if {[dict exists $area $type]} {
        dict set area $type [expr {[dict get $area $type] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [tcl::mathop::+ {*}[dict values $area]]
puts [format "utilization %.1f%%: cells %.0f um2, taps %.0f um2, macros %.0f um2 in %.0f um2 of core" \
    [expr {100 * $used / $core_um2}] [dict get $area CORE] [dict get $area CORE_WELLTAP] [dict get $area BLOCK] $core_um2]

# CLOCK TREE
# A port that still drives register or macro clock pins itself has no tree behind it.
set sinks [all_registers -clock_pins]
foreach port {core_clk hclk} {
    set net [[$block findBTerm $port] getNet]
    set direct [get_pins -quiet -of_objects [get_nets [$net getName]] -filter {is_register_clock == 1}]
    if {[llength $direct]} {
        give_up "no clock tree: $port drives [llength $direct] register and macro clock pins from its port"
    }
}
set clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef_file ne ""} {
    read_spef $spef_file
    set source "SPEF $spef_file"
} elseif {$routed} {
    # The extraction is held in the database, and the timer sees it only through a SPEF.
    set spef_file $::env(CHECK_OUT)/[file rootname [file tail $odb_file]].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    set source "parasitics extracted from the routed wires"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimate of the parasitics, no routed wires"
}
puts "database $odb_file, $corner, func, propagated clocks, $source"

# ARRIVALS
# Each clock pin's arrival of the rising edge, midway between early and late as the port
# budgets take it
set time_unit_ps [expr {[sta::unit_scale time] * 1e12}]
set macros [get_cells -filter {ref_name =~ fakeregfile_*} *]
set macro_pins [get_pins -of_objects $macros -filter {name == rclk || name == wclk}]
set arrival [dict create]
foreach pin [concat $sinks $macro_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        give_up "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set kind [expr {[string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]] ? "macros" : "registers"}]
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 * $time_unit_ps}]
    dict set arrival $clock $kind [get_full_name $pin] $time
}

proc summary {times} {
    set values [dict values $times]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}

puts [format "%-9s %-10s %6s %8s %8s %8s %8s" clock sinks count min_ps mean_ps max_ps skew_ps]
foreach clock {core_clk hclk} {
    foreach kind {registers macros} {
        if {[dict exists $arrival $clock $kind]} {
            puts [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind {*}[summary [dict get $arrival $clock $kind]]]
        }
    }
}

# PORT REGISTERS
# Registers on a timed path from a data input or to an output. Synchronizer stages take
# their inputs asynchronously and are left out.
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk hclk core_rst_n hresetn test_mode scan_en}} {
        lappend inputs $port
    }
}
set port_pins [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
        dict set port_pins [get_full_name [get_cells -of_objects $end]] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
        dict set port_pins [get_full_name [get_cells -of_objects $start]] 1
    }
}

set failed {}
foreach clock {core_clk hclk} {
    lassign [summary [dict get $arrival $clock registers]] count low mean high skew
    set spread {}
    dict for {pin time} [dict get $arrival $clock registers] {
        set register [file dirname $pin]
        if {[dict exists $port_pins $register] && ![string match *sync_stage* $register]} {
            lappend spread [list [expr {abs($time - $mean)}] $pin $time]
        }
    }
    if {![llength $spread]} {
        give_up "no port register found on $clock"
    }
    lassign [lindex [lsort -real -decreasing -index 0 $spread] 0] widest pin time
    set over 0
    foreach item $spread {
        if {[lindex $item 0] > $port_spread_ps} {
            incr over
        }
    }
    set verdict [expr {$widest <= $port_spread_ps ? "PASS" : "FAIL"}]
    puts [format "port registers %s %s: %d registers, widest %.1f ps from the mean of %.1f ps at %s (%.1f ps), %d over %.0f ps" \
        $clock $verdict [llength $spread] $widest $mean $pin $time $over $port_spread_ps]
    if {$verdict eq "FAIL"} {
        lappend failed $clock
    }
}

# VERDICT
if {[llength $failed]} {
    puts "clocks FAIL: port registers of [join $failed { and }] spread beyond $port_spread_ps ps of the mean at $corner"
    exit 1
}
puts "clocks PASS: port registers of core_clk and hclk within $port_spread_ps ps of the mean at $corner"
exit 0
