`verilator_config
// The kit clock gate model holds its enable in a latch by design.
lint_off -rule LATCH -file "*sim/cells/ICGx1_ASAP7_75t_L.v"
// The descriptor macro's four spare bits are written zero and read only by the collar's comparator.
lint_off -rule UNUSEDSIGNAL -file "*rtl/gfpm_desc_queue.sv" -match "*macro_entry*"
// Bit 3 of each client's byte count is unused, because bits 2:0 hold 1 to 8 with 0 for 8.
lint_off -rule UNUSEDSIGNAL -file "*rtl/gfpm.sv" -match "*client_bytes*"
// The scan chains are stitched after placement, and the RTL leaves their inputs open.
lint_off -rule UNUSEDSIGNAL -file "*rtl/gfpm.sv" -match "*scan_in*"
