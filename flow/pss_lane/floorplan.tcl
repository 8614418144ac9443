set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

# outline: the core holds the cells, grown by 22% through placement, tree and repair, and the SRAMs at 52%
# after routing, so its area A is fixed. Its height h makes the top a 6:1 strip: four lanes of width A / h + 9.6
# in a row with three channels of 20.16 and core margins of 9.6 give 4 A / h + 117.12, and the lane with its own
# margins of 11.34, a band of 290 and the top's margins of 15.12 give h + 316.46, so that
# 6 h^2 + (6 * 316.46 - 117.12) h - 4 A = 0
set stats [cell_statistics]
set routed_area [expr {1.22 * [dict get $stats area] + [dict get $stats macro_area]}]
set core_area [expr {$routed_area / 0.52}]
set band_height 290.0
set fixed_height [expr {11.34 + $band_height + 15.12}]
set fixed_width 117.12
set linear [expr {6 * $fixed_height - $fixed_width}]
set core_height [expr {(sqrt($linear * $linear + 96 * $core_area) - $linear) / 12}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set core_margin [expr {10 * $site_width}]
set core_south $row_height
set core_north [expr {$core_south + $core_height}]
set die_height [expr {$core_north + 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_south [expr {$core_margin + $core_width}] $core_north]
make_block_tracks
puts [format "lane outline %.2f x %.2f um" $die_width $die_height]

# SAD memories: SRAM 0 against the south edge in MX, SRAM 1 above it in R0, pin edges facing across the channel
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" ? [$inst getName] : [continue]}
}]]
if {[llength $srams] != 2} {
    error "expected two SAD memories, found [llength $srams]"
}
set sram_width 784.48
set sram_height 118.78
set channel [expr {14 * $row_height}]
set sram_west [expr {$core_margin + floor(($core_width - $sram_width) / 2 / $site_width) * $site_width}]
set sram1_south [expr {$core_south + ceil(($sram_height + $channel) / $row_height) * $row_height}]
place_macro -macro_name [lindex $srams 0] -location [list $sram_west $core_south] -orientation MX -exact
place_macro -macro_name [lindex $srams 1] -location [list $sram_west $sram1_south] -orientation R0 -exact
foreach name $srams {
    [$block findInst $name] setPlacementStatus FIRM
}

# keep-outs: wide at the sides for the channel mouths, narrow at the pin edges
cut_rows -halo_width_x 10 -halo_width_y 3

# every signal pin on the north edge, west to east in data-flow order:
# row header and window bus, coefficients of each hypothesis with clock and test in the middle, then the sums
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

set hypotheses [expr {[llength [bits coef_d0]] / 16}]
set order {}
foreach name {hdr_valid hdr_row hdr_base win_valid win_sol win_count win_left win_pix} {
    lappend order {*}[bits $name]
}
for {set hypothesis 0} {$hypothesis < $hypotheses} {incr hypothesis} {
    if {$hypothesis == $hypotheses / 2} {
        foreach name {bist_en bist_men bist_wen bist_ren bist_addr bist_data bist_clear bist_fail scan_in rst_n clk test_mode scan_en scan_out} {
            lappend order {*}[bits $name]
        }
    }
    foreach name {coef_d0 coef_dr coef_dc} {
        lappend order {*}[lrange [bits $name] [expr {16 * $hypothesis}] [expr {16 * $hypothesis + 15}]]
    }
}
foreach name {sum_valid sum_clamp sum_data} {
    lappend order {*}[bits $name]
}

set signals [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? [$bterm getName] : [continue]}}]
set missing [lmap name $signals {expr {$name in $order ? [continue] : $name}}]
if {[llength $missing] || [llength $order] != [llength $signals]} {
    error "pin order leaves out [llength $missing] ports: [lrange $missing 0 9]"
}

set pin_span [expr {$die_width - 4 * $core_margin}]
set pin_pitch [expr {$pin_span / ([llength $order] - 1)}]
set index 0
foreach name $order {
    set x [expr {2 * $core_margin + round($index * $pin_pitch / $site_width) * $site_width}]
    set layer [expr {$index % 2 ? "Metal2" : "Metal4"}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_height - 0.6}]] -pin_size {0.24 1.2}
    incr index
}

# power grid: Metal1 rails, TopMetal1 straps that are the lane's supply pins, and Metal5 straps over the SRAMs'
# Metal4 supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 18.9 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x64_c2_bm_bist -orient {R0 MX} -halo {3 3 3 3} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
