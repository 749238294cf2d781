set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc snap {value pitch {offset 0}} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# MACROS BY CLIENT
# Flattened names may carry escapes before the brackets.
array set macro {}
foreach inst [macro_instances] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_client\[(\d)\]\.u_buffer\.u_sram_(hi|lo)\.u_macro$} $name -> client half]} {
        set macro($client,$half) $inst
    } elseif {[regexp {^g_client\[(\d)\]\.u_desc_queue\.u_sram\.u_macro$} $name -> client]} {
        set macro($client,desc) $inst
    } else {
        error "floorplan: macro $name belongs to no client"
    }
}
if {[array size macro] != 24} {
    error "floorplan: found [array size macro] of the 24 macros"
}

# MACRO ROWS
# Clients 0 to 3 form the north row and 4 to 7 the south row, west to east. In each
# pair of clients the macros face their pin edges (west in N, east in FN) into shared
# channels, and the descriptor macros abut their buffers on the pinless side:
#   hi FN | channel | lo N, desc FN | channel | desc N, lo FN | channel | hi N
proc pair_row {first second} {
    return [list \
        $first,hi MY channel {} $first,lo R0 $first,desc MY channel {} \
        $second,desc R0 $second,lo MY channel {} $second,hi R0]
}

proc macro_width {inst} {
    global dbu
    return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

proc macro_height {inst} {
    global dbu
    return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

set rows [list \
    north [concat [pair_row 0 1] [pair_row 2 3]] \
    south [concat [pair_row 4 5] [pair_row 6 7]]]

# Spare width goes half to the west end, where the ingress registers sit, and half
# to the channels.
foreach {side row} $rows {
    set macro_span 0.0
    set channels 0
    foreach {key orient} $row {
        if {$key eq "channel"} {
            incr channels
        } else {
            set macro_span [expr {$macro_span + [macro_width $macro($key)]}]
        }
    }
    set spare [expr {$core_ux - $core_lx - $macro_span - $channels * $channel_min}]
    if {$spare < 0} {
        error "floorplan: the $side row is [format %.2f [expr {-$spare}]] um wider than the core"
    }
    set channel_width [expr {$channel_min + $spare / 2.0 / $channels}]

    set x [snap [expr {$core_lx + $spare / 2.0}] 0.054 $core_lx]
    foreach {key orient} $row {
        if {$key eq "channel"} {
            set x [snap [expr {$x + $channel_width}] 0.054 $core_lx]
            continue
        }
        set inst $macro($key)
        if {$side eq "north"} {
            set y [expr {$core_uy - [macro_height $inst]}]
        } else {
            set y $core_ly
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        set x [expr {$x + [macro_width $inst]}]
    }
    puts "floorplan: $side row channels [format %.2f $channel_width] um, west end [format %.2f [expr {$spare / 2.0}]] um"
}
foreach inst [macro_instances] {
    $inst setPlacementStatus FIRM
}

# PINS
# Clients 0 to 3 enter on the upper half of the west edge, in client order from the north,
# and 4 to 7 on the lower half, in client order from the south. Clients 3 and 7, whose
# macros lie at the east end, then enter beside the middle band and cross the block there
# rather than over a macro row, where M6 is the only horizontal layer. The framer port takes
# the middle of the east edge, between the macro rows, and the fabric, clock, reset and test
# pins the north edge.
proc place_edge_pins {pins layer edge from to} {
    global die_ux die_uy
    set count [llength $pins]
    set step [expr {($to - $from) / double($count)}]
    set position [expr {$from + $step / 2.0}]
    foreach pin $pins {
        switch $edge {
            west {
                set location [list 0 [snap $position 0.048 0.012]]
                set size {0.2 0.024}
            }
            east {
                set location [list $die_ux [snap $position 0.048 0.012]]
                set size {0.2 0.024}
            }
            north {
                set location [list [snap $position 0.048 0.012] $die_uy]
                set size {0.024 0.2}
            }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set west_slot [expr {($core_uy - $core_ly) / 8.0}]
for {set client 0} {$client < 8} {incr client} {
    set pins {}
    foreach port {client_valid client_sop client_eop client_bad} {
        lappend pins "${port}\[$client\]"
    }
    for {set bit [expr {4 * $client + 3}]} {$bit >= 4 * $client} {incr bit -1} {
        lappend pins "client_bytes\[$bit\]"
    }
    for {set bit [expr {64 * $client + 63}]} {$bit >= 64 * $client} {incr bit -1} {
        lappend pins "client_data\[$bit\]"
    }
    lappend pins "client_ready\[$client\]"
    set slot [expr {$client < 4 ? $client : 11 - $client}]
    set top [expr {$core_uy - $slot * $west_slot}]
    place_edge_pins $pins M4 west [expr {$top - $west_slot}] $top
}

set east_pins [list odu_enable]
for {set bit 127} {$bit >= 0} {incr bit -1} {
    lappend east_pins "odu_data\[$bit\]"
}
set band_margin 2.0
place_edge_pins $east_pins M4 east \
    [expr {$core_ly + [macro_height $macro(4,hi)] + $band_margin}] \
    [expr {$core_uy - [macro_height $macro(0,hi)] - $band_margin}]

set middle [expr {($core_lx + $core_ux) / 2.0}]
set test_pins [list test_mode scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $test_pins M5 north [expr {$core_lx + 4.0}] [expr {$middle - 6.0}]
place_edge_pins {core_rst_n} M5 north [expr {$middle - 6.0}] [expr {$middle - 2.0}]
place_edge_pins {core_clk} M5 north [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_edge_pins {hclk hresetn} M5 north [expr {$middle + 2.0}] [expr {$middle + 6.0}]

set fabric_pins [list ahb_sel ahb_write ahb_ready ahb_readyout ahb_resp]
foreach {port width} {ahb_trans 2 ahb_size 3 ahb_addr 12 ahb_wdata 32 ahb_rdata 32} {
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend fabric_pins "${port}\[$bit\]"
    }
}
place_edge_pins $fabric_pins M5 north [expr {$middle + 6.0}] [expr {$core_ux - 4.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: pins without a place: $unplaced"
}
