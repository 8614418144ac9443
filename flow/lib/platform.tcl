set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_libs [dict create \
    slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

# the kit's SRAMs come from the PDK, whose Liberty states the output capacitance limit in the library's unit
proc macro_lef {name} {
    if {[info exists ::hardened($name)]} {
        return [dict get $::hardened($name) lef]
    }
    foreach dir [list $::sram_dir $::platform_dir] {
        if {[file exists $dir/lef/$name.lef]} { return $dir/lef/$name.lef }
    }
    error "no LEF for macro $name"
}

proc macro_lib {name corner} {
    if {[info exists ::hardened($name)]} {
        return [dict get $::hardened($name) $corner]
    }
    set suffix [dict get $::sram_corners $corner]
    foreach dir [list $::sram_dir $::platform_dir] {
        if {[file exists $dir/lib/${name}_$suffix.lib]} { return $dir/lib/${name}_$suffix.lib }
    }
    error "no $corner Liberty for macro $name"
}

proc read_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner [dict get $::cell_libs $corner]
            foreach macro $::macros { read_liberty -corner $corner [macro_lib $macro $corner] }
        }
    } else {
        read_liberty [dict get $::cell_libs $corners]
        foreach macro $::macros { read_liberty [macro_lib $macro $corners] }
    }
}

proc read_platform {corners} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $::macros { read_lef [macro_lef $macro] }
    read_libraries $corners
}

# tracks on the cells' grid: 0.48 across and 0.42 up on Metal1 to Metal5
proc make_block_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_block_rc {} {
    source $::platform_dir/setRC.tcl
}

proc load_stage {name corners} {
    read_db $::out/$name.odb
    read_libraries $corners
    set_block_rc
}

proc save_stage {name} {
    write_db $::out/$name.odb
}

# clock gates only where synthesis puts them, and no tristates
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
