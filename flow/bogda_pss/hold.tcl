source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/lib/touch.tcl
set_thread_count $num_threads

# Hold on the routed database, timed as sign-off times it: the fast corner alone, with the parasitics extracted from
# the database that the stage reads. The touch-up repairs hold before its clock moves are routed; in run top-upd-2
# its repair ended at +0.031 ns, and the routed database read +0.002 ns at u_window/u_delay_line/_12_/SCD (a scan
# link whose capture flop sits 0.3 ns after its launch flop at the fast corner). Each endpoint under the hold
# margin in func gets a delay cell at its pin, the shortest that reaches the margin. The modes share their hold
# paths: capture and shift read the same endpoints at the same slack (scan links on both clocks' leaves).
extract_saved 6_antenna
load_stage 6_antenna fast
read_parasitics $out/6_antenna fast
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_timing_summary $out/reports/hold_before.txt

set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
    set name [get_full_name [get_property $path endpoint]]
    if {[get_ports -quiet $name] ne ""} {
        error "hold: output port $name under the hold margin, which this stage does not pad"
    }
    lappend endpoints [list $name [get_property $path slack]]
}
puts "hold: [llength $endpoints] endpoints under $hold_margin ns at the fast corner"

remove_fillers
set before [net_pins]
global_route -start_incremental
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set count 0
foreach endpoint $endpoints {
    lassign $endpoint name slack
    set pin [get_pins $name]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set label hold_pad_[incr count]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
        -buffer_name $label -net_name ${label}_net
    # the new cell is named within the load's module, with a number appended, so it is found as the pin's driver
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    if {![string match *$label* [get_full_name $cell]] || [get_property $cell ref_name] ne "sg13g2_dlygate4sd1_1"} {
        error "hold: the driver of $name is [get_full_name $cell], not $label"
    }
    foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        replace_cell $cell $master
        if {[get_property $pin slack_min] >= $hold_margin} break
    }
    # the fast corner's setup stands in for the slow one's here, and 6_timing and sign-off time the slow corner
    if {[get_property $pin slack_max] < 1.0} {
        error [format "hold: %s keeps only %.3f ns of setup at the fast corner behind %s" $name [get_property $pin slack_max] $label]
    }
    puts [format "hold: %s padded by a %s, hold slack %.3f ns to %.3f" $name [get_property $cell ref_name] $slack \
        [get_property $pin slack_min]]
}
route_edits $before $out/reports/hold_drc.rpt
check_supplies 1
report_cells $out/reports/cells.txt "final"
report_design_area

save_stage 6_hold
