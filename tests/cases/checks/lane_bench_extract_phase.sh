#!/bin/bash
# hypotheses 8 and 9 take their stored sums from the extra word in the wrong rows of a cell,
# so tb/lane_bench.sh must fail on a sum
set -o pipefail
bad=${OUT_BAD:-build/checks/bad}
mkdir -p $bad
sed "58s/ (phase4 != 3'd0);$/ (phase4 != 3'd1);/" rtl/lane/pss_lane_store.sv > $bad/pss_lane_store.sv
if [ "$(diff rtl/lane/pss_lane_store.sv $bad/pss_lane_store.sv | grep -c '^[<>]')" != 2 ] ||
    ! sed -n 58p $bad/pss_lane_store.sv | grep -qxF "  assign extract = valid4 && (position4 == 3'd5) && (phase4 != 3'd1);"
then
    echo "lane_bench_extract_phase: the fault does not apply to rtl/lane/pss_lane_store.sv"
    exit 1
fi
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/pss_lane.json"))["files"]))')
if OUT=$bad/lane_bench tb/lane_bench.sh ${files/rtl\/lane\/pss_lane_store.sv/$bad/pss_lane_store.sv} \
    | tee $bad/lane_bench.log; then
    echo "lane_bench_extract_phase: tb/lane_bench.sh passed a wrong extra word"
    exit 1
fi
if ! grep -q "^BENCH FAIL .* sum mismatch" $bad/lane_bench/bench.log; then
    echo "lane_bench_extract_phase: tb/lane_bench.sh failed, but not on a sum"
    exit 1
fi
echo "lane_bench_extract_phase: tb/lane_bench.sh failed on a sum as it should"
