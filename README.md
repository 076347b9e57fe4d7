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
| specification and review table | formats, limits, bars; R1 to R12, S1 to S4 from reviews of the plan and S5 from the first runs, each row naming its test | `doc/` |
| engine | plan, settle, predict and accuracy subcommands; 28 specification cases and 4 self-checks | `make test-engine` |
| OpenROAD layer | load and input checks, start extraction, one session a scene, export, check passes, replay with an in-memory check, ECO reroute holding clock and dont-touch wires, extraction, noise probe, settling, outputs | `tests/tcl` (15 cases), `tests/layout` (17 cases) |
| judge | signoff plus one OpenSTA session a scene on signoff's parasitics, null run, bars table; every bar seen failing once | `tests/judge` (23 cases) |
| FFT test block | RTL, own SRAM models, smoke test with a reset of each domain alone, stock flow in two modes, arrays placed one word a row | `tests/cases/fft`, `runs/fft-start` |
| planted faults | three rows drawn and committed before any run: F1 (engine) and F3 (constraints) caught; F2 (layer) was missed by the layout suite and is caught by the footprint case added for it | `tests/faults` |

### Figures so far

| figure | value | from |
|---|---|---|
| FFT cells after synthesis, full / reduced | 47,495 / 6,288, counted without buffers and ties | RTL commit 410e6f9, `runs/fft-start/attempts.md` |
| reduced start, func slow-corner setup WNS at 620 ps | -5.7 ps, hold clean in both modes at both corners | `build/fft/reduced/5f790114fed9`, flow commit b78e615 |
| reduced start, latch borrow at the slow corner | 78.0 of 277.8 ps at `u_reorder.u_latch_array.g_bit[12].u_hold` | `runs/fft-start/attempts.md` |
| engine prediction error, reduced FFT, first pass of 6,103 moves | median 2.1 ps, 95th percentile of the size 23 ps, worst 74 ps (was 6.4, 95 and 255 ps) | commit ab17d33, run 3 of `runs/recoup-reduced` |
| engine prediction error, second pass | median -0.3 ps, 78% of endpoints within 5 ps | commit dca9789, run 4 |
| changes planned on the reduced FFT | 3,012 (1,673 swaps, 901 sizes, 438 removals), 26.7% of leakage by the engine's own estimate, not a bar figure | commit dca9789, run 4 |
| replay of those changes | 14 minutes, 2,493 nets rerouted, no router violation, every held net unchanged | commit 37e1aeb, run 4 |

| judged on the reduced FFT: leakage at the typical corner, macros excluded | 15,053 to 11,869 nW, 21.15% less; TNS, new failures, hold, electrical, routing and logic pass; placement fails on filler overlaps | commit 2ee316e, run 5 of `runs/recoup-reduced` |

The 25% leakage bar belongs to the full-size block, which has no run yet.

### Known issues and open items

Each item is open. None of them is hidden by a test that passes; listed
misses run in CI and print their failure (`tests/known_misses.txt`).

1. **Full-size FFT start not accepted.** Six stock-flow attempts were
   stopped or failed: array cells resized in place, a macro placed past the
   core, a period too long, one too short, global-route overflow beside the
   arrays, and at 885 ps a detailed route left with 21,782 violations after
   its first iteration (`runs/fft-start/attempts.md`). The block is frozen
   only once a start is accepted, so the frozen-file check is a listed miss.
   The stage databases of the sixth attempt are kept up to global routing.
2. **No full-size recoup run.** `make fft-recoup` waits for the accepted
   start, so the 25% leakage bar is unmet and unmeasured, as are the
   one-hour run time and the full-size figures the review table asks for.
3. **The reduced end-to-end run fails placement** and is a listed miss.
   After the settle reroute from the routed result, refill put decap
   fillers over the fillers already there (30,534 overlaps). Every other
   bar but leakage held (run 5 of `runs/recoup-reduced`), and the judge's
   wire comparison, which had stopped on an escaped net name, has been
   fixed and rerun on that result by hand only.
4. **Engine prediction error.** The largest remaining causes are the lumped
   wire model of a merged net after a buffer removal (up to 61 ps on one
   arc), downsized cells looked up at the total rather than the effective
   load, and hold delays changed at late slews, since the snapshot carries
   only the late slew. The hold side is optimistic by about 4 ps at the
   median, which settling must repair.
5. **The FFT's input valid limits its period.** `in_valid` enables every
   pipeline register and the array write decode with no register between,
   so port paths set the full-size period (885 ps against about 690 ps for
   the multipliers). The block is left as it is, since it only has to serve
   as a start for the tool.
6. **Utilization of the reduced block** is 38%, well under the planned 65%,
   because its core is sized for the routability of the small arrays.
7. **Noise probe time.** 200 nets took 415 to 459 s on the reduced block,
   since the router's pass covers the whole block whatever the sample, so
   the probe does not yet end within the first pass (S3).
8. **Replay time.** A list of 3,012 changes took 14 minutes on the reduced
   block, which scales badly towards the one-hour budget of the full-size
   run.
9. **Not built:** the IHP FEC decoder and its greedy baseline, the
   netlist-drop run, hold-buffer insertion in settling (the `insert` line of
   the change list, S1), the fallback to the best passing version (written,
   never run), and scene sessions kept alive between passes.
10. **CI time.** `make test` takes over an hour on this machine, most of it
    the reduced block's stock flow, the end-to-end run and the planted
    faults; the aim is twenty minutes.
11. **signoff** compares a start with itself in `frozen` and fails it, so
    the judge takes `equiv` and `frozen` from the result alone. Against the
    closing notes, which say that FIXED wires change nothing, the detailed
    router here left nets alone when their wiring was FIXED, except at the
    pins of swapped cells; replay relies on that to hold clock and
    dont-touch wires.
12. **Start slack against the judge's.** On the reduced start the tool read
    a worst func slow-corner setup slack of -3.8 ps where signoff read
    -5.7 ps, beyond the specification's 1 ps start tolerance (R2); the
    tool does not yet compare the two.
13. **Multi-corner hold in the stock flow.** With both corners in one
    session the flow reports hold misses of up to -350 ps between the core
    and divided clocks that do not exist one corner at a time, as sign-off
    times them.
