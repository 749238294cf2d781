source [file dirname [info script]]/common.tcl

# Every finding is printed as a CHECK-FAIL line, and scripts/check_log.py fails the run
# on any of them, on an unmatched object in the constraints, or on a missing CHECK-DONE.
proc fail {message} {
    puts "CHECK-FAIL $message"
}

read_stage $::env(STAGE) $slow_corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# True when only registers of the set, through logic, drive a pin or output port
proc fed_only_by {pin registers} {
    set todo [list $pin]
    set seen {}
    while {[llength $todo]} {
        set pin [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $seen $pin]} {
            continue
        }
        dict set seen $pin 1
        if {[dict size $seen] > 5000} {
            return 0
        }
        set object [get_pins -quiet $pin]
        if {$object ne ""} {
            set net [get_nets -quiet -of_objects $object]
        } else {
            set bterm [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $pin]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                return 0
            }
            set net [get_nets -quiet [[$bterm getNet] getName]]
        }
        set drivers [get_pins -quiet -of_objects $net -filter {direction == output}]
        if {$net eq "" || ![llength $drivers]} {
            return 0
        }
        foreach driver $drivers {
            set cell [get_cells -of_objects $driver]
            if {[dict exists $registers [get_full_name $cell]]} {
                continue
            }
            if {[regexp {^(DFF|SDF|DLL|DHL|ICG|fakeregfile)} [get_property $cell ref_name]]} {
                return 0
            }
            foreach input [get_pins -of_objects $cell -filter {direction == input}] {
                lappend todo [get_full_name $input]
            }
        }
    }
    return 1
}

# CONSTRAINTS
set mode $::env(MODE)
puts "CHECK-MODE $mode"
read_sdc $sdc_dir/$mode.sdc
set report $build_dir/reports/ci_unconstrained_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report

# Endpoints fed only by registers behind a gate held open are a limit of the flow's timer,
# not of the constraints, and are listed apart. Every other finding fails.
set held [held_open_registers]
set stream [open $report]
set findings [split [string trim [read $stream]] \n]
close $stream
set excused {}
foreach line $findings {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} {
        continue
    }
    set object [get_pins -quiet $pin]
    set cell [expr {$object eq "" ? "" : [get_full_name [get_cells -of_objects $object]]}]
    if {($cell ne "" && [dict exists $held $cell]) || [fed_only_by $pin $held]} {
        lappend excused $pin
    } else {
        fail "$mode: $pin is unconstrained"
    }
}
foreach line $findings {
    if {[string match "Warning:*" $line] && ![string match "*unconstrained endpoints*" $line]} {
        fail "$mode: $line"
    }
}
set stream [open $build_dir/reports/ci_held_open_$mode.rpt w]
puts $stream [join $excused \n]
close $stream
puts "CHECK-NOTE $mode: [dict size $held] registers behind clock gates held open, [llength $excused] endpoints fed only by them (timed by sign-off, not by the flow)"

# MACROS
set core [$block getCoreArea]
set boxes {}
foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is in orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "CHECK-MACROS [expr {[llength $boxes] / 2}]"
if {[llength $boxes] != 48} {
    fail "found [expr {[llength $boxes] / 2}] macros, not 24"
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open_pins > 20} {
    fail "[expr {$open_pins - 20}] more supply pins are not on a supply net"
}
# Before legalization the cells stand off their rails, so only the grid itself is traced.
set grid_args {}
if {$::env(STAGE) ne "3_place"} {
    set grid_args -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_args -error_file $build_dir/reports/ci_grid_$net.rpt} message]} {
        fail "power grid $net: $message"
    }
}

puts "CHECK-DONE"
