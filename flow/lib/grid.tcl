proc add_straps {grid layer settings args} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
        -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
        -offset [dict get $settings offset] {*}$args
}

# The default via arrays break the cut spacing above M6.
proc add_connects {grid layers} {
    set cut_pitch {M6 {0.34 0.08} M8 0.114}
    for {set index 1} {$index < [llength $layers]} {incr index} {
        set lower [lindex $layers [expr {$index - 1}]]
        set upper [lindex $layers $index]
        if {[dict exists $cut_pitch $lower]} {
            add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [dict get $cut_pitch $lower]
        } else {
            add_pdn_connect -grid $grid -layers [list $lower $upper]
        }
    }
}

# NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict for {layer settings} $core_straps {
    add_straps core $layer $settings
}
add_pdn_connect -grid core -layers {M1 M2}
add_connects core [concat M2 [dict keys $core_straps]]

# MACROS
# Each macro has a grid of its own over its body, from its M4 supply stripes up to the
# core grid's lowest layer above it.
dict for {master straps} $macro_straps {
    define_pdn_grid -name $master -macro -cells $master -orient {R0 MY} \
        -halo [lrepeat 4 $macro_halo] -grid_over_boundary
    dict for {layer settings} $straps {
        add_straps $master $layer $settings -starts_with POWER
    }
    set layers [concat M4 [dict keys $straps]]
    foreach layer [dict keys $core_straps] {
        if {[string range $layer 1 end] > [string range [lindex $layers end] 1 end]} {
            lappend layers $layer
            break
        }
    }
    add_connects $master $layers
}

pdngen
