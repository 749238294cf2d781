set corners {SS FF}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# The two clocks are asynchronous and their crossings carry a max delay, so the
# search for a common period finds none.
suppress_message STA 1010

# LIBRARIES AT BOTH CORNERS
# OpenROAD keeps one set of constraints a session, so each mode gets its own session
# with the slow and the fast corner loaded together.
proc read_corner_libraries {} {
    global corners vts
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [liberty_files $corner $vts] [macro_liberty_files]] {
            read_liberty -corner $corner $lib
        }
    }
}

# PARASITICS
# placement: estimate from the placement; global_route: from the stored guides;
# extracted: from the routed wires, written as SPEF and read for each corner, since
# the timer sees an extraction only through a SPEF.
proc read_parasitics {kind spef} {
    global corners platform_dir
    switch $kind {
        placement {
            estimate_parasitics -placement
        }
        global_route {
            estimate_parasitics -global_routing
        }
        extracted {
            if {![file exists $spef]} {
                define_process_corner -ext_model_index 0 X
                extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
                write_spef $spef
            }
            foreach corner $corners {
                read_spef -corner $corner $spef
            }
        }
        default {
            error "unknown parasitics $kind"
        }
    }
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which the SDC
# measures when it is read with the tree built, so parasitics come first. The SDC's
# port loads then need the parasitics again.
proc read_mode_constraints {mode kind spef} {
    global sdc_dir
    set_propagated_clock [all_clocks]
    read_parasitics $kind $spef
    set ::clock_tree_built 1
    use_hold_corner_reference
    read_sdc $sdc_dir/$mode.sdc
    read_parasitics $kind $spef
}

# PORT BUDGET REFERENCE WITH TWO CORNERS
# The SDC hangs every port budget on the register whose clock arrival, midway between early
# and late, lies nearest the mean at all loaded corners together. Sign-off loads one corner at
# a time. On route-9's first ECO database, 24 registers lay within 0.05 ps of the FF mean, with
# early arrivals from 158.93 to 160.66 ps at FF; sign-off's FF run took the earliest of them and
# the two-corner repair sessions one at 160.38 ps, so every port path read 1.45 ps more hold
# slack in the repair than in sign-off. Repair sessions therefore take, of the registers within
# 0.05 ps of the one nearest the FF mean, the one whose early FF arrival is earliest, the worst
# that sign-off can take for hold.
proc use_hold_corner_reference {} {
    source [file join [file dirname [file dirname [exec readlink -f [auto_execok signoff]]]] sdc.tcl]
    if {[info commands ::one_corner_mean_arrival] ne ""} {
        rename ::one_corner_mean_arrival {}
    }
    rename ::at_mean_arrival ::one_corner_mean_arrival
    proc ::at_mean_arrival {clock} {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict exists $means SS] || ![dict exists $means FF]} {
            return [::one_corner_mean_arrival $clock]
        }
        set ranked {}
        dict for {pin corners} $pins {
            set vertex [lindex [$pin vertices] 0]
            set rising [::clock_arrival::at_vertex $vertex rise 1]
            if {![dict exists $rising $name]} {
                continue
            }
            set hold_off [expr {abs([dict get $rising $name FF] - [dict get $means FF])}]
            lappend ranked [list $hold_off [sta::get_full_name $pin] $vertex $pin]
        }
        if {![llength $ranked]} {
            error "port reference: $name reaches no register upright"
        }
        set nearest [lindex [lsort -real -index 0 $ranked] 0 0]
        set candidates {}
        foreach entry $ranked {
            lassign $entry hold_off label vertex pin
            if {$hold_off <= $nearest + 0.05e-12} {
                set early [dict get [::clock_arrival::edges $vertex rise min] [list $name FF rise]]
                lappend candidates [list $early $label $pin]
            }
        }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $candidates]] 0] early label pin
        puts [format "port reference: %s at %s of %d within 0.05 ps of the FF mean, early at FF %.2f ps" \
            $name $label [llength $candidates] [expr {$early * 1e12}]]
        return [list -clock $name -reference_pin $pin]
    }
}

# ELECTRICAL REPAIR
# Nets that case analysis holds constant in every mode, such as the test_mode tree, are
# passed over by the repair, so the mode's held test ports are released for it and held
# again after it.
proc repair_electrical {} {
    global test_ports
    set held {}
    foreach port $test_ports {
        set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
        if {$value in {0 1}} {
            lappend held $port $value
            unset_case_analysis [get_ports $port]
        }
    }
    repair_design -slew_margin 10 -cap_margin 10
    foreach {port value} $held {
        set_case_analysis $value [get_ports $port]
    }
}

# MACRO PATH MARGIN
# For repair only: the macros' own clock pins capture the paths into them, and the
# registers that the read data reaches capture the paths out of them.
proc tighten_macro_paths {uncertainty_ps} {
    set macros [get_cells -filter {ref_name =~ fakeregfile_*} *]
    set pins [get_pins -of_objects $macros -filter {direction == input && is_clock == 1}]
    foreach end [get_fanout -from [get_pins -of_objects $macros -filter {direction == output}] \
            -endpoints_only -flat -trace_arcs enabled] {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $end] -filter {is_clock == 1}]
    }
    set_clock_uncertainty -setup [expr {$uncertainty_ps * 1e-12 / [sta::unit_scale time]}] $pins
    puts "macro paths: [llength $pins] clock pins carry $uncertainty_ps ps of setup uncertainty"
}

# SUMMARY
# One file a mode and corner in the form that the placement reports use, with the
# worst paths as JSON.
proc write_timing_summary {prefix mode} {
    global corners
    foreach corner $corners {
        set stream [open ${prefix}_${mode}_$corner.txt w]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
            set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
            puts $stream "${check}_wns [format %.2f [expr {min($worst, 0.0)}]]"
            puts $stream "${check}_worst [format %.2f $worst]"
            set total 0.0
            set count 0
            foreach path [find_timing_paths -path_delay $delay -scenes $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
                set total [expr {$total + [get_property $path slack]}]
                incr count
            }
            puts $stream "${check}_tns [format %.1f $total]"
            puts $stream "${check}_violations $count"
        }
        puts $stream "max_slew_violations [sta::max_slew_violation_count]"
        puts $stream "max_capacitance_violations [sta::max_capacitance_violation_count]"
        close $stream
        report_checks -path_delay max -scenes $corner -group_path_count 200 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -format json > ${prefix}_${mode}_${corner}_setup.json
        report_checks -path_delay min -scenes $corner -group_path_count 200 -endpoint_path_count 1 \
            -format json > ${prefix}_${mode}_${corner}_hold.json
    }
}

# WIDE CLOCK LEAVES
# Each register clock net whose sinks span more than the limit is split along its longer
# side into groups no wider than the limit, with a buffer at the middle of each group.
proc split_wide_clock_leaves {span_limit buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
            dict lappend sinks [$net getName] $pin
        }
    }
    set count 0
    dict for {name pins} $sinks {
        set places {}
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend places [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin]
        }
        set xs [lmap place $places {lindex $place 0}]
        set ys [lmap place $places {lindex $place 1}]
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {max($span_x, $span_y) <= $span_limit} {
            continue
        }

        # Groups along the longer side, each no wider than the limit
        set axis [expr {$span_x >= $span_y ? 0 : 1}]
        set groups {}
        set group {}
        set start {}
        foreach place [lsort -real -index $axis $places] {
            set position [lindex $place $axis]
            if {$start ne {} && $position - $start > $span_limit} {
                lappend groups $group
                set group {}
                set start {}
            }
            if {$start eq {}} {
                set start $position
            }
            lappend group $place
        }
        lappend groups $group

        set index 0
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
            set loads [lmap place $group {lindex $place 2}]
            set buffer_name "clkleaf_[string map {\\ {} [ _ ] _ . _ / _} $name]_$index"
            insert_buffer -net [get_nets $name] -load_pins $loads -buffer_cell $buffer_cell \
                -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net
            incr index
            incr count
        }
        puts "clock leaf: $name spans [format %.1f [expr {max($span_x, $span_y)}]] um, split in [llength $groups]"
    }
    puts "clock leaf: $count buffers"
}

# CLOCK GATES BY REGION
# A clock gate whose registers lie far apart gets a copy beside each further group, on the
# same clock, enable and test enable, before the tree is built. The tree builder then
# balances each group's own subtree with the rest of the tree, where a leaf buffer added
# after the tree would clock its registers one level late.
# A leaf net whose far register clock pins see a slow edge, from a leaf buffer that stands away
# from its registers or a long route on the lower layers, gets a buffer of its own at its
# registers' centroid, driving them all, so the long wire has one load. Slews are read in the
# session as it stands (the ECO reads the routed extraction, at SS and FF).
proc buffer_slow_clock_leaves {slew_limit_ps buffer_cell} {
    set moved 0
    set time_ps [expr {[sta::unit_scale time] * 1e12}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pins_of [dict create]
    set worst [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeregfile* [get_property $cell ref_name]]} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set name [$net getName]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * $time_ps}]
        dict lappend pins_of $name $pin
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
            dict set worst $name $slew
        }
    }
    set count 0
    dict for {name slew} $worst {
        if {$slew <= $slew_limit_ps} {
            continue
        }
        set loads [dict get $pins_of $name]
        set xs {}
        set ys {}
        foreach pin $loads {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend xs [expr {$x / double($dbu)}]
            lappend ys [expr {$y / double($dbu)}]
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

        # A leaf buffer that drives nothing but these registers moves to them, which shortens
        # the leaf without the second stage that a new buffer would add.
        set net [[ord::get_db_block] findNet $name]
        set driver NULL
        set other_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![$iterm isClocked]} {
                incr other_loads
            }
        }
        if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && !$other_loads
                && [llength [$net getBTerms]] == 0} {
            $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            puts [format "clock leaf: %s reaches %.1f ps at its slowest clock pin, its driver %s moved to its %d register pins" \
                $name $slew [$driver getName] [llength $loads]]
            incr moved
            continue
        }
        set buffer_name "clkslow_[string map {\\ {} [ _ ] _ . _ / _} $name]"
        insert_buffer -net [get_nets $name] -load_pins $loads -buffer_cell $buffer_cell \
            -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net
        puts [format "clock leaf: %s reaches %.1f ps at its slowest clock pin, buffered at its %d register pins" \
            $name $slew [llength $loads]]
        incr count
    }
    puts "clock leaf: $moved drivers moved and $count buffers added for slow leaves"
}

proc clone_clock_gates_by_region {span_limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set places {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK" && ![$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend places [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
            }
        }
        if {[llength $places] < 2} {
            continue
        }
        set xs [lmap place $places {lindex $place 0}]
        set ys [lmap place $places {lindex $place 1}]
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {max($span_x, $span_y) <= $span_limit} {
            continue
        }

        # Groups along the longer side, each no wider than the limit
        set axis [expr {$span_x >= $span_y ? 0 : 1}]
        set groups {}
        set group {}
        set start {}
        foreach place [lsort -real -index $axis $places] {
            set position [lindex $place $axis]
            if {$start ne {} && $position - $start > $span_limit} {
                lappend groups $group
                set group {}
                set start {}
            }
            if {$start eq {}} {
                set start $position
            }
            lappend group $place
        }
        lappend groups $group

        # The gate keeps the group nearest to it
        lassign [$gate getLocation] gate_x gate_y
        set gate_position [expr {($axis == 0 ? $gate_x : $gate_y) / double($dbu)}]
        set nearest 0
        set best {}
        set index 0
        foreach group $groups {
            set middle [expr {([lindex $group 0 $axis] + [lindex $group end $axis]) / 2.0}]
            set distance [expr {abs($middle - $gate_position)}]
            if {$best eq {} || $distance < $best} {
                set best $distance
                set nearest $index
            }
            incr index
        }

        set name [$gate getName]
        set index 0
        foreach group $groups {
            if {$index == $nearest} {
                incr index
                continue
            }
            # The copy keeps the escaped brackets of the gate's name, or the SPEF would read
            # them as a bus index and lose the copy's pins.
            set clone_name "${name}_region$index"
            set clone [odb::dbInst_create $block [$gate getMaster] $clone_name]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${clone_name}_gclk]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach place $group {
                set iterm [lindex $place 2]
                $iterm disconnect
                $iterm connect $net
            }
            set x [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
            $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $clone setPlacementStatus PLACED
            incr index
            incr count
        }
        puts "clock gate: $name drives [llength $places] sinks over [format %.1f [expr {max($span_x, $span_y)}]] um, [llength $groups] regions"
    }
    puts "clock gate: $count copies"
}

# PORT REGISTERS
# Port budgets count from the mean clock arrival at the registers, so a register on a path
# from a data input or to an output must take its clock close to that mean. After the tree,
# a port register of core_clk that takes it more than the limit early gets a buffer of its
# own on its leaf. Late ones are reported only.
proc balance_port_registers {limit_ps buffer_cell} {
    set time_unit_ps [expr {[sta::unit_scale time] * 1e12}]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk hclk core_rst_n hresetn test_mode scan_en}} {
            lappend inputs $port
        }
    }
    set port_registers [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_property $path endpoint]
        if {![get_property $end is_port]} {
            dict set port_registers [get_full_name [get_cells -of_objects $end]] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} {
            dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
        }
    }

    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_name [lindex [get_property $pin clocks] 0]] ne "core_clk"} {
            continue
        }
        dict set arrivals [get_full_name $pin] [expr {([get_property $pin arrival_min_rise]
            + [get_property $pin arrival_max_rise]) / 2 * $time_unit_ps}]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

    set count 0
    dict for {pin time} $arrivals {
        set register [file dirname $pin]
        if {![dict exists $port_registers $register] || [string match *sync_stage* $register]} {
            continue
        }
        set offset [expr {$time - $mean}]
        if {$offset > $limit_ps} {
            puts [format "port register: %s %.1f ps late, left as it is" $pin $offset]
        } elseif {$offset < -$limit_ps} {
            set net [get_nets -of_objects [get_pins $pin]]
            set db_pin [sta::sta_to_db_pin [get_pins $pin]]
            lassign [$db_pin getAvgXY] found x y
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set name "clkport_$count"
            insert_buffer -net $net -load_pins [get_pins $pin] -buffer_cell $buffer_cell \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $name -net_name ${name}_net
            puts [format "port register: %s %.1f ps early, buffered" $pin [expr {-$offset}]]
            incr count
        }
    }
    puts [format "port register: mean arrival %.1f ps, %d buffered" $mean $count]
}

# PORT REGISTERS ON THE GLOBAL ROUTES
# The tree stage times the clock wires on placement estimates, and the routed trunk nets
# run longer and on more layers than those: on route-2, clock arrivals on the global
# routes followed the routed ones to 3.6 ps rms, against 6.8 ps on the placement estimate.
# After global routing, each port register of either clock that takes its clock more than
# the target from its clock's mean gets the clock cells above it resized, one step of their
# ladder at a time: each cell on its clock path with no more than a limit of clock pins
# below it is tried one step up (late) or down (early), and the one that brings the
# register nearest the mean is kept. The limit keeps the change local, so that the mean
# stays where it was. The session holds one corner and the parasitics of the global routes.
proc clock_cell_step {master direction ladders} {
    if {![regexp {^([A-Za-z]+x[0-9a-z]+)(_.*)$} $master -> base suffix]} {
        return ""
    }
    foreach ladder $ladders {
        set index [lsearch -exact $ladder $base]
        if {$index < 0} {
            continue
        }
        set next [lindex $ladder [expr {$index + $direction}]]
        if {$next eq "" || [expr {$index + $direction}] < 0} {
            return ""
        }
        if {[llength [get_lib_cells -quiet */$next$suffix]]} {
            return $next$suffix
        }
        return ""
    }
    return ""
}

proc clock_path_cells {pin} {
    set cells {}
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        lappend cells $inst
        set iterm $input
    }
    return $cells
}

# Clock pins below a clock cell, counted through the buffers and gates under it
proc clock_sinks_below {inst} {
    global clock_sinks_memo
    set name [$inst getName]
    if {[info exists clock_sinks_memo($name)]} {
        return $clock_sinks_memo($name)
    }
    set count 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set below [$load getInst]
            set pin [[$load getMTerm] getName]
            if {($pin eq "A" || $pin eq "CLK") && [llength [clock_path_cells_below $below]]} {
                incr count [clock_sinks_below $below]
            } else {
                incr count
            }
        }
    }
    set clock_sinks_memo($name) $count
    return $count
}

# A buffer or clock gate passes the clock on; anything else is a sink
proc clock_path_cells_below {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
        return [list $inst]
    }
    return {}
}

proc port_register_offsets {} {
    set time_unit_ps [expr {[sta::unit_scale time] * 1e12}]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk hclk core_rst_n hresetn test_mode scan_en}} {
            lappend inputs $port
        }
    }
    set port_registers [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_property $path endpoint]
        if {![get_property $end is_port]} {
            dict set port_registers [get_full_name [get_cells -of_objects $end]] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} {
            dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
        }
    }
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        dict set arrivals [get_name [lindex $clocks 0]] [get_full_name $pin] \
            [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 * $time_unit_ps}]
    }
    set offsets {}
    dict for {clock times} $arrivals {
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict for {pin time} $times {
            set register [file dirname $pin]
            if {[dict exists $port_registers $register] && ![string match *sync_stage* $register]} {
                lappend offsets [list $pin $clock [expr {$time - $mean}] $mean]
            }
        }
    }
    return $offsets
}

proc pin_arrival_ps {pin} {
    set pin [get_pins $pin]
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2
        * [sta::unit_scale time] * 1e12}]
}

proc size_port_register_clocks {target_ps ladders max_steps max_sinks reestimate {passes 3}} {
    global clock_sinks_memo
    array unset clock_sinks_memo
    set changed 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set resized [size_port_register_pass $target_ps $ladders $max_steps $max_sinks $reestimate]
        incr changed $resized
        if {$resized == 0} {
            break
        }
    }
    set widest 0.0
    set widest_pin ""
    foreach item [port_register_offsets] {
        lassign $item pin clock offset mean
        if {abs($offset) > abs($widest)} {
            set widest $offset
            set widest_pin $pin
        }
    }
    puts [format "port register clocks: %d cells resized, widest now %+.1f ps at %s" $changed $widest $widest_pin]
}

# One pass over the port registers beyond the target; returns the number of cells resized
proc size_port_register_pass {target_ps ladders max_steps max_sinks reestimate} {
    set report {}
    set changed 0
    foreach item [port_register_offsets] {
        lassign $item pin clock offset mean
        if {abs($offset) > $target_ps} {
            lappend report $item
        }
    }
    puts [format "port register clocks: %d port registers beyond %.0f ps of their clock's mean" [llength $report] $target_ps]
    foreach item [lsort -real -decreasing -index 2 [lmap item $report {lreplace $item 2 2 [expr {abs([lindex $item 2])}]}]] {
        lassign $item pin clock size mean
        set offset [expr {[pin_arrival_ps $pin] - $mean}]
        set direction [expr {$offset > 0 ? 1 : -1}]
        puts [format "port register clocks: %s (%s) %+.1f ps" $pin $clock $offset]
        for {set step 0} {$step < $max_steps && abs($offset) > $target_ps} {incr step} {
            set best {}
            foreach inst [clock_path_cells [get_pins $pin]] {
                if {[clock_sinks_below $inst] > $max_sinks} {
                    break
                }
                set old [[$inst getMaster] getName]
                set new [clock_cell_step $old $direction $ladders]
                if {$new eq ""} {
                    continue
                }
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$new] 0]
                eval $reestimate
                set trial [expr {[pin_arrival_ps $pin] - $mean}]
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$old] 0]
                if {$best eq {} || abs($trial) < abs([lindex $best 0])} {
                    set best [list $trial $inst $old $new]
                }
            }
            eval $reestimate
            if {$best eq {} || abs([lindex $best 0]) > abs($offset) - 0.5} {
                puts "port register clocks:   no resize brings it nearer"
                break
            }
            lassign $best trial inst old new
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$new] 0]
            eval $reestimate
            set offset [expr {[pin_arrival_ps $pin] - $mean}]
            puts [format "port register clocks:   %s %s to %s, %+.1f ps" [$inst getName] $old $new $offset]
            incr changed
        }
    }
    return $changed
}
