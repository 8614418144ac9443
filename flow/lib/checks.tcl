# a warning while reading constraints means a name that matches nothing or a command that doesn't apply
proc read_constraints {file} {
    tee -variable messages [list read_sdc $file]
    if {[regexp -nocase {warning|error} $messages]} {
        error "$file does not read cleanly"
    }
}

proc check_constrained {} {
    tee -variable messages {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -no_output_delay -loops -generated_clocks}
    if {[string trim $messages] ne ""} {
        error "check_setup found unconstrained or unclocked logic"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {$x0 < [$rbox xMax] && [$rbox xMin] < $x1 && $y0 < [$rbox yMax] && [$rbox yMin] < $y1} {
                error "row [$row getName] runs under macro $name"
            }
        }
    }
    puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# every supply pin on a net of its kind, and the grid reaching every placed instance
proc check_supplies {{placed 1}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins unconnected"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {$placed} {
            check_power_grid -net [$net getName]
        } else {
            check_power_grid -net [$net getName] -floorplanning
        }
    }
}
