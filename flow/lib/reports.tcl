# standard cells, their area and the share in buffers, macros apart
proc cell_statistics {} {
    set stats [dict create cells 0 area 0.0 buffers 0 buffer_area 0.0 macros 0 macro_area 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            dict incr stats macros
            dict set stats macro_area [expr {[dict get $stats macro_area] + $area}]
            continue
        }
        if {[$master isFiller]} continue
        dict incr stats cells
        dict set stats area [expr {[dict get $stats area] + $area}]
        if {[string match sg13g2_buf_* [$master getName]]} {
            dict incr stats buffers
            dict set stats buffer_area [expr {[dict get $stats buffer_area] + $area}]
        }
    }
    return $stats
}

proc core_utilization {} {
    set core [[ord::get_db_block] getCoreArea]
    set stats [cell_statistics]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    return [expr {100.0 * ([dict get $stats area] + [dict get $stats macro_area]) / $core_area}]
}

proc report_cells {file label} {
    set stats [cell_statistics]
    set report [open $file a]
    puts $report [format "%-28s %6d cells %9.0f um2, buffers %5d %8.0f um2, macros %d %8.0f um2" $label \
        [dict get $stats cells] [dict get $stats area] [dict get $stats buffers] [dict get $stats buffer_area] \
        [dict get $stats macros] [dict get $stats macro_area]]
    close $report
}

proc report_timing_summary {file} {
    report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end >> $file
    report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 3 >> $file
    report_wns > $file.wns
    report_tns >> $file.wns
    report_worst_slack -max >> $file.wns
    report_worst_slack -min >> $file.wns
}

# microns a pixel for a picture about 2,000 pixels wide
proc layout_resolution {} {
    set die [[ord::get_db_block] getDieArea]
    return [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / 2000.0}]
}
