#!/bin/bash
# a gate tied to 100 x 100 um of Metal1 with no diode, so checks/antenna_strict.sh must fail
set -eo pipefail
mkdir -p build/checks/bad
"$PYTHON_EXE" - build/checks/bad/long_metal.gds <<'PY'
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("long_metal")

def rect(layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))

rect(1, 0.0, 0.0, 1.0, 1.0)      # Activ
rect(5, 0.45, -0.5, 0.58, 2.0)   # GatPoly across it
rect(6, 0.4, 1.5, 0.6, 1.7)      # Cont on the poly
rect(8, 0.3, 1.4, 100.0, 100.0)  # Metal1
layout.write(sys.argv[1])
PY
if checks/antenna_strict.sh build/checks/bad/long_metal.gds long_metal build/checks/bad/antenna | tee build/checks/bad/antenna.log; then
    echo "antenna_strict_long_metal: checks/antenna_strict.sh passed a gate on 100 x 100 um of Metal1"
    exit 1
fi
grep -q "antenna markers" build/checks/bad/antenna.log
echo "antenna_strict_long_metal: checks/antenna_strict.sh failed as it should"
