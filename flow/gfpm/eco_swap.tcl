# SETUP BY FLAVOR SWAPS ON THE ROUTED DATABASE
# The ECO passes time their repairs on the extraction of the route before them, and then every
# net on a resized or moved cell is routed again, which moves a long net's delay by several
# picoseconds either way. On route-13's database the second pass left the prefetch's
# landing_valid fanout (a chain of buffers with 20 to 72 loads each) at +13.6 ps on its own
# timing, and seven of the chain's nets, routed again, read -2.4 ps on the new extraction.
# This last round, one session a mode, repairs setup on the extraction of the last route with
# threshold flavor swaps only. A flavor keeps the cell's outline, pins and obstructions, which
# is checked for every swapped cell, so no wire changes and no net is routed again, and the
# extraction that the repair timed is the final one.
source flow/lib/common.tcl
source $::env(DESIGN_DIR)/clock.tcl
source scripts/backend_timing.tcl
set_thread_count $::env(BACKEND_THREADS)
set input $::env(INPUT)
set output $::env(OUTPUT)
set mode $::env(MODE)
if {$mode ni $setup_modes} {
    error "eco swap: $mode is not a setup mode"
}

read_db $build_dir/$input.odb
set block [ord::get_db_block]
read_corner_libraries
apply_dont_use
set_wire_parasitics
read_mode_constraints $mode extracted $build_dir/$::env(SPEF)
tighten_macro_paths $macro_path_uncertainty_ps
report_worst_slack -max
report_worst_slack -min

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# The resizer marks the nets of a swapped cell in the global router, which needs its
# incremental mode started; no net is routed after it.
set time_unit [sta::unit_scale time]
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin [expr {$setup_margin_ps * 1e-12 / $time_unit}] \
    -repair_tns 100
report_worst_slack -max
report_worst_slack -min

# SWAP LIST
# The resizer's swaps, made with the global router's incremental mode on, take the wires off
# the swapped cells' nets, so this session writes only the list of swaps, and
# scripts/apply_swaps.py makes them on the input database, where every wire stays, and checks
# that each swapped cell keeps its outline, pins and obstructions.
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco swap: new cell $name"
    }
    lassign [dict get $before $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "eco swap: $name moved"
    }
    if {[$inst getMaster] ne $master} {
        lappend swaps "$name [[$inst getMaster] getName]"
    }
}
if {[dict size $before] != [llength [$block getInsts]]} {
    error "eco swap: cells were removed"
}
set stream [open $build_dir/${output}_swaps.txt w]
foreach swap $swaps {
    puts $stream $swap
}
close $stream
puts "eco swap: [llength $swaps] swaps in $mode"
