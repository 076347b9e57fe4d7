#!/usr/bin/env python3
"""Port fanout of a synthesized fec_top netlist: port_fanout.py NETLIST [LIMIT]"""

import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../lib"))
from port_graph import Graph, arguments, fail  # noqa: E402

SEQUENTIAL_GROUP = re.compile(r"^\s*(ff|latch|statetable|memory)\s*\(|clock_gating_integrated_cell", re.M)


def liberty_files():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib = f"{flow}/platforms/ihp-sg13g2/lib"
    libs = sorted(glob.glob(f"{lib}/sg13g2_stdcell_typ_1p20V_25C.lib"))
    libs += sorted(glob.glob(f"{lib}/RM_IHPSG13_1P_*_typ_1p20V_25C.lib"))
    if not libs:
        fail(f"no IHP SG13G2 Liberty under {flow}")
    return libs


def sequential_cells(libs):
    """Cells whose Liberty has state: flops, latches, clock gates and memories"""
    found = set()
    for lib in libs:
        with open(lib) as file:
            text = file.read()
        parts = re.split(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, flags=re.M)
        for name, body in zip(parts[1::2], parts[2::2]):
            if SEQUENTIAL_GROUP.search(body):
                found.add(name)
    if not found:
        fail("no sequential cell in the Liberty")
    return found


def main():
    netlist, limit = arguments(__doc__)
    libs = liberty_files()
    sequential = sequential_cells(libs)
    graph = Graph(netlist, libs, "fec_top")
    checked, failed = graph.check_ports(limit, lambda kind: kind in sequential)
    print(f"{checked - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
