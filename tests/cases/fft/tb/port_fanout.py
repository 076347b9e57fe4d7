#!/usr/bin/env python3
"""Port and enable fanout of a synthesized fft_top netlist: port_fanout.py NETLIST [LIMIT]"""

import glob
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# Ports left out: clocks, the static select and the resets, which enter their own cells
EXEMPT = {"clk_pll", "clk_ref", "clk_sel", "rst_core_n", "rst_ctrl_n"}
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|ICG|SDF|ASYNC|fakeram)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
ENABLE = re.compile(r"(advance|step|in_valid_q|cfg_valid_q|wr_valid)")


def fail(text):
    print(f"port_fanout: {text}")
    print("0 passed, 1 failed")
    sys.exit(1)


def load(netlist):
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    libs = sorted(glob.glob(f"{flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"))
    libs = [lib for lib in libs if "FAKE" not in lib]
    libs += sorted(glob.glob(f"{flow}/platforms/asap7/lib/NLDM/fakeram7_*.lib"))
    if not libs:
        fail(f"no ASAP7 Liberty under {flow}")
    with tempfile.TemporaryDirectory() as scratch:
        out = f"{scratch}/netlist.json"
        script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
        script += f"read_verilog {netlist}; hierarchy -top fft_top; write_json {out}"
        try:
            run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"yosys did not run: {error}")
        if run.returncode != 0 or not os.path.exists(out):
            fail("yosys could not read the netlist:\n" + (run.stderr or run.stdout)[-2000:])
        with open(out) as file:
            return json.load(file)["modules"]["fft_top"]


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        sys.exit(2)
    netlist = sys.argv[1]
    limit = int(sys.argv[2]) if len(sys.argv) == 3 else 4
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    top = load(netlist)

    # Net bit to the input pins it reaches, and cell to its output bits
    sinks = defaultdict(list)
    outputs = {}
    cells = top["cells"]
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if not directions:
            fail(f"cell {name} of type {cell['type']} has no Liberty")
        outputs[name] = []
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions[pin] == "input":
                    sinks[bit].append(name)
                else:
                    outputs[name].append(bit)

    def cone(bits):
        """Sequential cells in the combinational fanout of these bits"""
        seen, found, todo = set(), set(), list(bits)
        while todo:
            bit = todo.pop()
            for name in sinks[bit]:
                if SEQUENTIAL.match(cells[name]["type"]):
                    found.add(name)
                elif name not in seen:
                    seen.add(name)
                    todo.extend(outputs[name])
        return found

    def fanout(bits):
        """Gate inputs on these bits once buffers and inverters are taken out"""
        count, todo = 0, list(bits)
        while todo:
            bit = todo.pop()
            for name in sinks[bit]:
                if REPEATER.match(cells[name]["type"]):
                    todo.extend(outputs[name])
                else:
                    count += 1
        return count

    # Input ports, the worst bit of each
    failed = 0
    checked = 0
    print(f"{'input port':24} {'sequential cells':>16}")
    for port, info in sorted(top["ports"].items()):
        if info["direction"] != "input" or port in EXEMPT:
            continue
        reached = max(len(cone([bit])) for bit in info["bits"] if isinstance(bit, int))
        note = "" if reached <= limit else f"  more than {limit}"
        print(f"{port:24} {reached:16}{note}")
        checked += 1
        failed += reached > limit
    if checked == 0:
        fail("no input port to check")

    # Enable registers, by stage
    worst = {}
    for name, cell in cells.items():
        if not SEQUENTIAL.match(cell["type"]) or not ENABLE.search(name):
            continue
        match = re.search(r"g_stage\[(\d+)\](\.g_twiddle)?", name)
        if match:
            group = f"twiddle {match.group(1)}" if match.group(2) else f"stage {match.group(1)}"
        else:
            group = {"in_valid_q": "stage 0", "cfg_valid_q": "control"}.get(name.split("$")[0], "write")
        bits = outputs[name]
        entry = (fanout(bits), len(cone(bits)), name)
        if group not in worst or entry > worst[group]:
            worst[group] = entry
    print(f"\n{'point':20} {'gate loads':>10} {'sequential cells':>16}  register")
    if not worst:
        print("no enable register found")
    for group in sorted(worst, key=lambda text: (text.split()[0], int(text.split()[-1]) if text[-1].isdigit() else 0)):
        loads, flops, name = worst[group]
        print(f"{group:20} {loads:10} {flops:16}  {name}")

    print(f"{checked - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
