# Greedy baseline on the reduced blocks

The greedy baseline (`flow/greedy.sh`, described in `flow/README.md`) was developed on the reduced FFT start, built with `make fft-start-reduced FFT_REDUCED_CORES=4` in `build/fft/reduced/f55369f04e93` (start database SHA-256 `0f734ede...`). The block it is meant for, the IHP FEC decoder, has no start yet. All three runs took the FFT's own repair margins (hold 15 ps, slew and capacitance 20%, setup 0) and the platform's `setRC.tcl`, on four cores of a machine that other runs shared (load average 10 to 22). None of these figures is a bar figure, because the reduced block carries none.

## Run 1: development run, repair refused

Code before commit 4d8f3fb. The walk kept 1,243 moves in 4,204 s and the replay rerouted 2,162 nets, but the repair stopped four times, each fixed before run 2:

- `EST-0104 inconsistent parasitics state`: the estimate was made before the fill came out, so the estimator held invalid nets. The fill now comes out first, then the estimate, then the extraction is read again.
- `RSZ-3006`: with the SRAMs flagged dont-touch, `repair_design` stopped at a net whose load was an SRAM data pin (`ODB-1211 ... u_ram/wd_in[12] is dont_touch`). Cells are no longer flagged. Registers are kept from sizing with `dont_use`, and any other kept cell that a repair resizes is put back.
- The hold repair read -79.8 ps at `stat_frames[2]$_SDFFE_PN0P_/D`, where a session with the fast corner alone read -1.034 ps. With both corners loaded the divided clock took a slow-corner latency at the fast corner too (249.8 ps with two scenes and 282.5 ps with `-min` and `-max` libraries, against 158.0 ps with the fast corner alone), with `define_corners`, `define_scene` and `-min`/`-max` libraries alike (the README's known issue on divided clocks). `repair_timing -hold` gave up. Hold is now repaired in a session with the fast corner alone.
- Seven nets that the resizer had made had no wires after the ECO route, because the incremental global route never learnt of them. The hold session now makes each of them again once the route is open.

Two faults of the walk were found in this run. The timer read no power at all on cells made after its first power query, so every leakage ratio of the scratch cells was 1 and 560 sizes (432 of them `XNOR2x2_ASAP7_75t_L`) were refused as `no_saving`. The scratch cells are now made first. A probe on the start showed what OpenSTA does with two nets that a removal joins: the merged net of `place1869` read no wire capacitance at all (13.6 fF of pins, where the two nets had carried 2.6 fF of wire), so the walk joins the extracted trees itself.

## Run 2: first run end to end

Commit 4d8f3fb, `make greedy-reduced-fft` then `make greedy-reduced-fft-judge`. Exit 0 in 3,885 s, 2,744 s of it in the walk.

| kind | tried | kept |
|---|---|---|
| remove | 1,359 | 1,025 |
| size | 827 | 771 |

One size down then included `XNOR2x2` to `XNOR2x1`, a larger cell on ASAP7, and 647 of the 771 sizes kept were `XOR2x2` or `XNOR2x2` cells. From commit b1bfbe3 a size down must also be smaller in area, as recoup's downsize is.

The judge's leakage went from 14,873.1 to 12,936.3 nW (13.02% less). 49 bars passed and 3 failed: `routing` (3 rules) and `routing markers` (11 against 0) and `lvs` (5 shorts). All eleven markers were between signal nets and clock nets on M2, for example `Short/M2: _00383_ and clknet_leaf_24_clk_core_regs`. Every one of the signal nets had the same wires in `replayed/` as in `repaired/`, so recoup's replay made them and the repair did not. The replay's router reported no violation. The null run of the same 3,116 nets had no LVS item.

## Run 3: smaller area for a size down

Commit b1bfbe3, the same targets. Exit 0 in 4,794 s, 3,476 s of it in the walk.

    Moves
      kind        tried     kept   rejected by reason
      size          146      125   setup 20, slew 1
      remove       1359      986   fanout 8, hold 9, setup 342, slew 14

    Standard-cell leakage at the typical corner, macros excluded (nW)
      start                             14993.2    0.00% less
      after the walk (predicted)        13011.6   13.22% less
      after replay                      13011.6   13.22% less
      after repair                      13093.1   12.67% less

The replay left setup WNS at -0.767 ps (slow corner, main mode) and hold at -4.313 ps (fast corner). The repair added 106 cells, most of them hold buffers up to the 15 ps margin, resized 9 and rerouted 205 nets. No cell that recoup leaves alone was resized, no held net changed and the router reported no violation.

The null run rerouted the 1,801 nets of `repaired/nets.txt`. The judge, with DRC left out as in CI, passed 52 bars and failed none:

    leakage        func/TT     14873.1022  12987.7108  at least 0% less            PASS     12.68% less
    setup_failing  func/SS     0           0           at most 0                   PASS
    new_setup      func/SS     1011        0           none below -4.856 ps        PASS     worst met-at-start 0.000 ps
    hold           func/FF     -           0.000       no negative slack           PASS
    routing        markers     0           0           at most 0                   PASS
    lvs            result      0           0           no item the start lacks     PASS
    wires          clock       157         0           identical                   PASS

| figure | run 2 (4d8f3fb) | run 3 (b1bfbe3) |
|---|---|---|
| moves kept (removals, sizes) | 1,025, 771 | 986, 125 |
| leakage, recoup's figure, start to repaired (nW) | 14,993.2 to 13,069.4 | 14,993.2 to 13,093.1 |
| leakage, judge's figure (nW) | 12,936.3, 13.02% less | 12,987.7, 12.68% less |
| cells the repair added | 109 | 106 |
| bars failed | 3 (routing, markers, LVS) | 0 |
| walk, whole run (s) | 2,744, 3,885 | 3,476, 4,794 |

The judge reads less leakage than recoup's own figure, at the start as after (14,873.1 against 14,993.2 nW). Its sessions read the SDC, whose constants change the pins' state probabilities, and recoup's leakage session does not. We take that to be the cause but did not check it.

What was not checked: DRC (left out, as in CI), and the script on an IHP block, which has no start yet. Run 2's shorts came from recoup's replay on that run's list and did not recur in run 3. Their cause was not found.

## Run 4: removals timed from OpenSTA's own reduction of the joined trees

Commit 2732fb8 (the walk's pi models and Elmore delays from a parasitics session, the first scene trying moves alone while it refuses most, arrivals brought up to date before the failing endpoints are read), run from an archive of that commit with the FFT's margins and `setRC.tcl`, `--threads 3`, its sessions held to three cores with `taskset` beside three full-size stock flows (load average about 20). The start database is run 3's (SHA-256 `0f734ede...`).

The question was whether the shortcut changes any verdict. It does not. The change list is run 3's line for line, 1,111 changes (986 removals and 125 sizes), and every one of the 8,129 rows of `walk/moves.tsv` has run 3's action and reason, except 59 clock tree dummy loads (`clkload*`) left alone as `clock_network` where run 3 read `clock_pin`. That comes from the snapshot classes, which now hold dummy loads as clock network, not from the walk. One refusal names the same endpoint with -6.946 ps where run 3 printed -6.947 ps. The whole run ended at run 3's leakage, 14,993.2 to 13,093.1 nW (12.67% less) after repair, with the same 106 cells added, 9 resized and 205 nets rerouted.

| step (s) | run 3 (b1bfbe3) | run 4 (2732fb8) |
|---|---|---|
| scene sessions | 30 | 82 |
| walk | 3,476 | 486 |
| replay reroute | 519 | 771 |
| electrical and setup repair | 56 | 49 |
| hold repair and ECO route | 604 | 605 |
| total | 4,794 | 2,092 |

The two runs shared the machine with different work, so only the walk's factor of seven means much. The reroute and ECO route make up most of the rest and did not change.

## Run 5: the reduced FEC trial start

Commit de69a03, the first run of the script on IHP SG13G2. The start is the reduced FEC trial in work folder `b1240ca3ad02`, built at 8.0 ns from earlier flow files and never accepted, with the platform's `setRC.tcl` (that start predates the fitted wire figures), hold margin 50 ps, slew and capacitance margins 20%, `--threads 3` on three cores. Its `6_final.v` lacks the six antenna diodes of its database, which recoup's load refuses, so the netlist was written from the database with `write_verilog` into the run's own folder. On recoup's extraction no endpoint fails in any scene.

The walk took 90 s, after 26 s of scene sessions:

| kind | tried | kept | refused by reason |
|---|---|---|---|
| remove | 504 | 191 | fanout 295, setup 11, slew 7 |
| size | 131 | 118 | setup 13 |

The fanout limit of 8 refuses most removals, 33 of them at exactly 9 loads, which the walk before commit 62e91b3 would have kept. Of the 7,252 cells, 3,471 have no smaller size, 1,486 are physical (mostly ties), 799 sit on a clock net and 756 are FIRM array cells. The list's leakage by recoup's figure is 1,564.5 to 1,496.6 nW, 4.34% less.

The replay's detailed route did not finish. It came down from 535 violations to 10 Metal2 shorts by its fourth iteration and stayed there through iteration 21, for 71 minutes, when we stopped it. The stock flow had routed the same start to no violation in 16 minutes. The shorts were not traced to nets, and the repair and the judge did not run.

## Walk probes for the full-size FEC

The reduced FEC start was walked twice more with its `func.sdc` copied and the reduced period shortened, and stopped once the change list was written. At 7.2 ns four endpoints failed at func slow and the walk took 71 s. At 6.0 ns 107 failed and it took 75 s for 636 moves (179 removals and 85 sizes kept), so reading the failing endpoints after every move costs little at that count.

The full-size FFT start (`0663caf91b32`, 59,904 cells, 25 endpoints failing at func WC) was walked for 900 s with the code of commit de69a03 and the progress line of commit 648d1e0, which counts the moves tried, on three cores beside the reroute above and three stock flows. Its scene sessions took 604 s to load, and the walk tried 615 moves over the 1,500 cells of most leakage, 1.36 s a move against 0.32 s on the reduced FFT. Its eight sessions held about 8.5 GB while loading.

## Estimate for the full-size FEC

The full-size FEC has eight times the reduced block's lanes, about 55,000 instances against 7,252, so we expect about 4,800 moves tried (635 on the reduced start). The reduced FEC took 0.12 to 0.14 s a move. On the FFT a move over the first 1,500 cells cost 0.32 s on the reduced start and 1.36 s at full size, 4.3 times as much, and at that factor the FEC's walk takes 0.5 to 0.6 s a move, or 40 to 50 minutes, plus about 10 minutes of scene sessions. Both FFT figures were taken on three shared cores, and four cores of their own would shorten it. A start failing setup by 5 to 10% of the period with a thousand failing endpoints reads ten times as many endpoints after each move as the 6.0 ns probe, which that probe does not bound.

| stage | reduced FFT, run 4 (s) | reduced FEC, run 5 (s) | full-size FEC, estimate |
|---|---|---|---|
| load, extraction, scene sessions | 114 | 42 | 10 to 15 min |
| walk | 486 | 90 | 40 to 60 min |
| replay reroute and extraction | 774 | stopped after 71 min | 1 to 2.5 h, or no end |
| setup repair | 49 | not run | 5 to 10 min |
| hold repair, ECO route, antenna loop, extraction | 609 | not run | 1 to 2.5 h |

The reroutes decide the total. recoup's full-size FFT reroutes took 702 to 1,391 s each on twelve threads (runs 7 and 8 of `runs/recoup-full`), and the FEC's own stock detailed route took over two hours at trial 4 (`runs/fec-start/attempts.md`). With four threads we expect 3 to 6 hours in all. A detailed route stuck on shorts, as in run 5, would hold the run until replay's four-hour limit. The eight walk sessions of a block this size need about 9 GB.

What was not run: the full-size FEC itself, which has no accepted start; the repair and judge on any IHP block; a walk on a start with more than 107 failing endpoints.
