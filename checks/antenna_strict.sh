#!/bin/bash
# Antenna ratios in a GDS with the kit's antenna deck, counting no diode that only a higher metal joins.
# The kit's deck passes a gate whose net reaches a diode above the metal being judged, and the abstract of a
# hardened lane carries no antenna values, so nets across the lane's edge are checked here on the merged GDS.
# usage: checks/antenna_strict.sh GDS TOPCELL [WORK]
set -eo pipefail
gds=${1:?usage: checks/antenna_strict.sh GDS TOPCELL [WORK]}
top=${2:?usage: checks/antenna_strict.sh GDS TOPCELL [WORK]}
work=${3:-build/checks/antenna_$top}
fail() { echo "antenna_strict: FAIL, $*"; exit 1; }

deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || fail "missing $gds"
[ -f "$deck_dir/antenna.drc" ] || fail "missing the kit's antenna deck in $deck_dir"
command -v klayout >/dev/null || fail "no klayout"
mkdir -p "$work"
gds=$(realpath "$gds")
work=$(realpath "$work")

# the deck's own diode credit goes, and a gate's ratio counts only where no diode sits on the net
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"
for edit in "has_diode', 0" "area(d) > 0.16 ? 0 : area(" "script_dir = '$deck_dir'"; do
    grep -qF "$edit" "$work/strict.drc" || fail "the kit's antenna deck no longer takes the edit '$edit'"
done

rm -f "$work/antenna.lyrdb"
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
    > "$work/antenna.log" 2>&1 || fail "klayout stopped, see $work/antenna.log"
[ -s "$work/antenna.lyrdb" ] || fail "no report written, see $work/antenna.log"
grep -q "Executing Ant.b_Metal1" "$work/antenna.log" || fail "the deck ran no ratio rule, see $work/antenna.log"

count=$(python3 - "$work/antenna.lyrdb" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
items = []
for body in re.findall(r"<item>(.*?)</item>", text, re.S):
    rule = re.search(r"<category>'?([^<']*)'?</category>", body).group(1)
    box = re.search(r"polygon: \(([^;]*);", body)
    ratios = [float(value) for value in re.findall(r"\[#sum_\w+\] float: ([0-9.eE+-]+)", body)]
    items.append(rule)
    print(f"antenna_strict: {rule} at {box.group(1) if box else '?'} um, cumulative ratio "
          f"{max(ratios) if ratios else float('nan'):.2f}", file=sys.stderr)
print(len(items))
PY
)
[ "$count" -eq 0 ] || fail "$count antenna markers in $gds, see $work/antenna.lyrdb"
echo "antenna_strict: PASS, no antenna marker in $gds ($top)"
