#!/bin/bash
# Stage 6_antenna: stage FROM streamed to GDS, judged by the strict antenna deck (checks/antenna_strict.sh), and
# repaired where it flags a gate (flow/antenna.tcl). The GDS is streamed as the 6_gds stage streams the final one.
# usage: flow/antenna.sh FROM --gds GDS... --lef LEF...   (the macros' layouts and abstracts)
# environment: BLOCK, OUT, NUM_THREADS, PLATFORM_DIR, KIT_DIR, SRAM_EMPTY, PYTHON_EXE; LANE_ODB at the top
set -eo pipefail
from=${1:?usage: flow/antenna.sh FROM --gds GDS... --lef LEF...}
shift
gds=()
lef=()
list=
for arg in "$@"; do
    case $arg in
        --gds) list=gds ;;
        --lef) list=lef ;;
        *) [ "$list" = gds ] && gds+=("$arg") || { [ "$list" = lef ] && lef+=("$arg"); } || { echo "antenna: $arg outside --gds or --lef"; exit 1; } ;;
    esac
done
work=$OUT/antenna
rm -rf "$work"
mkdir -p "$work"

openroad_run() { openroad -exit -no_init -threads "$NUM_THREADS" flow/antenna.tcl; }

FROM=$from MODE=def openroad_run
"$PYTHON_EXE" flow/stream.py --design "$BLOCK" --def "$work/$from.def" --tech "$PLATFORM_DIR/sg13g2.lyt" \
    --map "$PLATFORM_DIR/sg13g2.map" --lef "$PLATFORM_DIR/lef/sg13g2_tech.lef" "$PLATFORM_DIR/lef/sg13g2_stdcell.lef" "${lef[@]}" \
    --gds "$KIT_DIR/sg13g2_stdcell/gds/sg13g2_stdcell.gds" "${gds[@]}" --allow-empty "$SRAM_EMPTY" --out "$work/$from.gds"

# the check fails on markers, which this stage repairs; any other failure stops it
status=0
checks/antenna_strict.sh "$work/$from.gds" "$BLOCK" "$work/deck" > "$work/deck.txt" 2>&1 || status=$?
cat "$work/deck.txt"
if [ "$status" -ne 0 ] && ! grep -q "^antenna_strict: FAIL, [0-9]* antenna markers" "$work/deck.txt"; then
    echo "antenna: the strict deck did not run to its end"
    exit 1
fi
FROM=$from MODE=fix openroad_run
