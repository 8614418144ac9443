set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# outline: four lanes in a row along the south side with 20 um channels, and the band above them in the rest of
# a 6:1 strip, which the lane's height was chosen for
set lane [[ord::get_db] findMaster pss_lane]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set channel [expr {42 * $site_width}]
set core_margin [expr {20 * $site_width}]
set core_south [expr {2 * $row_height}]
set die_width [expr {2 * $core_margin + 4 * $lane_width + 3 * $channel}]
set die_height [expr {round($die_width / 6 / $row_height) * $row_height}]
set core_north [expr {$die_height - 2 * $row_height}]
if {$core_north - $core_south - $lane_height < 230.0} {
    error "band of [expr {$core_north - $core_south - $lane_height}] um, the busiest cut needs 230 um"
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_south [expr {$die_width - $core_margin}] $core_north]
make_block_tracks
puts [format "top outline %.2f x %.2f um, band %.2f um" $die_width $die_height [expr {$core_north - $core_south - $lane_height}]]

# lanes in R0, west to east
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "pss_lane" ? [$inst getName] : [continue]}
}]]
if {[llength $lanes] != 4} {
    error "expected four lanes, found [llength $lanes]"
}
set index 0
foreach name $lanes {
    set x [expr {$core_margin + $index * ($lane_width + $channel)}]
    place_macro -macro_name $name -location [list $x $core_south] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# delay line against the north edge above lane 1, pins facing the band, clear of the busiest cut at the middle
set delay_line [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x16_c2_bm_bist" ? [$inst getName] : [continue]}
}]
set sram_width 419.95
set sram_height 136.97
set lane1_middle [expr {$core_margin + $lane_width + $channel + $lane_width / 2}]
set sram_west [expr {round(($lane1_middle - $sram_width / 2) / $site_width) * $site_width}]
set sram_south [expr {floor(($core_north - $sram_height) / 0.005) * 0.005}]
place_macro -macro_name $delay_line -location [list $sram_west $sram_south] -orientation R0 -exact
[$block findInst $delay_line] setPlacementStatus FIRM

# keep-outs around the lanes fill the channels
cut_rows -halo_width_x 10.08 -halo_width_y 7.56

# pins: pixels on the west edge and results on the east edge, both in the band, and ring, clock, reset and test
# in the middle of the north edge
proc bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set found [lmap bterm [$block getBTerms] {
        expr {[string match "$name\\\[*\\\]" [$bterm getName]] ? [$bterm getName] : [continue]}
    }]
    if {![llength $found]} {
        error "no port $name"
    }
    return [lsort -dictionary $found]
}

proc place_side_pins {names x band_south band_north} {
    set pitch [expr {min(4.2, ($band_north - $band_south) / [llength $names])}]
    set y [expr {($band_south + $band_north - $pitch * ([llength $names] - 1)) / 2}]
    set index 0
    foreach name $names {
        set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
        set track [expr {round(($y + $index * $pitch) / 0.42) * 0.42}]
        place_pin -pin_name $name -layer $layer -location [list $x $track] -pin_size {1.2 0.24}
        incr index
    }
}

set band_south [expr {$core_south + $lane_height + $row_height}]
set west {}
foreach name {pix_valid pix_sof pix_sol pix_left pix_right} {
    lappend west {*}[bits $name]
}
place_side_pins $west 0.6 $band_south $core_north
set east {}
foreach name {res_valid res_ready res_data} {
    lappend east {*}[bits $name]
}
place_side_pins $east [expr {$die_width - 0.6}] $band_south $core_north

set north [bits scan_in]
foreach name {ring_clk ring_rst_n ring_en ring_upd ring_in ring_out clk rst_n test_mode scan_en scan_out} {
    lappend north {*}[bits $name]
}
set pitch 4.8
set x [expr {round(($die_width - $pitch * ([llength $north] - 1)) / 2 / $site_width) * $site_width}]
set index 0
foreach name $north {
    set layer [expr {$index % 2 ? "Metal2" : "Metal4"}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$x + $index * $pitch}] [expr {$die_height - 0.6}]] -pin_size {0.24 1.2}
    incr index
}

set signals [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? [$bterm getName] : [continue]}}]
set placed [concat $west $east $north]
set missing [lmap name $signals {expr {$name in $placed ? [continue] : $name}}]
if {[llength $missing]} {
    error "pins left unplaced: [lrange $missing 0 9]"
}

# power grid: Metal1 rails and TopMetal1 straps in the band, Metal5 straps over the delay line's Metal4 supply pins,
# and TopMetal2 straps over the whole die that are the top's supply pins and join the lanes' TopMetal1 pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# a VSS and VDD pair of TopMetal2 straps straddles the horizontal centerline, where the chip feeds the rails, with
# the VDD strap's south edge 4 um below it; 20 um straps at 60 um stay under TopMetal2's 70% density limit, and the
# pair's 5 um gap is the kit's space beside a TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR)
set strap_width 20.0
set strap_pitch 60.0
set strap_spacing 5.0
set middle [expr {$die_height / 2 - $core_south}]
set strap_offset [expr {fmod($middle - 4.0 - $strap_spacing - $strap_width / 2, $strap_pitch)}]

# the lanes' TopMetal1 pins stop 3 um short of the band's TopMetal1 straps, so a full-width strap there joins them for
# one net only; the VDD strap slot over the lanes' north edge is kept clear and bridged pin by pin after pdngen
set tech [ord::get_db_tech]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set lane_insts [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "pss_lane" ? $inst : [continue]}}]
set lane_north [expr {[tcl::mathfunc::max {*}[lmap inst $lane_insts {[$inst getBBox] yMax}]] / double($dbu)}]
set vdd_south [expr {$core_south + $strap_offset + $strap_width / 2 + $strap_spacing}]
set bridge_south [expr {$vdd_south + floor(($lane_north - $vdd_south) / $strap_pitch) * $strap_pitch}]
set bridge_north [expr {$bridge_south + $strap_pitch - $strap_width - 2 * $strap_spacing}]
if {$lane_north - $bridge_south < 4.0 || $bridge_north - $lane_north < 20.0} {
    error "lane edge at $lane_north um too close to the bridge zone $bridge_south to $bridge_north um"
}
set bridge_zone [odb::dbObstruction_create $block $topmetal2 0 [expr {round(($bridge_south + 3.0) * $dbu)}] \
    [[$block getDieArea] xMax] [expr {round(($bridge_north - 3.0) * $dbu)}]]

define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 18.9
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name lanes -cells pss_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name delay_line -cells RM_IHPSG13_2P_256x16_c2_bm_bist -orient {R0} -halo {3 3 3 3} -grid_over_boundary
add_pdn_stripe -grid delay_line -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid delay_line -layers {Metal4 Metal5}
add_pdn_connect -grid delay_line -layers {Metal5 TopMetal1}

pdngen
odb::dbObstruction_destroy $bridge_zone

# lane pin bridges: each lane pin goes to the nearest band strap of its net in a Z of TopMetal2, low over the pin,
# high over the strap, with the rise midway, so that the two nets' bridges interleave at 2 um or more
set via [$tech findVia TopVia2EWNS]
set cut_pitch 1960
set zone_south [expr {round($bridge_south * $dbu)}]
set zone_north [expr {round($bridge_north * $dbu)}]
set pin_north [expr {round($lane_north * $dbu)}]
set low_north [expr {$pin_north + 2080}]
set high_south [expr {$low_north + 4000}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $topmetal1 && [$box yMin] > $pin_north && [$box yMin] < $zone_north - 4000} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach inst $lane_insts {
        set origin [[$inst getBBox] xMin]
        foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $topmetal1 || [$shape yMin] > 0 || [$shape yMax] + [[$inst getBBox] yMin] != $pin_north} {
                    continue
                }
                set pin_x [expr {$origin + ([$shape xMin] + [$shape xMax]) / 2}]
                set strap [lindex [lsort -integer -index 0 [lmap strap $straps {list [expr {abs([lindex $strap 0] - $pin_x)}] {*}$strap}]] 0]
                if {$strap eq "" || [lindex $strap 0] > 37800} {
                    continue
                }
                lassign $strap distance strap_x strap_south
                set rise_x [expr {($pin_x + $strap_x) / 2}]
                odb::dbSBox_create $wire $topmetal2 [expr {min($pin_x - 1500, $rise_x - 4000)}] $zone_south [expr {max($pin_x + 1500, $rise_x + 4000)}] $low_north STRIPE
                odb::dbSBox_create $wire $topmetal2 [expr {$rise_x - 4000}] $zone_south [expr {$rise_x + 4000}] $zone_north STRIPE
                odb::dbSBox_create $wire $topmetal2 [expr {min($strap_x - 1500, $rise_x - 4000)}] $high_south [expr {max($strap_x + 1500, $rise_x + 4000)}] $zone_north STRIPE
                for {set y [expr {$zone_south + 950}]} {$y + 950 <= $pin_north} {incr y $cut_pitch} {
                    odb::dbSBox_create $wire $via $pin_x $y STRIPE
                }
                for {set y [expr {max($strap_south, $high_south) + 950}]} {$y + 950 <= $zone_north} {incr y $cut_pitch} {
                    odb::dbSBox_create $wire $via $strap_x $y STRIPE
                }
            }
        }
    }
}
