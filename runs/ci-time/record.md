# CI run time

CI is `bash .ci/run` from a clean clone with an empty `build/` and an empty HOME. It builds every
block it uses from RTL, so its time is the stock flow's as much as recoup's. The aim is twenty
minutes with the machine to itself. None of the runs below had that: the machine was shared with
full-size flows and greedy trials throughout, so we compare stage times and give the idle figure
as an estimate.

## Run 1: commit 73f61f9, suites in series

The clean-clone run that the README lists passed 17 of 17 suites in 65.5 minutes, on eight
threads, beside a full-size recoup run and greedy trials. Its logs (`build/test-logs`, status
files and folder dates) give this timeline, in seconds from the start:

| job | began | took | ended |
|---|---|---|---|
| reduced start, in the background | 0 | 1,289 | 1,289 |
| short suites and `devblock`, in series | 0 | 604 | 604 |
| `tcl` beside `layout` | 604 | 854 | 1,458 |
| `judge`, `fft-ports`, `fft-drop-eco`, in series | 1,458 | 210 | 1,668 |
| `e2e-reduced` | 1,668 | 1,429 | 3,097 |
| `faults` | 1,668 | 2,255 | 3,923 |

Two things cost most. The end-to-end run waited 379 s after the start was ready, behind suites
that did not need it. The planted faults then ran for 14 minutes after the end-to-end run had
ended: their queue put every clean check first and every planted check after, so the planted
layout check (1,140 s) began only when the clean one (1,113 s) had ended, and both copies built
their own IHP development block. Inside the suites, the Tcl suite ran its two stand-in recoup
runs (247 s and 328 s) one after the other, and the layout suite ran its fill cases only after
its replay cases.

## Fix

`tests/run_all.sh` is now a graph of jobs (see `tests/README.md`). Each suite starts when the
builds it needs have passed, the reduced start and the end-to-end run keep the normal priority,
and everything else runs at nice 10 on the cores they leave. The reduced start's synthesis is a
step of its own, so the drop's ECO suite and the port check run during the start instead of
before the end-to-end run, and the start's stock report runs once, in the end-to-end run. The
planted faults run clean and planted checks in one queue, `FAULTS_JOBS` at a time, and share the
IHP development block. The layout suite runs its replay and fill scripts side by side, and the
Tcl suite runs its stand-in runs beside its input checks. Threads follow `CI_CORES` (the
machine's count, at most 16). The reduced start's databases were the same at 3, 4 and 8 threads
(SHA-1 `30454139...` of `6_final.odb` in four build folders and in this run), and recoup's
result on it was the same at 4 and 8 threads (14,993.2 to 8,989.1 nW by its own report, 52 of 52
bars, 40.19% less by the judge's).

## Run 2: commit b81ebff on four cores

A clean clone of b81ebff, with an empty HOME, ran `CI_CORES=4 taskset -c 0-3 bash .ci/run`. The
load average of the machine was between 20 and 39 for most of the run and fell to 6 in its last
15 minutes. It passed every suite:

    e2e-reduced          2525   2541   5066  passed
    faults               2526   3831   6357  passed
    whole run: 6357 s on 4 cores
    17 passed, 0 failed

| job | began | took | ended |
|---|---|---|---|
| `fft-synth-reduced` | 0 | 109 | 109 |
| `fft-start-reduced` | 110 | 2,415 | 2,525 |
| `e2e-reduced` | 2,525 | 2,541 | 5,066 |
| `devblock` (nice 10) | 0 | 2,335 | 2,335 |
| `ihpblock` (nice 10) | 0 | 1,387 | 1,387 |
| `fft-drop-eco` (nice 10) | 110 | 1,204 | 1,314 |
| `tcl` (nice 10) | 2,335 | 2,865 | 5,200 |
| `layout` (nice 10) | 2,336 | 3,082 | 5,418 |
| `judge` (nice 10) | 2,335 | 908 | 3,243 |
| `faults` (nice 10, one check at a time) | 2,526 | 3,831 | 6,357 |

The chain of start and end-to-end run took 5,066 s on four threads, and the end-to-end run began
the second the start was ready. The jobs at nice 10 ran far slower than their work needs (the
development block took 2,335 s against 356 s in run 1), because other users' jobs at the normal
priority took the four cores first. With four cores, `FAULTS_JOBS` is 1, so the six checks ran
one after another. The whole-run figure of this run therefore says little, which is why the
stage times below were measured as well.

## Stage times alone

Each job was then run alone in the worktree of run 2's branch on the same four cores
(`taskset -c 0-3`, no nice), one after another, with the machine's load average between 6 and 8
for the suites and between 17 and 39 for the start and the end-to-end run. The end-to-end run
used `E2E_THREADS=4` and `E2E_CORES=4`, and the faults `FAULTS_JOBS=1`. The Tcl suite before its
change was run from commit adca0db's script in the same way, and the layout suite before as its
two scripts one after the other.

| job | before | after | parts |
|---|---|---|---|
| reduced start (synthesis, then the rest) | | 70 + 1,876 s | global route 479 s, detailed route 734 s |
| end to end | | 2,920 s | stock report 33 s, recoup 1,414 s (probe wait 364 s, reroute 660 s), null run 570 s, judge 902 s |
| `tcl` | 716 s | 467 s | stand-in runs beside the input checks |
| `layout` | 736 s (562 + 174) | 543 s | replay and fill scripts side by side |
| `devblock` | | 430 s | |
| `ihpblock` | | 235 s | |
| `judge` | | 71 s | |
| `faults`, one check at a time | | 1,392 s | layout 580 and 593 s, engine 42 and 47 s, constraints 91 and 86 s |

The planted faults are therefore bound by one layout check, about ten minutes, once
`FAULTS_JOBS` is 2 or more. Every suite passed in every one of these runs.

## Estimate for an idle 15-core machine

The chain of reduced start and end-to-end run sets the time, and nothing in CI can shorten
it but threads, because the stock flow is frozen and the tool is what is tested. Of the start,
17 ORFS stages each open a session that reads 34 Liberty files, so that stages that do little
(tap cells, power grid) still take about 25 s.

We start from run 1's chain, 2,718 s on eight threads beside other work (start 1,289 s, end to end
1,429 s). Runs 7 and 8 of `runs/recoup-full` ran the same code on the same start on twelve
threads, beside other work and on an otherwise idle machine, and took 0.58 of the time for the
start, 0.64 for recoup and 0.53 to 0.57 for its reroutes. That gives 1,500 to 1,740 s for the
chain on an idle machine at eight threads. On 15 threads the routing parts run faster: global and
detailed route of the start (635 s in run 1) and the probe wait, reroute and null run (811 s). If
they gain a third, which was not measured, the chain loses another 200 to 300 s on an idle
machine. The estimate is therefore 1,250 to 1,540 s, about 21 to 26 minutes, with 23 minutes as
the middle figure. The other jobs fit beside it: the development blocks, `tcl`, `layout` and
`judge` end before the start does (on four shared cores `devblock` took 430 s and `layout` 543 s
after it), and the faults, which start with the end-to-end run, need about ten minutes.

The aim of twenty minutes is thus not met on this estimate. What is left is the stock start
(11 to 12 minutes idle) and recoup's own stages on the reduced block, the two reroutes and the
probe wait most of all.

## Run 3: commit 7d6acce, with main's greedy and layout cases

Main had meanwhile gained the greedy baseline's cases (`make test-greedy`), the layout cases on
extraction, parasitics and scene slack with their controls, and the Tcl case `unknown_kit`. They
came in with the merge of main at e8fbe38. The greedy suite is a job of its own after the
development block, and the other new cases run inside the layout and Tcl suites, so the graph
still reports the 18 suites of main's run, each with its own verdict.

A clean clone of 7d6acce, with an empty HOME, ran `CI_CORES=4 nice -n 10 bash .ci/run` on
2026-12-24 from 17:16 to 18:35 (machine time), beside other engineers' full-size stock flows.
The one-minute load average, read every minute, was 9.0 to 28.8 with a median of 17.4, this run's
own jobs included. Every suite passed:

    greedy                565   1116   1681  passed
    e2e-reduced          2133   2323   4456  passed
    faults               2133   2581   4714  passed
    whole run: 4715 s on 4 cores
    18 passed, 0 failed

| job | began | took | ended | run 2 took |
|---|---|---|---|---|
| `fft-synth-reduced` | 0 | 108 | 108 | 109 |
| `fft-start-reduced` | 109 | 2,024 | 2,133 | 2,415 |
| `e2e-reduced` | 2,133 | 2,323 | 4,456 | 2,541 |
| `faults` (one check at a time) | 2,133 | 2,581 | 4,714 | 3,831 |
| `engine-build`, then `engine` | 0 | 47 + 46 | 94 | |
| short suites, in series | 0 | 251 | 251 | |
| `devblock` | 0 | 565 | 565 | 2,335 |
| `ihpblock` | 0 | 362 | 362 | 1,387 |
| `fft-ports` | 108 | 9 | 117 | |
| `fft-drop-eco` | 108 | 275 | 383 | 1,204 |
| `judge` | 565 | 247 | 812 | 908 |
| `tcl` | 566 | 1,167 | 1,733 | 2,865 |
| `layout` | 566 | 1,431 | 1,997 | 3,082 |
| `greedy` (new) | 565 | 1,116 | 1,681 | |

Every job except the engine build, the reduced start's two steps and the end-to-end run ran at
nice 19 here (the run's own nice 10 plus the graph's), and those four at nice 10. Run 2 was made
under a heavier load, so the two columns compare the load as much as the code.

The end of the run is now set by the planted faults, not by the end-to-end run. The critical
chain is synthesis (108 s), the reduced start (2,024 s) and the faults (2,581 s), 4,714 s in all,
and the end-to-end run ended 258 s before it. With four cores `FAULTS_JOBS` is 1, so the six
checks ran one after another, and the two copies of the layout suite took most of the time
(times from the checks' status files):

| check | clean copy | planted copy |
|---|---|---|
| `make test-engine` (F1) | 56 s | 57 s, caught |
| `make test-layout` (F2) | 1,194 s | 1,095 s, caught |
| `bash tests/faults/check_sdc.sh` (F3) | 82 s | 97 s, caught |

Main's new layout cases are not what made that check long. In the layout suite of this run they
took about 60 s from `parasitics_asap7` to `scene_slack_control`. The end-to-end run took 1,387 s
in recoup by its report (probe wait 456 s, one reroute 579 s), about 485 s in the null run and
about 415 s in the judge. The reduced FFT again met 52 of 52 bars with DRC left out, at
14,873.1 to 8,919.4 nW (40.03% less). The greedy suite printed 34 passed, 0 failed and 4 listed
misses, the same cases as listed in `tests/known_misses.txt`. It took 1,116 s at nice 19 on two
threads, against 422 s recorded for it on main beside other work.

## Run 4: a clean clone alone on 15 cores

A clean clone of commit ba47741 (the job graph with the fec-frozen suite, the mended greedy walk
and its cases, and the reduced FEC's tool fixes) ran `bash .ci/run` with an empty HOME and the
default `CI_CORES` (15) on a machine with no other runs, on 2026-12-24 from 22:31. It passed 19 of
19 suites in 2,596 s.

| job | began | took | ended |
|---|---|---|---|
| fft-synth-reduced | 0 | 78 s | 78 s |
| fft-start-reduced | 78 s | 1,480 s | 1,558 s |
| devblock, ihpblock | 0 | 480 s, 276 s | 480 s |
| tcl, layout, greedy, judge | 481 s | 560, 970, 1,018, 126 s | 1,499 s at most |
| e2e-reduced | 1,558 s | 1,009 s | 2,567 s |
| faults | 1,559 s | 1,037 s | 2,596 s |

The critical chain is the reduced FFT start (1,558 s with its synthesis) and then the planted
faults or the end-to-end run, which end within 29 s of each other. The reduced start alone takes
longer than the aim of twenty minutes, so the aim cannot be met without a cheaper start or a
start kept between runs, which CI's empty build folder rules out. The reduced FFT met 52 of 52
bars again (40.03% less leakage).

## Run 5: a clean clone on four cores after the control reset change

A clean clone of commit 8c0dcd5 (both blocks' control run synchronizer, the suites reset-reach and
fft-report, the tightened control-reset cases) ran `bash .ci/run` with an empty HOME and `CI_CORES`
4, at nice 5, on 2026-12-25 from 09:40, beside the FFT's and the FEC's full-size starts and the
netlist drop's start (18 threads). It passed 21 of 21 suites in 2,031 s.

| job | began | took | ended |
|---|---|---|---|
| fft-synth-reduced | 0 | 50 s | 50 s |
| fft-start-reduced | 51 s | 847 s | 898 s |
| devblock, ihpblock | 0 | 239 s, 150 s | 239 s |
| tcl, layout, greedy, judge | 240 s | 247, 390, 443, 77 s | 683 s at most |
| e2e-reduced | 898 s | 1,133 s | 2,031 s |
| faults | 898 s | 1,059 s | 1,957 s |
| fft-report, reset-reach | 898 s, 51 s | 13 s, 40 s | 911 s |

The reduced FFT start took 847 s on four threads against 1,480 s on fifteen in run 4, so the
start built from the changed RTL is cheaper to route; its database was not compared with run 4's,
which is gone with that machine. Its standard-cell leakage is 19,603.5 nW against 14,873.1 nW
before the change, and the reduced FFT met 52 of 52 bars with 42.22% less. Where that leakage
comes from was not traced; recoup's report gives 1,832.2 nW of the start to 78 cells of the SLVT
sequential library and 3,558.4 nW to 280 SLVT buffers and inverters. The aim of twenty minutes is still missed: the start and then the end-to-end run take
2,031 s here.

## Run 6: the same on commit 9567930

A clean clone of commit 9567930 (run 5's code with the start records and documents that followed)
ran `bash .ci/run` the same way, with `CI_CORES` 4 at nice 5, on 2026-12-25 from 12:00, beside the
full-size recoup run on the new FFT start (10 threads). It passed 21 of 21 suites in 2,319 s: the
reduced start 956 s, then the planted faults 1,317 s and the end-to-end run 1,169 s.

## Run 7: a clean clone alone on 15 cores after the control reset change

A clean clone of commit 61e622f ran `bash .ci/run` with an empty HOME and the default `CI_CORES`
(15) on a machine with no other runs, on 2026-12-25 from 12:52. It passed 21 of 21 suites in
1,171 s, within the aim of twenty minutes (1,200 s).

| job | began | took | ended |
|---|---|---|---|
| fft-synth-reduced | 0 | 36 s | 36 s |
| fft-start-reduced | 36 s | 587 s | 623 s |
| devblock, ihpblock | 0 | 177 s, 103 s | 177 s |
| tcl, layout, greedy, judge | 177 s | 210, 360, 390, 45 s | 567 s at most |
| e2e-reduced | 624 s | 547 s | 1,171 s |
| faults | 624 s | 452 s | 1,076 s |
| reset-reach, fft-report | 37 s, 624 s | 28 s, 16 s | 640 s |

Against run 4 (ba47741, the same machine kind alone) the reduced start took 587 s instead of
1,480 s, the end-to-end run 547 s instead of 1,009 s and the faults 452 s instead of 1,037 s. The
reduced start is now built from the RTL with the control run synchronizer; why its flow takes
less than half the time was not traced. The reduced FFT met 52 of 52 bars with 42.22% less
leakage (19,603.5 to 11,327.5 nW), as in runs 5 and 6. This is one run, 29 s inside the aim.

## Not run

Runs 1 to 3, 5 and 6 shared the machine and used at most four cores. Runs 4 and 7 had it to
themselves on 15 cores, and each was made once. On four cores the faults would end before the end-to-end run only if the two layout
copies ran side by side, which `FAULTS_JOBS` 2 would allow and which was not tried. On a machine shared with other
jobs at the normal priority, the jobs at nice 10 wait for them, as run 2 shows.
