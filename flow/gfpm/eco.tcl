source flow/lib/common.tcl
source $::env(DESIGN_DIR)/clock.tcl
source scripts/backend_timing.tcl
set_thread_count $::env(BACKEND_THREADS)
set input $::env(INPUT)
set output $::env(OUTPUT)
set prefix $build_dir/reports/$output

if {$::env(ECO_STEP) eq "detail"} {
    source $::env(DESIGN_DIR)/eco_route.tcl
    exit
}
set mode $::env(MODE)
set spef $::env(SPEF)

# ROUTED DATABASE
# Every round is timed on the SPEF of the routed database, so the nets that an earlier round
# changed carry their old parasitics or none. The final reports time the result on a new
# extraction.
read_db $build_dir/$input.odb
set block [ord::get_db_block]
read_corner_libraries
apply_dont_use
set_wire_parasitics
read_mode_constraints $mode extracted $build_dir/$spef
if {$mode in $setup_modes} {
    tighten_macro_paths $macro_path_uncertainty_ps
}
report_worst_slack -max
report_worst_slack -min

# CELLS BEFORE THE ECO
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
set time_unit [sta::unit_scale time]
global_route -start_incremental
if {$mode eq "func"} {
    split_wide_clock_leaves $clock_leaf_span_um $clock_leaf_buffer
    buffer_slow_clock_leaves $clock_leaf_slew_limit_ps $clock_leaf_buffer
}
repair_electrical
# Pin swaps and buffer removal change connections without a new, resized or moved cell,
# which the wire step below would miss, so the ECO leaves them out.
if {$mode in $setup_modes} {
    repair_timing -setup -setup_margin [expr {$setup_margin_ps * 1e-12 / $time_unit}] -repair_tns 100 \
        -skip_pin_swap -skip_buffer_removal
}
repair_timing -hold -hold_margin [expr {$eco_hold_margin_ps * 1e-12 / $time_unit}]

# LEGALIZATION
# Cells that kept their master and place are locked, so that only new, resized and moved
# cells move.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# WIRES OF CHANGED CELLS
# The router keeps a net's old wires, so every net on a new, resized or moved cell loses
# its wires and is routed again.
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental

write_db $build_dir/$output.odb
