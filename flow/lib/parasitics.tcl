# The IHP extraction rules are nominal, so the slow and fast corners take the spread of the kit's other rule sets
# on the capacitance (+12% and -12%), as sign-off does.
set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]

proc extract_corners {stem} {
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    write_spef $stem.spef
    set file [open $stem.spef]
    set text [read $file]
    close $file
    dict for {corner scale} $::capacitance_scale {
        set file [open ${stem}_$corner.spef w]
        puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $file
    }
    file delete $stem.spef
}

proc read_parasitics {stem corners} {
    foreach corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $corner ${stem}_$corner.spef
        } else {
            read_spef ${stem}_$corner.spef
        }
    }
    report_parasitic_annotation
}

# parasitics of a saved stage, extracted by another openroad session
proc extract_saved {stage} {
    set ::env(STAGE) $stage
    exec openroad -exit -no_init -threads $::num_threads flow/extract.tcl >@ stdout 2>@ stderr
}
