#!/bin/bash
# SRAM 1 of every lane gets its BIST write enable tied low, so that the march reads back what it never wrote and
# checks/bist_flat.sh must fail
# run: tests/cases/checks/bist_flat_unwritten_sram.sh [TOP_NETLIST LANE_NETLIST]
set -eo pipefail
top=${1:-build/signoff/bogda_pss/layout/final.v}
lane=${2:-build/signoff/pss_lane/layout/final.v}
mkdir -p build/checks2/bad
perl -0pe 's/(\\g_sram\[1\]\.u_sram\/u_macro\s+\((?:(?!\);).)*?\.A_BIST_WEN\()[^)]*\)/${1}1\x27b0)/s' $lane \
    > build/checks2/bad/pss_lane_unwritten.v
! cmp -s $lane build/checks2/bad/pss_lane_unwritten.v
if checks/bist_flat.sh $top build/checks2/bad/pss_lane_unwritten.v | tee build/checks2/bad/bist_flat.log; then
    echo "bist_flat_unwritten_sram: checks/bist_flat.sh passed SRAMs that BIST cannot write"
    exit 1
fi
grep -q "^bist_flat: FAIL, the bist run fails" build/checks2/bad/bist_flat.log
echo "bist_flat_unwritten_sram: checks/bist_flat.sh failed as it should"
