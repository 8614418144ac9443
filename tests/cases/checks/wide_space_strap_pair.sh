#!/bin/bash
# checks/wide_space.drc on small layouts: two 20 um TopMetal2 lines 2 um apart over 200 um (the supply strap pair
# of the top's floorplan before the gap became 5 um) must give one TM2.bR marker, and a 0.5 um Metal1 line 0.20 um
# from a 0.16 um line over 5 um one M1.e marker; the same TopMetal2 pair 5 um apart, or 2 um apart over only 40 um,
# must give none
set -eo pipefail
work=$(realpath -m build/checks/bad/wide_space)
mkdir -p "$work"
fail() { echo "wide_space_strap_pair: FAIL, $*"; exit 1; }
command -v klayout > /dev/null || fail "no klayout"

"${PYTHON_EXE:-python3}" - "$work" <<'PY'
import sys
import klayout.db as db

def write(name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    for layer, x1, y1, x2, y2 in boxes:
        cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))
    layout.write(f"{sys.argv[1]}/{name}.gds")

write("pair_2um", [(134, 0, 0, 200, 20), (134, 0, 22, 200, 42)])
write("pair_5um", [(134, 0, 0, 200, 20), (134, 0, 25, 200, 45)])
write("short_2um", [(134, 0, 0, 40, 20), (134, 0, 22, 40, 42)])
write("metal1", [(8, 0, 0, 5, 0.5), (8, 0, 0.7, 5, 0.86)])
PY

# case, rule, markers expected
status=0
while read -r name rule expected; do
    rm -f "$work/$name.lyrdb"
    klayout -b -r checks/wide_space.drc -rd input="$work/$name.gds" -rd top_cell="$name" -rd report="$work/$name.lyrdb" \
        > "$work/$name.log" 2>&1 || fail "klayout stopped on $name, see $work/$name.log"
    [ -s "$work/$name.lyrdb" ] || fail "no report for $name"
    grep -q "wide_space: $rule " "$work/$name.log" || fail "rule $rule did not run on $name"
    found=$(grep -c "<category>'\?$rule'\?</category>" "$work/$name.lyrdb" || true)
    echo "wide_space_strap_pair: $name, $rule: $found markers, $expected expected"
    [ "$found" -eq "$expected" ] || status=1
done <<'CASES'
pair_2um TM2.bR 1
pair_5um TM2.bR 0
short_2um TM2.bR 0
metal1 M1.e 1
CASES
[ $status -eq 0 ] || fail "a marker count differs"
echo "wide_space_strap_pair: checks/wide_space.drc flagged the 2 um strap pair and the Metal1 pair, and passed the others"
