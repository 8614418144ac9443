#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

TARGET = 92.0
GATES = {"sg13g2_lgcp_1", "sg13g2_slgcp_1"}
FLOP = re.compile(r"sg13g2_s?df")
REPEATER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)\w*$")


def fail(reason):
    print(f"gating: FAIL, {reason}")
    sys.exit(1)


def flatten(netlist, top, blackboxes, work):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    libs = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
            f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib"]
    for path in libs + blackboxes + [netlist]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    output = f"{work}/gating_{top}.json"
    script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
    script += "".join(f"read_verilog -lib {path}; " for path in blackboxes)
    script += f"read_verilog {netlist}; hierarchy -check -top {top}; flatten; write_json {output}"
    try:
        run = subprocess.run(["yosys", "-q", "-l", f"{work}/gating_{top}.log", "-p", script],
                             stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=1200)
    except FileNotFoundError:
        fail("yosys not found")
    except subprocess.TimeoutExpired:
        fail(f"yosys timed out on {netlist}")
    if run.returncode:
        fail(f"yosys cannot read {netlist}, see {work}/gating_{top}.log")
    with open(output) as file:
        return json.load(file)["modules"][top]


# flops of one level, and those whose clock comes from a clock gate through buffers and inverters only
def count(module):
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("port", name, None)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} of type {cell['type']} has no known pins")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name, pin)

    flops = 0
    gated = 0
    for name, cell in module["cells"].items():
        if not FLOP.match(cell["type"]):
            continue
        if "CLK" not in cell["connections"]:
            fail(f"flop {name} ({cell['type']}) has no CLK pin")
        flops += 1
        bit = cell["connections"]["CLK"][0]
        for _ in range(64):
            kind, driver, pin = drivers.get(bit, ("none", None, None))
            if kind != "cell":
                break
            driver_type = module["cells"][driver]["type"]
            if driver_type in GATES and pin == "GCLK":
                gated += 1
                break
            if not REPEATER.match(driver_type):
                break
            bit = module["cells"][driver]["connections"]["A"][0]
    return flops, gated


parser = argparse.ArgumentParser()
parser.add_argument("--lane", default="build/pss_lane/1_synth.v")
parser.add_argument("--top", default="build/bogda_pss/1_synth.v")
arguments = parser.parse_args()
work = "build/checks"
os.makedirs(work, exist_ok=True)

lane = flatten(arguments.lane, "pss_lane", [], work)
top = flatten(arguments.top, "bogda_pss", [arguments.lane], work)
lanes = sum(1 for cell in top["cells"].values() if cell["type"] == "pss_lane")
if lanes != 4:
    fail(f"the top holds {lanes} lanes, not 4")

lane_flops, lane_gated = count(lane)
top_flops, top_gated = count(top)
if lane_flops == 0 or top_flops == 0:
    fail(f"no flops found ({lane_flops} in the lane, {top_flops} in the top)")
flops = lanes * lane_flops + top_flops
gated = lanes * lane_gated + top_gated
share = 100.0 * gated / flops
print(f"gating: lane {lane_gated} of {lane_flops} flops gated ({100.0 * lane_gated / lane_flops:.1f}%), "
      f"top {top_gated} of {top_flops} ({100.0 * top_gated / top_flops:.1f}%)")
print(f"gating: {gated} of {flops} flops behind a clock gate inside their own level, lane counted {lanes} times, "
      "its root gates at the top not credited")
verdict = "PASS" if share >= TARGET else "FAIL"
print(f"gating: {verdict}, {share:.1f}% of flops gated, target at least {TARGET:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
