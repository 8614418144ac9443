source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
set_thread_count $num_threads

load_stage 5_1_global_route slow

# Detailed routing with up to six rounds of antenna repair. On the top the rounds found 144, 18, 2 and 1 nets
# (run top-route-1), so the three rounds of route_in_detail left one; the diodes of each round are placed with
# a margin of 30% on the ratio so that fewer nets come back.
set report $out/reports/route_drc.rpt
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
set antennas [check_antennas]
for {set round 0} {$round < 6 && $antennas} {incr round} {
    puts "antenna round [expr {$round + 1}]: $antennas nets"
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set antennas [check_antennas]
}
check_antennas -report_file $out/reports/route_antennas.txt
if {$antennas} {
    error "$antennas antenna violations left after routing"
}
set violations [router_violations $report]
if {$violations} {
    error "detailed routing left $violations violations, see $report"
}
puts "detailed routing: 0 violations"

# plain fill, since decap cells break Metal1 spacing on this kit
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1
report_cells $out/reports/cells.txt "detailed route"
report_design_area

save_stage 5_route
