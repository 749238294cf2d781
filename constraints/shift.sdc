# CLOCKS
# The tester drives both clock ports in phase from one 5 ns clock, so paths between the two domains
# are timed for setup and hold in this mode.
set core_period 5000
set fabric_period 5000
source [file join [file dirname [info script]] gfpm_clocks.tcl]

# MODE
# scan_en is left free, so these constraints time the capture cycle as well as the shift.
set_case_analysis 1 [get_ports test_mode]  ;# selects the reset and macro read bypasses

source [file join [file dirname [info script]] gfpm_ports.tcl]

# TEST PINS
# In test_mode the resets bypass their synchronizers and reach the registers as data.
set_input_delay {*}$core_outside -max 400 [get_ports {scan_en core_rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en core_rst_n}]
set_input_delay {*}$fabric_outside -max 400 [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0 [get_ports hresetn]
