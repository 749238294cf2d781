source $::env(DESIGN_DIR)/setup.tcl
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set step $::env(READ_STEP)

# PORTS COMPARED
# Port, clock and the load on an output in fF, the same in the parent and flat sessions
set compared {
    client_data[0]  core_clk -
    client_valid[7] core_clk -
    odu_enable      core_clk -
    client_ready[0] core_clk 3
    odu_data[0]     core_clk 8
    odu_data[127]   core_clk 8
    ahb_addr[2]     hclk     -
    ahb_wdata[15]   hclk     -
    ahb_rdata[0]    hclk     5
    ahb_readyout    hclk     5
}

proc fail {message} {
    puts "read views: $message"
    exit 1
}

# Times of a port against the rising edge at the clock port, as a Liberty arc gives them.
# An input gets its setup and hold, counted from its own arrival, so the input delay of
# the session drops out. An output gets the latest and earliest arrival after the edge.
# Each row also tells whether the path passes a macro.
proc port_times {port clock} {
    set period [get_property [get_clocks $clock] period]
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
        set kinds {setup max hold min}
        set ends [list -from [get_ports $port] -to [get_clocks $clock]]
    } else {
        set kinds {{clock to output max} max {clock to output min} min}
        set ends [list -from [get_clocks $clock] -to [get_ports $port]]
    }
    set rows {}
    foreach {kind delay} $kinds {
        set path [lindex [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
            fail "no $delay path for $port on $clock"
        }
        set points [get_property $path points]
        set start [get_property [lindex $points 0] arrival]
        set end [get_property [lindex $points end] arrival]
        set slack [get_property $path slack]
        switch $kind {
            setup { set value [expr {$period - $slack - $start}] }
            hold { set value [expr {$start - $slack}] }
            default { set value $end }
        }
        set macro no
        foreach point $points {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne "" && [string match fakeregfile_* [get_property $cell ref_name]]} {
                set macro yes
            }
        }
        lappend rows [list $port $clock $kind [format %.1f $value] $macro]
    }
    return $rows
}

proc write_rows {path rows} {
    set stream [open $path w]
    foreach row $rows {
        puts $stream [join $row "\t"]
    }
    close $stream
}

proc read_rows {path} {
    set stream [open $path r]
    set rows {}
    foreach line [split [string trim [read $stream]] "\n"] {
        lappend rows [split $line "\t"]
    }
    close $stream
    return $rows
}

# ABSTRACT
# The abstract is read over the kit's technology LEF alone, as a parent reads it. The
# parent netlist is written from the port list of the hand-off netlist.
if {$step eq "abstract"} {
    set lef $::env(VIEWS_LEF)
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    if {[catch {read_lef $lef} message]} {
        fail "$lef does not read: $message"
    }
    set master ""
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findMaster $top_module]
        if {$found ne "NULL"} {
            set master $found
        }
    }
    if {$master eq ""} {
        fail "$lef has no macro $top_module"
    }

    set stream [open $check_dir/abstract.txt w]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts $stream [format "macro %s class %s size %.3f x %.3f um" $top_module [$master getType] \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

    set directions [dict create]
    set supply_shapes [dict create]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict incr supply_shapes "$name [[$box getTechLayer] getName]"
                }
            }
            continue
        }
        dict incr directions [$mterm getIoType]
    }
    dict for {direction count} $directions {
        puts $stream "signal pins $direction $count"
    }
    dict for {pin count} $supply_shapes {
        puts $stream "supply pin $pin shapes $count"
    }
    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $obstructed} {
            lappend obstructed $layer
        }
    }
    puts $stream "obstructed [lsort -dictionary $obstructed]"
    close $stream

    foreach supply {VDD VSS} {
        if {![dict exists $supply_shapes "$supply $grid_pin_layer"]} {
            fail "$lef has no $supply pin on $grid_pin_layer"
        }
    }

    # Port list of the netlist, bit by bit against the abstract's signal pins
    set stream [open $views_dir/$top_module.v r]
    set declarations {}
    set bits 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction range high low name]} {
            lappend declarations [list $direction [string trim $range] $name]
            incr bits [expr {$range eq "" ? 1 : abs($high - $low) + 1}]
        }
    }
    close $stream
    set pins [tcl::mathop::+ {*}[dict values $directions]]
    if {$bits != $pins} {
        fail "$top_module.v has $bits port bits and the abstract $pins signal pins"
    }

    set stream [open $check_dir/parent.v w]
    puts $stream "module parent ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction range name
        puts $stream "  $direction [expr {$range eq {} ? {} : "$range "}]$name;"
    }
    set connections [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 2] [lindex $declaration 2]}]
    puts $stream "  $top_module u_$top_module ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream

    set stream [open $check_dir/abstract.txt r]
    puts [read $stream]
    close $stream
    exit
}

set corner $::env(CORNER)

# LIBERTY MODEL IN A PARENT
# The parent's clocks are propagated. With ideal clocks the timer would take the block's
# clock tree delay out of its arcs. The written view serves the late paths and the early
# view the early ones, so the earliest clock-to-output comes from the early view.
if {$step eq "liberty"} {
    set library $views_dir/${top_module}_$corner.lib
    set early $views_dir/${top_module}_${corner}_early.lib
    if {[catch {read_liberty -max $library} message]} {
        fail "$library does not read: $message"
    }
    if {[catch {read_liberty -min $early} message]} {
        fail "$early does not read: $message"
    }
    read_verilog $check_dir/parent.v
    link_design parent

    create_clock -name core_clk -period 889 [get_ports core_clk]
    create_clock -name hclk -period 2000 [get_ports hclk]
    set_clock_groups -asynchronous -group core_clk -group hclk
    set_propagated_clock [all_clocks]

    set rows {}
    foreach {port clock load} $compared {
        if {[get_property [get_ports $port] direction] eq "input"} {
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
            set_load $load [get_ports $port]
        }
        lappend rows {*}[port_times $port $clock]
    }
    write_rows $check_dir/liberty_$corner.txt $rows
    exit
}

# FLAT TIMING OF THE BLOCK
# Read as the Liberty views are written, then timed once as the model is made, without
# derates and uncertainty, and once with the constraints as they stand.
if {$step eq "flat"} {
    source flow/lib/common.tcl
    source scripts/backend_timing.tcl
    set_thread_count 1
    set sdc_dir $check_dir/constraints
    set corners [list $corner]
    set spef $views_dir/$top_module.spef
    if {![file exists $spef]} {
        fail "$spef is missing"
    }

    read_db $build_dir/$::env(VIEWS_SOURCE).odb
    read_corner_libraries
    set_wire_parasitics
    read_mode_constraints func extracted $spef

    foreach {port clock load} $compared {
        if {$load ne "-"} {
            set_load $load [get_ports $port]
        }
    }
    set with_ocv {}
    foreach {port clock load} $compared {
        lappend with_ocv {*}[port_times $port $clock]
    }
    unset_timing_derate
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set rows {}
    foreach {port clock load} $compared {
        lappend rows {*}[port_times $port $clock]
    }
    write_rows $check_dir/flat_$corner.txt $rows

    # TABLE
    # A view read as the parent reads it may be optimistic against the flat timing of the
    # same database and parasitics by at most 2 ps, a quarter of the 8 ps of hold
    # uncertainty that the constraints give each clock, for the interpolation in the
    # view's load tables.
    set optimism_limit_ps 2.0
    set optimistic {}
    set liberty [read_rows $check_dir/liberty_$corner.txt]
    set lines {}
    foreach model $liberty flat $rows full $with_ocv {
        lassign $flat port clock kind value macro
        if {[lrange $model 0 2] ne [list $port $clock $kind]} {
            fail "liberty_$corner.txt does not list $port $clock $kind"
        }
        set difference [format %.1f [expr {[lindex $model 3] - $value}]]
        # Optimistic: a later earliest output, an earlier latest output, a smaller setup or hold time
        set optimism [expr {$kind eq "clock to output min" ? $difference : -$difference}]
        if {$optimism > $optimism_limit_ps} {
            lappend optimistic "$port $kind [format %.1f $optimism] ps"
        }
        lappend lines [list $port $clock $kind [lindex $model 3] $value $difference [lindex $full 3] \
            [expr {$macro eq "yes" ? "estimate" : ""}]]
    }
    set heading {Port Clock Kind Liberty Flat Difference {Flat with OCV} Note}
    set widths {}
    foreach index {0 1 2 3 4 5 6 7} {
        set width [string length [lindex $heading $index]]
        foreach line $lines {
            set width [expr {max($width, [string length [lindex $line $index]])}]
        }
        lappend widths $width
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set stream [open $check_dir/table_$corner.rst w]
    puts $stream "$corner corner in ps, difference Liberty less flat, OCV as derates and uncertainty of func\n"
    puts $stream $rule
    puts $stream [join [lmap text $heading width $widths {format %-*s $width $text}] "  "]
    puts $stream $rule
    foreach line $lines {
        puts $stream [string trimright [join [lmap text $line width $widths {format %-*s $width $text}] "  "]]
    }
    puts $stream $rule
    close $stream
    if {[llength $optimistic] > 0} {
        fail "$corner views optimistic by more than $optimism_limit_ps ps: [join $optimistic {, }]"
    }
    exit
}

fail "unknown step $step"
