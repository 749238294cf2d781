# Hold buffers of a database by class: each chain of hold buffers is traced back to the
# cell that drives it and forward to the pins that it drives, and counted under the kind of
# those pins (scan input, register data, macro input, logic, port) and the clocks at both
# ends. Buffers on a path through logic are counted under logic.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

# Clock port that reaches a register, through buffers and clock gates
proc clock_of {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return "-"
    }
    set net [$iterm getNet]
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        set pin [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set net [[$gate findITerm $pin] getNet]
    }
    return "-"
}

proc kind_of {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match fakeregfile* $master]} {
        return macro
    }
    if {[string match SDF* $master] || [string match DFF* $master] || [string match DLL* $master]} {
        return [expr {$pin eq "SI" ? "scan shift" : $pin eq "SE" ? "scan enable" : "register $pin"}]
    }
    return logic
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr total

    # Back to the first cell that is not a hold buffer
    set head $inst
    while {1} {
        set net [[$head findITerm A] getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]]} {
            break
        }
        set head [$driver getInst]
    }
    if {$driver eq "NULL"} {
        set from "port"
    } else {
        set from [clock_of [$driver getInst]]
    }

    # Forward from this buffer to the first pin that is not a hold buffer
    set sink $inst
    set to "-"
    set kind "port"
    while {1} {
        set net [[$sink findITerm Y] getNet]
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[is_hold_buffer [$iterm getInst]]} {
                set next [$iterm getInst]
            } else {
                set kind [kind_of $iterm]
                set to [clock_of [$iterm getInst]]
            }
        }
        if {$next eq "NULL" || $kind ne "port"} {
            break
        }
        set sink $next
    }
    dict incr counts "$kind|$from|$to"
}

puts [format "%-14s %-10s %-10s %7s" class from to buffers]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lassign [split $key |] kind from to
    puts [format "%-14s %-10s %-10s %7d" $kind $from $to $count]
}
puts "hold buffers: $total"
