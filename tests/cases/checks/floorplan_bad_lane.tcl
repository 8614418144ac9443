# a placed lane with six faults that checks/floorplan.tcl must each report: SRAM 1 turned to MX, so that both
# SRAMs face north, a row against SRAM 0's west side, hdr_valid on the south edge, a TopMetal1 wire on a signal
# net, a scan chain cut at one flop, and the routing limit at TopMetal2
# run: openroad -exit -no_init tests/cases/checks/floorplan_bad_lane.tcl, then checks/floorplan.tcl with
# BLOCK=pss_lane ODB=build/checks/bad/3_place.odb
read_db build/pss_lane/3_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set sram [$block findInst {g_sram\[1\].u_sram/u_macro}]
set box [$sram getBBox]
set x [$box xMin]
set y [$box yMin]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setLocation $x $y
$sram setPlacementStatus FIRM

set sram [$block findInst {g_sram\[0\].u_sram/u_macro}]
set site [[lindex [$block getRows] 0] getSite]
set sites 21
set x [expr {[[$sram getBBox] xMin] - $sites * [$site getWidth]}]
odb::dbRow_create $block keepout_fault $site $x [expr {[[$sram getBBox] yMin] + 7560}] R0 HORIZONTAL $sites [$site getWidth]

set bpin [lindex [[$block findBTerm hdr_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set x [$box xMin]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x 0 [expr {$x + 240}] 1200

set net [[[$block findBTerm sum_valid] getNet] getName]
set wire [odb::dbWire_create [$block findNet $net]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint 100000 300000
$encoder addPoint 120000 300000
$encoder end

set chain_net [[$block findBTerm {scan_in[2]}] getNet]
foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        break
    }
}

$block setMaxRoutingLayer [[$tech findLayer TopMetal2] getRoutingLevel]
write_db build/checks/bad/3_place.odb
