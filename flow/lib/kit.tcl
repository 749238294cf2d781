set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(BUILD_DIR)/lib

# LIBERTY
# Views are read from run-time copies under the build folder, unzipped
proc liberty_files {corner vts} {
    global lib_dir
    set files {}
    foreach vt $vts {
        set flavor [dict get {L LVT R RVT SL SLVT} $vt]
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib
        }
    }
    return $files
}

proc macro_liberty_files {} {
    global lib_dir macro_masters
    set files {}
    foreach master $macro_masters {
        lappend files $lib_dir/$master.lib
    }
    return $files
}

# LEF
proc lef_files {vts} {
    global platform_dir macro_masters
    set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $vts {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        lappend files $platform_dir/lef/$master.lef
    }
    return $files
}

proc cell_name {base vt} {
    return ${base}_ASAP7_75t_$vt
}
