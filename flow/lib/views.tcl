source [file dirname [info script]]/common.tcl
source scripts/backend_timing.tcl
set_thread_count $::env(BACKEND_THREADS)
set source $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
set parasitics $::env(VIEWS_PARASITICS)
set view $::env(VIEW)
set spef $build_dir/$source.spef

# Views timed on placement estimates have the names of the sign-off views, so each one
# says what it is in its first line.
proc mark_estimate {path opening closing} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    set stream [open $path w]
    puts $stream "${opening}Timed on placement estimates, not for sign-off${closing}"
    puts -nonewline $stream $text
    close $stream
}

read_db $build_dir/$source.odb

# PHYSICAL VIEWS
if {$view eq "physical"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views_dir/$top_module.v
    exit
}

# PARASITICS
switch $parasitics {
    extracted {
        if {![file exists $spef]} {
            error "views: $spef is missing, and the timing views need the extracted parasitics of the routed database"
        }
    }
    placement {
        puts "views: timing on placement estimates, not for sign-off"
    }
    default {
        error "views: unknown parasitics $parasitics"
    }
}

# ONE CORNER A SESSION
# With several corners loaded the fast view takes the slow corner's clock-to-output.
set corners [list $::env(CORNER)]
read_corner_libraries
set_wire_parasitics

# EARLY LIBERTY
# write_timing_model gives every clock-to-output arc the latest arrival at the output, and
# a parent that times its hold with it takes the block's outputs later than they come. The
# early view is a copy whose clock-to-output delays are moved by the difference between
# the earliest and the latest arrival at each output after its clock's edge, rise and fall
# apart, taken from the same session without derates, as the model is written. The
# parent reads it with read_liberty -min and the written view with -max. The checks at
# the inputs and the clock tree arcs are copied as they stand.
proc arrival_after_edge {clock port transition delay} {
    set path [lindex [find_timing_paths -from [get_clocks $clock] -${transition}_to [get_ports $port] \
        -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        return ""
    }
    # The clocks rise at time zero, so the arrival at the output counts from the edge,
    # clock insertion included, as in the model's arcs.
    set points [get_property $path points]
    return [get_property [lindex $points end] arrival]
}

proc shift_values {line shift} {
    if {![regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail]} {
        error "views: no table values in '$line'"
    }
    set moved [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
    return "$head[join $moved ,]$tail"
}

proc write_early_model {late_path early_path early_name} {
    unset_timing_derate
    set stream [open $late_path r]
    set lines [split [read $stream] "\n"]
    close $stream

    # Outputs and their clocks as the written model relates them
    set pin ""
    set arcs {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            set clock $related
        } elseif {[regexp {^\s*timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $line]} {
            lappend arcs [list $pin $clock]
        }
    }
    if {[llength $arcs] == 0} {
        error "views: $late_path has no clock-to-output arc"
    }
    set shifts [dict create]
    set largest 0.0
    set largest_at ""
    foreach arc $arcs {
        lassign $arc pin clock
        foreach transition {rise fall} {
            set late [arrival_after_edge $clock $pin $transition max]
            set early [arrival_after_edge $clock $pin $transition min]
            if {$late eq "" || $early eq ""} {
                error "views: no $transition path from $clock to $pin for the early view"
            }
            set shift [expr {($early - $late) * [sta::unit_scale time] / 1e-12}]
            if {$shift > 0.0} {
                error "views: the earliest $transition at $pin comes after the latest"
            }
            dict set shifts $pin $clock $transition $shift
            if {$shift < $largest} {
                set largest $shift
                set largest_at "$pin $transition"
            }
        }
    }

    # The copy, with the table of each cell_rise and cell_fall of those arcs moved
    set out {}
    set pin ""
    set clock ""
    set edge_arc 0
    set moving ""
    set moved 0
    foreach line $lines {
        if {[regexp {^library\s*\(} $line]} {
            set line "library ($early_name) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set edge_arc 0
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set edge_arc 0
            set clock ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            set clock $related
        } elseif {[regexp {^\s*timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $line]} {
            set edge_arc 1
        } elseif {$edge_arc && [regexp {^\s*cell_(rise|fall)\(} $line -> transition]} {
            set moving $transition
        } elseif {$moving ne "" && [regexp {^\s*values\(} $line]} {
            set line [shift_values $line [dict get $shifts $pin $clock $moving]]
            set moving ""
            incr moved
        }
        lappend out $line
    }
    if {$moved != 2 * [llength $arcs]} {
        error "views: moved $moved clock-to-output tables of [expr {2 * [llength $arcs]}]"
    }
    set stream [open $early_path w]
    puts -nonewline $stream [join $out "\n"]
    close $stream
    puts [format "views: early view of %d outputs, earliest at most %.1f ps before the latest (%s)" \
        [llength $arcs] [expr {-$largest}] $largest_at]
}

# LIBERTY
# write_timing_model adds the clock port's driving cell to every arc, so the model is
# written from the func constraints with set_driving_cell taken out.
if {$view eq "timing"} {
    set sdc_dir $::env(VIEWS_SDC_DIR)
    read_mode_constraints func $parasitics $spef
    set library ${top_module}_$::env(CORNER)
    write_timing_model -library_name $library -cell_name $top_module $views_dir/$library.lib
    write_early_model $views_dir/$library.lib $views_dir/${library}_early.lib ${library}_early
    if {$parasitics eq "placement"} {
        mark_estimate $views_dir/$library.lib "/* " " */"
        mark_estimate $views_dir/${library}_early.lib "/* " " */"
    }
    exit
}

# CONSTRAINTS OF A MODE
# Written as the session resolved them, so the port budgets carry the measured reference
# registers and no Tcl of the flow or of the sign-off command is needed to read them.
set mode $::env(MODE)
read_mode_constraints $mode $parasitics $spef
write_sdc -no_timestamp $views_dir/${top_module}_$mode.sdc
if {$parasitics eq "placement"} {
    mark_estimate $views_dir/${top_module}_$mode.sdc "# " ""
    if {$mode eq "func"} {
        estimate_parasitics -placement -spef_file $views_dir/$top_module.spef
        mark_estimate $views_dir/$top_module.spef "// " ""
    }
}
