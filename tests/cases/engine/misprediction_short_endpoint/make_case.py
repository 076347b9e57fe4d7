#!/usr/bin/env python3
"""Generates run/ of this case: the hand-timed paths in base/ plus the 120 paths of misprediction_held_cone."""

import os
import sys

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "misprediction_held_cone"))

from make_case import generate, prediction_part  # noqa: E402

generate(HERE, os.path.join(HERE, "base"), 1.0)

# the figures the expect file relies on
for check in ("setup", "hold"):
    pooled, each = prediction_part(HERE, check)
    assert pooled == 1.0 and each == [1.0, 1.0], (check, pooled, each)
