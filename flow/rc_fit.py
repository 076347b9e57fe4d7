#!/usr/bin/env python3
"""Per-layer wire capacitance and resistance of a routed block, fitted to its extraction.

usage: rc_fit.py DEF SPEF [--min-length UM] [--scale CORNER=FACTOR ...] > layer_rc.tcl

Each signal net's routed length on every layer is read from the DEF, and its total
capacitance and resistance from the SPEF. A least-squares fit over all nets
gives each layer's figure per micron, which is written as set_layer_rc lines in the units
of the SPEF (pF and kOhm for a library in ns and pF).
"""
import argparse
import re
import sys

import numpy as np


def routed_lengths(path):
    """Net name to {layer: length in DEF units}, and the DEF's units per micron"""
    lengths = {}
    units = None
    in_nets = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    layer = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                net = stripped.split()[1]
                lengths[net] = {}
                continue
            words = stripped.split()
            if not words or net is None:
                continue
            if words[0] == "+" and len(words) > 2 and words[1] == "ROUTED":
                layer = words[2]
            elif words[0] == "NEW":
                layer = words[1]
            else:
                continue
            if "SHAPE" in words:
                continue
            previous = None
            total = 0.0
            for x, y in point.findall(stripped):
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                nx = previous[0] if x == "*" else float(x)
                ny = previous[1] if y == "*" else float(y)
                total += abs(nx - previous[0]) + abs(ny - previous[1])
                previous = (nx, ny)
            if total > 0:
                lengths[net][layer] = lengths[net].get(layer, 0.0) + total
    if units is None:
        sys.exit("rc_fit: the DEF has no UNITS DISTANCE MICRONS")
    return lengths, units


def extracted(path):
    """Net name to (total capacitance, sum of resistances) in the SPEF's units"""
    names = {}
    figures = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                figures[net] = [float(words[2]), 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                net = None
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                elif words and not words[0].startswith("*"):
                    pass
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    figures[net][1] += float(words[3])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--scale", action="append", default=[])
    args = parser.parse_args()

    lengths, units = routed_lengths(args.def_file)
    figures = extracted(args.spef)
    plain = lambda name: name.replace("\\", "")
    figures = {plain(name): value for name, value in figures.items()}
    layers = sorted({layer for by_layer in lengths.values() for layer in by_layer})
    rows, caps, resistances = [], [], []
    for net, by_layer in lengths.items():
        key = plain(net)
        if key not in figures or not by_layer:
            continue
        row = [by_layer.get(layer, 0.0) / units for layer in layers]
        if sum(row) < args.min_length:
            continue
        rows.append(row)
        caps.append(figures[key][0])
        resistances.append(figures[key][1])
    if len(rows) < 10 * len(layers):
        sys.exit(f"rc_fit: only {len(rows)} routed nets matched the SPEF")
    matrix = np.array(rows)
    cap_fit = np.linalg.lstsq(matrix, np.array(caps), rcond=None)[0]
    res_fit = np.linalg.lstsq(matrix, np.array(resistances), rcond=None)[0]
    predicted = matrix @ cap_fit
    error = np.abs(predicted - np.array(caps)) / np.maximum(np.array(caps), 1e-12)

    print(f"# Generated by flow/rc_fit.py from {len(rows)} routed nets of at least {args.min_length:g} um")
    print(f"# capacitance error per net: median {np.median(error) * 100:.1f}%, 90th percentile {np.percentile(error, 90) * 100:.1f}%")
    for layer, length in zip(layers, matrix.sum(axis=0)):
        print(f"# {layer}: {length / 1000:.0f} mm routed")
    scales = [("", 1.0)] + [(item.split("=")[0], float(item.split("=")[1])) for item in args.scale]
    share = matrix.sum(axis=0) / matrix.sum()
    for corner, factor in scales:
        corner_flag = f" -corner {corner}" if corner else ""
        for layer, cap, res in zip(layers, cap_fit, res_fit):
            if cap <= 0 or res <= 0:
                sys.exit(f"rc_fit: no figure for {layer} (capacitance {cap}, resistance {res})")
            # SPEF resistance is in ohm, set_layer_rc takes kohm for an ns/pF library
            print(f"set_layer_rc{corner_flag} -layer {layer} -resistance {res / 1000:.5E} -capacitance {cap * factor:.5E}")
        # placement's estimate: the layers' mean, weighted by their routed length
        print(f"set_wire_rc{corner_flag} -signal -resistance {share @ res_fit / 1000:.5E} -capacitance {share @ cap_fit * factor:.5E}")


if __name__ == "__main__":
    main()
