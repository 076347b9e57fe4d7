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
own timing. `doc/specification.rst` gives the formats, rules and bars,
`doc/user_guide.rst` tells a block owner how to run it and read what it
writes, and `doc/design_review.rst` lists the faults found in the plan and
in runs, and what covers each.

## Test command

    make test

`make test` runs `tests/run_all.sh`, and CI runs it through `.ci/run`,
which installs what it needs first, from a clean clone with an empty
`build/`. The run is a graph of jobs (`tests/README.md`), and a suite
starts once the builds it needs have passed. It runs 21 suites: the
engine's unit tests, the FFT and FEC smoke tests, the frozen-file and port
checks, the control reset's reach on both blocks, the drop, netlist and
size-budget suites, the development block, the Tcl layer, the layout side,
the judge, the greedy baseline's cases, the reduced FFT start's report on a
copy that lost a dont-touch, the reduced FFT end to end and the planted
faults. `CI_CORES` sets the threads.
The run ends with a table of when each job began and ended, and a line
`N passed, N failed`.

The full-size FFT run, which CI does not make, is one target from a clean
checkout: `make fft-recoup FFT_FULL_CORES=12` builds the engine, builds the
block's start from RTL with the stock flow when its work folder is missing,
then runs recoup, the null run and the judge with every bar. From a clean
clone it took 2 h 38 min on an otherwise idle machine (run 8, 1 h 17 min
of it for the start) and 4 h 26 min beside other work (run 7). The
judge takes two of the start, the result and the null run at a time,
since each needs about 15 GB in signoff; where other runs share the
machine, `E2E_JUDGE_PARALLEL=1` makes it take one.

## Layout

| folder | contents |
|---|---|
| `engine/` | C++ engine, CMake |
| `tcl/`, `bin/` | OpenROAD layer and the `recoup` command |
| `etc/recoup.settings` | default settings, the same for every block |
| `etc/recoup.kits` | extraction table: each kit's rules, corner scaling and cut resistances, chosen by the technology LEF's name |
| `flow/` | judge: measure sessions, GDS streaming, bars table, null run, wire comparison, record scripts |
| `tests/cases/fft/` | FFT test block: RTL, smoke test, SDC of each mode, ORFS settings, array placement, frozen checksums |
| `tests/cases/fec/` | FEC test block: specification, RTL, smoke test, SDC of each mode, ORFS settings and hooks (under trial) |
| `tests/cases/` | hand-written snapshots and bad inputs for unit and error tests |
| `signoff/` | signoff configurations |
| `runs/` | figures and a short record of each run that decided something |
| `doc/` | specification, user guide and design review |

## Status

Release 1.0 is met on the full-size FFT. `recoup --version` prints 1.0.
Run 8 of `runs/recoup-full` is the first clean clone to make the whole
release target in one go: a clone of commit cf286c9 with an empty
`build/` and an empty HOME ran `make fft-recoup FFT_FULL_CORES=12` once
on an otherwise idle machine. It rebuilt the start from RTL, ran recoup,
the null run and the judge in 2 h 38 min, and passed 53 of 53 bars:
29.62% less leakage at the typical corner, setup TNS and failing
endpoints better than the start's, no hold violation, no new electrical,
DRC or LVS item, logic proved equal. recoup took 3,185 s there and
4,979 s in run 7, a clean clone of 9a6059f beside other work, so whether
it meets the aim of about an hour depends on the machine's load (known
issue 2). Run 7's own judge had run out of memory with three databases
at once; commit 477ac50 made the target judge two at a time, and run 7's
databases then passed 53 of 53 bars as well. Run 7's change list and its
result's DEF and netlist are line for line those of run 5, which ran
`make fft-recoup` in the checkout, and run 8's list has the same 34,012
changes and its judge the same figures. The tool's code is the same at
every commit from 9e02301 on; later commits change documents, the test
blocks and the full-size target's judge setting.

Since then the engine times the early side of a net that a buffer
removal merges with no wire (U1 of the design review). Run 9 of
`runs/recoup-full` ran it on the frozen full-size start at commit
96751eb, beside other work: no hold miss at the SRAM pins after the first
reroute, 53 of 53 bars, 29.70% less leakage, setup TNS -425.6 to
-386.9 ps and 25 to 24 failing endpoints at func SS. recoup now extracts
every corner as signoff does (`etc/recoup.kits`), and its scene sessions
read an SDC in the libraries' units. The greedy baseline is on main,
tested on the development block, and not yet run at full size.

Both test blocks have since changed. A control reset's assertion reached
registers that outlive the reset through the control run signal, which
falls at any time against the core clock: the FEC's copy of the
configuration and the FFT's schedule register. Each block now takes that
signal into the core through a two-stage synchronizer on the core clock,
a timing check with the timer's preset and clear arcs (suite reset-reach)
fails on the old RTL of both blocks, and both full-size starts were laid
out again by their frozen flows at the same periods and settings. The
FFT's new start reads setup WNS -57.6 ps at the slow corner in mode func
(-8.23% of 700 ps, 37 failing endpoints) and the FEC's -0.761 ns (-7.76%
of 9.8 ns, 28 failing), both with clean hold at every corner
(`runs/fft-start/record.md`, `runs/fec-start/record.md`). Every recoup
figure above and in the tables below was measured on the FFT start
before the change (`runs/fft-start/before-reset-change.md`, commit
7abac34's sources), which the current RTL no longer builds, except run 10
of `runs/recoup-full`. That run is `make fft-recoup FFT_FULL_CORES=10` at
commit 2855362 on the new FFT start: recoup exited 0 in 3,377 s with
33,238 changes and two reroutes, and the judge passed 53 of 53 bars with
32.98% less leakage (187,876.3 to 125,919.6 nW), func slow TNS -791.2 to
-783.6 ps and failing endpoints 37 to 35, in 93 minutes for the whole
target beside a four-core CI run. recoup has not run on the new FEC start
or on the drop's start.

The second release is under way and not met. Its IHP block, the FEC
decoder, has an accepted and frozen full-size start at 9.8 ns. Two flow
faults set the earlier trials' figures: the SRAM clock pins hung on
register leaves up to 3 mm away (2.7 ns of clock slew), and sign-off
read SRAM data-input hold up to 90 ps below the flow's estimate
(`runs/fec-start/attempts.md`). The greedy baseline is ready for the
block (incremental walk, its listed misses mended) but has not run at
full size, and recoup has not run on the full-size FEC. The FFT netlist
drop's start has been built by the frozen flow on the new FFT start
(setup -93.4 ps at func slow, hold clean,
`runs/fft-drop-start/record.md`), and recoup has not run on it. The
hour's attempt is not done. Built since release 1.0 and covered by
tests: antenna checks in replay, settling and the judge, the in-place
margin set by what follows a round, room before the last reroute on a
library with no variants of equal footprint, clock tree dummy loads held
as clock network, the judge and the end-to-end driver on IHP, the
netlist drop as a proven ECO netlist with its structural count, and a
leakage budget for a one-Vt start. Run 10 of `runs/recoup-full` is the
first full-size run of the tool with these changes; on ASAP7 the antenna
and one-footprint parts have nothing to act on. Before the control reset
change, the full-size FFT start was rebuilt from RTL once more on a new
machine with commit cf286c9's flow files, and its `6_final.odb` had run
7's SHA-256 (60cc5aa5...).
Run records are in `runs/`.

### Built and tested

| part | state | evidence |
|---|---|---|
| specification and review table | formats, limits, bars; rows R1 to R12 and S1 to S4 from reviews of the plan, S5 to S9 from runs on the reduced FFT, T1 to T12 from the full-size starts, the judge and the full-size runs, each row naming its test or run; U1 to U6 from the review of the second release's plan (U2, U3 and U5 built, U6 built on the drop, U1 and U4 open) and V1, V2 from the review of the first release's runs | `doc/` |
| engine | plan, settle, predict and accuracy subcommands; early and late delays scaled to the timer's derates, clock arrivals held, guards from optimistic errors only, cones held only beyond the guard; merged nets timed with the first wire driving the second net, their slew, capacitance and fanout limits held against the start; a removal whose loads hang on a net driven from a cone counts as in it; in-place repairs in settling aim at the bar plus the prediction part, and in a round that restores anything also the probe's noise; before the last reroute, the cones of endpoints within the noise of their bar and with no in-place variant (every cone on IHP) are restored; a net with more antenna violations than at the start fails settling like an electrical violation | `make test-engine` (66 ctest tests, seven of them written from the specification by a second engineer), `engine/tools/accuracy.py` |
| OpenROAD layer | load and input checks, start extraction, one session a scene, check passes, replay with an in-memory check, ECO reroute holding clock and dont-touch wires, refill, extraction, noise probe, settling with the fallback to the start (seen at full size in run 3, and not needed in run 5), antenna check and repair after each ECO route with the start's own count as the baseline ('rules none' on ASAP7), clock tree dummy loads exported as clock network, outputs, `--version` | `tests/tcl` (23 cases), `tests/layout` (the ASAP7 cases, 7 fill cases and an antenna case on an IHP block built at test time) |
| judge | signoff plus one OpenSTA session a scene on signoff's parasitics; GDS streamed as the stock flow does, with sign-off's drc, lvs, grid and macros on start, result and null run; fanout counted pin by pin; antennas compared net by net; every bar seen failing once; `--parallel` for a machine short of memory; IHP streaming, corners and bars (leakage below the start and below a greedy baseline), tried by judging the reduced FEC start against itself and hand edits of it | `tests/judge`, `tests/e2e/start_slack.py`, `tests/e2e/run.sh fft|fec reduced|full` |
| FFT test block | second version: registered streaming interface, an accept that travels with the sample, a fanout limit of 32, standard-cell arrays, own SRAM models, smoke test with a reset of each domain alone, the control reset taken into the core through a synchronizer; full-size start at 700 ps accepted, frozen and recorded before recoup, laid out again after the control reset change and accepted again | `tests/cases/fft`, `runs/fft-start/record.md` |
| FEC test block | specification, RTL (LDPC layered offset min-sum, 32 lanes full and 4 reduced, 8 and 2 IHP SRAMs, latch-array message memories), SDC of both modes, smoke test against a bit-exact model written from the specification alone (18 runs, each reset alone, both divider phases, both clocks), port check on a Yosys netlist; two clock gates a word for the fanout limit of 8; stock flow on IHP SG13G2 (SRAM rows on the bottom and top edges, arrays in rows, Metal5 straps over the SRAMs, a clock buffer beside each SRAM, wire parasitics fitted to the block's extraction, mended SRAM load limit); full-size start accepted at 9.8 ns, frozen (`frozen.sha256`, suite fec-frozen) and recorded, laid out again after the control reset change and accepted again; no greedy baseline or recoup run at full size yet | `tests/cases/fec`, `make test-fec-rtl`, `make test-fec-ports`, `runs/fec-start/record.md`, `runs/fec-start/attempts.md` |
| netlist drop of the FFT | stages 5 to 8 round half to even; delivered as an ECO netlist (the frozen netlist with the changed cones from a synthesis of the changed RTL), proven equal to that synthesis with Yosys, counted by structure, taken by the frozen flow through `SYNTH_NETLIST_FILES` (`make fft-drop-start`); the smoke test follows the change | `tests/cases/fft/drop`, `flow/netlist_change.py`, suites fft-drop-rtl, netlist-change, netlist-eco, fft-drop-eco |
| control reset reach | OpenSTA with preset and clear arcs follows `rst_ctrl_n` through its synchronizer on the reduced netlists of both blocks and lists every register it reaches with its clock; a core register other than the run synchronizer's first stage, or a reached register with a path to a core register, fails; seen failing on the RTL of commit 8b9ccb1 and on three hand-made netlists | `tests/reset_reach`, `make test-reset-reach`, suite reset-reach |
| dont-touch in the FFT report | the report stops on a copy of the reduced start whose divider flop has lost its dont-touch, and finishes on the start | `tests/fft_report`, suite fft-report |
| leakage budget of a one-Vt start | leakage by class of cell and upper bounds of hold and repair buffer removal and downsizing | `flow/size_budget.py`, suite size-budget |
| planted faults | three rows drawn and committed before any run, all caught | `tests/faults` |
| user guide | inputs, extraction by kit table, settings, running, report, change list, replay with antenna repair, protection, errors, the judge, one-Vt blocks, the greedy baseline, netlist drops, known limits | `doc/user_guide.rst` |

### Figures

Every figure names the commit and run it comes from. The 25% leakage bar
and the one-hour aim belong to the full-size block, so the reduced block's
figures are not bar figures.

Second block (the current one), full size:

| figure | value | from |
|---|---|---|
| judged on the full-size FFT start after the control reset change | 53 of 53 bars: leakage at the typical corner, macros excluded, 187,876.3 to 125,919.6 nW, 32.98% less (bar: 25%); func slow TNS -791.2 to -783.6 ps and failing endpoints 37 to 35; no endpoint that met setup newly failing beyond the null run's noise (3.52 ps slow, 2.77 ps fast); no hold violation; no new slew, capacitance or fanout violation; placement, routing, router markers, equiv, frozen, DRC, LVS, grid and macros pass; clock and dont-touch wires identical; recoup 3,377 s on ten threads, 33,238 changes, two reroutes; 704 of 1,345 hold buffers removed | commit 2855362, run 10 of `runs/recoup-full` |
| judged on the full-size FFT, second block | 53 of 53 bars: leakage at the typical corner, macros excluded, 189,484.2 to 133,356.3 nW, 29.62% less (bar: 25%); func slow TNS -425.6 to -371.3 ps and failing endpoints 25 to 22; no endpoint that met setup newly failing beyond the null run's noise (9.43 ps slow, 7.45 ps fast); no hold violation in any mode or corner; no new slew, capacitance or fanout violation; placement, routing, router markers, equiv, frozen, DRC, LVS, grid and macros pass; clock and dont-touch wires identical | commit 201b23f with 8eea305's settling, judge of commit f53798d, run 5 of `runs/recoup-full` |
| the whole target from a clean clone in one go, on an otherwise idle machine | start rebuilt from RTL in 1 h 17 min (`6_final.odb` the same as run 7's, SHA-256 60cc5aa5...); recoup exit 0 in 3,185 s with 34,012 changes (reroutes 787 s and 702 s, probe wait 423 s); judge 53 of 53 bars with run 5's figures (29.62% less leakage, func slow TNS -425.6 to -371.3 ps, failing endpoints 25 to 22, noise allowance 9.428 ps slow and 7.452 ps fast); 2 h 38 min in all | clean clone of commit cf286c9, run 8 of `runs/recoup-full` |
| release run from a clean clone, judged again after the memory fix | start rebuilt from RTL in 2 h 13 min, same DEF and netlist as the recorded start; recoup exit 0 in 4,979 s beside other work (reroutes 1,391 s and 1,317 s, probe wait 559 s) with a change list, result DEF and netlist line for line run 5's; judge 53 of 53 bars with `bars.tsv` the same as run 5's; the target's own judge had failed `routing markers` after an out-of-memory kill | clean clone of commit 9a6059f, judge of commit 477ac50, run 7 of `runs/recoup-full` |
| the same run, the tool's own figures | exit 0, 29.6% saved; 34,012 changes (31,737 swaps, 2,059 removals, 216 sizes); two reroutes (1,276 s and 1,468 s), settle round 0 restored 1,094 removals and sizes, 1,070 of them through the in-place margin; 5,286 s on twelve threads (aim: about an hour) | run 5 of `runs/recoup-full` |
| hold, port and repair buffers in the written list | 725 of the start's 1,295 hold buffers removed, 18 restored in settling (in front of SRAM write-data pins); 36 of 75 port buffers; 1,298 of 7,728 repair buffers, 1,006 restored | run 5 of `runs/recoup-full`, `flow/buffer_classes.py` |
| null run of the last reroute's 5,133 nets | up to 9.43 ps lost at the slow corner on endpoints that met setup (the tool's probe of 200 nets read 0.41 ps); 71 stock-rule DRC markers at places the start lacks, 103 in the result | run 5 of `runs/recoup-full` |
| earlier run on the same start | exit 1 and the start written (0% saved): one endpoint 0.345 ps clear at the start read -2.673 ps after two reroutes, so the failing count was 26 against 25; 5,423 s on ten threads | commit 59fb9f5, run 3 of `runs/recoup-full` |
| start rebuilt from a clean clone | `6_final.odb` byte for byte the same as the recorded start, the first two change lists the same as run 3's; stopped before recoup ended | commit 59fb9f5, run 4 of `runs/recoup-full` |
| run 5 repeated from a clean clone | start byte for byte the recorded one (3 h 28 min beside other runs); the three pass lists, the first reroute's database and settle round 0 the same as run 5's; result database byte for byte run 5's, exit 0 in 4,926 s; stopped in the null run | commit 8eea305, run 6 of `runs/recoup-full` |
| full-size start before the control reset change, on which recoup's full-size runs 3 to 9 were made: setup at the slow corner, mode func | -40.187 ps (-5.74% of 700 ps, band -70 to -35 ps), TNS -425.6 ps, 25 of 10,552 endpoints failing; ref +278.8 ps; hold clean at every corner (worst 8.413 ps, fast) | commit 7abac34, `runs/fft-start/before-reset-change.md` |
| the same start: electrical, size, buffers | 0 slew, capacitance and fanout violations (fanout limit 32); 59,904 standard cells, 66.8% utilization, 12 SRAMs, 5,652 array cells; hold buffers 1,295, port buffers 75, clock tree buffers 615, repair buffers 7,728 | commit 7abac34, `runs/fft-start/before-reset-change.md` |
| the same start: standard-cell leakage at the typical corner, macros excluded, and Vt mix | 189,484.2 nW; SLVT 8,490 cells and 67.1% of leakage, LVT 46,141 and 32.5%, RVT 5,273 and 0.4%; the 25% bar needs about 2,300 SLVT-to-LVT swaps | commit 7abac34, `runs/fft-start/before-reset-change.md` |
| full-size start after the control reset change, accepted (no recoup run on it yet): setup at the slow corner, mode func | -57.606 ps (-8.23% of 700 ps, band -70 to -35 ps), TNS -791.2 ps, 37 of 10,554 endpoints failing; ref +264.4 ps; hold clean at every corner (worst 2.325 ps, fast) | commit 8c0dcd5, attempt 22 of `runs/fft-start/attempts.md`, `runs/fft-start/record.md` |
| the same start: electrical, size, buffers, leakage | 0 slew, capacitance and fanout violations; 59,118 standard cells, 66.7% utilization, 12 SRAMs, 5,652 array cells; hold buffers 1,345, port 75, clock tree 613, repair 7,349; 187,876.3 nW at the typical corner (SLVT 8,448 cells and 67.3% of it), the 25% bar needing about 2,300 SLVT-to-LVT swaps; 89 minutes on 7 threads | commit 8c0dcd5, `runs/fft-start/record.md` |
| the stock flow's power recovery at global routing, slow corner, on the start before the change | TNS -1,969 to -76,356 ps and failing endpoints 129 to 2,112 at an unchanged WNS of -65.51 ps, for 3.8% less leakage; the flow's setup repair then took all of it back (-61.25 ps, 62 failing, 0.7% more than before recovery) | commit 7abac34, `runs/fft-start/before-reset-change.md`; the same figures in the rebuild of commit 59fb9f5 |
| the same on the start after the change | TNS -2,180 to -96,461 ps and failing endpoints 119 to 2,310 at an unchanged WNS of -78.93 ps, for 4.1% less leakage; the setup and electrical repairs then ended 1.5% above the leakage before recovery (-76.12 ps, 65 failing) | commit 8c0dcd5, `runs/fft-start/record.md` |
| FFT cells after synthesis, full / reduced, buffers, ties and macros not counted | 49,354 / 6,073 after the control reset change (49,791 / 6,187 before) | commit 8c0dcd5, `tests/cases/fft/README.rst` |
| reduced FEC end to end, first recoup run on IHP (not bar figures) | recoup exit 0 in 5,436 s on three threads, 297 changes (156 removals, 117 of them hold cells, 141 downsizes), 4.44% less leakage; two reroutes of 2,572 s and 2,013 s; judge 49 of 54 bars: timing, hold, electrical, antenna and logic held, routing, DRC (M2.b) and LVS failed on one short where a downsized cell's pin lay under a held clock wire, and placement on fill under the SRAM blockages (mended since, not run again) | code of commit f14b2b7, `runs/recoup-reduced-fec/record.md` |
| FEC cells after Yosys synthesis (`tests/cases/fec/tb/synth.sh`), full / reduced, macros not counted | 29,650 / 4,109 after the control reset change (29,728 / 4,107 before), with two clock gates a word (estimate about 25,000 full); 8 / 2 SRAMs | commit 8c0dcd5's RTL, `tests/cases/fec/README.rst` |
| FEC full-size start after the control reset change, accepted: setup at the slow corner, mode func | -760.6 ps (-7.76% of 9.8 ns, band -980 to -490 ps), TNS -9,666.1 ps, 28 of 12,911 endpoints failing; ref +2,539.0 ps; hold clean at every corner (worst +33.5 ps, fast); no slew or capacitance violation, and sign-off's electrical check passes (the timer counts two fanout violations, from antenna diodes on two nets of 8 loads); one clock slew miss at the typical corner (divider flop, 178.8 ps against 150) | commit be04ddf, trial 11 of `runs/fec-start/attempts.md`, `runs/fec-start/record.md` |
| FEC full-size start: size, buffers and leakage | 55,023 standard cells (8,517 of them ties), 70.9% utilization, 8 SRAMs, 7,072 array cells, all FIRM; hold buffers 3,284, port 110, clock tree 1,641, repair 4,362; 13,057.6 nW at the typical corner, macros excluded; size and count moves can reach at most 16.5% (`flow/size_budget.py`); the flow took 37 minutes on 7 threads | commit be04ddf, `runs/fec-start/record.md` |
| FEC full-size start before the control reset change (replaced, no tool run on it) | -956.5 ps (-9.76%), 47 failing; hold worst +39.1 ps; 54,818 cells; 13,078.8 nW | commit f9b3609, trial 9 of `runs/fec-start/attempts.md` |
| reduced FEC trial start at 8.0 ns, leakage budget at the typical corner | 1,652.9 nW in 7,401 cells; ties 5.2%, flops 24.8%, latches 17.0%, clock tree 16.3%, hold buffers 7.6%, repair buffers 2.3%; removing every hold and repair buffer and downsizing the rest reaches at most 10.55% | `flow/size_budget.py` on a trial start of commit 0c14d2e's flow, not a frozen start |
| FFT netlist drop on the start before the change, full size | 292 cells changed by structure (122 removed, 170 added, 17 endpoints) against 29,402 for a new synthesis of the same RTL; ECO netlist proven equal to that synthesis in 4 rounds (47 min on one core); ORFS's floorplan built from it | `tests/cases/fft/drop/README.rst` |
| FFT netlist drop on the start after the control reset change | 283 cells changed by structure (122 removed, 161 added, 16 endpoints) against 29,918 for a new synthesis; proven in 2 rounds; its start by the frozen flow: setup -93.416 ps at func slow (46 failing, TNS -1,299.7 ps), hold clean (worst 8.048 ps, fast), no electrical violation, 191,708.9 nW at typical; 1 h 56 min on 4 threads | commit 8c0dcd5, `runs/fft-drop-start/record.md`, `tests/cases/fft/drop/README.rst` |
| reduced FFT end to end with the new settling rules and dummy loads held | 52 of 52 bars, 14,873.1 to 8,896.0 nW (40.19% less); settling made no action, so the new rules did not act | branch commit 97826e1, merged in 4529e7a |

Second block, reduced size (not bar figures):

| figure | value | from |
|---|---|---|
| clean-clone `bash .ci/run` with an empty HOME, alone on 15 cores | 21 suites passed, 0 failed, in 1,171 s; the reduced FFT again 42.22% less leakage, 52 of 52 bars | commit 61e622f, run 7 of `runs/ci-time/record.md` |
| judged on the reduced FFT in a clean-clone CI run after the control reset change | 19,603.5 to 11,327.5 nW, 42.22% less; 52 of 52 bars; the reduced start rebuilt in 847 s on four threads; 21 of 21 suites in 2,031 s beside three full-size starts | commit 8c0dcd5, run 5 of `runs/ci-time/record.md` |
| judged on the reduced FFT in a clean-clone CI run, DRC left out | 14,873.1 to 8,986.0 nW, 39.58% less; 52 of 52 bars; 4,293 changes, one settle round and one reroute, 406 s on eight threads | commit 756f432, run 14 of `runs/recoup-reduced` |
| the same in the clean-clone CI run | 14,873.1 to 8,986.0 nW, 39.58% less again; 52 of 52 bars | commit 59fb9f5, run 15 of `runs/recoup-reduced` |
| the same with the engine change of commit c597559, in a clean-clone CI run | 14,873.1 to 9,012.9 nW, 39.40% less; 52 of 52 bars | code of commit c597559 before its test case, run 16 of `runs/recoup-reduced` |
| the same with the in-place margin of commit 8eea305, in a clean-clone CI run | 14,873.1 to 9,012.9 nW, 39.40% less; 52 of 52 bars; settling made no action | commit 8eea305, run 17 of `runs/recoup-reduced` |
| clean-clone `bash .ci/run` with an empty HOME, FEC suites included | 12 suites passed, 0 failed, in 2,935 s at the lowest priority beside run 7's second judge | commit 477ac50 |
| clean-clone `bash .ci/run` with an empty HOME at the tool's last change | 10 suites passed, 0 failed, in 2,837 s beside run 6's recoup; the reduced FFT again 39.40% less leakage, 52 of 52 bars | commit 9e02301 |
| clean-clone `bash .ci/run` with an empty HOME | 10 suites passed, 0 failed, in 2,961 s, with two full-size flows (16 threads) on the same 15 cores; 1,544 s at commit 756f432 beside one flow | commit 59fb9f5 and commit 756f432 |

First block (history; its start was replaced, `runs/fft-start/first-start.md`):

| figure | value | from |
|---|---|---|
| judged on the full-size FFT: leakage at the typical corner, macros excluded | 90,921 to 56,719 nW, 37.62% less; setup TNS -44.8 to -35.7 ns and failing endpoints 2,280 to 2,079 at func slow, no new failure beyond the null run's noise, hold clean, no new electrical violation, placement, routing, logic and wires pass (49 of 49 bars; no fanout limit was set, and DRC, LVS, grid and macros were not judged then) | commit eba2d14, run 2 of `runs/recoup-full` |
| full-size recoup run time on twelve threads | 2,279 s, of which 1,236 s in two reroutes and 280 s waiting for the noise probe | commit eba2d14, run 2 of `runs/recoup-full` |
| judged on the reduced FFT | 15,827 to 11,435 nW, 27.75% less; 49 of 49 bars | commit a6cfb36, run 12 of `runs/recoup-reduced` |
| engine prediction, reduced FFT first-pass moves, slow-corner hold endpoints more than 3 ps optimistic | 234 of 984, from 814 | commit d998017, `engine/tools/accuracy.py` |

### Known issues and open items

Each item is open. None of them is hidden by a test that passes; a suite
listed in `tests/known_misses.txt` would still run in CI and print its
failure. It lists no miss at present.

1. **The rebuilt start's database is not the recorded one.** Runs 7 and 8
   rebuilt the start from RTL in clean clones, and both wrote a
   `6_final.odb` (SHA-256 60cc5aa5...) that differs from the recorded one
   (ab729e8b..., runs 3 to 6) in 431 bytes, which look like the order of
   a few object lists, with the same DEF, netlist and routing guides. We
   take it as thread order in global route, which has not been shown.
   Run 8, a clean clone of cf286c9, made the whole target in one go with
   53 of 53 bars. Run 7's own judge had failed `routing markers`, because
   signoff's routing rule check on the start was killed for memory with
   three databases at once, and its bars were met only when the judge was
   run again after the fix, outside the make target.
2. **Full-size run time moves with the machine's load.** On an otherwise
   idle machine run 8's recoup took 3,185 s on twelve threads, within the
   aim of about an hour, with 787 s and 702 s in its two reroutes and
   423 s waiting for the noise probe. Run 7, with the same code and start
   database beside one-core simulations and Yosys runs, took 4,979 s,
   with 1,391 s and 1,317 s in the reroutes and 559 s of probe wait. The
   time thus moves by over a third with load (run 8 is 36% below run 7),
   and the aim holds only on a machine that recoup has to itself. Almost
   half of it is two whole-block reroutes. The detailed router sweeps the
   whole block however few nets it reroutes, and OpenROAD's detailed
   router has no region or net-list option; a scratch route with every
   other net made special left corner-spacing markers that the router
   does not see (T9 of the design review). The noise probe's reroute
   also sweeps the block. The second reroute comes from the in-place
   margin's restores (item 3). The 18 hold buffers in front of SRAM
   write-data pins that the first reroute took below hold in runs 3, 5
   and 7 (U1 of the design review) no longer fail in run 9, but its
   second reroute still came, for one setup endpoint and 12 slew pins.
   Run 9 was made on a shared machine with six threads and took far
   longer than run 8. Run 10, on the start after the control reset
   change, took 3,377 s on ten threads with a four-core CI run beside it
   for its second half (reroutes 890 s and 844 s, probe wait 483 s), one
   run on a changed start and no measure of the spread with load.
3. **The in-place margin at full size.** In run 5 settling restored
   1,070 removals and sizes for endpoints already predicted inside their
   bars. Only a round that restores anything now restores for the margin,
   and its margin adds the probe's noise (specification, "In-place
   margin"). Run 5's round 0 also had 24 forced restores, so the new rule
   alone would not have spared those 1,070. In run 9 round 0 restored
   1,089 for the margin, since it restored 6 cells for what still failed.
   In run 10, on the start after the control reset change, round 0
   restored 2 cells for slew and none for the margin, and a second
   reroute still followed for those 2.
4. **Stock-rule DRC markers.** The judge runs the kit's DRC deck on 40 of
   196 windows of 10 um, not on the whole die. Besides signoff's own items
   it counts markers under rules that stock blocks also break, which
   signoff does not judge. A reroute adds some at new places: 103 on run
   5's result (15,857 against the start's 15,843 in all) and 71 in its
   null run, 75 in run 3's null run, and 117 on the first block's result
   and 37 in its null run (T10 of the design review). They are noted in
   the bars table, not judged.
5. **CI leaves DRC out.** On the reduced block, DRC takes 36 KLayout windows
   a database, over three minutes of CI, so the reduced end-to-end run
   writes it in its table as left out, with that reason; the full-size run
   makes it.
6. **The electrical guard comes from one run.** `electrical_guard_pct` 25
   (the share of a slew, capacitance or fanout limit that a rerouted net
   keeps in reserve) was derived from the first full-size run on the first
   block, whose first reroute left 658 new slew violations. It is a default
   of the settings, the same for every block, not a figure measured in each
   run as the timing guards are.
7. **The noise probe neither ends within the first pass nor bounds the
   null run.** The router's pass covers the whole block whatever the
   sample (S3). In run 5 the probe read 0.41 ps of setup noise against the
   null run's 9.43 ps, so the noise part of the guards and of settling's
   margins is far smaller than the noise the judge allows for, and the
   prediction part does most of their work.
8. **Not built or not run:** the greedy baseline at full size; recoup, the
   null run and the judge on the full-size FEC (the reduced FEC's run is
   item 19); recoup on the FFT drop's start and on the FEC start laid out
   after the control reset change; hold-buffer insertion in settling (the
   `insert` line of the change list, S1); scene sessions kept alive between
   passes. The greedy walk now times each removal incrementally, and on the
   reduced FFT start it wrote the same 1,111 changes as the walk that
   re-timed the whole block, in 486 s against 3,476 s (run 3 of
   `runs/greedy-reduced`, the two under different load). Its four listed
   misses are mended and off `tests/known_misses.txt`. `repair_timing
   -setup` on a detailed-routed block crashes OpenROAD (signal 11 in the
   global router's callback) at its first edit unless the incremental
   global route has begun, and with it begun buffering stops (RSZ-0074), so
   the baseline's setup repair sizes and swaps pins but does not buffer,
   which is weaker than the stock flow's repair. On an older reduced FEC
   trial start the baseline's replay reroute stopped converging at 10
   Metal2 shorts and was stopped after 71 minutes, so no repair or judge
   has run on an IHP block.
9. **signoff** compares a start with itself in `frozen` and fails it, so
   the judge takes `equiv` and `frozen` from the result alone. Against the
   closing notes, which say that FIXED wires change nothing, the detailed
   router here left nets alone when their wiring was FIXED, except at the
   pins of swapped cells; replay relies on that to hold clock and
   dont-touch wires. When recoup writes the start, the result is the
   start's own layout, so `frozen` and the router-marker count cannot run
   and their bars fail (run 3 of `runs/recoup-full`). signoff 1.6d still
   stops `frozen` on a start compared with itself ("frozen.start is the
   final layout itself"), tried on the second block's start.
10. **Divided clocks in the stock flow.** With both corners in one session
    the stock flow gives a divided clock the slow corner's latency at the
    fast corner too, so its hold repair read -153 ps on the reduced block's
    core-to-control paths and gave up, and the start missed hold by 18.3 ps
    at sign-off (run 13 of `runs/recoup-reduced`). The flow now clocks the
    divider two tree levels up (attempts 17 and 19 of
    `runs/fft-start/attempts.md`); the stock repair itself is unchanged.
    On IHP the error was 2.1 ns and the flow's hold repair broke the
    control paths' setup by 4.1 ns, so the FEC flow clocks its divider
    from the net of the tree's first buffer below the mux
    (`runs/fec-start/attempts.md`).
11. **Latch timing in the engine.** The storage latches of the latch arrays
    sit behind the borrowing hold-row latches, and the timer's worst arrival
    at their D pins moves in ways the engine's graph does not reproduce.
    Their predictions are pessimistic (up to 31 ps in run 7 of
    `runs/recoup-reduced`), which neither raises the guard nor holds cones,
    but still refuses moves there.
12. **The stock flow's repair does not improve steadily as the period
    shortens.** At 680 and 690 ps the flow ended 102 and 100 ps short at
    the slow corner, against 40 ps at 700 ps (attempts 18 to 20 of
    `runs/fft-start/attempts.md`), so the band was found by trying periods,
    not by one rule. The flow's global-route figures also read 21 ps worse
    than sign-off at 700 ps.
13. **The engine's leakage against the judge's.** The engine ranks moves
    by each cell's unconditioned Liberty leakage (the mean over states),
    while the judge's timer weighs each `when` state by its pins'
    probabilities taken as independent, which reads 8% to 16% less at the
    typical corner on the second start before the control reset change
    (`flow/vt_budget.py`, `runs/fft-start/before-reset-change.md`). The bar compares the judge's own figures,
    but the engine's order of moves by saving can differ from the judge's.
14. **`sta::max_fanout_violation_count`** still crashes OpenROAD (signal 11
    in `CheckFanouts::check`) on the FFT block with its fanout limit of 32
    set, so the flow and the judge count the rows of
    `report_check_types -max_fanout` instead.
15. **Cell count.** The full-size FFT has 49,354 cells after synthesis
    (buffers, ties and macros not counted) and 59,118 standard cells at
    the start (`runs/fft-start/record.md`), against an estimate of about
    45,000. The design was
    neither padded nor cut to meet it.
16. **Utilization of the reduced block** is 38%, well under the full
    block's 66.8%, because its core is mostly its two macros.
17. **CI time.** The aim is twenty minutes. A clean clone of 61e622f with an
    empty HOME, alone on the machine with the default `CI_CORES` (15),
    passed 21 of 21 suites in 1,171 s (run 7 of `runs/ci-time/record.md`),
    29 s inside the aim, in the one run made alone since the control reset
    change. The reduced FFT start took 587 s of it, then the reduced end to
    end (547 s) and the planted faults (452 s) ran side by side. Before the
    change a clean clone of ba47741 took 2,596 s alone (run 4), 1,480 s of
    it in the reduced start; why the start built from the changed RTL routes
    in less than half the time was not traced, so the margin is thin and
    untested against load. CI leaves out the full-size starts and runs, the
    greedy baseline on a test block, the FFT drop's start and the reduced
    FEC end to end, which would add a second stock start and a whole-die DRC
    of about 22 minutes. The reduced judge also leaves DRC out, since its 36
    windows add over three minutes, and the full-size run makes it.
18. **What the FEC start carries.** The accepted start at 9.8 ns
    (`runs/fec-start/record.md`) has one clock slew miss, at the divider
    flop's clock pin at the typical corner (178.8 ps against 150), a corner
    the flow does not time, and two nets whose loads the timer counts over
    the fanout limit of 8 because antenna diodes are among them. Its
    utilization is 70.9% against the aim of about 65%, because hold repair
    after the tree added about 3,000 delay cells to a core sized before
    them. It has 55,023 standard cells against the estimate of about 25,000,
    8,517 of them tie cells for flops without a reset. No array latch was
    seen borrowing time at 9.8 ns, so the start record names no borrowing
    path. The sign-off limits now carry the full size's 9.8 ns, so judging
    the reduced FEC (8.0 ns) needs its own limits, which have not been
    written. The FFT netlist drop's first start stopped with GRT-0228 in an
    incremental route of `post_grt.tcl`, which now routes the whole block
    again in that case; on the FFT start after the control reset change the
    drop's start ran through without needing it
    (`runs/fft-drop-start/record.md`), so that branch has not run.
19. **A downsized cell's pin under a held wire.** On the reduced FEC,
    two downsized cells kept their origin, their new input pins then lay
    under a held clock net's Metal2 wire, and the router put a Via1 through
    that wire without reporting a violation. The judge found an LVS short
    and a spacing error, and routing, DRC and LVS failed
    (`runs/recoup-reduced-fec/record.md`). Replay does not yet check a
    resized cell's pins against held wires. The same run's reroutes sat at
    3 to 5 violations for 15 to 19 iterations, which may have the same
    cause.
20. **The stock flow's own extraction of the FEC is nominal.** recoup now
    extracts each corner as signoff does, and on the reduced FEC trial
    start its scenes read every worst setup and hold slack of the judge
    exactly (func slow setup -323.645 ps, `runs/extraction/record.md`).
    The flow's `6_final.spef` stays at the kit's nominal capacitance, so
    its slow-corner figures are optimistic against signoff's, and the
    band is judged on signoff's figures.
21. **Leakage no move can reach on the FEC.** On the reduced trial start,
    1,486 tie cells hold 5.2% of standard-cell leakage and flops, latches
    and clock gates about 45%; removing every hold and repair buffer and
    downsizing the rest would save at most 10.55% (`flow/size_budget.py`).
22. **The drop's proof is slow.** The ECO netlist of the full-size drop
    was proven equal in 4 rounds and 47 minutes on one core, with cut
    points chosen by random simulation; convergence has been seen, not
    shown in general. Changed endpoints are found by simulation, so a
    change seen only in rare states would be found only by the proof
    failing.
