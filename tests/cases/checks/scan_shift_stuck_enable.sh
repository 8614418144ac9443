#!/bin/bash
# the first scan flop of the lane netlist gets its scan enable tied low, so that it captures its functional input
# while the chain shifts and checks/scan_shift.sh must fail on one chain in each lane
# run: tests/cases/checks/scan_shift_stuck_enable.sh [TOP_NETLIST LANE_NETLIST]
set -eo pipefail
top=${1:-build/signoff/bogda_pss/layout/final.v}
lane=${2:-build/signoff/pss_lane/layout/final.v}
mkdir -p build/checks2/bad
perl -0pe 's/(\bsg13g2_sdfrbpq?_\d+\s+\S+\s+\((?:(?!\);).)*?\.SCE\()[^)]*\)/${1}1\x27b0)/s' $lane \
    > build/checks2/bad/pss_lane_stuck_enable.v
! cmp -s $lane build/checks2/bad/pss_lane_stuck_enable.v
if checks/scan_shift.sh $top build/checks2/bad/pss_lane_stuck_enable.v | tee build/checks2/bad/scan_shift.log; then
    echo "scan_shift_stuck_enable: checks/scan_shift.sh passed a flop that does not shift"
    exit 1
fi
[ $(grep -c "^scan_shift: MISS  chain" build/checks2/bad/scan_shift.log) -eq 4 ]
echo "scan_shift_stuck_enable: checks/scan_shift.sh failed as it should"
