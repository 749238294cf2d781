set lib_dir $::env(CHECK_LIB_DIR)
set damaged $::env(CASE_OUT)
set_thread_count 2
suppress_message STA 1212

read_db $::env(CASE_PLACED)
foreach library [glob $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib] {
    read_liberty $library
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# PLAIN TREE
# The kit's clock tree builder with its defaults stands in for the flow's tree, so that the
# case does not wait for the clock stage.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# LATE PORT REGISTER
# The register behind odu_data[0] is hung off four more buffers, about 60 ps later than its neighbours.
set block [ord::get_db_block]
set path [lindex [find_timing_paths -to [get_ports {odu_data[0]}] -path_delay max] 0]
set cell [get_cells -of_objects [get_property $path startpoint]]
set register [get_full_name $cell]
set inst [sta::sta_to_db_inst $cell]
set clock_pin [$inst findITerm CLK]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set net [$clock_pin getNet]
$clock_pin disconnect
foreach stage {1 2 3 4} {
    set buffer [odb::dbInst_create $block $master late_clock_buffer_$stage]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$stage]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
write_db $damaged
puts "late port register: $register behind four buffers in $damaged"
