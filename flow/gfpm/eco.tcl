source flow/lib/common.tcl
source $::env(DESIGN_DIR)/clock.tcl
source scripts/backend_timing.tcl
set_thread_count $::env(BACKEND_THREADS)
set mode $::env(MODE)
set input $::env(INPUT)
set output $::env(OUTPUT)
set prefix $build_dir/reports/$output
set block [ord::get_db_block]

# ROUTED DATABASE
# Timing comes from the SPEF that was extracted when the input was written.
read_db $build_dir/$input.odb
set block [ord::get_db_block]
read_corner_libraries
apply_dont_use
set_wire_parasitics
read_mode_constraints $mode extracted $build_dir/$input.spef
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
}
repair_electrical
if {$mode in $setup_modes} {
    repair_timing -setup -setup_margin [expr {$setup_margin_ps * 1e-12 / $time_unit}] -repair_tns 100
}
repair_timing -hold -hold_margin [expr {$eco_hold_margin_ps * 1e-12 / $time_unit}]

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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

# DETAILED ROUTE
detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
write_db $build_dir/$output.odb

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$output.spef
