#!/bin/bash
set -o pipefail
check=scan_shift
work=build/checks2
source checks/netlist_sim.sh

# chain lengths traced through both netlists
command -v openroad > /dev/null || fail "openroad not found"
TOP_NETLIST=$top_netlist LANE_NETLIST=$lane_netlist CHAINS=$work/scan_chains.hex \
    openroad -exit -no_init -threads 4 checks/scan_chains.tcl > $work/scan_chains.log 2>&1
grep "^scan_chains:" $work/scan_chains.log
grep -q "^scan_chains: 16 chains hold all" $work/scan_chains.log || fail "the chains cannot be traced, see $work/scan_chains.log"

# shift through every chain at once
cell_models
verilate $work/scan scan_shift_tb checks/scan_shift_tb.sv -- --binary
timeout 1800 $work/scan/bench +chains=$work/scan_chains.hex > $work/scan_run.log 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 30 minutes"
grep "^scan_shift:" $work/scan_run.log
[ $status -eq 0 ] || fail "the bench exited with $status, see $work/scan_run.log"
grep -q "^scan_shift: PASS" $work/scan_run.log && exit 0
grep -q "^scan_shift: FAIL" $work/scan_run.log || fail "no verdict in $work/scan_run.log"
exit 1
