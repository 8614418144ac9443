# register clock pins and their late arrival at the slow corner in ns, clock gates and macros apart
proc register_arrivals {} {
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [string match sg13g2_*gcp* [[$inst getMaster] getName]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend arrivals $pin $arrival
        }
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_insertion {file} {
    report_worst_slack -max
    set arrivals [register_arrivals]
    set values [dict values $arrivals]
    set report [open $file w]
    puts $report [format "registers %d, insertion at the slow corner: mean %.3f ns, least %.3f ns, most %.3f ns" \
        [dict size $arrivals] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked] && ![string match *CLK [[$iterm getMTerm] getName]]} continue
            set pin [sta::find_pin [$iterm getName]]
            puts $report [format "macro clock pin %s: %.3f ns" [$iterm getName] [get_property $pin arrival_max_rise]]
        }
    }
    close $report
    puts [exec cat $file]
}

# the registers that share a net with a signal pin of the instance
proc neighbour_registers {inst} {
    set registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [[$neighbour getMaster] getName] ne [[$inst getMaster] getName]
                    && [$neighbour findITerm CLK] ne "NULL" && [$neighbour findITerm Q] ne "NULL"} {
                dict set registers [$neighbour getName] [$neighbour findITerm CLK]
            }
        }
    }
    return [dict values $registers]
}

# Macro clock pins get a buffer of their own, fed from the point of the built tree that clocks them about
# ahead ns before the registers that talk to them. The pins must have been taken off the clock net before the tree.
proc tap_early {name pins ahead} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    report_worst_slack -max

    set arrivals {}
    foreach inst [lsort -unique [lmap iterm $pins {$iterm getInst}]] {
        foreach iterm [neighbour_registers $inst] {
            lappend arrivals [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        error "no registers beside the pins of $name"
    }
    set target [expr {[mean $arrivals] - $ahead}]

    # the buffer sits at the pins' centre
    set x [expr {round([mean [lmap iterm $pins {[$iterm getBBox] xCenter}]])}]
    set y [expr {round([mean [lmap iterm $pins {[$iterm getBBox] yCenter}]])}]

    # the tree's buffer outputs, cheapest by arrival off the target less a buffer and by distance
    set buffer_delay 0.15
    set best ""
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8} continue
        set arrival [get_property [sta::find_pin [$output getName]] arrival_max_rise]
        if {$arrival eq ""} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($dbu)}]
        set cost [expr {abs($arrival + $buffer_delay - $target) + $distance / 1000.0}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $distance]
        }
    }
    if {$best eq ""} {
        error "no tree net to tap for $name"
    }
    lassign $best cost net arrival distance

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $pins {
        $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s: tapped %s at %.3f ns, %.0f um away, for registers at %.3f ns" $name [$net getName] $arrival $distance [mean $arrivals]]
}
