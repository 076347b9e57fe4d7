# recoup on the full-size FFT

Runs 1 and 2 are `make fft-recoup FFT_FULL_CORES=12` on the first
full-size start (`runs/fft-start/first-start.md`, work folder
`build/fft/full/6b03b427fcf9`): recoup with `threads 12`, then the null
run, then the judge. The machine has 15 cores; during run 2's null run
and judge, a clean-clone CI run shared it, but not during recoup itself.
Runs 3 to 8 are on the second block's start before the control reset change (`runs/fft-start/before-reset-change.md`),
which replaced the first because a port's buffer tree, not the core's
logic, set the first start's period. Paths in the report lines below are
relative to the checkout that made the run.

## Run 1: stopped by the held-wire check in its settle reroute

Commit 00bfcb1 (the tool as at a6cfb36). The first two passes and the
noise probe ran as in run 2 below. The first reroute (26,692 changes,
5,421 nets, 618 s) kept every clock and dont-touch wire. Settling then
undid 969 moves and restored 30, and its reroute (the second) stopped
with exit 3:

    recoup: error: wires of 12 dont-touch or clock nets differ from the start,
    first clknet_leaf_118_clk_core_regs

The null run and the judge did not run. The cause was in replay from a
routed base. On the start, replay makes swaps of equal footprint only
after the detailed route, because the router revisits a swapped cell's
pins and rewires the clock net of a swapped flop. Replay from a base (the
previous reroute's result, as settling uses) brought the base's masters
to the wanted ones before the route instead, so flops whose swaps
settling had undone went back to their start master ahead of the router,
which then rewired twelve clock leaf nets at their clock pins.

Fix (commit eba2d14): replay from a base also defers swaps of equal
footprint until after the route. A new layout case, `flop_restore` in
`tests/layout/fill.sh`, swaps the development block's 32 SLVT flops, then
replays from that result a list that undoes them all. On the old replay it
failed with four clock nets rewired; it passes now.

The run also showed that the first reroute left 658 slew violations at
the slow corner where the start had 32, the worst at 434 ps on the loads
of `place13388`, whose net the first pass had grown from 29 to 143 loads
by removing the buffers below it. The engine's check pass, on joined
parasitics, had let those removals through. Settling restored the
removals on such nets, so the result of run 2 has no new slew
violation, but the engine's slew prediction for merged nets is weak (see
the README's known issues).

## Run 2

Commit eba2d14. recoup took 2,279 s (38 min) and exited 0.
The null run (the same 5,381 nets destroyed and rerouted, no edits) took
27 minutes beside CI, and the judge 6.5 minutes.

    49 bars passed, 0 failed
    JUDGE PASS (table in build/e2e/full/judge/bars.tsv)
    leakage  func/TT  90921.0753  56719.0538  at least 25% less  PASS  37.62% less

| bar | where | start | result | limit |
|---|---|---|---|---|
| leakage, typical corner, macros excluded | func, ref | 90,921.1 nW | 56,719.1 nW | at least 25% less: 37.62% less |
| setup TNS | func slow | -44,778.1 ps | -35,687.3 ps | not worse |
| failing setup endpoints | func slow | 2,280 | 2,079 | not more |
| setup TNS, failing endpoints | ref slow | 0, 0 | 0, 0 | not worse |
| endpoints met at the start, newly failing beyond the null run's noise | func slow | | 0 (worst -2.5 ps against -10.8 ps allowed) | none |
| the same | func fast, ref slow, ref fast | | 0 | none |
| hold | both modes, slow, typical and fast | | no negative slack | none |
| electrical violations, pin by pin | slow, typical, fast | 32, 26, 37 | 32, 20, 37 | no new one |
| placement, routing, router markers | | pass | pass, 0 markers | no new failure |
| logic (equiv, frozen, structure, crossings) | | | pass | passes |
| clock wires, dont-touch wires | 1,634 and 4 nets | | 0 differ | identical |
| worst setup slack, sign-off against our sessions | start, result, null, every scene | | equal | within 1 ps |

Worst setup slack at the slow corner in mode func went from -75.739 to
-74.799 ps; the null run alone read -73.138 ps. The tool's own start slack
equalled the judge's in every scene.

The tool's report (`build/e2e/full/run/result/report.txt`):

    Standard-cell leakage at the typical corner (nW, macros excluded)
      start 90944.8, result 56744.0, saved 37.6%
    Settling: 2 rounds, 2 reroutes

Moves in the final list, by the pass that made them (25,701 changes in
all: 22,587 swaps, 2,752 removals, 362 sizes):

| pass | swaps | removals | sizes | accepted / tried in the pass |
|---|---|---|---|---|
| 0 | 18,369 | 2,317 | 98 | 37,657 / 111,025 |
| 1 | 785 | 310 | 41 | 4,639 / 68,853 |
| 2 | 3,425 | 125 | 224 | 4,486 / 70,040 |

The check pass after pass 0 undid about 15,700 of its moves (the list fell
from 37,657 to 26,540 changes with 4,639 new ones). The guards came out
at 44.27 ps for setup (42.53 ps of it the largest optimistic prediction
error of the check pass, 1.74 ps the noise probe's) and 10.93 ps for
hold. Settling round 0, after the first reroute, undid 969 swaps (968 for
setup, 1 for slew), swapped 9 cells, and restored 30 removals and sizes
(18 for slew, 11 for hold, 1 for setup); 7 endpoints and 1,709
electrical violations were then left for its reroute. Round 1, in place
after the second reroute, undid one swap and ended with nothing failing.

| stage | seconds |
|---|---|
| load | 25 |
| extract | 40 |
| time (one session a scene, three rounds) | 234 |
| plan (three passes and two settle rounds) | 219 |
| check | 188 |
| waiting for the noise probe | 280 |
| reroute (646 s for 5,421 nets, 590 s for 51) | 1,236 |
| settle | 25 |
| write | 28 |
| total | 2,279 |

So the one-hour budget holds on twelve threads, with the two whole-block
detailed routes taking more than half of it. Nothing failed in run 2.
What the run shows as weak: the check pass's largest prediction error
(42.5 ps) set the setup guard, which refuses many moves near the failing
in_valid paths; and the first reroute's 658 new slew violations, behind
buffer removals that merged nets, were caught only by settling.

## Run 3: the second block, no settled version passed (the start was written)

Commit 59fb9f5 (the tool as at 6951f56, with `make fft-recoup` building
the engine first), `make fft-recoup FFT_FULL_CORES=10` in a fresh checkout
with an empty `build/`, on a newly installed machine. The target rebuilt
the start from RTL (2 h 24 min, beside run 4), then ran recoup with
`threads 10`. The target's null run replays on four threads, because
replay takes no thread count from the settings, so after 17 minutes it was
stopped and run again by hand with `RECOUP_THREADS=12`, followed by the
judge with the target's own arguments and twelve jobs. The rebuilt start is the
recorded one: the flow's recovery figures at global routing equal the
record's to the last digit (-65.51 ps, -1,969.00 ps, 129 failing before
recovery, -61.25 ps, -1,183.60 ps, 62 after the electrical repair), and
its `6_final.odb` is byte for byte the one that run 4 built from a clean
clone (SHA-256 ab729e8b...).

recoup ran 5,423 s and exited 1. No settled version met every bar in its
own timing, so it wrote the start unchanged with an empty change list, as
the specification requires:

    Written: the start, unchanged, because no settled version met every bar
    Settling: 3 rounds, 2 reroutes
      settle round 0 on reroute 0: 2196 actions, 19 still failing, restores need a reroute
      settle round 1 on reroute 1: 85 actions, 7 still failing, failures left that the engine cannot repair
      settle round 2 on reroute 1 with 85 swaps in place: 0 actions, 7 still failing, failures left that the engine cannot repair
    Settling restores: 355 for timing (setup, hold), 0 electrical (slew, cap, fanout)

The passes went as planned. Moves by pass (the list after each pass):

| pass | accepted / tried | list | swaps | removals | sizes |
|---|---|---|---|---|---|
| 0 | 41,544 / 121,632 | 41,544 | 37,578 | 3,326 | 640 |
| 1 | 3,405 / 51,868 (19 undone for slew, capacitance or fanout) | 37,162 | 33,820 | 2,938 | 404 |
| 2 | 4,185 / 51,114 | 37,061 | 33,577 | 3,123 | 361 |
| settle round 0 (1,807 swaps undone, 34 swapped faster, 355 restored) | | 34,933 | 31,804 | 2,824 | 305 |
| settle rounds 1 and 2 (85 swaps undone) | | 34,848 | 31,719 | 2,824 | 305 |

The guards stayed at their first-pass values, 10 ps for setup and hold:
the prediction parts came out at 9.45 ps (setup) and 7.63 ps (hold), and
the noise probe (200 nets, 30,056 setup endpoints) measured 0.41 ps of
setup and 1.13 ps of hold noise. In run 2, on the first block, the
prediction part had been 42.53 ps and had set the setup guard at
44.27 ps.

The merged-net fix held. The first reroute (37,061 changes, 6,105 nets)
left no slew, capacitance or fanout violation in any of the tool's four
scenes, against 658 new slow-corner slew violations in the first reroute
of run 2, and settling restored nothing for an electrical reason.

### Why no version passed

After the first reroute, 11 setup endpoints at the slow corner in mode
func and 4 hold endpoints at the fast corner (SRAM write-data pins in
stages 1 and 2, down to -25.8 ps) were beyond their limits. Round 0 undid
1,807 swaps, took 34 cells to a faster Vt and restored 355 removals and
sizes (18 of them hold buffers, for the SRAM pins), which needed the
second reroute. After it, hold was clean everywhere, and in round 2, once
round 1's 85 undone swaps had been timed, TNS at func slow read
-421.4 ps against the start's -425.6 ps. The failing count read 26
against the start's 25, though. The extra one is
`u_core.g_stage[5].g_twiddle.u_twiddle.p_im[20]$_DFFE_PP_/D`, which met
setup at the start by 0.345 ps and read -2.673 ps. With the count worse,
six endpoints that already failed at the start and had lost 0.2 to 3.9 ps
count as failures too, which is the settling rule for TNS and count:

    func_WC u_core.g_stage[5].g_twiddle.u_twiddle.p_im[20]$_DFFE_PP_/D setup slack -2.673 limit -0.408
    func_WC u_core.g_stage[3].g_twiddle.u_twiddle.p_im[18]$_DFFE_PP_/D setup slack -28.712 limit -26.489
    func_WC u_core.g_stage[3].g_twiddle.u_twiddle.p_im[19]$_DFFE_PP_/D setup slack -35.215 limit -31.328

No reroute was left, and the engine found nothing more to do in place.
The judge's failing-count bar has no noise allowance either, so the judge
would have failed that version as well.

The endpoint read -2.227 ps after the first reroute. Round 0 repaired it
in place, taking the flop, `place15141` and a step flop to a faster Vt,
and predicted it back above -0.408 ps, so it restored nothing in its cone.
After the second reroute it read -2.673 ps: the in-place prediction was
optimistic by more than 2 ps, and only a restore, which takes a reroute,
could have helped then. Its cone also carries the loads of 20 removed
repair buffers (`place10521`, `place11352` and others, on nets such as
`_28799_`) that hung off the cone's nets at the start. Their loads now
load the cone, but none of them lies in the cone, so settling's restore
step, which looked only for removals whose moved loads are in the cone,
could not see them.

Fixes, in the order of their weight:

1. Settling's in-place repairs are predictions like the passes' moves, but
   they were accepted with no margin while a reroute was still left. They
   should clear the limit by the setup guard's prediction part, so that
   round 0 goes on to restores where the in-place figure is close. This is
   not built yet.
2. A removal whose loads now hang on a net driven from inside a failing or
   held cone counts as in that cone, for restores in settling and for held
   and short cones in the passes. This is in the engine and the
   specification, with the engine case `settle_restore_side_removal`, and
   has not yet been run at full size.

### Hold, port and repair buffers

Counted by `flow/buffer_classes.py --changes settle/2/changes.txt`, against
the last list settling timed, since the written result is the start:

| class | in the start | removed | restored in settling | left in place, leading reasons |
|---|---|---|---|---|
| hold (`hold*`) | 1,295 | 740 | 18 (hold) | 555: hold 443, port buffer 50, mispredicted 24, restored 18 |
| port (`input*`, `output*`) | 75 | 38 | 0 | 37: no removal candidate 15, hold 12, port buffer 10 |
| clock tree (`clkbuf*`, `clkload*`) | 615 | 0 | 0 | 615: clock network, never offered |
| repair (`place*`, `rebuffer*` and the rest) | 7,728 | 2,046 | 301 (setup) | 5,682: no removal candidate 2,792, held cone 901, mispredicted 679, setup 563 |

"No removal candidate" covers buffers that the engine never offered for
removal (inverting pairs, clock and dont-touch nets, buffers driving
ports). Hold-cell removal is exercised at full size: 740 of the 1,295
hold buffers went in that list, and settling restored the 18 in front of
the SRAM write-data pins.

### Time per stage

| stage | seconds |
|---|---|
| load | 52 |
| extract | 80 |
| time (one session a scene, four rounds) | 713 |
| plan (three passes) | 400 |
| check | 469 |
| waiting for the noise probe | 728 |
| reroute (1,496 s for 6,105 nets, 1,308 s for 650) | 2,812 |
| settle | 68 |
| write | 64 |
| total | 5,423 |

The one-hour bar was missed by 23 minutes. Up to 01:52 run 4 shared the
machine on six threads at a lower priority, during the probe (728 s of
waiting, against 280 s in run 2) and the whole first reroute.
The second reroute ran on the machine alone and still took 1,308 s for
650 nets, because the detailed router sweeps the whole block (T9 of the
design review): the start's own detailed route took 16 minutes on twelve
threads. Two such reroutes alone leave under ten minutes of the hour for
everything else.

### The judge

The null run rerouted the same 5,832 nets with no edits (3,627 of them
came out different from the start). The judge then ran signoff, with DRC,
LVS, the supply grid and the macro checks, on the start, the result and the
null run, and timed every scene:

    49 bars passed, 4 failed, 9 rows for the record or not applicable
    JUDGE FAIL (table in build/e2e/full/judge/bars.tsv)
    leakage  func/TT  189484.1554  189484.1554  at least 25% less  FAIL  0.00% less

| bar | where | start | result | limit |
|---|---|---|---|---|
| leakage, typical corner, macros excluded | func, ref | 189,484.2 nW | 189,484.2 nW | at least 25% less: FAIL, 0.00% |
| setup TNS, failing endpoints | func slow | -425.6 ps, 25 | -425.6 ps, 25 | not worse |
| setup TNS, failing endpoints | ref slow | 0, 0 | 0, 0 | not worse |
| endpoints met at the start, newly failing beyond the null run's noise | func and ref, slow and fast | | 0 | none below -10.34 ps (slow), -8.23 ps (fast) |
| hold | both modes, slow, typical and fast | | no negative slack | none |
| electrical violations, pin by pin, fanout included | both modes, every corner | 0 | 0 | no new one |
| placement, routing items, equiv, structure, crossings | | pass | pass | no new failure |
| frozen | | | cannot run: FAIL | passes |
| router markers | | | cannot run: FAIL | at most the start's |
| DRC, LVS, grid, macros | result | 0 items | 0 items | none the start lacks |
| stock-rule DRC markers (not judged by signoff) | 40 of 196 windows | 15,843 | 15,843, 0 at new places | for the record |
| the same, null run | | 15,843 | 15,834, 75 at new places | for the record |
| clock wires, dont-touch wires | 1,643 and 4 nets | | 0 differ | identical |
| worst setup slack, sign-off against our sessions; the tool's start slack | every scene | | equal | within 1 ps |

Leakage fails because the result is the start. `frozen` and the router
markers fail because they cannot run: the result database is the start
itself, and signoff refuses to compare a layout with itself in `frozen`,
which also gives no router marker count. A check that cannot run counts as
failed, so they stay failed here. Antenna reads N/A, since the ASAP7 kit
has no antenna rules, and ASAP7 DRC is checked on 40 of 196 windows of
10 um, which are listed in the table and are not the whole die.

The null run is the first full-size measure of what a reroute of this size
does alone. It cost endpoints that met setup up to 10.34 ps at the slow
corner, where the tool's noise probe (200 nets) had read 0.41 ps, and it
left func slow at TNS -417.0 ps with 25 failing endpoints, a little better
than the start. So the endpoint that failed the tool's own count at
-2.673 ps was well inside the judge's noise allowance, but the judge's
count bar has no such allowance and would have failed that version too.

## Run 4: the release run from a clean clone (stopped)

Commit 59fb9f5, `git clone` of main into an empty folder, then
`make fft-recoup FFT_FULL_CORES=6` at a lower priority, started beside
run 3 at the same time. It rebuilt the start from RTL in 3 h 5 min: the
flow's figures at global routing and the final `6_final.odb`, `6_final.def`
and `6_final.v` are identical to run 3's. recoup's change lists after
passes 0 and 1 were identical to run 3's too (41,544 and 37,162 changes,
the same checksums). It was stopped at 01:52, after pass 2's check,
because it could not have ended before the work had to be handed in, and
run 3 showed soon after that no version passed. Its null run and judge did
not run, so the release run from a clean clone is still to be made.

## Run 5: the second block, both settling fixes, every bar in the tool's own timing

Commit 201b23f, `make fft-recoup FFT_FULL_CORES=12` in the checkout, on
the start of runs 3 and 4 (work folder `build/fft/full/0663caf91b32`,
`6_final.odb` SHA-256 ab729e8b..., kept from run 4, so the target went
straight to recoup). The engine was rebuilt at commit 8eea305 while recoup
waited for the noise probe after pass 1's check, so passes 0 and 1 ran on
201b23f's engine and pass 2 and settling on 8eea305's. The two differ only in settling's exit status
after a restore, which the layer does not use to decide on a reroute. From
05:26 the release run of a clean clone (run 6) built its start beside it
at a lower priority.

recoup ran 5,286 s and exited 0, writing settle round 1 on the second
reroute:

    Written: settle round 1 on reroute 1
    Standard-cell leakage at the typical corner (nW, macros excluded)
      start 189852.6, result 133685.3, saved 29.6%
      func WC          -40.2   -35.8   -425.6  -371.3      25     22   28.2     9.5       0      0
    Settling: 2 rounds, 2 reroutes
      settle round 0 on reroute 0: 3027 actions, 21 still failing, restores need a reroute
      settle round 1 on reroute 1: 0 actions, 0 still failing, every bar holds
    Settling restores: 1093 for timing (setup, hold), 1 electrical (slew, cap, fanout)

| pass | accepted / tried | list | swaps | removals | sizes |
|---|---|---|---|---|---|
| 0 | 41,544 / 121,632 | 41,544 | 37,578 | 3,326 | 640 |
| 1 | 3,397 / 51,908 (19 undone for slew, capacitance or fanout) | 37,053 | 33,809 | 2,841 | 403 |
| 2 | 4,215 / 51,126 | 36,953 | 33,584 | 3,012 | 357 |
| settle round 0 (1,890 swaps undone, 43 swapped faster, 1,094 restored) | | 34,012 | 31,737 | 2,059 | 216 |
| settle round 1 (nothing to do) | | 34,012 | 31,737 | 2,059 | 216 |

Pass 0 is the same as run 3's. From pass 1 on, a removal whose loads hang
on a net driven from a held or short cone counts as in that cone, which
took 109 more changes out of pass 1's list than in run 3. The guards
stayed at 10 ps; the prediction parts came out at 9.38 ps (setup) and
7.63 ps (hold), and the probe's noise at 0.41 and 1.13 ps, as in run 3.

The first reroute (36,953 changes, 357 cells legalized, 5,892 nets) took
1,276 s. After it, 1 setup endpoint at the slow corner in mode func
(-0.594 ps against its bar of -0.408 ps), the same four SRAM write-data
pins as in run 3 at the fast corner (down to -25.8 ps of hold) and 6 pins
0.1 to 4.6 ps over the slew limit at the slow corner were beyond their
bars. Round 0 repaired 16 endpoints in place and, with the new margin of
9.38 ps, restored the removals and sizes in the cones of those still
within it: 1,070 of its 1,094 restores came from the margin, 24 from
endpoints that still failed, 18 of them hold buffers for the SRAM pins,
and one restore for slew. The second reroute (1,094 cells legalized, 1,998
nets destroyed, 5,133 nets touched by the router) took 1,468 s, and
round 1, timed on it, found nothing beyond any bar.

The margin costs leakage and time: its restores took the list from
36,953 to 34,012 changes, and made the second reroute a large one.

### Hold, port and repair buffers

Counted by `flow/buffer_classes.py --run build/e2e/full/run` on the
written list:

| class | in the start | removed | restored in settling | left in place, leading reasons |
|---|---|---|---|---|
| hold (`hold*`) | 1,295 | 725 | 18 (hold) | 570: hold 443, port buffer 50, mispredicted 39, restored 18 |
| port (`input*`, `output*`) | 75 | 36 | 0 | 39: no removal candidate 15, hold 12, port buffer 10 |
| clock tree (`clkbuf*`, `clkload*`) | 615 | 0 | 0 | 615: clock network, never offered |
| repair (`place*`, `rebuffer*` and the rest) | 7,728 | 1,298 | 1,006 (1,005 setup, 1 slew) | 6,430: no removal candidate 2,738, restored 1,006, held cone 900, mispredicted 776 |

The 18 restored hold buffers are again the ones in front of the SRAM
write-data pins of stages 1 and 2. Most of the repair buffers that
settling restored came back through the new margin.

### Time per stage

| stage | seconds |
|---|---|
| load | 54 |
| extract | 114 |
| time (one session a scene, three rounds) | 672 |
| plan (three passes) | 442 |
| check | 545 |
| waiting for the noise probe | 535 |
| reroute (1,276 s for 5,892 nets, 1,468 s for 1,998) | 2,745 |
| settle | 59 |
| write | 93 |
| total | 5,286 |

The aim of about an hour is missed by 28 minutes, on twelve threads with
run 6's start build beside it at a lower priority. The two whole-block
reroutes alone took 46 minutes, and the probe, whose own reroute also
sweeps the whole block, ended nine minutes after the passes.

### The judge

The null run rerouted the 5,133 nets that the last reroute touched, on
twelve threads (3,424 came out different from the start), in 28 minutes.
These are 5,133 of the 5,881 nets that the two reroutes touched between
them, so the noise it measures comes from a slightly smaller reroute than
the result's. The first judge was lost: with run 6's start build and a CI
run on the machine, the kernel killed the null run's signoff for memory,
and the judge script was then edited while it ran, which ended it. The
judge was run again with the target's arguments from a worktree of commit
f53798d, with `--parallel 2`, in 50 minutes:

    53 bars passed, 0 failed, 9 rows for the record or not applicable
    JUDGE PASS (table in build/e2e/full/judge/bars.tsv)
    leakage  func/TT  189484.1554  133356.3243  at least 25% less  PASS  29.62% less

| bar | where | start | result | limit |
|---|---|---|---|---|
| leakage, typical corner, macros excluded | func, ref | 189,484.2 nW | 133,356.3 nW | at least 25% less: 29.62% less |
| setup TNS, failing endpoints | func slow | -425.6 ps, 25 | -371.3 ps, 22 | not worse |
| setup TNS, failing endpoints | ref slow | 0, 0 | 0, 0 | not worse |
| endpoints met at the start, newly failing beyond the null run's noise | func and ref, slow and fast | | 0 | none below -9.43 ps (slow), -7.45 ps (fast) |
| hold | both modes, slow, typical and fast | | no negative slack | none |
| electrical violations, pin by pin, fanout included | both modes, every corner | 0 | 0 | no new one |
| placement, routing items, router markers | | 0 | 0 | no new failure |
| equiv, frozen, structure, crossings | | | pass | passes |
| DRC, LVS, grid, macros | result | 0 items | 0 items | none the start lacks |
| stock-rule DRC markers (not judged by signoff) | 40 of 196 windows | 15,843 | 15,857, 103 at new places | for the record |
| the same, null run | | 15,843 | 15,840, 71 at new places | for the record |
| clock wires, dont-touch wires | 1,643 and 4 nets | | 0 differ | identical |
| worst setup slack, sign-off against our sessions; the tool's start slack | every scene | | equal | within 1 ps |

Worst setup slack at func slow went from -40.187 to -35.770 ps. At the
typical corner, which carries no setup bar, the result's worst setup
slack in mode func reads 0.000 ps against the start's 16.523 ps: 175
storage latches of the latch arrays now borrow time there, and a latch
that borrows reads zero, its paths onward being timed from it. signoff's own
verdict on each database is FAIL on `slack`, since the start misses setup
at func slow by design of the test block, and on `frozen` for the start
compared with itself; the bars compare each figure with the start's.
ASAP7 DRC was checked on 40 of 196 windows of 10 um, as in run 3, and
antenna reads N/A because the kit has no antenna rules.

What is weak in this run: the margin restored 1,070 removals and sizes
for endpoints that in-place repair had already predicted inside their
bars, which cost those 1,070 changes and most of the second reroute's
time (the list's fall from 36,953 to 34,012 changes is mostly the 1,890
swaps that settling undid); the null run measures the noise of the last reroute's nets, not of
both reroutes'; and the stock-rule DRC markers at new places rose from 0
(run 3, whose result was the start) to 103.

## Run 6: the release run from a clean clone (stopped)

Commit 8eea305, `git clone` of main into an empty folder outside the
checkout, then `make fft-recoup FFT_FULL_CORES=12` with an empty HOME,
started at 05:26 beside run 5, at a lower priority for its first two
hours. It rebuilt the start from RTL in 3 h 28 min, sharing the
machine with run 5, run 5's judge and two CI runs throughout; its
`6_final.odb` is byte for byte the recorded start again (SHA-256
ab729e8b...). recoup then started at 08:54. Its change lists after passes
0, 1 and 2 are identical to run 5's (same SHA-256 each), so the passes,
the guards and the list sent to the first reroute are reproduced from a
clean clone.

The first reroute (1,296 s, against 1,276 s in run 5) wrote a
`reroute/0/result.odb` byte for byte the same as run 5's, with the same
5,892 nets, and settle round 0 wrote the same actions, failing list and
change list as run 5's round 0 (3,027 actions, 9 endpoints and 12
electrical violations left for the second reroute). recoup then ended
with exit status 0 in 4,926 s, and its `result/changes.txt` and
`result/result.odb` are byte for byte run 5's. The run was stopped in
its null run.

Its null run and judge did not end, because the work had to be handed in:
the release run from a clean clone, with the judge on its result, is
still to be made, though the result it judges would be run 5's own file. It needs about five hours on the
machine alone (start 2.5 h, recoup 1.5 h, null run and judge 1 h).

## Run 7: the release run from a clean clone

Commit 9a6059f, `git clone` of main into an empty folder outside the
checkout, then `make fft-recoup FFT_FULL_CORES=12` with an empty HOME,
with the machine to itself apart from one-core simulations and Yosys runs
of the FEC block. A CI run was started at 16:40, after the kill described
below. The target rebuilt the start from RTL in 2 h 13 min
(global route 54 min, detailed route 30 min, clock tree 23 min), ran
recoup in 4,979 s, then the null run and the judge. The null run took
18 minutes and the judge 31. The whole target ran from 12:38 to 17:04
(4 h 26 min) and ended with exit status 2, because one bar of the judge
failed.

The start is the recorded one in everything that a design holds:
`6_final.def`, `6_final.v`, `route.guide` and every stage database up to
the clock tree are byte for byte the same as run 6 made. The databases
from global route on are not. The first to differ is the one written
before the stock power recovery in global route, and `6_final.odb`
differs in 431 of its 93,271,385 bytes, which look like the order of a
few lists of object ids. `6_final.spef` differs only in its `*DATE` line.
We take this as thread order in the global route stage, since runs 4 and
6 shared the machine and run 7 did not, and count it as noise of the
rebuild. recoup records the start database's
SHA-256 in the second line of every change list, so that line differs
(60cc5aa5... here, ab729e8b... in run 5). Every other line of the three
pass lists and of `result/changes.txt` is the same as run 5's, and the
result's DEF and netlist are byte for byte run 5's, as are the first
reroute's DEF and net list.

`result/candidates.tsv` differs from run 5's in the 35 rows that the tool
of commit 9e02301 writes as `applied settle` (settling's faster swaps),
and `report.txt` only in its times:

| stage | run 5 (s) | run 7 (s) |
|---|---|---|
| load | 54 | 53 |
| extract | 114 | 94 |
| time | 672 | 596 |
| plan | 442 | 385 |
| check | 545 | 439 |
| probe_wait | 535 | 559 |
| reroute | 2,745 (1,276 + 1,468) | 2,707 (1,391 + 1,317) |
| settle | 59 | 57 |
| write | 93 | 61 |
| total | 5,286 | 4,979 |

### The judge

The judge failed one bar of 53: `routing markers`, because signoff gave
no `router_violations` figure for the start. Its routing `rules` check on
the start ended with `openroad exited with -9`, and the kernel log shows
an out-of-memory kill of an `openroad.bin` of 6.7 GB at that time. With
`--parallel 3`, the default then, the start, the result and the null run
were in signoff at once, each with its own routing rule sessions, and
they needed more than the machine's 47 GB. The judge treated the check
that could not run as a failure, as it should. Every other bar passed,
with the figures of run 5 to the digit: leakage 189,484.2 to 133,356.3 nW
(29.62% less), func slow TNS -425.636 to -371.326 ps and failing
endpoints 25 to 22, noise allowance 9.428 ps slow and 7.452 ps fast, no
hold, electrical, DRC, LVS, grid or macro item the start lacks, equiv
and frozen pass, clock and dont-touch wires identical, and 103
stock-rule DRC markers at places the start lacks (71 in the null run).

The fix (commit 477ac50) makes the full-size target judge two databases
at a time, which run 5's second judge had done without trouble. The
judge was then run again on run 7's own start, result and null run, in
the clean clone brought up to commit 477ac50, with the target's
arguments and `--parallel 2`:

    53 bars passed, 0 failed, 9 rows for the record or not applicable
    JUDGE PASS (table in build/e2e/full/judge/bars.tsv)
    leakage  func/TT  189484.1554  133356.3243  at least 25% less  PASS  29.62% less

It took 40 minutes, beside a CI run at the lowest priority. Its
`bars.tsv` is the same as run 5's in every bar, place, figure and
verdict, so the table of run 5 above stands for run 7 too, with
`routing markers` at 0 for both databases. `start_slack.py` found every
scene of the tool's start within 1 ps of the judge. The release bars are
therefore met from a clean clone, with the judge run a second time
outside the make target after the fix. No clean clone had then made the
whole target in one go; run 8 is the first.

## Run 8: the whole target from a clean clone in one go

Commit cf286c9, `git clone` of main into an empty folder outside the
checkout, then `make fft-recoup FFT_FULL_CORES=12` once, with an empty
`build/` and an empty HOME, on a machine that was otherwise idle. The
tool's code is that of 9e02301, as in run 7, and the target judges two
databases at a time since commit 477ac50. This is the first clean clone
to make the whole target in one go, from RTL to the judge's verdict,
with no step run again by hand. It took 2 h 38 min.

The target rebuilt the start in 1 h 17 min, and its `6_final.odb` has
run 7's SHA-256 (60cc5aa5...). recoup exited 0 in 3,185 s with a list of
34,012 changes, as in runs 5 and 7. The null run rerouted the last
reroute's nets, as in runs 5 to 7, and the judge passed 53 of 53 bars
with run 5's figures: leakage 189,484.2 to 133,356.3 nW (29.62% less),
func slow TNS -425.6 to -371.3 ps and failing endpoints 25 to 22, and a
noise allowance of 9.428 ps at the slow corner and 7.452 ps at the fast
corner.

| | run 7 | run 8 |
|---|---|---|
| clean clone of | 9a6059f | cf286c9 |
| machine | beside one-core simulations and Yosys runs of the FEC block | otherwise idle |
| start rebuilt from RTL | 2 h 13 min | 1 h 17 min |
| recoup, exit 0 | 4,979 s | 3,185 s |
| reroutes | 1,391 s and 1,317 s | 787 s and 702 s |
| waiting for the noise probe | 559 s | 423 s |
| changes in the written list | 34,012 | 34,012 |
| judge in the target | 52 of 53 (start's routing rule check killed for memory) | 53 of 53 |
| whole target | 4 h 26 min | 2 h 38 min |

recoup's time moves with the machine's load by over a third. On the same
code and the same start database, run 8 took 36% less time than run 7,
its two reroutes together 45% less and its wait for the probe 24% less.
The start's rebuild moved as much (42% less). Run 8 is inside the aim of
about an hour by seven minutes, and run 7 was 23 minutes over it, so a
run time stands only with the load beside it. The two whole-block
reroutes still take almost half of run 8's time.

This record gives run 8's counts and the judge's figures, not a line by
line comparison of its lists and result with run 5's, and it does not
split the remaining 28 minutes between the engine build, the null run and
the judge. Its null run, like those of runs 5 to 7, reroutes only the last
reroute's nets.

## Run 9: merged nets without early wire (the SRAM write-data hold mispredictions)

`make fft-recoup FFT_FULL_CORES=6` on the frozen full-size start at commit 96751eb (main with the engine change of 8790d54, the kit-table extraction and the scene sessions' SDC units; the two last change nothing on ASAP7), beside two FEC flow runs and other engineers' work on a machine with a load of 7 to 30. The engine now times the early side of every net that a buffer removal merges with no wire, since the reroute builds that net afresh and the joined trees of a chain of hold buffers are mostly detour (`runs/sram-hold/record.md`).

| figure | run 8 (cf286c9) | run 9 |
|---|---|---|
| changes | 34,012 | 34,169 |
| hold failures after the first reroute | 18 at SRAM write-data pins in runs 3, 5 and 7, down to -25.8 ps | none |
| what settling round 0 restored for | the SRAM pins' hold among others | 6 cells for 1 setup endpoint and 12 slew pins, 1,089 for the in-place margin |
| reroutes | 2 | 2 |
| judge | 53 of 53 bars | 53 of 53 bars, `JUDGE PASS` |
| leakage, func and ref at TT | 29.62% less | 29.70% less (189,484.2 to 133,204.9 nW) |
| setup TNS, func SS | -371.3 ps | -386.9 ps (start -425.6 ps) |
| failing setup endpoints, func SS | 22 | 24 (start 25) |
| start slack, every scene | within 1 ps of the judge | within 1 ps of the judge |

The first reroute left no hold miss at any SRAM pin, so the cause named by the design review's finding U1 is gone. A second reroute still followed: after the first one, one setup endpoint (`u_core.g_stage[5].u_stage.u_delay.g_flops.line[9]`, -0.994 ps against its bar of -0.408 ps) and 12 input pins over the 320 ps slew limit at the slow corner remained, and settling restored cells for them. Settling round 1 then found nothing failing.

| stage | run 9, s |
|---|---|
| load, extract, time | 52, 26, 345 |
| passes (plan, check, plan, check, plan) | 454, 912, 424, 839, 108 |
| waiting for the noise probe | 2,550 |
| reroute 0, extract, settle timing | 2,496, 55, 262 |
| reroute 1, extract, settle timing | 2,267, 39, 205 |
| write | 60 |

The run took far longer than run 8 (the reroutes 2,496 s and 2,267 s against 787 s and 702 s) because the machine was shared, with six threads. It says nothing about the hour. The null run rerouted 5,028 nets, and 3,392 of them differ from the start.

## Run 10: the start after the control reset change

`make fft-recoup FFT_FULL_CORES=10` at commit 2855362, on the FFT start laid out again after the control reset change (`runs/fft-start/record.md`, work folder `50d9e6dbe4c0`), with the default settings. Since run 9 (96751eb) the tool also accepts physical-only cells that the netlist leaves out and keeps refill out of hard placement blockages, both from the reduced FEC's run; whether either acted here was not checked. The machine also ran the drop start's sign-off (at the start) and a clean-clone CI run on four cores (from 12:00). The whole target took 93 min: recoup 3,377 s, the null run about 14 min and the judge about 20 min, two databases at a time.

| figure | run 9 (start before the change) | run 10 |
|---|---|---|
| changes | 34,169 | 33,238 (30,791 swaps, 2,168 removals, 279 sizes) |
| reroutes, settling | 2; round 0 restored 6 cells for 1 setup endpoint and 12 slew pins, 1,089 for the in-place margin | 2; round 0 restored 2 cells for slew, round 1 found nothing failing |
| judge | 53 of 53 bars | 53 of 53 bars, `JUDGE PASS` |
| leakage, func and ref at TT | 29.70% less (189,484.2 to 133,204.9 nW) | 32.98% less (187,876.3 to 125,919.6 nW) |
| setup TNS, func SS | -425.6 to -386.9 ps | -791.2 to -783.6 ps |
| failing setup endpoints, func SS | 25 to 24 | 37 to 35 |
| null run's noise allowance, slow and fast | | 3.524 ps and 2.774 ps (4,286 nets rerouted, 2,500 differ from the start) |
| start slack, every scene | within 1 ps of the judge | within 1 ps of the judge |
| stock-rule DRC markers at places the start lacks (not judged) | | 114 in the result, 64 in the null run |

Buffers the stock flow inserted (`flow/buffer_classes.py`): 704 of 1,345 hold buffers removed and none restored (left: 418 for hold, 88 mispredicted, 62 in held cones, 45 port buffers); 36 of 75 port buffers; 1,428 of 7,349 repair buffers, 2 restored for slew.

| stage | run 10, s |
|---|---|
| load, extract, time | 38, 51, 361 |
| plan, check (three passes) | 237, 386 |
| waiting for the noise probe | 483 |
| reroutes 0 and 1 | 890, 844 |
| settle, write | 29, 41 |
| total | 3,377 |

The run stayed under an hour on ten threads with one CI job beside it for its second half, with no restore for the in-place margin, so only one electrical restore forced the second reroute. This is one run on a changed start and says little about the hour's spread with load (README known issue 2).

    leakage   func/TT   187876.3096   125919.5948   at least 25% less   PASS   32.98% less
    new_setup func/SS   10517   0   none below -3.524 ps   PASS   worst met-at-start -0.271 ps
    drc       result    0       0   no item or marker the start lacks   PASS
    lvs       result    0       0   no item the start lacks             PASS
    wires     clock     1639    0   identical                           PASS
    53 bars passed, 0 failed, 9 rows for the record or not applicable
    JUDGE PASS
