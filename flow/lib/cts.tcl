source [file dirname [info script]]/common.tcl
source $::env(DESIGN_DIR)/clock.tcl
source [file dirname [info script]]/../../scripts/backend_timing.tcl
set_thread_count $::env(BACKEND_THREADS)

read_stage 3_place $slow_corner
read_sdc $sdc_dir/func.sdc
apply_dont_use
set_wire_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS OFF THE TREE
foreach inst [macro_instances] {
    foreach pin $macro_clock_pin_names {
        [$inst findITerm $pin] disconnect
    }
}

# CLOCK GATES BY REGION
clone_clock_gates_by_region $clock_leaf_span_um
global_connect

# CLOCK TREE
# The stock non-default rule on the root nets stops timing repair later (ODB-0445).
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# MACRO CLOCK BUFFERS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc clock_input {inst} {
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    return [$inst findITerm $pin]
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach inst [macro_instances] {
    set name [$inst getName]
    set facing {}
    foreach pattern $macro_facing_pins {
        lappend facing {*}[get_pins $name/$pattern]
    }

    # The clock gate above the facing registers, through the buffers below it
    set gate NULL
    foreach clock_pin [get_fanin -to $facing -startpoints_only -flat -trace_arcs enabled] {
        set level [driver_of [[sta::sta_to_db_pin $clock_pin] getNet]]
        while {$level ne "NULL" && ![string match ICG* [[$level getMaster] getName]]} {
            set level [driver_of [[clock_input $level] getNet]]
        }
        if {$level ne "NULL"} {
            set gate $level
            break
        }
    }
    if {$gate eq "NULL"} {
        error "cts: no clock gate clocks the registers that face $name"
    }
    set feed [[clock_input $gate] getNet]

    set pin_box [[$inst findITerm [lindex $macro_clock_pin_names 0]] getBBox]
    set macro_box [$inst getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2
        ? [$macro_box xMin] - 3 * $dbu : [$macro_box xMax] + 2 * $dbu}]
    set buffer_name "clkbuf_macro_[string map {\\ {} [ _ ] _ . _} $name]"
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    $buffer setLocation $x [expr {[$pin_box yMin] - $dbu}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $macro_clock_pin_names {
        [$inst findITerm $pin] connect $net
    }
    puts "macro clock: $name from [$feed getName], the clock of [$gate getName]"
}
global_connect

# PORT REGISTERS
estimate_parasitics -placement
balance_port_registers $port_register_balance_ps $port_register_buffer
global_connect

# LEGALIZATION
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/4_1_tree.odb
