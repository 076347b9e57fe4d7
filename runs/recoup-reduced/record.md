# recoup on the reduced FFT

The reduced FFT (N = 16, about 7,900 standard cells after the stock flow,
two `fakeram7_128x64`, 16-word arrays) is the block we develop on and the one
CI takes end to end. Its start came from the stock flow at 620 ps
(`build/fft/reduced/cc568b0f8dc5`, before the port-buffer fix of the flow).
Neither run below is a release figure: the leakage bar belongs to the
full-size block.

## Run 1: stand-in engine, probe of 2,000 nets

Commit 7a53e79 with a stand-in engine that writes a fixed list (300 swaps,
4 hold-buffer removals), settings `scene_jobs 3`, `threads 1`. The run
finished with exit 0 in 67 minutes and no hold or setup failure after the
reroute. Check-pass slacks after the reroute were within 7.0 ps at the slow
corner and 5.0 ps at the fast one.

| stage | seconds |
|---|---|
| load, extract, time | 97 |
| check passes | 90 |
| waiting for the noise probe | 2,088 |
| reroute | 1,749 |
| write | 22 |

Two stages made the hour. The probe rerouted 2,002 nets, many more than the
first pass needs to finish, and both routings ran on one thread. We cut the
probe's default sample to 200 nets (`probe_nets`) and went back to four
threads a session (34a546b).

## Run 2: first run with the real engine

Commit 34a546b, default settings. Exit 0 in 9 minutes 34 seconds.

    recoup-engine: pass 0: 6101 moves accepted of 24788 tried
    pass 1: setup 10 - 255.157 255.157
    pass 1: hold 10 - 77.856 77.856
    Standard-cell leakage at the typical corner (nW, macros excluded)
      start 14924.2, result 14754.5, saved 1.1%

The first pass took 6,103 moves (3,191 swaps, 2,088 downsizes, 822
removals) and predicted most of the leakage away. The check pass re-timed
the block with exactly that list and found the engine optimistic almost
everywhere:

| predicted minus timer slack (7,888 endpoints) | ps |
|---|---|
| median | 6.4 |
| 75th percentile | 34.3 |
| 95th percentile | 95.3 |
| worst | 255.2 |

The worst endpoints end deep paths in the twiddle multipliers, where nearly
every cell had moved. The engine evaluated each moved cell at the timer's
old input slew and passed a slew change on to the direct fanout only, so
slew growth along a chain of weaker cells was never counted. Pass 1 then
undid the moves in 6,056 mispredicted cones and held them, and the guard's
prediction part rose to 255 ps, which stopped every later move. 42 swaps
survived to the result, which timed clean.

## Run 3: prediction model reworked, guard at the 99th percentile

Commit 4a40c17. The engine now aligns its graph to the timer's arrival at
every pin, which had hidden real changes behind later fanins, and carries
slew changes downstream through every affected cell. Timed against the same
first-pass list with the new `predict` and `accuracy` subcommands:

| predicted minus timer slack | before | after |
|---|---|---|
| median | +6.4 ps | +2.1 ps |
| 95th percentile of the size | 95.3 ps | 23.2 ps |
| within 5 ps | 40% | 50% |
| worst | +255 ps | -74 ps |

The guard's prediction part became the 99th percentile of the error, so
one outlier no longer sets every margin. It still came out at 28 ps for
setup and 31 ps for hold, and the rule that undid every move in a
mispredicted cone left 137 changes after the second pass. The run was
stopped there.

## Run 4: mispredicted cones held, moves kept where the timer agrees

Commit dca9789. A cone whose endpoint the engine mispredicted now takes no
new move, and its moves are undone only where the timer shows the endpoint
below its limit. Moves the timer has timed answer to the noise and the
first-pass guard, not to the prediction part.

    pass 0  6,131 changes
    pass 1  3,037 changes
    pass 2  3,012 changes (1,673 swaps, 901 sizes, 438 removals)
    engine's estimate of the saving: 3,992 nW of 14,924 (26.7%)

The second pass's predictions, timed by the third check pass, had a median
error of -0.3 ps and 78% of endpoints within 5 ps. The run then stopped at
replay, which did not find `stat_frames[5]$_SDFFE_PN0P_`: the database keeps
the brackets escaped and the snapshot names do not (fixed in 9e4493b). With
that fixed, the same list replayed to a clean route but changed the wires of
90 held clock nets, the leaf nets of flops that had been swapped to RVT.
The router revisits the pins of a swapped cell, so replay now makes swaps
of equal footprint after the detailed route (37e1aeb). The list then
replayed with every held net unchanged and no router violation, in 14
minutes for 2,493 rerouted nets.

## Run 5: end to end with every fix

Commit 2ee316e, `bash tests/e2e/run.sh reduced`, on the start of the
committed flow (`build/fft/reduced/5f790114fed9`). The first CI run of the
end-to-end test had stopped before recoup, since a glob in the inputs
script took two releases of one library; 2ee316e names the releases.

    pass 0  5,510 changes     pass 1  3,210     pass 2  3,210
    final list: 3159 changes (swap 2771, remove 381, size 7)
    Standard-cell leakage at the typical corner (nW, macros excluded)
      start 15088.3, result 11891.6, saved 21.2%
    Settling: 2 rounds, 2 reroutes

| scene | setup WNS start / result | setup TNS start / result | worst hold start / result |
|---|---|---|---|
| func, slow | -3.8 / 0.0 ps | -3.8 / 0.0 ps | 22.7 / 22.6 ps |
| func, fast | 83.2 / 69.7 ps | 0 / 0 | 5.2 / 5.2 ps |
| ref, slow | 284.7 / 284.5 ps | 0 / 0 | 22.7 / 22.6 ps |
| ref, fast | 290.8 / 290.7 ps | 0 / 0 | 5.2 / 5.2 ps |

These are the tool's own figures, on its own extraction. The first reroute
left new slew violations (358 ps against the 320 ps limit) at the loads of
nets merged by removals, so settling restored those removals and rerouted
once more from the routed result, the first time that path ran. The run
took 26 minutes: 7 waiting for the probe and 16 in the two reroutes.

The null run rerouted the same 616 nets, and the judge then ran signoff
and its own sessions on the start, the result and the null run:

| bar | verdict | figure |
|---|---|---|
| leakage, typical corner, macros excluded | short of 25% | 15,053 to 11,869 nW, 21.15% less |
| setup TNS and failing endpoints, slow, each mode | pass | func -5.7 to -1.3 ps, 1 to 1 endpoint |
| new setup failures beyond the null run's noise | pass | none (noise 3.7 ps slow, 4.3 ps fast) |
| hold, every mode and corner | pass | no negative slack |
| electrical | pass | no violation at start or result |
| routing, logic (equiv, frozen, structure, crossings) | pass | no marker or failure the start lacks |
| placement | fail | 30,534 filler overlaps |
| clock and dont-touch wires | could not run, then pass | see below |

The placement failure is replay's: the second reroute started from the
routed result, and refill put decap fillers over the fillers that result
already had (`FILLER_0_112_1` over `FILLER_0_112`). The wire comparison
stopped on a clock net whose name has brackets, which the database keeps
escaped; with the lookup fixed it compared 222 clock and dont-touch nets of
this result and found none changed. Our worst setup slack agreed with
signoff's within 1 ps in all 18 scene and run pairs. The reduced block's
leakage is not a bar figure, since the 25% bar belongs to the full-size
block; it is given here because it is the only judged leakage figure so far.

## Run 6: engine accuracy, refill and start slack fixed

Tool at commit 60edb0e (engine early delays, derate scaling, frozen clock
arrivals and the wider alignment rule; refill by free sites; scenes reading
the parasitics before the SDC), on a new reduced start
(`build/fft/reduced/7ba0718ed03f`, from flow inputs committed later with the
reorder arrays split into a real and an imaginary half and the macros packed
by height). That start is not hold clean: the
flow's power recovery had moved the divider flop to RVT, and a core-to-divided
clock path missed hold by 14.0 ps at the slow corner and 13.1 ps at the fast
one. It also has 68 slew violations at the slow corner on one 67-load net
whose driver recovery shrank to `INVx2_ASAP7_75t_R`.

The prediction part of the hold guard fell from 27.6 to 4.7 ps against run 5,
and pass 0 took 4,807 moves. The setup part stayed at 19.7 ps. Its largest
errors were positive latches of the latch arrays, predicted at 0 ps while
the timer read up to 31.9 ps, because their D paths got faster than their
borrow; the engine now reads that margin as slack (commit 08ddc0a, after
this run). The run took 32 minutes, 17 of them in the two reroutes and 10
waiting for the probe, on a machine shared with two full-size flows.

| bar | verdict | figure |
|---|---|---|
| leakage, typical corner, macros excluded | short of 25% | 17,569 to 13,540 nW, 22.93% less |
| setup TNS and failing endpoints, slow | pass | func -1.94 to 0 ps, 2 to 0 endpoints |
| new setup failures beyond the null run's noise | pass | none |
| hold, every mode and corner | pass | no negative slack, against -14.0 ps at the start |
| electrical | pass | 68 slew violations at start and result, none new |
| placement, routing, logic | pass | no failure the start lacks |
| clock and dont-touch wires | pass | 350 clock and 4 dont-touch nets identical |
| start slack, tool against judge | pass | every scene equal to 0.001 ps |

    47 bars passed, 2 failed
    leakage  func/TT  17568.6798  13540.4393  at least 25% less  FAIL  22.93% less

Settling repaired the start's hold miss on its own, since any negative hold
slack is a failure it acts on. The flow now holds the divider flop
dont-touch, which is the start CI builds.

## Run 7: the start CI builds, judge side by side

Commit 491638b on `build/fft/reduced/ac793dc09b07`, the reduced start of the
committed flow (divider flop dont-touch). That start misses hold by 4.3 ps at
the fast corner on a core-to-divided-clock path and has the same 68 slew
violations. The latch fix lowered the prediction part of the setup guard
from 19.7 to 15.3 ps. The run took 28 minutes, the judge's three sign-off
runs side by side 11 more.

    47 bars passed, 2 failed
    leakage  func/TT  17570.8534  13534.2980  at least 25% less  FAIL  22.97% less
    start slack: every scene within 1 ps of the judge
    e2e: every bar but leakage holds on the reduced block

Hold is again clean at every corner in the result. This run takes the
end-to-end suite off the list of known misses.

## Run 8: guards from optimistic errors only

Commit 886cc85, same start as run 7. Pessimistic misses no longer raise the
guard or hold cones. The prediction part of the setup guard fell from 15.3
to 12.9 ps, but the saving hardly moved:

    47 bars passed, 2 failed
    leakage  func/TT  17570.8534  13525.2948  at least 25% less  FAIL  23.02% less

Of the SLVT cells' swap candidates, 356 were still refused as held cones
and 194 undone as mispredicted, since every optimistic miss beyond 3 ps
held its cone although the guard covered misses up to 12.9 ps. Commit
172f22f holds cones only beyond the guard's prediction part.

## Run 9: cones held only beyond the guard

Commit 172f22f, same start as runs 7 and 8. A miss that the guard's
prediction part (12.9 ps) already covers no longer holds its cone, so the
second and third passes kept 371 moves in the final list, against 140 in
run 8. The
final list has 3,877 changes (3,328 swaps, 521 removals, 28 sizes). The run
took 31 minutes, 15 of them in the two reroutes and 11 waiting for the
probe, and the judge about 17 more.

    49 bars passed, 0 failed
    JUDGE PASS (table in build/e2e/reduced/judge/bars.tsv)
    leakage  func/TT  17570.8534  12909.5743  at least 25% less  PASS  26.53% less
    start slack: every scene within 1 ps of the judge

| bar | verdict | figure |
|---|---|---|
| leakage, typical corner, macros excluded | pass | 17,571 to 12,910 nW, 26.53% less |
| setup TNS and failing endpoints, slow | pass | func -1.94 to 0 ps, 2 to 0 endpoints |
| new setup failures beyond the null run's noise | pass | none |
| hold, every mode and corner | pass | no negative slack, against -4.3 ps at the fast corner at the start |
| electrical, placement, routing, logic, wires | pass | no failure the start lacks |

The leakage bar belongs to the full-size block, so this is not a bar
figure. It is the first judged run at or above 25% on either block.

## Run 10: eight threads, on the start without array clock trees

Commit 9986a2b. Two things changed since run 9. The reduced end-to-end
run now gives each session eight threads (`E2E_THREADS=8`, as CI does),
and the noise probe takes the `threads` setting instead of at most four.
The start is new: the flow no longer lets the tree builder put a tree
below the array word gates (see the FFT start's attempt 11), so the
reduced start (`build/fft/reduced/dfa8a3f8cd6f`) has 7,762 cells against
7,871, 124 clock nets against 221, and 16,798 nW of leakage against
17,571. It is the first reduced start that is hold and slew clean at
every corner (hold 1.1 ps at the fast corner, where the old one missed by
4.3 ps, and no slew violation, where the old one had 68).

    49 bars passed, 0 failed
    JUDGE PASS (table in build/e2e/reduced/judge/bars.tsv)
    leakage  func/TT  16797.6091  10790.4207  at least 25% less  PASS  35.76% less
    start slack: every scene within 1 ps of the judge

The final list has 4,413 changes (3,750 swaps, 617 removals, 46 sizes),
and settling needed one reroute. The run took 462 s against 1,840 s in
run 9:

| stage | run 9 (s) | run 10 (s) |
|---|---|---|
| time | 79 | 47 |
| plan | 59 | 44 |
| check | 93 | 55 |
| probe wait | 631 | 101 |
| reroute | 920 | 172 |
| total | 1,840 | 462 |

Most of the gain is the router's threads and the single reroute. The
probe measured 5.4 ps of setup noise and 1.5 ps of hold noise. The same
code on the old start (commit d64d4c1, in a clean-clone CI run beside a
full-size detailed route) gave run 9's result leakage to the hundredth of
a nanowatt (12,909.57 nW, 26.53% less) in 733 s. Neither figure is a bar figure, since the leakage bar belongs
to the full-size block.

## Run 11: ICGx2 word gates

Commit a64b9e7. The word clock gates are now `ICGx2`, which changed the
synthesized netlist as well, so the reduced start
(`build/fft/reduced/047cfec87c58`) is another one again: 7,767
cells, 15,683 nW, setup -12.5 ps at the slow corner in mode func, hold
4.7 ps at the fast corner, and 71 slew violations at the slow corner.

    49 bars passed, 0 failed
    JUDGE PASS (table in build/e2e/reduced/judge/bars.tsv)
    leakage  func/TT  15682.7705  11153.2064  at least 25% less  PASS  28.88% less

The final list has 3,861 changes (3,262 swaps, 557 removals, 42 sizes),
with one reroute, in 430 s. The tool is the same as in run 10. Its
start differs in leakage (1,100 nW less), in its setup miss and in its
netlist, and we have not traced which of these lowered the saving.

## Run 12: start repaired after power recovery

Commit a6cfb36. The flow now repairs slews and loads once more after
power recovery, with 20% margins, so the reduced start
(`build/fft/reduced/2288461f2a2d`) has no slew violation left where run
11's had 71: 7,774 cells, 15,827 nW, setup -13.4 ps at the slow corner in
mode func, hold 4.6 ps at the fast corner. The run shared the machine
with the full-size flow and was given three threads (`E2E_THREADS=3`).

    49 bars passed, 0 failed
    JUDGE PASS (table in build/e2e/reduced/judge/bars.tsv)
    leakage  func/TT  15827.4869  11435.1412  at least 25% less  PASS  27.75% less

The final list has 3,787 changes (3,193 swaps, 559 removals, 35 sizes),
with one settle round and one reroute, in 614 s, of which 216 s waiting
for the noise probe and 263 s in the reroute, both on three threads.

## Run 13: the second block, before the divider fix (failed on hold)

Commit 9feb91f, with the engine's merged-net model, the settle rule that
a round passes only on the list it timed, and the judge's deck checks
(DRC left out in CI). The reduced start of the second block, with its
registered interface and the fanout limit (`build/fft/reduced/d36dd84ac424`,
7,783 cells, 14,540 nW), was itself not clean: hold missed by 18.3 ps at the
fast corner, at `stat_frames[4]` on the path from the core's `frame_event`
into the control domain. recoup ran on four threads in 531 s and saved
43.5% as its own report reads it, and the judge passed 50 bars and failed
the two fast-corner hold bars:

    hold  func/FF  -  -6.363  no negative slack  FAIL  first stat_frames[4]$_SDFFE_PN0P_/D
    hold  ref/FF   -  -6.363  no negative slack  FAIL  first stat_frames[4]$_SDFFE_PN0P_/D

recoup took the miss from -18.3 to -6.4 ps by slower cells around it but
cannot insert a hold buffer. The cause was in the start: the divided clock
reached the control registers about 110 ps after the core's leaves, and the
flow's hold repair, which sees the slow corner's latency on the divided
clock at the fast corner too, read -153 ps there and gave up. The flow now
clocks the divider two tree levels up (`runs/fft-start/attempts.md`,
attempts 17 and 19), and the reduced start met hold by 7.7 ps at the fast
corner after it. The fanout bar held with the new limit of 32 (no
violation on start, result or null run), and LVS, grid and macros found
nothing in any of the three databases.

## Run 14: the second block, in a clean-clone CI run

Commit 756f432, inside a clean-clone `bash .ci/run` with an empty HOME
(eight threads, beside a full-size flow on the same machine). The reduced
start now has the divider two tree levels up and met hold at every corner
(7.7 ps at the fast corner). The judge left DRC out, as CI does, and wrote
that in its table.

    52 bars passed, 0 failed, 7 rows for the record or not applicable
    leakage  func/TT  14873.1022  8985.9929  at least 25% less  PASS  39.58% less

The final list has 4,293 changes (3,669 swaps, 582 removals, 42 sizes),
with one settle round, one reroute and no settling restore, in 406 s, of
which 93 s waiting for the noise probe and 152 s in the reroute. The
whole CI run took 1,544 s, of which the end-to-end suite 828 s.

## Runs 15 and 16: clean-clone CI runs beside the full-size runs

Run 15 is the end-to-end suite of a clean-clone `bash .ci/run` at commit
59fb9f5, with the full-size runs 3 and 4 on the same machine. It gave
exactly run 14's list (4,293 changes: 3,669 swaps, 582 removals, 42 sizes)
and the judge's figures of run 14, 52 bars passed and 0 failed, in 696 s
of recoup on eight threads (172 s waiting for the probe, 263 s in the one
reroute).

Run 16 is the same suite with the engine change of commit c597559 (a
removal whose loads hang on a net driven from inside a cone counts as in
that cone), made before that commit's test case was added, beside run 3's
null run and judge. The rule held 26 more removals in held cones (556
against 582), and the judge read 39.40% less leakage (14,873.1 to
9,012.9 nW) with 52 bars passed and 0 failed, in 939 s of recoup.

    leakage  func/TT  14873.1022  9012.9222  at least 25% less  PASS  39.40% less

## Run 17: clean-clone CI run with the in-place margin

The end-to-end suite of a clean-clone `bash .ci/run` at commit 8eea305,
with an empty HOME, beside the full-size run 5's null run and judge and
run 6's start build. Settling made no action on the reduced block, so
the margin changed nothing there: the judge read 39.40% less leakage
again (14,873.1 to 9,012.9 nW), 52 bars passed and 0 failed, in 1,224 s
of recoup on eight threads. All ten suites passed, in 68 minutes on the
shared machine.
