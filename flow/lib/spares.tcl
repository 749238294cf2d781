source [file dirname [info script]]/common.tcl

read_db $build_dir/3_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# FREE AREA
# The core less the macros and their halos, cut into slabs at every macro edge. Slabs of one
# column that touch are merged again, so a channel stays one rectangle.
set boxes {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend boxes [list \
        [expr {max($core_lx, [$box xMin] / double($dbu) - $macro_halo)}] \
        [expr {max($core_ly, [$box yMin] / double($dbu) - $macro_halo)}] \
        [expr {min($core_ux, [$box xMax] / double($dbu) + $macro_halo)}] \
        [expr {min($core_uy, [$box yMax] / double($dbu) + $macro_halo)}]]
}
set edges [list $core_ly $core_uy]
foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
}
set edges [lsort -real -unique $edges]

set slabs {}
foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set taken {}
    foreach box $boxes {
        lassign $box lx ly ux uy
        if {$ly < $y1 && $uy > $y0} {
            lappend taken [list $lx $ux]
        }
    }
    set x $core_lx
    foreach span [lsort -real -index 0 $taken] {
        lassign $span lx ux
        if {$lx > $x} {
            lappend slabs [list $x $y0 $lx $y1]
        }
        set x [expr {max($x, $ux)}]
    }
    if {$x < $core_ux} {
        lappend slabs [list $x $y0 $core_ux $y1]
    }
}

set regions {}
foreach slab [lsort -real -index 1 $slabs] {
    lassign $slab lx ly ux uy
    set merged 0
    for {set i 0} {$i < [llength $regions]} {incr i} {
        lassign [lindex $regions $i] rlx rly rux ruy
        if {abs($rlx - $lx) < 1e-6 && abs($rux - $ux) < 1e-6 && abs($ruy - $ly) < 1e-6} {
            lset regions $i [list $rlx $rly $rux $uy]
            set merged 1
            break
        }
    }
    if {!$merged} {
        lappend regions $slab
    }
}

# GROUP SITES
# Each region gets groups in proportion to its area, on a grid of the region's own shape,
# each group at the centre of its grid cell.
set sites {}
foreach region $regions {
    lassign $region lx ly ux uy
    set width [expr {$ux - $lx}]
    set height [expr {$uy - $ly}]
    set area [expr {$width * $height}]
    if {$width < $spare_min_width || $area < $spare_group_area / 4.0} {
        continue
    }
    set count [expr {max(1, round($area / $spare_group_area))}]
    set rows [expr {max(1, min($count, round(sqrt($count * $height / $width))))}]
    set columns [expr {max(1, round(double($count) / $rows))}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend sites [list \
                [expr {$lx + ($column + 0.5) * $width / $columns}] \
                [expr {$ly + ($row + 0.5) * $height / $rows}]]
        }
    }
}
set sites [lsort -real -index 0 [lsort -real -index 1 $sites]]

# CLOCK OF THE SPARE FLOPS
# A spare flop takes the ungated root net of the clock of the register nearest its group, so
# that a later change can use it without a new clock connection.
proc clock_root_net {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "spares: clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "spares: clock net [$net getName] is driven by $master"
        }
    }
    return $net
}

set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
        lassign [$inst getLocation] x y
        lappend registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
    }
}

proc nearest_clock {x y} {
    global registers
    set best {}
    set best_distance inf
    foreach register $registers {
        lassign $register rx ry inst
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [clock_root_net [[$best findITerm CLK] getNet]]
}

# ROWS
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [expr {[$box yMin] / double($dbu)}] [$row getOrient]]
}
set row_list [lsort -real -index 0 $row_list]
set row_height [expr {[lindex $row_list 1 0] - [lindex $row_list 0 0]}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc row_at {y} {
    global row_list
    set best [lindex $row_list 0]
    foreach row $row_list {
        if {abs([lindex $row 0] - $y) < abs([lindex $best 0] - $y)} {
            set best $row
        }
    }
    return $best
}

# SCAN ENABLE OF THE SPARE FLOPS
# The spare flops are laid ahead of the scan stitch, which puts them on the chains like every
# other flop: their SE takes scan_en here and their SI the chain there, and only D is tied.
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    error "spares: the database has no connected scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# SPARE GROUPS
# The cells of a group go side by side over a few rows at the group's site, on top of the
# placed logic. Detailed placement then legalizes them with the logic around them.
set tie_master [$db findMaster [cell_name $spare_tie $primary_vt]]
set group 0
set untouchable {}
set counts [dict create]
set stream [open $build_dir/reports/3_2_spares.txt w]
foreach site $sites {
    lassign $site site_x site_y
    set tag [format g%02d $group]
    set low [odb::dbNet_create $block spare_${tag}_low]
    set clock [nearest_clock $site_x $site_y]

    set cells [concat [list tie $spare_tie] $spare_group]
    set x $site_x
    set y $site_y
    foreach {kind base} $cells {
        set master [$db findMaster [cell_name $base $primary_vt]]
        if {$master eq "NULL"} {
            error "spares: no master for $base"
        }
        set inst [odb::dbInst_create $block $master spare_${tag}_$kind]
        lassign [row_at $y] row_y orient
        $inst setOrient $orient
        $inst setLocation [expr {round($x / $site_width) * round($site_width * $dbu)}] \
            [expr {round($row_y * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth] / double($dbu)}]
        if {$x > $site_x + $spare_row_width} {
            set x $site_x
            set y [expr {$y + $row_height}]
        }

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$kind eq "tie"} {
                $iterm connect $low
            } elseif {[$mterm getIoType] eq "INPUT"} {
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock
                } elseif {[$mterm getName] eq "SE"} {
                    $iterm connect $scan_enable
                } elseif {[$mterm getName] eq "SI"} {
                    # left open for the stitch, which cannot take a pin off the dont_touch tie net
                } else {
                    $iterm connect $low
                }
            }
        }
        if {![string match flop* $kind]} {
            lappend untouchable $inst
        }
        dict incr counts $base
        puts $stream [format "%s %s %.2f %.2f %s" [$inst getName] [$master getName] $site_x $site_y \
            [expr {[string match flop* $kind] ? [$clock getName] : "-"}]]
    }
    lappend untouchable $low
    incr group
}
close $stream

# The supply connections come first, since global_connect passes over dont_touch cells.
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}

puts "spares: $group groups in [llength $regions] free regions, [tcl::mathop::+ {*}[dict values $counts]] cells"
dict for {base count} $counts {
    puts "spares: $count $base"
}
write_db $build_dir/3_2_spares.odb
