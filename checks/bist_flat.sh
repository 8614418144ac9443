#!/bin/bash
set -o pipefail
check=bist_flat
work=build/checks2
source checks/netlist_sim.sh

# the case must read back BIST_DONE with all nine BIST_FAIL bits (status bits 2 to 10) at 0
case=tests/cases/bist
[ -f $case/ring.hex ] || fail "missing $case/ring.hex"
reads=0
while read -r event; do
    [ -z "$event" ] && continue
    [[ $event =~ ^[0-9a-fA-F]{20}$ ]] || fail "cannot read the line '$event' of $case/ring.hex"
    [ $((16#${event:8:2})) -eq 3 ] || continue
    value=$((16#${event:12:4}))
    mask=$((16#${event:16:4}))
    if [ $((mask & 0x7fd)) -eq $((0x7fd)) ] && [ $((value & 0x7fd)) -eq 1 ]; then
        reads=$((reads + 1))
    fi
done < $case/ring.hex
[ $reads -gt 0 ] || fail "no read-back in $case/ring.hex expects BIST_DONE with nine clear BIST_FAIL bits"

cell_models
verilate $work/bist bogda_pss_tb tb/bogda_pss_tb.sv -- --binary
timeout 1800 $work/bist/bench +test=bist +period_ns=7.142 > $work/bist_run.log 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 30 minutes"
grep "^BENCH FAIL" $work/bist_run.log | head -5
grep -q "^BENCH FAIL" $work/bist_run.log && fail "the bist run fails on the flat netlists, see $work/bist_run.log"
[ $status -eq 0 ] || fail "the bench exited with $status, see $work/bist_run.log"
grep -q "^BENCH PASS" $work/bist_run.log || fail "no BENCH PASS in $work/bist_run.log"
echo "bist_flat: PASS, bist run on $top_netlist with four lanes of $lane_netlist, $reads read-backs with BIST_DONE and all nine SRAMs passing"
