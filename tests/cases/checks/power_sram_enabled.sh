#!/bin/bash
# SRAM 0 of every lane gets its memory enable tied high, so that checks/power.sh must find four SRAM enables
# raised in the idle window
# run: tests/cases/checks/power_sram_enabled.sh [TOP_NETLIST LANE_NETLIST]
set -eo pipefail
top=${1:-build/signoff/bogda_pss/layout/final.v}
lane=${2:-build/signoff/pss_lane/layout/final.v}
mkdir -p build/checks2/bad
perl -0pe 's/(\\g_sram\[0\]\.u_sram\/u_macro\s+\((?:(?!\);).)*?\.A_MEN\()[^)]*\)/${1}1\x27b1)/s' $lane \
    > build/checks2/bad/pss_lane_sram_enabled.v
! cmp -s $lane build/checks2/bad/pss_lane_sram_enabled.v
if checks/power.sh $top build/checks2/bad/pss_lane_sram_enabled.v | tee build/checks2/bad/power.log; then
    echo "power_sram_enabled: checks/power.sh passed SRAMs enabled while idle"
    exit 1
fi
grep -q "^power: FAIL, idle: 4 SRAM enables not 0 throughout the window" build/checks2/bad/power.log
echo "power_sram_enabled: checks/power.sh failed as it should"
