# CLOCKS
set core_period 889
set fabric_period 2000
source [file join [file dirname [info script]] gfpm_clocks.tcl]

# MODE
set_case_analysis 0 [get_ports test_mode]  ;# tied low in functional use
set_case_analysis 0 [get_ports scan_en]    ;# tied low in functional use

# BIST SELECT
# A run starts only with every client disabled and the egress idle, and bist_busy holds the traffic
# until after the select has fallen again, so bist_select is 0 whenever traffic runs. Its edges are
# timed in bist, which differs from this mode only by leaving it free. ASAP7 flops have QN only, so
# QN holds the inverse of bist_select.
set_case_analysis 1 [get_pins g_client*.bist_select*/QN]  ;# collars on their functional ports

source [file join [file dirname [info script]] gfpm_ports.tcl]
source [file join [file dirname [info script]] gfpm_crossings.tcl]
