# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 25      ;# um, short leaf nets on the routed tree
set port_register_skew_ps 30
# Early port registers get their own leaf buffer after the tree, which leaves room for the
# routed wires.
set port_register_balance_ps 20
set port_register_buffer BUFx4_ASAP7_75t_L
# After global routing, port registers more than this from their clock's mean at SS get
# the clock cells above them resized (scripts/backend_timing.tcl), which leaves 10 ps of
# the 30 ps plan to the routed wires. Each ladder lists the sizes a cell may step between.
set port_register_target_ps 20
set clock_size_ladders {{BUFx4 BUFx8 BUFx12 BUFx16f} {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}}
set clock_size_steps 4
set clock_size_max_sinks 256       ;# clock pins below a resized cell
set clock_slew_limit_ps 60          ;# clock pins at typical

# MACRO CLOCK GATES
# Each macro clock pin is driven by a clock gate of its collar (rtl/gfpm_sram_*.sv). The tree
# builder would put the 48 gates on a tree of their own, so they are taken off core_clk before
# the tree is built. Release 1.0 hung one BUFx16f per macro, beside its pins, on the leaf net
# that clocks the collar's write data gate, so that the pins saw the clock one level above the
# write data registers that face the macro. Hung on that leaf net themselves, the gates loaded
# it with two clock pins a macro more and slowed its edge; after the tree at SS the macro pins
# came 252.5 ps after the clock on average against 235.8 in release 1.0, and the worst read
# path kept 55 ps (ICGx5; 41 ps with ICGx8DC, whose larger input loaded the leaf more). So each
# macro gets a buffer of its own beside that leaf buffer, on the leaf buffer's input, driving
# only the macro's two gates, which stand beside the macro's pins. The macro pins then came at
# 237.9 ps and the worst read path kept 74 ps. ICGx5 drives the 25 fF of one clock pin with an
# edge of about 40 ps at typical, within the 60 ps limit.
# The macro's Liberty asks for 50 ps of hold on every input pin, against about 56 ps of clock to
# output and inverter from the collar register that drives it, so with the macro clocked at the
# level of that register every address, enable and data pin needed hold buffers, and more after
# routing, which put the macro pins about 8 ps later (route-7: about 1,050 of its 3,061 hold
# buffers sat between the collar registers and the macros). Release 1.2 hangs each macro's buffer
# one level higher than release 1.1 (macro_clock_levels_up 2: on the input net of the tree buffer
# above the leaf buffer); in route-8 the macro pins took the clock 47 ps before the registers'
# mean at FF and 82 ps before it at SS (route-7: 17 and 31 ps). The read paths out of the macros
# gain that time; the write paths into them had 0.49 ns to spare at SS.
set macro_clock_pin_names {rclk wclk}
set macro_facing_pins {wdata_in*}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_levels_up 2
set macro_clock_gate_master ICGx5_ASAP7_75t_L

# HCLK ROOT
# Buffers at hclk's root bring its registers to core_clk's mean arrival (flow/lib/cts.tcl);
# an empty name leaves the root as the tree builder made it.
set hclk_root_buffer BUFx4_ASAP7_75t_L
set hclk_root_max_stages 16

# REPAIR AFTER THE TREE
# Hold is repaired at both corners with a margin, because the flat sign-off timer and
# the extracted wires read hold a few picoseconds worse than the placement estimate.
# The ECO repairs to 7 ps, so that the block keeps 6 ps at FF for the 4 to 6 ps by which a
# parent's flat timing reads hold inside a block worse than the block alone. In route-9 the
# ECO's second pass read every endpoint at 5 ps or more, while sign-off read 3.8 ps on port
# paths, because the two-corner sessions hung the port budgets on another register than
# sign-off's FF run (scripts/backend_timing.tcl, use_hold_corner_reference). With that fixed,
# a two-corner session read the same 3.82 ps as sign-off on route-9's first ECO database, and
# the second pass's detailed route moved no endpoint under 10 ps by more than 0.73 ps, which
# 1 ps above 6 ps covers.
set setup_margin_ps 10
set hold_margin_ps 5
set eco_hold_margin_ps 7

# The specification keeps 50 ps of setup slack on functional paths into and out of the
# macros. Repair sessions give the clock pins that capture those paths the SDC's 25 ps
# of setup uncertainty and that 50 ps on top.
set macro_path_uncertainty_ps 75
set repair_modes {func bist shift}
set setup_modes {func bist}         ;# shift runs at 5 ns, so it gets hold repair only

# WIDE CLOCK LEAVES
# On the small trees behind clock gates the tree builder can hang registers 100 um apart
# on one leaf buffer (the descriptor head registers of clients 3 and 7 at 4_cts), and their
# clock slew at typical then passes the 60 ps limit. The ECO splits such leaf nets by
# location, with a buffer beside each group of registers.
set clock_leaf_span_um 40
set clock_leaf_buffer BUFx8_ASAP7_75t_L
# A leaf whose slowest register clock pin reads more than this at SS on the routed extraction
# gets a buffer at its registers' centroid. Sign-off's limit is 60 ps at TT; a leaf's far pins
# see an edge set by the wire, which reads only a few ps slower at SS than at TT on the kit's one
# extraction (route-8's worst leaf: 71.0 ps at SS, 67.8 ps at TT).
set clock_leaf_slew_limit_ps 55
