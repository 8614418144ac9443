#!/bin/bash
# every clock gate of the lane netlist turned into a buffer, so the lane's flops count as ungated and
# checks/gating.py must fail
set -eo pipefail
mkdir -p build/checks/bad
perl -0pe 's/sg13g2_slgcp_1 (\S+) \(\s*\.CLK\(([^)]*)\),\s*\.GATE\([^)]*\),\s*\.GCLK\(([^)]*)\),\s*\.SCE\([^)]*\)\s*\);/sg13g2_buf_1 $1 (.A($2), .X($3));/g' \
    build/pss_lane/1_synth.v > build/checks/bad/pss_lane_ungated.v
! grep -q sg13g2_slgcp_1 build/checks/bad/pss_lane_ungated.v
if python3 checks/gating.py --lane build/checks/bad/pss_lane_ungated.v | tee build/checks/bad/gating.log; then
    echo "gating_lane_ungated: checks/gating.py passed a lane without clock gates"
    exit 1
fi
grep -q "^gating: lane 0 of" build/checks/bad/gating.log
echo "gating_lane_ungated: checks/gating.py failed as it should"
