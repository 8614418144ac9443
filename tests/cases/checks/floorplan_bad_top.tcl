# a top floorplan with three faults that checks/floorplan.tcl must each report: lane 3 moved 5 um east, so that
# its channel is 25.16 um, lane 1 turned to MY, and pix_valid on the north edge
# run: openroad -exit -no_init tests/cases/checks/floorplan_bad_top.tcl, then checks/floorplan.tcl with
# BLOCK=bogda_pss ODB=build/checks/bad/2_floorplan.odb
read_db build/bogda_pss/2_floorplan.odb
set block [ord::get_db_block]

set lane [$block findInst u_lane3]
set box [$lane getBBox]
$lane setPlacementStatus PLACED
$lane setLocation [expr {[$box xMin] + 5000}] [$box yMin]
$lane setPlacementStatus FIRM

set lane [$block findInst u_lane1]
set box [$lane getBBox]
set x [$box xMin]
set y [$box yMin]
$lane setPlacementStatus PLACED
$lane setOrient MY
$lane setLocation $x $y
$lane setPlacementStatus FIRM

set bpin [lindex [[$block findBTerm pix_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
odb::dbBox_create $bpin $layer 3000000 [expr {[$die yMax] - 1200}] 3000240 [$die yMax]

file mkdir build/checks/bad
write_db build/checks/bad/2_floorplan.odb
