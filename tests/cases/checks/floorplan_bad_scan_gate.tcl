# a routed top whose first scan_out gate takes scan_en in place of test_mode, so that checks/floorplan.tcl must
# report chain 0 as broken at the gate
# run: openroad -exit -no_init tests/cases/checks/floorplan_bad_scan_gate.tcl, then checks/floorplan.tcl with
# BLOCK=bogda_pss ODB=build/checks/bad/6_scan_gate.odb
read_db build/bogda_pss/6_hold.odb
set block [ord::get_db_block]

set pin [[$block findInst scan_out_gate_0] findITerm B]
$pin disconnect
$pin connect [[$block findBTerm scan_en] getNet]

file mkdir build/checks/bad
write_db build/checks/bad/6_scan_gate.odb
