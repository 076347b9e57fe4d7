# recoup

recoup recovers standard-cell leakage from a block that has been placed,
routed and extracted. It swaps cells to a slower Vt, downsizes them and
removes buffers and hold cells that the routed block no longer needs, while
sign-off timing holds in every mode at the slow and fast corners. It writes a
replayable change list, the edited netlist, DEF and database, and a report
that gives a reason for every candidate it left alone.

The decision engine is C++ (`engine/`), the layer inside the database and
timer is Tcl in OpenROAD (`tcl/`, `bin/recoup`). The judge (`flow/`) decides
the bars in fresh processes with `signoff` and OpenSTA, never with the tool's
own timing. `doc/specification.rst` gives the formats, rules and bars, and
`doc/design_review.rst` the faults found in the plan and what covers each.

## Test command

    make test

This builds the engine and runs every suite in order (engine unit tests,
the FFT block's smoke test and frozen-file check, the development block,
the Tcl layer, the layout side, the judge, and the reduced FFT end to end),
and closes with a line `N passed, N failed`. CI runs it through `.ci/run`,
which installs what it needs first.

## Layout

| folder | contents |
|---|---|
| `engine/` | C++ engine, CMake |
| `tcl/`, `bin/` | OpenROAD layer and the `recoup` command |
| `etc/recoup.settings` | default settings, the same for every block |
| `flow/` | judge: measure sessions, bars table, null run, wire comparison |
| `tests/cases/fft/` | FFT test block: RTL, smoke test, SDC of each mode, ORFS settings, array placement |
| `tests/cases/` | hand-written snapshots and bad inputs for unit and error tests |
| `signoff/` | signoff configurations |
| `runs/` | figures and a short record of each run that decided something |
| `doc/` | specification and design review |

## Status

What is met and what is open, with the commit and run each figure comes
from. Run records are in `runs/`.

### Built and tested

| part | state | evidence |
|---|---|---|
| specification and review table | formats, limits, bars and R1 to R12 plus S1 to S4, each row naming its test | `doc/` |
| engine | plan, settle, predict and accuracy subcommands; 25 specification cases and 4 self-checks pass | `make test-engine` |
| OpenROAD layer | load and input checks, start extraction, one session a scene, export, check passes, replay with an in-memory check, ECO reroute holding clock and dont-touch wires, extraction, noise probe, settling, outputs | `tests/tcl`, `tests/layout` |
| judge | signoff plus one OpenSTA session a scene on signoff's parasitics, null run, bars table; every bar seen failing once | `tests/judge` (23 cases) |
| FFT test block | RTL, own SRAM models, smoke test with a reset of each domain alone, stock flow in two modes, arrays placed one word a row | `tests/cases/fft`, `runs/fft-start` |
| planted faults | three rows drawn and committed before any run | `tests/faults` |

### Figures so far

| figure | value | from |
|---|---|---|
| FFT cells after synthesis, full / reduced | 47,495 / 6,288 (counted without buffers and ties) | RTL commit 410e6f9, `runs/fft-start/attempts.md` |
| reduced start, func slow-corner setup WNS at 620 ps | -5.7 ps, hold clean in both modes at both corners | `build/fft/reduced/5f790114fed9`, flow at commit b78e615 |
| reduced start, latch borrow | 78.0 of 277.8 ps at `g_bit[12].u_hold` | `runs/fft-start/attempts.md` |
| engine prediction error on the reduced FFT's first pass (6,103 moves) | median 2.1 ps, 95th percentile of size 23 ps, worst 74 ps (was 6.4, 95 and 255) | commit ab17d33, `runs/recoup-reduced/record.md` |
| recoup on the reduced FFT, leakage saved | 1.1% (before the accuracy fix) | commit 34a546b, run 2 of `runs/recoup-reduced/record.md` |

### Known issues and open items

Each item is open unless it says otherwise. None of them is hidden by a test
that passes.

1. **Full-size FFT start not yet accepted.** Five stock-flow attempts were
   stopped or failed (array cells resized in place, a macro placed past the
   core, period too long, too short, global-route overflow beside the
   arrays); the sixth, at 885 ps, is the one in `runs/fft-start`. The
   block's sources are frozen only once a start is accepted, so the frozen
   check (`tests/cases/fft/check_frozen.sh`) fails until then and is listed
   as a failing suite.
2. **No full-size recoup run.** The full-size target (`make fft-recoup`)
   and its run record wait for the accepted start. The 25% leakage bar is
   therefore unmet and unmeasured.
3. **Engine prediction error.** After the accuracy fix the first pass on the
   reduced FFT is still off by 23 ps at the 95th percentile. The largest
   remaining causes are the lumped wire model of a merged net after a buffer
   removal (up to 61 ps on one arc), downsized cells looked up at the total
   rather than the effective load, and hold delays changed at late slews,
   since the snapshot carries only the late slew. The hold side is
   optimistic by about 4 ps at the median, which settling must repair.
4. **Little leakage recovered on the reduced block.** 1.1% before the
   accuracy fix (run 2 of `runs/recoup-reduced`), because mispredicted cones
   were undone and held. The reduced start has its endpoints near zero slack
   at 620 ps.
5. **The FFT's input valid limits its period.** `in_valid` enables every
   pipeline register and the array write decode with no register between,
   so port paths set the full-size period (885 ps against about 690 ps for
   the multipliers). The block is left as it is, since it serves as a start
   for the tool and needs no closure beyond that.
6. **Utilization of the reduced block** is 38%, well under the planned
   65%, because its core is sized for routability of the small arrays.
7. **Noise probe time.** 200 nets took 415 s on the reduced block, since the
   router's pass covers the whole block whatever the sample; the probe does
   not yet end within the first pass (S3).
8. **Not built:** the IHP FEC decoder and its greedy baseline, the
   netlist-drop run, hold-buffer insertion in settling (the `insert` line of
   the change list; S1), a settle reroute from a routed base and the
   fallback to the best passing version, which are written but never run.
9. **CI time.** `make test` takes about an hour on this machine, most of it
   the reduced block's stock flow and the end-to-end run; the aim is twenty
   minutes.
10. **signoff** compares a start with itself in `frozen` and fails it, so
    the judge takes `equiv` and `frozen` from the result alone. Against the
    closing notes, which say that FIXED wires change nothing, the detailed
    router here left nets alone when their wiring was FIXED; replay relies
    on that to hold clock and dont-touch wires.
11. **Multi-corner hold in the stock flow.** With both corners in one
    session the flow reports hold misses of up to -350 ps between the core
    and divided clocks that do not exist one corner at a time, as sign-off
    times them.

