#!/bin/bash
# the egress fill count loses its reset, so res_valid stays unknown and checks/fourstate.sh must fail
set -eo pipefail
mkdir -p build/checks/bad
sed "/fill <= '0;/d" rtl/top/pss_egress.sv > build/checks/bad/pss_egress.sv
! cmp -s rtl/top/pss_egress.sv build/checks/bad/pss_egress.sv
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/bogda_pss.json"))["files"]))')
if checks/fourstate.sh ${files/rtl\/top\/pss_egress.sv/build/checks/bad/pss_egress.sv} | tee build/checks/bad/fourstate.log; then
    echo "fourstate_fifo_unreset: checks/fourstate.sh passed an unknown res_valid"
    exit 1
fi
grep -q "^fourstate: res_valid is" build/checks/bad/fourstate.log
echo "fourstate_fifo_unreset: checks/fourstate.sh failed as it should"
