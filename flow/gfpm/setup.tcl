# DESIGN
set top_module gfpm
set threads 6
set macro_masters {fakeregfile_128x64 fakeregfile_32x46}

# LIBRARIES
# The first flavor gives the flops, ties and clock buffers.
set vts {L R SL}
set primary_vt [lindex $vts 0]
set slow_corner SS
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN*}

# SYNTHESIS
# Scan flops, clock gates and latches enter only by hand or by the flow's scripts.
set synth_dont_use {SDF* ICG* DHL* DLL*}
set synth_period_ps 889
set synth_driver BUFx2
set synth_load_ff 3.898

# FLOORPLAN
# Outline at 1.6:1 for 53% utilization of the synthesized cells (5,856 um2) and the
# macros (5,312 um2), written down from scripts/outline.py and held from RTL freeze on.
set utilization_target 0.53
set die_area {0 0 190.08 118.8}
set core_area {2.16 2.16 187.92 116.64}
set site asap7sc7p5t
set macro_halo 1.0
set channel_min 14.0
set tap_distance 25

# POWER GRID
set grid_pin_layer M9
set rail_width 0.018
set core_straps {
    M5 {width 0.12 spacing 0.072 pitch 4.32 offset 1.08}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
    M7 {width 0.544 spacing 0.128 pitch 10.8 offset 2.0}
    M8 {width 2.0 spacing 1.0 pitch 10.8 offset 2.0}
    M9 {width 2.0 spacing 1.0 pitch 10.8 offset 2.0}
}
# Over each macro body, clear of its pin edge on either side
set macro_strap_set {
    M5 {width 0.312 spacing 0.388 pitch 2.0 offset 0.8}
    M6 {width 0.576 spacing 0.096 pitch 5.4 offset 0.5}
    M7 {width 0.544 spacing 0.5 pitch 3.0 offset 1.0}
}
set macro_straps [dict create fakeregfile_128x64 $macro_strap_set fakeregfile_32x46 $macro_strap_set]

# SCAN
set test_ports {test_mode scan_en}
set scan_chains 16
set scan_cell SDFHx1
set lockup_cell DLLx1

# SPARES
# Groups of spare cells for metal-only changes, laid after global placement
# (flow/lib/spares.tcl), one group to about 270 um2 of free core. The mix is derived in
# doc/spec.rst.
set spare_group_area 270
set spare_min_width 3.0            ;# um, narrower free regions get none
set spare_row_width 3.0            ;# um of a group's cells in one row before the next
set spare_tie TIELOx1
set spare_group {
    inv0 INVx2 inv1 INVx2 buf0 BUFx2 nand2_0 NAND2x1 nor2_0 NOR2x1 nand3_0 NAND3x1
    aoi22_0 AOI22x1 oai21_0 OAI21x1 ao22_0 AO22x1 xor2_0 XOR2x1 xnor2_0 XNOR2x1
    flop0 SDFHx1 flop1 SDFHx1
}

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set cell_padding 1
# Capacity held back by layer for the global router. Over the macros, which block M1 to
# M4, M6 is the only horizontal layer, and the read data of the west channels crosses
# the next macro on it, so M6 keeps nearly all its tracks.
set routing_adjustment {M2 0.2 M3 0.2 M4 0.15 M5 0.15 M6 0.05 M7 0.1}
set setup_margin 0
# Outputs whose registers sit with their clients, far from the west edge, get a driver of their
# own beside the register (flow/lib/place.tcl).
set port_drive_ports {client_ready*}

# TIMING
set report_setup_paths 300
set report_hold_paths 100
