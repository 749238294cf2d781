# CLOCKS
set core_period 889
set fabric_period 2000
source [file join [file dirname [info script]] gfpm_clocks.tcl]

# MODE
set_case_analysis 0 [get_ports test_mode]  ;# tied low in functional use
set_case_analysis 0 [get_ports scan_en]    ;# tied low in functional use

# BIST SELECT
# The BIST select registers are left free, because each one rises and falls with every run. The
# collar registers, write data gates and queue resets of its three macros take the new value at the
# next edge, so these are one-cycle paths.

source [file join [file dirname [info script]] gfpm_ports.tcl]
source [file join [file dirname [info script]] gfpm_crossings.tcl]
