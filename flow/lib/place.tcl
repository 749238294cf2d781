source [file dirname [info script]]/common.tcl

read_stage 3_2_scan $slow_corner
read_sdc $sdc_dir/func.sdc
apply_dont_use
set_wire_parasitics
estimate_parasitics -placement
report_worst_slack -max
report_tns

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell [cell_name BUFx4 $primary_vt]

# ELECTRICAL REPAIR
# Repair passes over nets held constant by case analysis, so the test ports are released
# for this step to get buffer trees for shift, and the constraints are read again after.
foreach port $test_ports {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 20 -cap_margin 20
read_sdc $sdc_dir/func.sdc

# PORT DRIVERS
# An output whose register lies far from its port reaches the port buffer through inverters
# and buffers that the register's inner loads share, so the port sees the slow edge of a
# small cell on a long wire. Each output named in the setup gets a driver of its own beside
# its register, on the register's output, which drives the port buffer alone, and the
# register's other loads move behind a buffer beside it; the cells that then drive nothing
# are removed.
proc output_driver_chain {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set port_buffer NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq "NULL"} {
        error "port drivers: [$bterm getName] has no port buffer"
    }
    set inversions 0
    set inst $port_buffer
    set first 1
    while {1} {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            return [list $port_buffer $inst $inversions]
        }
        if {!$first && [string match INV* $master]} {
            incr inversions
        } elseif {!$first && ![string match BUF* $master]} {
            error "port drivers: [$bterm getName] is not driven by a register through buffers and inverters"
        }
        set first 0
        set input [[$inst findITerm A] getNet]
        set driver NULL
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "port drivers: [$bterm getName] has an undriven net on its way"
        }
        set inst [$driver getInst]
    }
}

proc remove_dead_cells {net} {
    # A buffer or inverter whose output drives nothing is removed, and so on up its input
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            return
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        puts "port drivers: removed [$driver getName] ($master), which drove nothing"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

set block [ord::get_db_block]
foreach pattern $port_drive_ports {
    set bterms [lsort [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {[llength $bterms] == 0} {
        error "port drivers: no port matches $pattern"
    }
    foreach name $bterms {
        set bterm [$block findBTerm $name]
        lassign [output_driver_chain $bterm] port_buffer register inversions
        set register_output NULL
        foreach iterm [$register getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set register_output [$iterm getNet]
            }
        }
        set kind [expr {$inversions % 2 ? "INVx8" : "BUFx8"}]
        set tag [string map {[ _ ] {}} $name]
        lassign [$register getLocation] x y
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster [cell_name $kind $primary_vt]] "port_driver_$tag"]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        set driven [odb::dbNet_create $block "port_driver_net_$tag"]
        set old_input [[$port_buffer findITerm A] getNet]
        [$port_buffer findITerm A] disconnect
        [$port_buffer findITerm A] connect $driven
        remove_dead_cells $old_input

        # The register's inner loads move behind a buffer of their own beside it, so that the
        # register drives two small inputs next to it and no long wire.
        set inner [odb::dbNet_create $block "port_inner_net_$tag"]
        set splitter [odb::dbInst_create $block [[ord::get_db] findMaster [cell_name BUFx4 $primary_vt]] "port_inner_$tag"]
        $splitter setLocation $x $y
        $splitter setPlacementStatus PLACED
        set moved 0
        foreach iterm [$register_output getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $inner
                incr moved
            }
        }
        [$splitter findITerm A] connect $register_output
        [$splitter findITerm Y] connect $inner
        [$driver findITerm A] connect $register_output
        [$driver findITerm Y] connect $driven
        puts "port drivers: $name from [$register getName] through [$driver getName] ($kind),\
            its $moved inner loads through [$splitter getName]"
    }
}
global_connect

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# LEGALIZATION
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Cells by threshold flavor; taps and end caps are not counted as cells
set counts [dict create L 0 R 0 SL 0]
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor
    dict incr counts $flavor
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set stream [open $build_dir/reports/3_place_cells.txt w]
puts $stream "cells $total"
puts $stream "cell_area_um2 [format %.1f $area]"
foreach flavor {L R SL} {
    puts $stream "cells_$flavor [dict get $counts $flavor] [format %.1f%% [expr {100.0 * [dict get $counts $flavor] / $total}]]"
}
close $stream
write_db $build_dir/3_place.odb
write_verilog $build_dir/3_place.v
