#!/bin/bash
# forty delay cells in front of the clock pin of SRAM 0 in the lane, so that checks/flat_timing.tcl must report
# the insertion delay over 4.6 ns at that pin
# run: tests/cases/checks/flat_timing_late_sram_clock.sh [TOP_NETLIST LANE_NETLIST], parasitics as for the check
set -eo pipefail
top=${1:-build/signoff/bogda_pss/layout/final.v}
lane=${2:-build/signoff/pss_lane/layout/final.v}
mkdir -p build/checks2/bad
perl -0pe '
    s/(\\g_sram\[0\]\.u_sram\/u_macro\s+\((?:(?!\);).)*?\.A_CLK\()([^)]*)\)/${1}late_sram_clock_40)/s or die;
    my $net = $2;
    my $cells = "";
    for my $index (1 .. 40) {
        my $from = $index == 1 ? $net : "late_sram_clock_" . ($index - 1);
        $cells .= " wire late_sram_clock_$index;\n sg13g2_dlygate4sd3_1 late_sram_delay_$index (.A($from), .X(late_sram_clock_$index));\n";
    }
    s/\nendmodule/\n$cells endmodule/;
' $lane > build/checks2/bad/pss_lane_late_sram_clock.v
if MODE=func CORNER=slow TOP_NETLIST=$top LANE_NETLIST=build/checks2/bad/pss_lane_late_sram_clock.v \
    sta -no_init -exit -threads 4 checks/flat_timing.tcl | tee build/checks2/bad/flat_timing.log; then
    echo "flat_timing_late_sram_clock: checks/flat_timing.tcl passed an SRAM clocked 40 delay cells late"
    exit 1
fi
grep -q "^flat_timing: MISS  insertion delay .* at u_lane[0-3]/g_sram\[0\]\.u_sram/u_macro/A_CLK" build/checks2/bad/flat_timing.log
echo "flat_timing_late_sram_clock: checks/flat_timing.tcl failed as it should"
