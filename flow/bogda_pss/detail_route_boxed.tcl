# A time-boxed detailed route of the top that saves its database whatever is left: the stage's own script hung
# twice in an antenna round (runs top-route-2 and top-route-3). One antenna round, as in run top-route-1.
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
set_thread_count $num_threads
load_stage 5_1_global_route slow
set report $out/reports/route_drc.rpt
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
puts "dirty route: [check_antennas] antenna nets after the first route"
repair_antennas sg13g2_antennanp
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/reports/route_antennas.txt
puts "dirty route: [check_antennas] antenna nets and [router_violations $report] router violations left"
filler_placement $fill_cells
global_connect
check_placement -verbose
report_cells $out/reports/cells.txt "detailed route"
save_stage 5_route
