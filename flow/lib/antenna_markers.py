"""Gates that the strict antenna deck flags, one line each: cell, gate centre x and y in um, worst ratio, rules.

Reads the report (.lyrdb) that checks/antenna_strict.sh leaves; each gate is flagged once for every metal at and
above the one where its cumulative ratio passes the limit, and is printed once. Stops on an item it can't read.
usage: python3 flow/lib/antenna_markers.py REPORT.lyrdb
"""

import re
import sys

text = open(sys.argv[1]).read()
if "<items>" not in text and "<items/>" not in text:
    sys.exit(f"{sys.argv[1]}: no item list")
gates = {}
for body in re.findall(r"<item>(.*?)</item>", text, re.S):
    rule = re.search(r"<category>'?([^<']*)'?</category>", body)
    cell = re.search(r"<cell>([^<]*)</cell>", body)
    polygon = re.search(r"polygon: \(([^)]*)\)", body)
    ratios = [float(value) for value in re.findall(r"\[#sum_\w+\] float: ([0-9.eE+-]+)", body)]
    if not (rule and cell and polygon and ratios):
        sys.exit(f"{sys.argv[1]}: an item without rule, cell, polygon or ratio:\n{body.strip()[:400]}")
    points = [tuple(float(value) for value in point.split(",")) for point in polygon.group(1).split(";")]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    key = (cell.group(1), round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3))
    worst, rules = gates.get(key, (0.0, []))
    gates[key] = (max(worst, max(ratios)), rules + [rule.group(1)])
for (cell, x, y), (worst, rules) in sorted(gates.items()):
    print(f"{cell} {x:.3f} {y:.3f} {worst:.2f} {','.join(rules)}")
