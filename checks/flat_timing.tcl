proc fail {reason} {
    puts "flat_timing: FAIL, $reason"
    exit 1
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set top_netlist [setting TOP_NETLIST build/signoff/bogda_pss/layout/final.v]
set lane_netlist [setting LANE_NETLIST build/signoff/pss_lane/layout/final.v]
set top_parasitics [setting TOP_PARASITICS build/signoff/bogda_pss/parasitics]
set lane_parasitics [setting LANE_PARASITICS build/signoff/pss_lane/parasitics]
set modes {func capture shift}
set corners {slow fast}
set work build/checks2
file mkdir $work

# one session for each mode and corner, since latencies mix when corners share a session
if {![info exists ::env(MODE)] || ![info exists ::env(CORNER)]} {
    set failures {}
    foreach corner $corners {
        foreach mode $modes {
            set log $work/flat_timing_${mode}_$corner.log
            set ::env(MODE) $mode
            set ::env(CORNER) $corner
            set status [catch {exec [info nameofexecutable] -no_init -exit -threads 4 [info script] > $log 2>@1}]
            set lines [lsearch -all -inline [split [read [set channel [open $log]]] \n] flat_timing:*]
            close $channel
            puts [join $lines \n]
            if {$status || ![llength $lines] || [string match "flat_timing: FAIL*" [lindex $lines end]]} {
                lappend failures "$mode $corner"
                if {![llength $lines]} {
                    puts "flat_timing: $mode $corner gave no verdict, see $log"
                }
            }
        }
    }
    if {[llength $failures]} {
        fail "[llength $failures] of 6 mode and corner sessions fail: [join $failures {, }]"
    }
    puts "flat_timing: PASS, setup and hold met flat in func, capture and shift at slow and fast, insertion delay within 4.6 ns"
    exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni $modes || $corner ni $corners} {
    fail "unknown mode $mode or corner $corner"
}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
# The cells' Liberty is the flow platform's (revision 0.1.3), which the flow and sign-off time with. The kit's
# own copy (0.1.4) is slower: on the lane's u_control/_352_ to u_result/_1786_ it read -0.232 ns where the
# platform's reads +0.112 ns on the same netlist and parasitics.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$sram_corner.lib]
set sdc constraints/bogda_pss/$mode.sdc
set spefs {}
if {$top_parasitics ne "none" || $lane_parasitics ne "none"} {
    set spefs [list $top_parasitics/$cell_corner.spef $lane_parasitics/$cell_corner.spef]
}
foreach file [concat $libraries $top_netlist $lane_netlist $sdc $spefs] {
    if {![file exists $file]} {
        fail "$mode $corner: missing $file"
    }
}

# both levels, linked flat
foreach library $libraries {
    read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design bogda_pss
# by reference, since the clock tree puts buffers named u_laneN_clock_buffer beside the lanes
set lanes [lsort [lmap inst [get_cells -filter "ref_name == pss_lane" *] {get_full_name $inst}]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3} || [llength [get_cells -hierarchical -filter "ref_name == pss_lane"]] != 4} {
    fail "$mode $corner: the top does not hold u_lane0 to u_lane3 as pss_lane"
}

# each level's parasitics, the lane's once for each instance. The files declare '|' as their divider and keep
# the flattened names with '/', which match the escaped names of the Verilog netlists only with the timer's own
# divider left at '/': set to '|', the top's file matched none of its nets.
proc read_parasitics {} {
    if {![llength $::spefs]} return
    lassign $::spefs top lane
    foreach {file path} [list $top "" $lane u_lane0 $lane u_lane1 $lane u_lane2 $lane u_lane3] {
        if {$path eq ""} {
            read_spef $file
        } else {
            read_spef -path $path $file
        }
    }
}
read_parasitics

# the mode's constraints on the built tree, then the parasitics again, which a load set after them needs
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics
if {[llength $spefs]} {
    set report $work/flat_timing_${mode}_${corner}_annotation.txt
    report_parasitic_annotation > $report
    # a few drivers load no wire (ties, unloaded outputs: 16 in the first run on final netlists); more means that
    # names failed to match
    set text [read [set channel [open $report]]]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "$mode $corner: cannot read $report"
    }
    if {$unannotated > 100 || $partial > 0} {
        fail "$mode $corner: $unannotated drivers without parasitics and $partial partly without, see $report"
    }
} else {
    puts "flat_timing: note  $mode $corner: no parasitics read, wires are not counted"
}

# worst slack of each check
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $work/flat_timing_${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $work/flat_timing_${mode}_${corner}_hold.txt
foreach {name slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "$mode $corner: no $name path is timed"
    }
}
set failed [expr {$setup < 0.0 || $hold < 0.0}]
puts [format "flat_timing: %-5s %-7s %s setup %.3f ns, hold %.3f ns" \
    [expr {$failed ? "MISS" : "ok"}] $mode $corner $setup $hold]

# insertion delay: the latest arrival of a clk rise at any register or SRAM clock pin, with the late derate
if {$mode eq "func" && $corner eq "slow"} {
    set latest 0.0
    set latest_pin ""
    set reached 0
    set pins [all_registers -clock_pins]
    foreach pin $pins {
        set found 0
        foreach vertex [$pin vertices] {
            foreach transition {rise fall} {
                set paths [$vertex path_iterator $transition max]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} continue
                    if {$clock ne "clk" || $edge ne "^"} continue
                    set found 1
                    set arrival [expr {[$path arrival] * 1e9}]
                    if {$arrival > $latest} {
                        set latest $arrival
                        set latest_pin [get_full_name $pin]
                    }
                }
                $paths finish
            }
        }
        incr reached $found
    }
    set srams [llength [get_pins -hierarchical -filter "is_clock" -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]]]
    if {$reached == 0 || $srams == 0} {
        fail "$mode $corner: clk reaches $reached register clock pins and the SRAMs show $srams clock pins"
    }
    set over [expr {$latest > 4.6}]
    set failed [expr {$failed || $over}]
    puts [format "flat_timing: %-5s insertion delay %.3f ns at %s, the latest of %d clk register and SRAM clock pins, at most 4.6 ns" \
        [expr {$over ? "MISS" : "ok"}] $latest $latest_pin $reached]
}

if {$failed} {
    fail "$mode $corner: negative slack or insertion delay over 4.6 ns, paths in $work/flat_timing_${mode}_${corner}_*.txt"
}
puts "flat_timing: PASS, $mode $corner"
