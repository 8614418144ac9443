# the clock gate at the root of a clock tree net, or "" where buffers lead back to the clk port alone
proc clock_gate_above {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The shared early tap takes any tree net of the right arrival, and took one behind the ring's copy gate, so the
# delay line was clocked only during a ring update and failed BIST in the flat netlist simulation (run top-eco-3).
# The buffer is moved to the ungated clk net nearest in arrival and place.
proc retap_delay_line {} {
    set block [ord::get_db_block]
    set buffer [$block findInst delay_line_clock_buffer]
    set input [$buffer findITerm A]
    set gate [clock_gate_above [$input getNet]]
    if {$gate eq ""} {
        return 0
    }
    set target [get_property [sta::find_pin [$input getName]] arrival_max_rise]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    lassign [$buffer getLocation] x y
    set best ""
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $inst eq $buffer} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8} continue
        if {[clock_gate_above $net] ne ""} continue
        set arrival [get_property [sta::find_pin [[$inst findITerm X] getName]] arrival_max_rise]
        if {$arrival eq ""} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / $micron}]
        set cost [expr {abs($arrival - $target) + $distance / 1000.0}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $distance]
        }
    }
    if {$best eq ""} {
        error "no ungated clk net for delay_line_clock_buffer"
    }
    lassign $best cost net arrival distance
    set old [[$input getNet] getName]
    $input disconnect
    $input connect $net
    puts [format "delay_line_clock_buffer moved from %s (behind %s) to %s, %.3f ns for %.3f ns, %.0f um away" \
        $old [$gate getName] [$net getName] $arrival $target $distance]
    return 1
}
