# Static drop of one rail on a placed or routed database, for judging a grid before routing.
# Cells take their power from OpenSTA at a flat activity, macros the specification's figures,
# or IR_MACRO_MW for every macro.
# A layer named in IR_IDEAL gets almost no resistance, which shows that layer's share of
# the drop. IR_GRID rebuilds the grid from the named setup file first.
source [file dirname [info script]]/../flow/lib/common.tcl

read_db $::env(IR_INPUT)
read_libraries TT
read_sdc $sdc_dir/func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name [expr {[info exists ::env(IR_NET)] ? $::env(IR_NET) : "VDD"}]

# GRID
if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
    source $::env(IR_GRID)
    pdngen -ripup
    source [file dirname [info script]]/../flow/lib/grid.tcl
}

# RESISTANCE
# Sheet resistance in ohm a square and via resistance in ohm a cut, from the kit's
# extraction rules
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
set ideal [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : ""}]
dict for {layer value} $ohms {
    if {$layer in $ideal} {
        set value 1e-4
    }
    [$tech findLayer $layer] setResistance $value
}
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
    }
    if {[$other getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
}

# POWER
set_power_activity -global -activity 0.25
set macro_watts {fakeregfile_128x64 3.0e-3 fakeregfile_32x46 1.0e-3}
foreach inst [macro_instances] {
    set watts [dict get $macro_watts [[$inst getMaster] getName]]
    if {[info exists ::env(IR_MACRO_MW)]} {
        set watts [expr {$::env(IR_MACRO_MW) * 1e-3}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
}
report_power

analyze_power_grid -net $net_name -voltage_file $::env(IR_OUTPUT)
