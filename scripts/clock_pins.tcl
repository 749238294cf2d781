source flow/lib/common.tcl
source [file dirname [info script]]/backend_timing.tcl
set_thread_count $::env(BACKEND_THREADS)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "clock_pins: $name is not set"
    }
    return $default
}

set stage [setting CLOCK_STAGE ""]
set mode [setting CLOCK_MODE func]
set corners [list [setting CLOCK_CORNER SS]]
set parasitics [setting CLOCK_PARASITICS extracted]
set count [setting CLOCK_COUNT 10]
set out [setting CLOCK_OUT ""]
set before_stage [setting CLOCK_BEFORE 5_1_grt]

# STAGE
foreach path [list $build_dir/$stage.odb $sdc_dir/$mode.sdc] {
    if {![file exists $path]} {
        error "clock_pins: $path is missing"
    }
}
# A missing SPEF stops the report, since read_parasitics would extract one and write it beside the
# stage's database.
set spef $build_dir/$stage.spef
if {$parasitics eq "extracted" && ![file exists $spef]} {
    error "clock_pins: $spef is missing"
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_corner_libraries
set_wire_parasitics
read_mode_constraints $mode $parasitics $spef
set ps [expr {[sta::unit_scale time] * 1e12}]

# MASTERS BEFORE THE CLOCK STEP
# The port register clock step resizes tree cells in place, which their names do not show,
# so each clock cell's master is compared with the one it had in an earlier stage.
set before_masters [dict create]
set before_places [dict create]
if {$before_stage ne "none"} {
    if {![file exists $build_dir/$before_stage.odb]} {
        error "clock_pins: $build_dir/$before_stage.odb is missing (CLOCK_BEFORE=none skips the comparison)"
    }
    set before_db [odb::dbDatabase_create]
    odb::read_db $before_db $build_dir/$before_stage.odb
    foreach inst [[[$before_db getChip] getBlock] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            dict set before_masters [$inst getName] $master
            dict set before_places [$inst getName] [$inst getLocation]
        }
    }
    odb::dbDatabase_destroy $before_db
}

# ARRIVALS
# A register's arrival is that of its active edge, midway between early and late, as the
# port budgets and sign-off's register skew take it. The measure comes from the helper that
# the SDC already sources, and leaves out macros and clock gates as sign-off does.
if {[info commands ::clock_arrival::latencies] eq ""} {
    error "clock_pins: the SDC did not load the clock arrival helper"
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict size $latencies] == 0} {
    error "clock_pins: no register clock pin is reached by a propagated clock"
}
set arrival [dict create]
set registers [dict create]
dict for {clock pins} $latencies {
    dict for {pin corner_times} $pins {
        set name [get_full_name $pin]
        dict set arrival $clock registers $name [expr {[lindex $corner_times 1] * 1e12}]
        dict set registers $name $pin
    }
}

proc midway_ps {pin edge} {
    global ps
    return [expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2 * $ps}]
}

foreach gate [get_cells -quiet -filter {ref_name =~ ICG*} *] {
    set pin [get_pins [get_full_name $gate]/CLK]
    foreach clock [get_property $pin clocks] {
        dict set arrival [get_name $clock] "clock gates" [get_full_name $pin] [midway_ps $pin rise]
    }
}
foreach macro [get_cells -quiet -filter {ref_name =~ fakeregfile_*} *] {
    foreach pin [get_pins -quiet -of_objects $macro -filter {is_clock == 1}] {
        foreach clock [get_property $pin clocks] {
            dict set arrival [get_name $clock] macros [get_full_name $pin] [midway_ps $pin rise]
        }
    }
}

# CLOCK PATHS
# What put each clock cell there, by the names that the tree builder and the flow's own steps
# give their cells
proc tag_of {inst} {
    global before_masters before_places before_stage
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set tag [expr {[string match *_region* $name] ? "clock gate copy by region" : "clock gate"}]
    } elseif {[string match clkbuf_hclk_root_* $name]} {
        set tag "hclk root chain"
    } elseif {[string match clkbuf_macro_* $name]} {
        set tag "macro clock buffer"
    } elseif {[string match clkslow_* $name]} {
        set tag "slow-leaf ECO buffer"
    } elseif {[string match clkleaf_* $name]} {
        set tag "split-leaf ECO buffer"
    } elseif {[string match clkport_* $name]} {
        set tag "port register leaf buffer"
    } elseif {[string match hold* $name]} {
        set tag "hold buffer"
    } elseif {[string match clkbuf_leaf_* $name]} {
        set tag "tree leaf"
    } elseif {[string match clkbuf_regs_* $name]} {
        set tag "tree register split"
    } elseif {[string match delaybuf_* $name]} {
        set tag "tree delay buffer"
    } elseif {[string match clkbuf_* $name] || [string match clkload* $name]} {
        set tag "tree"
    } else {
        set tag "repair buffer"
    }
    if {[dict exists $before_masters $name] && [dict get $before_masters $name] ne $master} {
        append tag ", [dict get $before_masters $name] in $before_stage"
    } elseif {[dict size $before_masters] && ![dict exists $before_masters $name]} {
        append tag ", added after $before_stage"
    }
    if {[dict exists $before_places $name] && [dict get $before_places $name] ne [$inst getLocation]} {
        append tag ", moved since $before_stage"
    }
    return $tag
}

proc input_of {inst} {
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    return [$inst findITerm $pin]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Routed length where the net has wires, else the half perimeter of its pins
proc net_length_um {net} {
    global dbu
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set box [$net getTermBBox]
        return [format "%.1f hp" [expr {([$box dx] + [$box dy]) / double($dbu)}]]
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set total 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    odb::delete_dbWireDecoder $decoder
    return [format %.1f [expr {$total / double($dbu)}]]
}

proc sinks_of {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# The branch above a register in one line: its root, gate and leaf driver, and the cells off
# the tree builder's own, grouped by what put them there
proc branch_of {cells} {
    set gate -
    set marks [dict create]
    foreach inst $cells {
        set tag [tag_of $inst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
        }
        if {!([string match tree* $tag] || [string match "clock gate*" $tag]) || [string match "*, *" $tag]} {
            dict lappend marks $tag [$inst getName]
        }
    }
    if {![llength $cells]} {
        error "clock_pins: a register clock pin is driven from its port with no tree"
    }
    if {[llength [[[input_of [lindex $cells end]] getNet] getBTerms]] == 0} {
        error "clock_pins: the clock path above [[lindex $cells 0] getName] ends on no port"
    }
    set off_tree {}
    dict for {tag names} $marks {
        lappend off_tree [expr {[llength $names] == 1 ? "$tag: $names" : "$tag: [llength $names] cells"}]
    }
    return [list [llength $cells] [[lindex $cells end] getName] $gate [[lindex $cells 0] getName] \
        [expr {[llength $off_tree] ? [join $off_tree "; "] : "-"}]]
}

set stream [open $out.tsv w]
puts $stream [join {clock kind pin arrival_ps cells root gate leaf_driver leaf_fanout off_tree} \t]
foreach clock [lsort [dict keys $arrival]] {
    dict for {kind pins} [dict get $arrival $clock] {
        dict for {name time} $pins {
            set iterm [sta::sta_to_db_pin [get_pins $name]]
            set cells [clock_path_cells [get_pins $name]]
            lassign [branch_of $cells] depth root gate leaf marks
            puts $stream [join [list $clock $kind $name [format %.1f $time] $depth $root $gate $leaf \
                [sinks_of [$iterm getNet]] $marks] \t]
        }
    }
}
close $stream

# Worst path into or out of a register, with the register at its other end
proc worst_path {delay direction cell} {
    global ps
    set paths [find_timing_paths -path_delay $delay -$direction $cell -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    set path [lindex $paths 0]
    set other [get_property $path [expr {$direction eq "to" ? "startpoint" : "endpoint"}]]
    return [format "%.1f ps %s %s" [expr {[get_property $path slack] * $ps}] \
        [expr {$direction eq "to" ? "from" : "to"}] [get_full_name $other]]
}

# Full path from the port: each wire, then the cell it reaches
proc write_path {stream name clock time} {
    global registers ps
    set pin [dict get $registers $name]
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    set edge_ps [expr {$edge eq "fall" ? [get_property [get_clocks $clock] period] / 2 * $ps : 0.0}]
    set iterm [sta::sta_to_db_pin $pin]
    set cells [lreverse [clock_path_cells $pin]]
    puts $stream [format "%s  %s  %.1f ps  %s edge  leaf fanout %d" $name $clock $time $edge \
        [sinks_of [$iterm getNet]]]
    set cell [get_cells -of_objects $pin]
    foreach {delay check} {max setup min hold} {
        puts $stream "    $check in [worst_path $delay to $cell], out [worst_path $delay from $cell]"
    }
    puts $stream [format "    %8s %8s %8s %12s %6s  %-44s %-20s %s" wire_ps net_um input_ps cell_ps fanout \
        cell master tag]
    set previous_ps 0.0
    foreach inst $cells {
        set input [sta_pin [input_of $inst]]
        set output [output_of $inst]
        set in_ps [expr {[midway_ps $input $edge] - $edge_ps}]
        set out_ps [expr {[midway_ps [sta_pin $output] $edge] - $edge_ps}]
        set net [[input_of $inst] getNet]
        puts $stream [format "    %8.1f %8s %8.1f %12.1f %6d  %-44s %-20s %s" [expr {$in_ps - $previous_ps}] \
            [net_length_um $net] $in_ps [expr {$out_ps - $in_ps}] [sinks_of [$output getNet]] [$inst getName] \
            [[$inst getMaster] getName] [tag_of $inst]]
        set previous_ps $out_ps
    }
    puts $stream [format "    %8.1f %8s %8.1f %12s %6s  %s" [expr {$time - $previous_ps}] \
        [net_length_um [$iterm getNet]] $time - - [get_property [get_cells -of_objects $pin] ref_name]]
    puts $stream ""
}

# SUMMARY
set stream [open $out.txt w]
puts $stream "clock pins of $stage in $mode at [lindex $corners 0] ($parasitics parasitics), masters against $before_stage"
puts $stream "arrivals of each pin's active edge, midway between early and late"
puts $stream [format "%-9s %-12s %6s %8s %8s %8s %9s" clock sinks count min_ps mean_ps max_ps spread_ps]
foreach clock [lsort [dict keys $arrival]] {
    set kinds [dict get $arrival $clock]
    foreach kind {registers "clock gates" macros} {
        if {![dict exists $kinds $kind]} {
            continue
        }
        set values [dict values [dict get $kinds $kind]]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $stream [format "%-9s %-12s %6d %8.1f %8.1f %8.1f %9.1f" $clock $kind [llength $values] $low \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
    }
}
puts $stream ""

# LATEST AND EARLIEST REGISTERS
foreach clock [lsort [dict keys $arrival]] {
    set kinds [dict get $arrival $clock]
    if {![dict exists $kinds registers]} {
        continue
    }
    set ranked [lsort -real -stride 2 -index 1 [dict get $kinds registers]]
    set shown [expr {min($count, [llength $ranked] / 2)}]
    puts $stream "$clock: the $shown latest register clock pins"
    puts $stream ""
    for {set index 0} {$index < $shown} {incr index} {
        set at [expr {[llength $ranked] - 2 * ($index + 1)}]
        write_path $stream [lindex $ranked $at] $clock [lindex $ranked [expr {$at + 1}]]
    }
    puts $stream "$clock: the $shown earliest register clock pins"
    puts $stream ""
    for {set index 0} {$index < $shown} {incr index} {
        write_path $stream [lindex $ranked [expr {2 * $index}]] $clock [lindex $ranked [expr {2 * $index + 1}]]
    }
}
close $stream
puts "clock_pins: $stage $mode [lindex $corners 0], [dict size $registers] register clock pins, written to $out.txt and $out.tsv"
