#!/usr/bin/env python3
"""Generates run/ of this case from misprediction_held_cone/base, with other predictions at f1/D and 5 ps misses."""

import os
import sys

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
HELD_CONE = os.path.join(HERE, "..", "misprediction_held_cone")
sys.path.insert(0, HELD_CONE)

from make_case import generate, prediction_part  # noqa: E402

# pass 0 prediction at f1/D, 5 ps above the timer for slow hold and 4 ps for fast setup
PREDICTED = {("func_ss", "f1/D", "setup"): "15", ("func_ss", "f1/D", "hold"): "163",
             ("func_ff", "f1/D", "setup"): "164", ("func_ff", "f1/D", "hold"): "25"}
NOISE = {"setup": "6", "hold": "6"}


def patch(run):
    path = os.path.join(run, "pass", "0", "predict.tsv")
    with open(path) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if tuple(fields[:3]) in PREDICTED:
            fields[3] = PREDICTED[tuple(fields[:3])]
            lines[index] = "\t".join(fields)
    with open(path, "w") as out:
        out.write("\n".join(lines))

    path = os.path.join(run, "probe", "guards.tsv")
    with open(path) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] in NOISE:
            fields[1] = NOISE[fields[0]]
            lines[index] = "\t".join(fields)
    with open(path, "w") as out:
        out.write("\n".join(lines))


generate(HERE, os.path.join(HELD_CONE, "base"), 5.0, patch)

# the figures the expect file relies on
for check in ("setup", "hold"):
    pooled, each = prediction_part(HERE, check)
    assert pooled == 5.0 and each == [5.0, 5.0], (check, pooled, each)
