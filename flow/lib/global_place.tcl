source [file dirname [info script]]/common.tcl

read_stage 2_floorplan $slow_corner
read_sdc $sdc_dir/func.sdc
apply_dont_use
set_wire_parasitics

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding
report_design_area
write_db $build_dir/3_1_global_place.odb
