#!/bin/bash
set -o pipefail

fail() {
    echo "lane_bench: FAIL, $1"
    exit 1
}

out=${OUT:-build/lane_bench}
cases=${CASES:-tests/cases/lane_h10}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams="$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# the kit's clock gate model takes its inputs through specify blocks that Verilator drops,
# so the gates come from checks/clock_gates.v
gates=checks/clock_gates.v
for tool in verilator python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
for file in $srams $gates tb/pss_lane_tb.sv $cases/stim.hex $cases/expect.hex $cases/coef.hex $cases/meta.hex; do
    [ -f "$file" ] || fail "missing $file"
done

# lane RTL: the design file's list by default, or the files given
if [ $# -eq 0 ]; then
    set -- $(python3 -c 'import json; print(" ".join(json.load(open("designs/pss_lane.json"))["files"]))') \
        || fail "cannot read the file list of designs/pss_lane.json"
fi
[ $# -gt 0 ] || fail "no lane RTL files"
for file in "$@"; do
    [ -f "$file" ] || fail "missing design file $file"
done

rm -rf $out/obj
mkdir -p $out || fail "cannot create $out"
start=$SECONDS
verilator --binary --timing -Wno-fatal -j 4 --timescale 1ps/1ps -DFUNCTIONAL \
    --top-module pss_lane_tb --Mdir $out/obj -o lane_bench \
    tb/pss_lane_tb.sv "$@" $srams $gates > $out/build.log 2>&1 \
    || fail "verilator cannot build the bench, see $out/build.log"
[ -x $out/obj/lane_bench ] || fail "no simulator in $out/obj, see $out/build.log"
echo "lane_bench: built in $((SECONDS - start)) s"

start=$SECONDS
timeout 600 $out/obj/lane_bench +cases=$cases > $out/sim.log 2>&1
status=$?
echo "lane_bench: ran in $((SECONDS - start)) s"
[ $status -eq 124 ] && fail "simulation timed out after 10 minutes"

# bench.log is the simulator's output less the report that Verilator prints after $finish
grep -v "^- " $out/sim.log > $out/bench.log
grep "^BENCH" $out/bench.log | head -25
[ $status -eq 0 ] || fail "the simulator exited with $status, see $out/sim.log"
grep -q "^BENCH FAIL" $out/bench.log && fail "see $out/bench.log"
[ "$(tail -n 1 $out/bench.log)" = "BENCH PASS" ] || fail "the log does not end with BENCH PASS, see $out/bench.log"
echo "lane_bench: PASS"
