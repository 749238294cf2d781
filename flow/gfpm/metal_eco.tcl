source flow/lib/common.tcl
set_thread_count $::env(BACKEND_THREADS)
set block_cells $build_dir/6_1_patch_cells.txt

# DETAILED ROUTE
# The timing ECO's route serves unchanged, with its restart on a pin without access point
# (exit status 3).
if {$::env(ECO_STEP) eq "route"} {
    set input 6_1_patch
    set output 6_2_route
    set prefix $build_dir/reports/$output
    source $::env(DESIGN_DIR)/eco_route.tcl
    exit
}

# Master and place of every instance, fillers and taps included
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# FINAL DATABASE
# Only connections may differ from the base: any instance added, removed, resized, moved or
# turned stops the stage, and so does a net left open or a router violation.
if {$::env(ECO_STEP) eq "finish"} {
    read_db $build_dir/6_2_route.odb
    set block [ord::get_db_block]
    set stream [open $block_cells]
    set before [read $stream]
    close $stream
    set after [cell_places $block]
    set changes {}
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            lappend changes "$name removed"
        } elseif {[dict get $after $name] ne $place} {
            lappend changes "$name was $place, is [dict get $after $name]"
        }
    }
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            lappend changes "$name added"
        }
    }
    foreach change [lrange $changes 0 19] {
        puts "metal eco: $change"
    }
    if {[llength $changes]} {
        error "metal eco: [llength $changes] instances differ from the base"
    }
    puts "metal eco: all [dict size $after] instances as in the base"

    set drc_report $build_dir/reports/6_2_route_drc.rpt
    if {![file exists $drc_report] || [file size $drc_report] > 0} {
        error "metal eco: the route left violations or wrote no report ($drc_report)"
    }
    if {![design_is_routed]} {
        error "metal eco: the design has unrouted nets"
    }
    check_antennas -report_file $build_dir/reports/6_final_antennas.rpt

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
    # The route step extracted this database before anything changed it.
    file copy -force $build_dir/6_2_route.spef $build_dir/6_final.spef
    exit
}

# BASE DATABASE
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "metal eco: $::env(ECO_BASE) holds no global routes"
}
set stream [open $block_cells w]
puts $stream [cell_places $block]
close $stream

# PATCH FILE
# One change a line, in the order given, with names as the database holds them:
#   create_net NET
#   disconnect INSTANCE PIN
#   connect INSTANCE PIN NET
# A line on an instance that is not a spare (spare_g<NN>_*) must end in the word
# "functional". A pin is connected only once free, so a spare input leaves its tie net first.
proc is_spare {name} {
    return [regexp {^spare_g[0-9]+_} $name]
}

proc name_hint {kind name} {
    set block [ord::get_db_block]
    set escaped [string map {[ \\[ ] \\]} $name]
    set found [expr {$kind eq "instance" ? [$block findInst $escaped] : [$block findNet $escaped]}]
    return [expr {$escaped ne $name && $found ne "NULL" ? " (the database writes it $escaped)" : ""}]
}

set patch_file $::env(ECO_PATCH)
set stream [open $patch_file]
set text [read $stream]
close $stream
set syntax {create_net {NET} disconnect {INSTANCE PIN} connect {INSTANCE PIN NET}}
set changes {}
set errors {}
set new_nets [dict create]
set number 0
foreach line [split $text "\n"] {
    incr number
    regsub {(^|\s)#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
        continue
    }
    set where "line $number"
    set functional [expr {[lindex $words end] eq "functional"}]
    if {$functional} {
        set words [lrange $words 0 end-1]
    }
    set command [lindex $words 0]
    if {![dict exists $syntax $command]} {
        lappend errors "$where: unknown command '$command'"
        continue
    }
    if {[llength $words] != [llength [dict get $syntax $command]] + 1} {
        lappend errors "$where: expected $command [dict get $syntax $command]"
        continue
    }

    if {$command eq "create_net"} {
        set name [lindex $words 1]
        if {$functional} {
            lappend errors "$where: create_net touches no instance and takes no 'functional'"
        } elseif {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
            lappend errors "$where: a new net takes a plain name of letters, digits and underscores, not $name"
        } elseif {[$block findNet $name] ne "NULL" || [dict exists $new_nets $name]} {
            lappend errors "$where: net $name exists already"
        } else {
            dict set new_nets $name 1
            lappend changes [list $where create_net $name]
        }
        continue
    }

    lassign $words command inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        lappend errors "$where: no instance $inst_name[name_hint instance $inst_name]"
        continue
    }
    if {![is_spare $inst_name] && !$functional} {
        lappend errors "$where: $inst_name is not a spare, and the line does not end in 'functional'"
        continue
    }
    if {[is_spare $inst_name] && $functional} {
        lappend errors "$where: $inst_name is a spare, not a functional instance"
        continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        lappend errors "$where: [[$inst getMaster] getName] $inst_name has no pin $pin_name"
        continue
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        lappend errors "$where: $inst_name/$pin_name is a supply pin"
        continue
    }
    if {$command eq "connect"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL" && ![dict exists $new_nets $net_name]} {
            lappend errors "$where: no net $net_name[name_hint net $net_name]"
            continue
        }
        if {$net ne "NULL" && [$net isSpecial]} {
            lappend errors "$where: $net_name is a supply net"
            continue
        }
    }
    lappend changes [list $where $command $inst $iterm $net_name]
}
foreach message $errors {
    puts "metal eco: $patch_file $message"
}
if {[llength $errors]} {
    error "metal eco: [llength $errors] lines of $patch_file fail"
}
if {![llength $changes]} {
    error "metal eco: $patch_file holds no change"
}

# CONNECTIONS
# dont_touch is cleared on every instance and net that the patch changes. A spare that the
# patch uses stays free of it, while a functional instance or net gets it back afterwards.
set held {}
proc release {kind object restore} {
    global held
    if {![$object isDoNotTouch]} {
        return
    }
    $object setDoNotTouch 0
    if {$restore} {
        lappend held $kind [$object getName]
    }
    puts "metal eco: dont_touch cleared on $kind [$object getName]"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set touched_nets [dict create]
set touched_insts [dict create]
foreach change $changes {
    lassign $change where command inst iterm net_name
    if {$command eq "create_net"} {
        set net [odb::dbNet_create $block [lindex $change 2]]
        $net setSigType SIGNAL
        dict set touched_nets [$net getName] 1
        puts "metal eco: $where: net [$net getName] created"
        continue
    }
    set net [$iterm getNet]
    if {$command eq "disconnect"} {
        if {$net eq "NULL"} {
            error "metal eco: $where: [$iterm getName] is not connected"
        }
        release instance $inst [expr {![is_spare [$inst getName]]}]
        release net $net 1
        $iterm disconnect
        puts "metal eco: $where: [$iterm getName] taken off [$net getName]"
    } else {
        if {$net ne "NULL"} {
            error "metal eco: $where: [$iterm getName] is on [$net getName], and must be disconnected first"
        }
        set net [$block findNet $net_name]
        release instance $inst [expr {![is_spare [$inst getName]]}]
        release net $net 1
        $iterm connect $net
        puts "metal eco: $where: [$iterm getName] put on [$net getName]"
    }
    dict set touched_nets [$net getName] 1
    dict set touched_insts [$inst getName] $inst
}

# CHECKS
# Every changed net keeps one driver, and no input of a changed instance is left open. A net
# that the patch left empty is removed.
set errors {}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers + $loads == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
        puts "metal eco: $name is left empty and removed"
    } elseif {$drivers == 0} {
        lappend errors "$name has $loads loads and no driver"
    } elseif {$drivers > 1} {
        lappend errors "$name has $drivers drivers"
    } elseif {$loads == 0} {
        puts "metal eco: $name drives nothing"
    }
}
dict for {name inst} $touched_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend errors "input [$iterm getName] is left open"
        }
    }
}
foreach message $errors {
    puts "metal eco: $message"
}
if {[llength $errors]} {
    error "metal eco: the patch leaves [llength $errors] faults"
}
foreach {kind name} $held {
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object ne "NULL"} {
        $object setDoNotTouch 1
    }
}

# WIRES OF CHANGED NETS
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set spares {}
foreach name [lsort [dict keys $touched_insts]] {
    if {[is_spare $name]} {
        lappend spares $name
    }
}
puts "metal eco: [llength $changes] changes, [dict size $touched_nets] nets routed again, spares used: [join $spares {, }]"
write_db $build_dir/6_1_patch.odb
