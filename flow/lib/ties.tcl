# tie cells whose net lost its last load
proc remove_dangling_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set tie [$inst findITerm L_LO]
        if {$tie eq "NULL"} {
            set tie [$inst findITerm L_HI]
        }
        if {$tie eq "NULL"} continue
        set net [$tie getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
        } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

proc tie_pin {inst} {
    foreach name {L_HI L_LO} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# one tie cell for each group of up to max_fanout neighbouring loads, at the group's centre
proc split_tie_nets {max_fanout} {
    set block [ord::get_db_block]
    set column_width [expr {int(40.0 * [$block getDbUnitsPerMicron])}]
    set added 0
    foreach inst [$block getInsts] {
        set tie [tie_pin $inst]
        if {$tie eq "" || [$tie getNet] eq "NULL"} continue
        set net [$tie getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $tie} continue
            lassign [[$iterm getInst] getLocation] x y
            set column [expr {$x / $column_width}]
            lappend loads [list $column [expr {$column % 2 ? -$y : $y}] $x $y $iterm]
        }
        if {[llength $loads] <= $max_fanout} continue
        set loads [lsort -integer -index 1 $loads]
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
            set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
            set x [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]) / [llength $group]}]
            set y [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]]) / [llength $group]}]
            if {$first == 0} {
                $inst setLocation $x $y
                continue
            }
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$first"]
            set copy_net [odb::dbNet_create $block "[$net getName]_$first"]
            [tie_pin $copy] connect $copy_net
            foreach load $group {
                set iterm [lindex $load 4]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr added
        }
    }
    puts "ties: $added added for a fanout of at most $max_fanout"
}

proc tie_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set tie [tie_pin $inst]
        if {$tie ne "" && [$tie getNet] ne "NULL"} {
            lappend nets [$tie getNet]
        }
    }
    return $nets
}
