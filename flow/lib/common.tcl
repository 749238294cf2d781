source $::env(DESIGN_DIR)/setup.tcl
source [file dirname [info script]]/kit.tcl
set build_dir $::env(BUILD_DIR)
set sdc_dir $::env(SDC_DIR)
set_thread_count $threads

# The kit's Liberty has timing groups on output pins, reported once per cell
suppress_message STA 1212

proc read_libraries {corner} {
    global vts
    foreach lib [concat [liberty_files $corner $vts] [macro_liberty_files]] {
        read_liberty $lib
    }
}

proc read_stage {name corner} {
    global build_dir
    read_db $build_dir/$name.odb
    read_libraries $corner
}

proc apply_dont_use {} {
    global dont_use
    foreach pattern $dont_use {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# Wire parasitics for estimates before routing
proc set_wire_parasitics {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# Registers behind a clock gate whose enable or test enable the mode holds at 1. OpenSTA
# passes no clock edge through such a gate, so these registers are untimed in the flow's
# own sessions, while sign-off times them.
proc held_open_registers {} {
    set registers {}
    foreach gate [get_cells -quiet -filter {ref_name =~ ICG*} *] {
        set name [get_full_name $gate]
        if {[sta::pin_sim_logic_value [get_pins $name/ENA]] ne "1"
            && [sta::pin_sim_logic_value [get_pins $name/SE]] ne "1"} {
            continue
        }
        set clock_net [get_nets -of_objects [get_pins $name/GCLK]]
        foreach pin [get_pins -of_objects $clock_net -filter {direction == input}] {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return $registers
}
