source [file dirname [info script]]/common.tcl
set_thread_count $::env(BACKEND_THREADS)

read_db $build_dir/$::env(INPUT).odb
read_libraries $slow_corner
set block [ord::get_db_block]

# FILL
# Every row is filled so that each n-well reaches a tap, with fillers of each threshold
# flavor beside its own cells. Decap cells are left out, since cells added after routing
# can break spacing to the wires.
set fillers {}
foreach vt $vts {
    lappend fillers [cell_name FILLER $vt] [cell_name FILLERxp5 $vt]
}
filler_placement $fillers
check_placement -verbose
global_connect

# CHECKS
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    error "finish: $unplaced instances are not placed"
}
check_antennas -report_file $build_dir/reports/6_final_antennas.rpt
if {![design_is_routed]} {
    error "finish: the design has unrouted nets"
}
report_design_area

# FINAL VIEWS
# The database and DEF are written before any extraction, which drops the router's patches.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical $build_dir/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
