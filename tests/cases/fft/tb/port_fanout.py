#!/usr/bin/env python3
"""Port and enable fanout of a synthesized fft_top netlist: port_fanout.py NETLIST [LIMIT]"""

import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../lib"))
from port_graph import Graph, arguments, fail  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|ICG|SDF|ASYNC|fakeram)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
ENABLE = re.compile(r"(advance|step|in_valid_q|cfg_valid_q|wr_valid)")


def liberty_files():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    libs = sorted(glob.glob(f"{flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"))
    libs = [lib for lib in libs if "FAKE" not in lib]
    libs += sorted(glob.glob(f"{flow}/platforms/asap7/lib/NLDM/fakeram7_*.lib"))
    if not libs:
        fail(f"no ASAP7 Liberty under {flow}")
    return libs


def main():
    netlist, limit = arguments(__doc__)
    graph = Graph(netlist, liberty_files(), "fft_top")
    cells, sinks, outputs = graph.cells, graph.sinks, graph.outputs

    def sequential(kind):
        return SEQUENTIAL.match(kind) is not None

    def cone(bits):
        return graph.cone(bits, sequential)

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

    checked, failed = graph.check_ports(limit, sequential)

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
