# DETAILED ROUTE OF THE ECO
# An incremental route can stop on a pin that has lost its access point beside the new cells
# (DRT-1231), on a net that the ECO left alone. The pins named so far are kept in a file, their
# nets lose their wires as well, and the recipe starts the route again (exit status 3).
read_db $build_dir/$input.odb
if {![grt::have_routes]} {
    error "$input.odb holds no global routes"
}
set block [ord::get_db_block]
set reroute_file $build_dir/${output}_reroute.txt
set reroute_pins {}
if {[file exists $reroute_file]} {
    set stream [open $reroute_file]
    set reroute_pins [split [string trim [read $stream]] "\n"]
    close $stream
}
# The router names a pin without the escapes that the database keeps in bus brackets.
foreach name $reroute_pins {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        error "eco route: no instance in pin name $name"
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco route: no net on pin $name"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco route: [$net getName] routed again for $name"
}
if {[llength $reroute_pins]} {
    global_route -start_incremental
    global_route -end_incremental
}

set_routing_layers -signal $signal_layers -clock $clock_layers
utl::teeStringBegin
set failed [catch {detailed_route -output_drc ${prefix}_drc.rpt -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
    set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
        string map {\\ {}} $pin
    }]
    if {![llength $pins]} {
        error $message
    }
    set stream [open $reroute_file a]
    puts $stream [join $pins "\n"]
    close $stream
    puts "eco route: [llength $pins] pins without access, to be routed again"
    exit 3
}
check_antennas -report_file ${prefix}_antennas.rpt
write_db $build_dir/$output.odb

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$output.spef
