# CLOCKS
set core_period 889
set fabric_period 2000
source [file join [file dirname [info script]] gfpm_clocks.tcl]

# MODE
set_case_analysis 0 [get_ports test_mode]  ;# tied low in functional use
set_case_analysis 0 [get_ports scan_en]    ;# tied low in functional use

# ASAP7 flops have QN only, so QN of each BIST select register holds the inverse of bist_select.
set_case_analysis 0 [get_pins g_client*.bist_select*/QN]  ;# collars on their BIST controllers

source [file join [file dirname [info script]] gfpm_ports.tcl]
source [file join [file dirname [info script]] gfpm_crossings.tcl]
