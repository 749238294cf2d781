source [file dirname [info script]]/common.tcl

read_db $build_dir/$::env(STAGE).odb
write_def $build_dir/$::env(STAGE).def
