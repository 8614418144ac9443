# Global routing that stops on overflow, once the congestion report for the map has been written
proc route_globally {report} {
    file delete $report
    global_route -congestion_iterations 50 -congestion_report_file $report -allow_congestion -verbose
    check_overflow $report
}

proc check_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        save_congestion_image [file rootname $report].png
        error "global routing overflows, see $report"
    }
    puts "global routing: no overflow"
}

# display controls work only once the viewer runs, which it does without a window here
proc save_congestion_image {file} {
    gui::show [join [list \
        {gui::set_display_controls "Nets/*" visible false} \
        {gui::set_display_controls "Instances/*" visible false} \
        {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
        {gui::set_heatmap Routing rebuild} \
        [list save_image -resolution [layout_resolution] $file]] "\n"] false
}

# detailed routing with antenna repair, which stops unless the router's checker ends with no violation
proc route_in_detail {report} {
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set antennas [check_antennas]
    for {set round 0} {$round < 3 && $antennas} {incr round} {
        repair_antennas sg13g2_antennanp
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
        set antennas [check_antennas]
    }
    if {$antennas} {
        error "$antennas antenna violations left after routing"
    }
    set violations [router_violations $report]
    if {$violations} {
        error "detailed routing left $violations violations, see $report"
    }
    puts "detailed routing: 0 violations"
}

proc router_violations {report} {
    if {![file exists $report]} {
        error "no violation report $report from the router"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
