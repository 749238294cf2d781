set odb_file $::env(CHECK_ODB)
set lib_dir $::env(CHECK_LIB_DIR)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set margin_ns 0.050
set_thread_count 2
suppress_message STA 1212

proc give_up {reason} {
    puts "macro paths FAIL: $reason"
    exit 1
}

# INPUTS
foreach path [list $odb_file $spef_file constraints/func.sdc] {
    if {$path ne "" && ![file exists $path]} {
        give_up "$path is missing"
    }
}
set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib]]
if {[llength $libraries] != 15} {
    give_up "found [llength $libraries] SS cell libraries in $lib_dir, expected 15"
}

read_db $odb_file
foreach library $libraries {
    read_liberty $library
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

# CLOCK TREE
# Clocks are propagated only where a tree has been built, that is where neither port drives
# register or macro clock pins itself.
set clock_tree_built 1
foreach port {core_clk hclk} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {[llength [get_pins -quiet -of_objects [get_nets [$net getName]] -filter {is_register_clock == 1}]]} {
        set clock_tree_built 0
    }
}
read_sdc constraints/func.sdc

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef_file ne ""} {
    read_spef $spef_file
    set source "SPEF $spef_file"
} elseif {$routed} {
    # The extraction is held in the database, and the timer sees it only through a SPEF.
    set spef_file $::env(CHECK_OUT)/[file rootname [file tail $odb_file]].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    set source "parasitics extracted from the routed wires"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimate of the parasitics, no routed wires"
}
puts "database $odb_file, SS, func, [expr {$clock_tree_built ? "propagated clocks" : "ideal clocks"}], $source"
puts "macro delays from the typical-only fakeregfile view with its 10% derate, so the figures are estimates"

# WORST PATH PER MACRO AND DIRECTION
# The read data also feeds the collar's BIST comparator, whose fail flags are test logic timed
# in the bist mode, so paths ending on them are passed over.
set comparator_flags {*fail_high* *fail_low* *fail_desc*}
set time_unit_ns [expr {[sta::unit_scale time] * 1e9}]

proc worst_path {args} {
    global comparator_flags time_unit_ns
    set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack {*}$args]
    foreach path $ends {
        set to [get_full_name [get_property $path endpoint]]
        if {[lsearch -exact [lmap pattern $comparator_flags {string match $pattern $to}] 1] < 0} {
            return [list [expr {[get_property $path slack] * $time_unit_ns}] \
                [get_full_name [get_property $path startpoint]] $to]
        }
    }
    return ""
}

set macros [get_cells -filter {ref_name =~ fakeregfile_*} *]
if {[llength $macros] != 24} {
    give_up "found [llength $macros] macros, expected 24"
}

set worst ""
set short 0
set missing 0
puts [format "%-48s %-4s %9s  %s" macro dir slack_ns "startpoint -> endpoint"]
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
    set inputs [get_pins [lmap pin {raddr_in* waddr_in* wdata_in* ren_in wen_in} {string cat $macro/ $pin}]]
    set outputs [get_pins $macro/rdata_out*]
    foreach direction {in out} {
        if {$direction eq "in"} {
            set found [worst_path -to $inputs]
        } else {
            set found [worst_path -through $outputs]
        }
        if {$found eq ""} {
            puts [format "%-48s %-4s %9s  %s" $macro $direction - "no constrained path"]
            incr missing
            continue
        }
        lassign $found slack from to
        puts [format "%-48s %-4s %9.3f  %s -> %s" $macro $direction $slack $from $to]
        if {$slack < $margin_ns} {
            incr short
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $macro $direction]
        }
    }
}

# VERDICT
lassign $worst slack macro direction
set figure [format "worst %.3f ns (%s, %s), %d of 48 macro sides under %.3f ns, %d without a path" \
    $slack $macro $direction $short $margin_ns $missing]
if {$short || $missing} {
    puts "macro paths FAIL: $figure"
    exit 1
}
puts "macro paths PASS: $figure"
exit 0
