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

# LIBERTY
# write_timing_model adds the clock port's driving cell to every arc, so the model is
# written from the func constraints with set_driving_cell taken out.
if {$view eq "timing"} {
    set sdc_dir $::env(VIEWS_SDC_DIR)
    read_mode_constraints func $parasitics $spef
    set library ${top_module}_$::env(CORNER)
    write_timing_model -library_name $library -cell_name $top_module $views_dir/$library.lib
    if {$parasitics eq "placement"} {
        mark_estimate $views_dir/$library.lib "/* " " */"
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
