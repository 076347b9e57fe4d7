"""Cell graph of a synthesized netlist read through Yosys, for the port fanout checks"""

import json
import os
import subprocess
import sys
import tempfile
from collections import defaultdict

# Ports left out: clocks, the static select and the resets, which enter their own cells
EXEMPT = {"clk_pll", "clk_ref", "clk_sel", "rst_core_n", "rst_ctrl_n"}


def fail(text):
    print(f"port_fanout: {text}")
    print("0 passed, 1 failed")
    sys.exit(1)


def arguments(usage):
    if len(sys.argv) not in (2, 3):
        print(usage)
        sys.exit(2)
    netlist = sys.argv[1]
    limit = int(sys.argv[2]) if len(sys.argv) == 3 else 4
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    return netlist, limit


class Graph:
    def __init__(self, netlist, libs, top):
        with tempfile.TemporaryDirectory() as scratch:
            out = f"{scratch}/netlist.json"
            script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
            script += f"read_verilog {netlist}; hierarchy -top {top}; flatten; write_json {out}"
            try:
                run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=900)
            except (OSError, subprocess.TimeoutExpired) as error:
                fail(f"yosys did not run: {error}")
            if run.returncode != 0 or not os.path.exists(out):
                fail("yosys could not read the netlist:\n" + (run.stderr or run.stdout)[-2000:])
            with open(out) as file:
                module = json.load(file)["modules"][top]

        # Net bit to the input pins it reaches, and cell to its output bits
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.sinks = defaultdict(list)
        self.outputs = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                fail(f"cell {name} of type {cell['type']} has no Liberty")
            self.outputs[name] = []
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "input":
                        self.sinks[bit].append(name)
                    else:
                        self.outputs[name].append(bit)

    def cone(self, bits, sequential):
        """Sequential cells in the combinational fanout of these bits"""
        seen, found, todo = set(), set(), list(bits)
        while todo:
            bit = todo.pop()
            for name in self.sinks[bit]:
                if sequential(self.cells[name]["type"]):
                    found.add(name)
                elif name not in seen:
                    seen.add(name)
                    todo.extend(self.outputs[name])
        return found

    def check_ports(self, limit, sequential):
        """Prints the worst bit of each input port and returns the ports checked and failed"""
        failed = 0
        checked = 0
        print(f"{'input port':24} {'sequential cells':>16}")
        for port, info in sorted(self.ports.items()):
            if info["direction"] != "input" or port in EXEMPT:
                continue
            reached = max(len(self.cone([bit], sequential)) for bit in info["bits"] if isinstance(bit, int))
            note = "" if reached <= limit else f"  more than {limit}"
            print(f"{port:24} {reached:16}{note}")
            checked += 1
            failed += reached > limit
        if checked == 0:
            fail("no input port to check")
        return checked, failed
