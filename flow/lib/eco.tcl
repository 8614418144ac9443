# each net's pins with their instances' places, to find the nets that an edit touched
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set places {}
        foreach iterm [$net getITerms] {
            lappend places [list [$iterm getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Timing repair on the routed layout: the edited nets and those whose cells moved lose their wires, get new
# global routes and are routed again. Setup repair sizes and swaps pins only, since buffer trees from the global
# routes loaded with the database stop on nets whose routes miss a pin (RSZ-0074). Where a repair stops so all
# the same, the round goes on with what it did, and the timing reports show what is left.
proc repair_routed {hold_margin drc_report} {
    set block [ord::get_db_block]
    remove_fillers
    set before [net_pins]
    global_route -start_incremental
    if {[catch {repair_timing -setup -skip_last_gasp -repair_tns 100 -skip_buffering -skip_gate_cloning} message]} {
        puts "eco: setup repair stopped, $message"
    }
    if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
        puts "eco: hold repair stopped, $message"
    }
    detailed_placement
    set touched 0
    dict for {name places} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    global_route -end_incremental
    puts "eco: $touched nets to route again"
    route_in_detail $drc_report
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
}
