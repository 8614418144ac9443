#!/bin/bash
set -o pipefail
check=power
work=build/checks2
source checks/netlist_sim.sh
command -v sta > /dev/null || fail "sta not found"
period_ps=7142

# windows in clk cycles: the stream as each case states it, and for idle a stretch after the update with no pixel
declare -A first last
for run in workload partial idle; do
    for file in meta.hex stim.hex ring.hex; do
        [ -f tests/cases/$run/$file ] || fail "missing tests/cases/$run/$file"
    done
    mapfile -t meta < tests/cases/$run/meta.hex
    [[ ${meta[2]} =~ ^[0-9a-fA-F]{8}$ && ${meta[3]} =~ ^[0-9a-fA-F]{8}$ ]] || fail "cannot read the window of tests/cases/$run/meta.hex"
    first[$run]=$((16#${meta[2]}))
    last[$run]=$((16#${meta[3]}))
    [ ${last[$run]} -gt ${first[$run]} ] || fail "tests/cases/$run states no window"
done
mapfile -t stim < tests/cases/idle/stim.hex
for ((cycle = ${first[idle]}; cycle <= ${last[idle]}; cycle++)); do
    word=$((16#${stim[cycle]}))
    (( word & 0x400000 )) && fail "pix_valid is 1 at cycle $cycle of the idle window"
    (( word & 0x1000000 )) || fail "rst_n is 0 at cycle $cycle of the idle window"
done
updated=-1
while read -r event; do
    [[ $event =~ ^[0-9a-fA-F]{20}$ ]] || fail "cannot read the line '$event' of tests/cases/idle/ring.hex"
    cycle=$((16#${event:0:8}))
    action=$((16#${event:8:2}))
    [ $action -eq 2 ] && [ $cycle -lt ${first[idle]} ] && updated=$cycle
    if [ $cycle -ge ${first[idle]} ] && [ $cycle -le ${last[idle]} ]; then
        fail "ring event at cycle $cycle inside the idle window"
    fi
done < tests/cases/idle/ring.hex
# the update takes three ring_clk cycles, 21 clk cycles, and a lane drains in 32 more
[ $updated -ge 0 ] && [ $((updated + 60)) -le ${first[idle]} ] \
    || fail "the idle window does not start at least 60 cycles after the configuration update"

# one simulator that writes the activity of a window
cell_models
verilate $work/power bogda_pss_tb checks/power.vlt checks/power_sim.cpp tb/bogda_pss_tb.sv -- --cc --exe --build --trace-saif

for run in workload partial idle; do
    from=$((10000 + ${first[$run]} * period_ps))
    to=$((10000 + (${last[$run]} + 1) * period_ps))
    rm -f $work/power_$run.saif
    timeout 1800 $work/power/bench +test=$run +period_ns=7.142 +saif=$work/power_$run.saif +from_ps=$from +to_ps=$to \
        > $work/power_${run}_sim.log 2>&1 &
done
wait
for run in workload partial idle; do
    grep -q "^BENCH PASS" $work/power_${run}_sim.log || fail "the $run run does not pass on the netlists, see $work/power_${run}_sim.log"
    [ -s $work/power_$run.saif ] || fail "the $run run wrote no activity"
done

# power at the typical corner, with the parasitics where the layout has been extracted
top_spef=build/signoff/bogda_pss/parasitics/typ_1p20V_25C.spef
lane_spef=build/signoff/pss_lane/parasitics/typ_1p20V_25C.spef
if [ -f $top_spef ] && [ -f $lane_spef ]; then
    export SPEF_TOP=$top_spef SPEF_LANE=$lane_spef
elif [ -f $top_spef ] || [ -f $lane_spef ]; then
    fail "typical parasitics for one level only"
else
    echo "power: note  no typical parasitics under build/signoff, wires are not counted"
fi
for run in workload partial idle; do
    RUN=$run SAIF=$work/power_$run.saif TOP_NETLIST=$top_netlist LANE_NETLIST=$lane_netlist SRAMS_OFF=$([ $run = idle ] && echo 1 || echo 0) \
        timeout 1800 sta -no_init -exit -threads 1 checks/power.tcl > $work/power_$run.log 2>&1 &
done
wait
declare -A block cells
for run in workload partial idle; do
    grep "^power:" $work/power_$run.log
    grep -q "^power: FAIL" $work/power_$run.log && exit 1
    line=$(grep "^power: $run: block" $work/power_$run.log) || fail "no power figures for $run, see $work/power_$run.log"
    block[$run]=$(echo "$line" | awk '{print $4}')
    cells[$run]=$(echo "$line" | awk '{print $11}')
done
grep -q "^power: idle: all .* enables of the 9 SRAMs stay 0" $work/power_idle.log || fail "the SRAM enables were not judged in the idle window"

# idle standard cells against full load, partial load against full load
idle_share=$(awk -v idle=${cells[idle]} -v full=${cells[workload]} 'BEGIN { printf "%.1f", 100 * idle / full }')
partial_share=$(awk -v partial=${block[partial]} -v full=${block[workload]} 'BEGIN { printf "%.1f", 100 * partial / full }')
echo "power: idle standard cells ${cells[idle]} mW, $idle_share% of ${cells[workload]} mW at full load, at most 15%"
echo "power: partial load ${block[partial]} mW, $partial_share% of ${block[workload]} mW at full load, SRAMs included, at most 65%"
if awk -v idle=$idle_share -v partial=$partial_share 'BEGIN { exit !(idle <= 15.0 && partial <= 65.0) }'; then
    echo "power: PASS, idle standard cells at $idle_share% and partial load at $partial_share% of full load, SRAMs off while idle"
    exit 0
fi
fail "idle standard cells at $idle_share% (at most 15%) or partial load at $partial_share% (at most 65%) of full load"
