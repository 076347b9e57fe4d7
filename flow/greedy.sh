#!/usr/bin/env bash
# Greedy baseline of downsizing and buffer removal, replayed, repaired by the stock flow's steps
#
# usage: flow/greedy.sh --inputs BLOCK.tcl --out DIR [--threads N] [--setup-margin PS] [--hold-margin PS]
#            [--slew-margin PCT] [--cap-margin PCT] [--rc SETRC.tcl]
here=$(cd "$(dirname "$0")" && pwd)
exec tclsh "$here/greedy.tcl" "$@"
