source [file dirname [info script]]/common.tcl

# NETLIST
foreach lef [lef_files $vts] {
    read_lef $lef
}
read_libraries $slow_corner
read_verilog $build_dir/1_synth.v
link_design $top_module
apply_dont_use

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACROS, PINS AND KEEP-OUTS
source $::env(DESIGN_DIR)/floorplan.tcl

# TAPS
set tap [cell_name TAPCELL $primary_vt]
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source [file dirname [info script]]/grid.tcl

# TIE CELLS
set tie_high [cell_name TIEHIx1 $primary_vt]
repair_tie_fanout -separation 1.0 $tie_high/H
repair_tie_fanout -separation 1.0 [cell_name TIELOx1 $primary_vt]/L

# A write mask is static, so one tie cell serves all the mask pins of a macro.
proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_high} {
            return [$iterm getInst]
        }
    }
    return ""
}

set shared_ties 0
foreach inst [macro_instances] {
    set shared ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match wmask_in* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set tie [tie_driver $net]
        if {$tie eq ""} {
            continue
        }
        if {$shared eq ""} {
            set shared $net
            incr shared_ties
            continue
        }
        $iterm disconnect
        $iterm connect $shared
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
}
puts "floorplan: $shared_ties macros share one tie cell across their write mask"

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/2_1_floorplan.odb
