# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 3 [get_ports client_ready*]  ;# abutting adapters
set_load 8 [get_ports odu_data*]      ;# across the framer channel
set_load 5 [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set_load 5 [get_ports scan_out*]

# Budgets count from the mean clock arrival at the registers, which the sign-off helper measures once
# the clock tree is built. Before that it gives the bare clock.
if {[info commands at_mean_arrival] eq ""} {
    source [file join [file dirname [file dirname [exec readlink -f [auto_execok signoff]]]] sdc.tcl]
}
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# CLIENTS
set client_inputs [get_ports {client_valid* client_sop* client_eop* client_bad* client_bytes* client_data*}]
set_input_delay {*}$core_outside -max 400 $client_inputs
set_input_delay {*}$core_outside -min 0 $client_inputs
set_output_delay {*}$core_outside -max 400 [get_ports client_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports client_ready*]

# FRAMER
set_input_delay {*}$core_outside -max 450 [get_ports odu_enable]
set_input_delay {*}$core_outside -min 0 [get_ports odu_enable]
set_output_delay {*}$core_outside -max 450 [get_ports odu_data*]
set_output_delay {*}$core_outside -min 0 [get_ports odu_data*]

# FABRIC
set fabric_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set fabric_outputs [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set_input_delay {*}$fabric_outside -max 1000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 1000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# SCAN CHAIN ENDS
# Timed in every mode, because scan_out carries the last flop of its chain in functional use too.
set_input_delay {*}$core_outside -max 400 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
