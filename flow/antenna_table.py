#!/usr/bin/env python3
"""Antenna violations net by net, from signoff's check_antennas report."""

import argparse
import re
import sys
from pathlib import Path


def table(folder):
    log = (folder / "antenna.log").read_text()
    counts = re.findall(r"ANT-0002\] Found (\d+) net violations", log)
    if len(counts) != 1:
        raise ValueError(f"{folder / 'antenna.log'}: {len(counts)} net counts, expected one")
    expected = int(counts[0])

    # Net, then each gate pin, then each layer with its ratios; a broken rule ends in VIOLATED
    nets = {}
    net = pin = layer = None
    report = folder / "antenna.rpt"
    lines = report.read_text().replace("\\", "").splitlines() if report.exists() else []
    for number, line in enumerate(lines, start=1):
        if match := re.match(r"\s*Net:\s+(\S+)", line):
            net, pin, layer = match[1], None, None
        elif match := re.match(r"\s*Pin:\s+(\S+)", line):
            pin, layer = match[1], None
        elif match := re.match(r"\s*Layer:\s+(\S+)", line):
            layer = match[1]
        elif "VIOLATED" in line:
            if not (net and pin and layer):
                raise ValueError(f"{report}, line {number}: a violation before its net, pin and layer")
            nets.setdefault(net, {"pin": pin, "broken": set()})["broken"].add((pin, layer))
    if len(nets) != expected:
        raise ValueError(f"{report} names {len(nets)} violating nets, check_antennas counted {expected}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="signoff's antenna folder")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()
    try:
        nets = table(options.folder)
    except (OSError, ValueError) as error:
        print(f"antenna_table: {error}", file=sys.stderr)
        return 1
    rows = [f"{net}\t{len(entry['broken'])}\t{entry['pin']}" for net, entry in sorted(nets.items())]
    options.out.write_text("\n".join(["# recoup antenna 1", *rows, "# end"]) + "\n")
    print(f"{len(rows)} nets break an antenna rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
