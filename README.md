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

This builds the engine and runs every suite (engine unit tests, the FFT
block's smoke test and frozen-file check, the development block, the Tcl
layer, the layout side, the judge, the reduced FFT end to end and the
planted faults), and closes with a line `N passed, N failed`. Suites that
share nothing run side by side. CI runs it through `.ci/run`, which
installs what it needs first.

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
| specification and review table | formats, limits, bars; R1 to R12, S1 to S4 from reviews of the plan, S5 to S9 from runs on the reduced FFT, each row naming its test | `doc/` |
| engine | plan, settle, predict and accuracy subcommands; early and late delays scaled to the timer's derates, clock arrivals held, guards from optimistic errors only, cones held only beyond the guard; 37 specification cases and 4 self-check groups | `make test-engine` (41 ctest tests), `engine/tools/accuracy.py` |
| OpenROAD layer | load and input checks, start extraction, one session a scene reading parasitics, SDC and parasitics again as the judge does, export, check passes, replay with an in-memory check, ECO reroute holding clock and dont-touch wires, refill by free sites, extraction, noise probe, settling, outputs | `tests/tcl` (15 cases), `tests/layout` (17 cases and 5 fill cases) |
| judge | signoff plus one OpenSTA session a scene on signoff's parasitics, null run, bars table, the tool's start slack against the judge's; every bar seen failing once | `tests/judge` (23 cases), `tests/e2e/start_slack.py` |
| FFT test block | RTL with four standard-cell arrays of 10-bit words, own SRAM models, smoke test with a reset of each domain alone, stock flow in two modes, arrays placed one word a row | `tests/cases/fft`, `runs/fft-start` |
| planted faults | three rows drawn and committed before any run, all caught | `tests/faults` |
| reduced FFT end to end | every bar holds, leakage 28.88% less, 430 s | run 11 of `runs/recoup-reduced`, commit a64b9e7 |

### Figures so far

| figure | value | from |
|---|---|---|
| FFT cells after synthesis, full / reduced | 47,591 / 6,212, counted without buffers, ties and macros | commit d5e64b8, `tests/cases/fft/README.rst` |
| judged on the reduced FFT: leakage at the typical corner, macros excluded | 15,683 to 11,153 nW, 28.88% less; TNS, new failures, hold, electrical, placement, routing, logic and wires pass (49 of 49 bars) | commit a64b9e7, run 11 of `runs/recoup-reduced`, on the start with ICGx2 word gates |
| the same on the start without array clock trees, ICGx1 gates | 16,798 to 10,790 nW, 35.76% less; TNS, new failures, hold, electrical, placement, routing, logic and wires pass (49 of 49 bars) | commit 9986a2b, run 10 |
| the same on the earlier reduced start | 17,571 to 12,910 nW, 26.53% less, 49 of 49 bars | commit 172f22f, run 9 |
| the same, before cones were held only beyond the guard | 22.97% (run 7, commit 491638b), 23.02% (run 8, commit 886cc85) | `runs/recoup-reduced` |
| the tool's start slack against the judge's, reduced FFT | equal to 0.001 ps in every scene (was 1.9 ps off at func slow) | runs 7 to 11 |
| engine prediction, reduced FFT first-pass moves, slow-corner hold endpoints more than 3 ps optimistic | 234 of 984, from 814 | commit d998017, `engine/tools/accuracy.py` |
| prediction part of the setup guard on the reduced FFT | 12.9 ps (runs 8 and 9), from 15.3 ps (run 7) and 19.7 ps (run 6) | `runs/recoup-reduced` |
| full-size FFT start, attempt 8b at 845 ps: the flow's setup repair at global routing, utilization | 0.0 ps at the slow corner (the flow's two-corner report reads -89.8 ps), 63%, no global-route overflow | `build/fft/full/9318f4346fba` (flow of commit 7c957e8, the same inputs as commit 67ae045), `runs/fft-start/attempts.md` |
| attempt 8b's first-iteration detailed route, extracted and timed one corner a session | setup -51.4 ps at the slow corner in mode func (-6.1% of the period, inside the band), hold 7.1 ps at the fast corner | `build/fft/drt-probe/iter0.odb`, attempt 10 of `runs/fft-start/attempts.md` |
| attempt 8b's detailed route, second and third runs | 19,654, 3,724, 3,575, 609, 242, 145, 123, 107, 103, 87, 40 and 36 violations after iterations 0 to 11 both times (3 h 10 min on 12 threads), 36 of the 40 after iteration 10 in one strip at a latch array's edge | `runs/fft-start/attempts.md` |
| attempt 11, no tree below the array word gates: tree and global-route stages, cells after global routing | 3 min 11 s and 10 min 50 s (8b: 11 min 56 s and 27 min 36 s), 57,257 (8b: 58,753), no overflow | `build/fft/full/655131a12f1a` (commit 9986a2b), attempt 11 of `runs/fft-start/attempts.md` |
| attempt 11 (845 ps), sign-off after detailed routing | setup -19.3 ps at func slow (47 endpoints), hold 7.1 ps at worst, detailed route clean in 23 min, 54,197 cells, 64.8% utilization; clock slew 61.3 ps at the typical corner against 60 | `build/fft/full/655131a12f1a` (commit 9986a2b), attempt 11 |
| attempt 12 (805 ps, ICGx2 word gates), sign-off | setup -137.9 ps at func slow (2,506 endpoints), 1,036 slew violations, hold clean; whole flow 49 min | `build/fft/full/075ccbab51af` (commit a64b9e7), attempt 12 |

The 25% leakage bar belongs to the full-size block, so the reduced block's
figures are not bar figures.

### Known issues and open items

Each item is open. None of them is hidden by a test that passes; listed
misses run in CI and print their failure (`tests/known_misses.txt`).

1. **Full-size FFT start.** Twelve stock-flow attempts are in
   `runs/fft-start/attempts.md`, and none is accepted, so nothing is
   frozen and the frozen-file check is a listed miss. Attempt 8b (845 ps)
   never finished its detailed route: the tree builder had put 512 small
   trees below the array word gates, and their stacked root buffers held
   the router for hours at one array's edge. Without those trees
   (attempt 11) the detailed route was clean in 23 minutes, sign-off
   passed placement, routing and logic, and hold was clean at every
   corner, but setup missed by only 19.3 ps (-2.3%, outside the band) and
   the word gates missed the typical-corner clock slew limit by 1.3 ps.
   Attempt 12 (805 ps, ICGx2 word gates) met the clock slew limit but
   missed setup by 137.9 ps with 1,036 slew violations, all behind one
   branch of the buffer tree that repair built on `in_valid`, which the
   detailed route made far slower than the global route had.
2. **No full-size recoup run.** `make fft-recoup` needs the accepted start,
   so the 25% leakage bar is unmet and unmeasured, as are the one-hour run
   time and the full-size figures the review table asks for.
3. **Setup prediction error.** The setup guard's prediction part is still
   12.9 ps on the reduced block, much of it from buffer removals: the
   engine sums the two wire delays of a merged net and misses the first
   wire's resistance driving the second net's capacitance. A first Elmore
   estimate of that term, read back from the first wire's delay, overshot
   by up to 465 ps on some removals and was not kept.
4. **The FFT's input valid limits its period.** `in_valid` enables every
   pipeline register and the array write decode with no register between,
   so port paths set the full-size period. The block is left as it is,
   since it only has to serve as a start for the tool.
5. **Utilization of the reduced block** is 38%, well under the planned 65%,
   because its core is mostly its two macros.
6. **Noise probe time.** The router's pass covers the whole block whatever
   the sample, so the probe does not end within the first pass (S3). In
   run 10 of the reduced block, on eight threads, recoup still waited
   101 s for it after its last pass.
7. **Replay time.** Each detailed route of replay sweeps the whole block,
   however few nets it reroutes. On the reduced block one reroute of 4,413
   changes took 172 s on eight threads (run 10), and two of 3,877 took
   920 s on four (run 9). A whole detailed route of the full block took
   17 to 23 minutes on 10 or 11 threads in attempts 11 and 12, so two
   full-size reroutes and the probe may well take most of the one-hour
   budget. No full-size reroute has been timed.
8. **Not built:** the IHP FEC decoder and its greedy baseline, the
   netlist-drop run, hold-buffer insertion in settling (the `insert` line of
   the change list, S1), the fallback to the best passing version (written,
   never run), and scene sessions kept alive between passes.
9. **CI time.** `make test` took 38 minutes in CI at the last landing
    (commit b3ea07f), against an aim of twenty. A clean-clone run of
    `bash .ci/run` at commit d64d4c1, beside a full-size detailed route on
    14 threads, took 37 minutes: 16 for the reduced stock start, which the
    end-to-end suite waits on, and 20.5 for that suite. recoup's own part
    of it has since fallen from 733 to 430 s (run 11).
10. **signoff** compares a start with itself in `frozen` and fails it, so
    the judge takes `equiv` and `frozen` from the result alone. Against the
    closing notes, which say that FIXED wires change nothing, the detailed
    router here left nets alone when their wiring was FIXED, except at the
    pins of swapped cells; replay relies on that to hold clock and
    dont-touch wires.
11. **Multi-corner hold in the stock flow.** With both corners in one
    session the flow reports hold misses of up to -350 ps between the core
    and divided clocks that do not exist one corner at a time, as sign-off
    times them.
12. **Latch timing in the engine.** The storage latches of the latch arrays
    sit behind the borrowing hold-row latches, and the timer's worst arrival
    at their D pins moved in ways the engine's graph does not reproduce (in
    run 7 a storage latch's D arrived 34 ps earlier while the hold-row latch
    driving it had a later Q). Their predictions are pessimistic, up to
    31 ps in run 7, which neither raises the guard nor holds cones any
    more, but still refuses moves there.
13. **Global-route timing at full size.** The stock flow repairs setup on
    global-route parasitics, which at full size were about 51 ps optimistic
    against the detailed route (attempt 10 in `runs/fft-start/attempts.md`),
    while on the reduced block the detailed route gained 12 ps. Attempts 11
    and 12 lost 19 and 94 ps between the flow's last repair at global
    routing and sign-off, so the flow's own figures do not find the band.
14. **The judge's figures against sign-off's on the full block.** On
    attempt 11, `flow/measure.sh` on sign-off's own parasitics read
    setup at the slow corner in mode func 24.0 ps worse than sign-off and
    our own report (-43.3 against -19.3 ps, on the same `in_valid`
    endpoint, 249 failing endpoints against 47), and slow-corner hold
    2.0 ps worse on a port path. Both are port paths, whose budgets count
    from the mean register arrival, so the two sessions likely compute
    that mean differently. It has not been traced. On the reduced block the
    two agree, and recoup times the start the way the judge does.
