# FFT start: stock flow attempts

The start is `fft_top` at full size through the stock ORFS flow (`make fft-start`), with the settings in `tests/cases/fft/flow/`. It is accepted when the routed block's slow-corner setup WNS in mode func lies between -10% and -5% of the period and hold is clean in both modes at both corners. Figures below come from the flow's logs and from `flow.sh SIZE report`, which times `6_final.odb` on the flow's own extraction in one session a mode and corner. Runtimes of attempts 1 to 10 are on 7 cores for the full block and 3 for the reduced one; later attempts name their thread count.

## Attempts at full size

| # | period | RTL | cells after synthesis | outcome | runtime |
|---|---|---|---|---|---|
| 1 | 980 ps | first drop | 89,365 | stopped at detailed placement (DPL-0033) | 21 min |
| 2 | 980 ps | second drop | 51,195 | stopped at macro placement (MPL-0034) | 6 min |
| 3 | 980 ps | second drop | 51,195 | stopped by hand after synthesis, period too long | 3 min |
| 4 | 690 ps | second drop | 51,195 | stopped by hand after the tree, period too short | 27 min |
| 5 | 925 ps | second drop | 51,195 | stopped by hand in global routing, overflow at the arrays | 42 min |
| 6 | 885 ps | second drop | 51,195 | stopped by hand in detailed routing, 21,782 violations after the first iteration | 71 min to the stop |
| 7a | 870 ps | arrays split | 51,222 | 62% utilization; stopped by hand in the second detailed-routing iteration | 111 min to the stop |
| 7b | 870 ps | arrays split | 51,222 | 55% utilization; stopped by hand in global routing, divider flop moved to RVT | 48 min to the stop |
| 8a | 815 ps | arrays split | 51,222 | 62%, divider flop dont-touch; stopped by hand at the start of detailed routing, for the memory 8b needed | 94 min to the stop |
| 8b | 845 ps | arrays split | 51,222 | 62%, divider flop dont-touch | see below |
| 9 | 845 ps | arrays split | 51,222 | 8b's tree, global-route cut 0.60 and 0.45 on M2 and M3; stopped by hand at the start of detailed routing | 36 min from the tree |
| 10a | 760 ps | arrays split | see below | stopped by hand after global routing, predicted below the band | 62 min to the stop |
| 10b | 780 ps | arrays split | see below | stopped by hand in detailed routing, predicted below the band | 55 min to the stop |
| 11 | 845 ps | arrays split | 51,222 | no tree below the word gates; routed clean, setup -19.3 ps, outside the band | 55 min from the tree |
| 12 | 805 ps | ICGx2 word gates | see below | setup -137.9 ps, 1,036 slew violations left by power recovery | 49 min |
| 13 | 805 ps | ICGx2 word gates | 47,591 without buffers | repair after power recovery; setup -75.7 ps (-9.4%), hold clean: accepted, later replaced | 45 min |
| 14 | 790 ps | second block | 49,791 without buffers | stopped at global routing, setup -1.1 ps there, above the band | 30 min to the stop |
| 15 | 775 ps | second block | 49,791 | stopped at global routing, setup -1.6 ps there, above the band | 30 min to the stop |
| 16 | 730 ps | second block | 49,791 | stopped at global routing, setup -31.9 ps there, above the band | 32 min to the stop |
| 17 | 700 ps | second block | 49,791 | routed: setup -39.2 ps (-5.6%), hold clean at full size, but the reduced block missed hold by 18 ps | 62 min on 5 threads |
| 18 | 680 ps | second block | 49,791 | stopped at global routing, setup -102.4 ps there, below the band | 30 min to the stop |
| 19 | 700 ps | second block, divider two tree levels up | 49,791 | see below | see below |
| 20 | 690 ps | second block, divider two tree levels up | 49,791 | stopped at global routing, setup -100.4 ps there, below the band | 49 min to the stop on 4 threads |
| 21 | 700 ps | control run synchronizer | 49,354 | stopped in the stock repair after global routing (RSZ-3009) | 17 min of global routing |
| 22 | 700 ps | control run synchronizer, its first stage free | 49,354 | routed: setup -57.6 ps (-8.2%), hold clean: accepted | 89 min on 7 threads |

### 1: array cells resized in place

Global placement and the resizer ran, and detailed placement then refused the block:

    [WARNING DPL-0005] Overlap check failed (30).
     u_reorder.u_latch_array.g_bit\[11\].u_hold (DLLx3_ASAP7_75t_L) overlaps u_reorder.u_latch_array.g_bit\[10\].u_hold (DLLx3_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

Each negative latch of the hold row drives a whole column of the latch array, so `repair_design` upsized it from x1 to x3 where it stood. The cells are FIRM and abutted, so the legalizer could not make room. Holding the array cells dont-touch through global routing was tried next on the reduced block. It stopped the repair after the tree instead:

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_reorder.u_latch_array.g_bit\[15\].u_hold/Q'.

The fix bars the x2 and x3 sizes of `DFFHQN`, `DHL` and `DLL` in `DONT_USE_CELLS`, so array cells can only change their threshold voltage. This first RTL was also twice the planned size, and the RTL was replaced before the next attempt.

### 2: macro column past the core

    [ERROR MPL-0034] Cannot place u_reorder.g_page\[0\].g_wide\[1\].u_ram at (2.052, 99.63) (10.412, 141.63), outside of the core (2.052, 2.16) (141.642, 141.48).

`macros.tcl` tested whether a macro fitted in its column before rounding its y up to the row grid, and the rounding pushed it 0.15 um past the core. The test now follows the rounding. The core had also come out smaller than planned, because `CORE_UTILIZATION` counts only the standard cells. With 10,800 um2 of cells after synthesis and 4,250 um2 of macros, 41% now gives a core of about 165 um a side and leaves the routed block near 65%.

### 3: period too long

Timing of the synthesized netlist at 980 ps, ideal clocks and all cells LVT, left the twiddle multipliers at 845 ps and every path but the unbuffered reorder write data with slack. A run at that period would have ended with positive slack, which says nothing about the block's limit, so it was stopped and the period cut to 690 ps.

### 4: period too short

It was restarted twice in its first minutes, because flow inputs changed and with them the work folder's hash. After the tree, timed at the slow corner alone, the block was far short of the band:

    worst slack max -198.35
    tns max -531735.94
    u_reorder.u_latch_array.g_word[126].u_gate/ENA (ICGx1_ASAP7_75t_L)  859.5 1057.9 -198.4 (VIOLATED)

Of the 400 worst endpoints, 255 are word clock-gate enables and 119 are delay-line flops, and 396 of those 400 paths start at `in_valid`. The input budget is 40% of the period, and `advance` (`in_valid` and the core's run flag) enables every pipeline register and the write decode of both arrays without a register in between. The tree adds to this, because the word clock gates are clocked about 110 ps ahead of the registers so that the gated rows line up with the rest. Both paths lose about 0.6 ps of slack for every picosecond taken off the period (slack = 0.6 P - 615 ps for the flops, 0.6 P - 625 ps for the gates). WNS of -7% of the period then needs P = 925 ps, which attempt 5 uses. The block's limit is therefore set by this port path and not by its arithmetic.

### 5: congestion at the arrays

After the tree the slow corner was close, at -20.7 ps with one failing endpoint (a word clock-gate enable), so repair had gained more than the straight-line estimate above. Global routing then ran its 30 rounds without clearing the overflow, which sat at the sides of the two arrays:

    violation type: Horizontal congestion
    	srcs: ... net:u_reorder.u_latch_array.word_q\[1068\] net:u_reorder.u_latch_array.word_q\[1070\] ...
    	comment: capacity:24 usage:27 overflow:3

Of the 173 overflowed cells in the 25th round's report, 103 lie in the 20 um squares beside the latch array and 48 beside the flip-flop array. Each array row has 20 outputs that go sideways to the read mux, in rows that have about 17 horizontal tracks. The run was stopped there. The reduced start had meanwhile shown a fault of the flow itself (see below), so the next attempt needed new inputs anyway.

For attempt 6 the global router's capacity cut is 10% instead of the platform's 25%, set in `pre_grt.tcl` so the placer does not see it, and the two arrays stand 12 um apart instead of 4. The tree had put the block 2.2% short at 925 ps. `signoff help closing` puts the detailed router's gain over global routing on ASAP7 at 20 to 45 ps, so attempt 6 shortens the period by 40 ps to 885 ps to stay inside the band.

### 6: detailed routing far from clean

Global routing finished with the lowered capacity cut, and detailed routing began at 09:22. Its first iteration ended with 21,782 violations, against a few hundred on the reduced block:

    [INFO DRT-0199]   Number of violations = 21782.
    [INFO DRT-0195] Start 1st optimization iteration.

The run was stopped there at 10:33, because the machine was needed for the test runs and the later iterations would have taken past the end of the working day. Every stage database up to `5_1_grt.odb` is kept in `build/fft/full/3dd46228e808`, so the next attempt can resume at detailed routing with the same inputs. The violations have not been read by type or place yet; the congestion beside the arrays in attempt 5 is the first suspect, and the period has not been judged after routing.

The violations were mostly on M2 and M3 and of the kinds that pin access leaves (end-of-line keep-out, spacing, shorts), which pointed at the densest pins. Each array row had 20 storage outputs that leave it sideways for the read mux, against about 17 horizontal tracks a row on M2, M4 and M6. The reorder arrays were therefore split into a real and an imaginary half, four arrays of 10-bit words, so a row carries 10 outputs. A trial with a free row after every word made the arrays too tall to fit beside the macro columns.

### 7: arrays split, utilization 62% and 55%

The first full runs had come out at 42% utilization, because ORFS counts the macros in `CORE_UTILIZATION` and the tree and repair added only about 1% of area. Two runs were made side by side, at 62% (7a) and 55% (7b), both at 870 ps, with the macros packed tallest first into columns 1 um apart (`macros.tcl`, since the old packing by name left no room for the arrays at 62%) and a 20% global-route capacity cut.

Both met 870 ps after the tree (the repair went from -123.6 ps to 0). At global routing, 7a read -57.3 ps of setup WNS, 63% utilization and no overflow (17% of the tracks used). Its detailed routing still began with 19,336 violations, of the same kinds as attempt 6, after a first iteration of 61 minutes:

    [INFO DRT-0199]   Number of violations = 19336.
    Metal Spacing     1076    427      0   1143      0   1140 ...
    eolKeepOut           0   5061      0    573      0    712 ...

So the arrays were not the main cause. The reduced block shows the same mix (1,423 after the first iteration, on 8,006 cells) and its router clears them in five iterations; on the full block the first iteration alone took an hour on 7 threads of a shared machine. 7a was stopped in its second iteration, because a start at 870 ps would end above the band once detailed routing gains its usual 20 to 45 ps.

7b was stopped after global routing: the flow's power recovery had moved the divider flop `u_clkdiv.u_flop` to RVT. On the reduced block the same swap left a core-to-divided-clock path 14.0 ps short of hold, so the flop is now held dont-touch with the rest of the clock structure. The reduced start then still misses hold by 4.3 ps at the fast corner on a path of the same kind, which the stock flow's two-corner hold repair reports as beyond repair (RSZ-0064).

### 8: the period for the band

A repair run on 7a's tree at 800 ps, one session, reached -37.7 ps after the tree. Attempt 8 ran 815 ps (8a) and 845 ps (8b) side by side with the divider fix. 8b read -89.8 ps at global routing (-10.6%) with 63% utilization and no overflow (17% of the tracks used), so once detailed routing gains its usual 20 to 45 ps it should lie inside the band. 8a was stopped to leave 8b the memory its detailed route needed (17 GB).

| stage of 8b | time |
|---|---|
| synthesis | 2 min 51 s |
| floorplan, macros, arrays, grid | 4 min 52 s |
| placement | 7 min 38 s |
| clock tree and repair | 11 min 56 s |
| global route, repair and power recovery | 27 min 36 s |
| detailed route, first iteration (10 threads) | 39 min, 19,654 violations |
| second iteration | 68 min, 3,724 violations |
| third iteration, 40% done | 18 min, 3,472 violations |

A placement density map of 8b's global-route database (cells are smaller than a pixel at this size), made by `flow/picture.tcl`, showed the four arrays in the middle and the macro columns at the edges as the darkest bins. `placement.png` is the same map for attempt 12's final database (`make fft-picture`).

The detailed route of 8b was stopped in its third iteration, because at that rate it would not end before the runs had to stop for the day, and a first-iteration route of the same database was run instead with its violations written out, to see where they sit. It gave the same 19,654 markers in 40 minutes on 14 threads:

| where | markers |
|---|---|
| inside the four arrays (about 9% of the core) | 5,756 (29%) |
| within 7 um of a macro column | 1,602 (8%) |
| elsewhere | 12,296 (63%) |
| with a supply net among their sources | 1,016 (5%) |

    Lef58EolKeepOut  M2  5007
    Recheck          M2  3097
    Recheck          M3  1698
    Short            M2  1417
    Metal Spacing    M1  1004

The ten densest 10 um bins all lie in and around the arrays (x 40 to 90 um, y 50 to 120 um), where the read muxes sit as well. The arrays' abutted rows at full density, with every pin of every cell connected, are the first thing to spread in the next attempt; the rest of the markers are spread over the logic.

### 9: a steeper capacity cut on the pin-access layers

Attempt 8b's global route left two thirds of the wire demand on M2 and M3, and most of its detailed-routing markers were on M2, where the router reaches every cell pin. `signoff help closing` reports on sky130 and IHP that steeper global-route cuts on the lowest layers took detailed routing to under half the time. Attempt 9 took 8b's stages up to the clock tree unchanged (their inputs were byte for byte the same, and `flow.sh` now copies such stages) and cut M2 by 0.60, M3 by 0.45, M4 by 0.20 and M5 to M7 by 0.15.

| layer | 8b demand (flat 0.20) | 9 demand | 9 usage |
|---|---|---|---|
| M2 | 133,851 | 92,376 | 49.2% |
| M3 | 150,775 | 135,607 | 39.9% |
| M4 | 65,769 | 93,658 | 24.2% |
| M5 | 30,333 | 76,919 | 16.4% |
| M6 | 35,924 | 50,638 | 14.5% |
| M7 | 2,077 | 21,421 | 5.4% |
| total | 418,729 | 470,619 | 22.1% |

The router cleared its overflow (eight gcells at the left edge of one latch array were still over in the 25th round) and the wire climbed as intended, but total demand rose 12%, and the global-route report read -128.6 ps of setup against 8b's -89.8 ps, which puts the start below the band unless detailed routing gains more than its usual 20 to 45 ps. The ASAP7 vias are resistive, and every climb costs two of them. On the reduced block the same cut gave 1,330 first-iteration violations against 1,442. The run was stopped in its first detailed-routing iteration so that 8b's detailed route, resumed from its kept `5_1_grt.odb` on 12 threads, has the machine, and the flat 20% cut stays in the flow. Its folder is `build/fft/full/0ce019855214`.

### 10: the period, judged on a detailed route

8b's flow repair ended global routing at 0.0 ps on the slow corner, and our own estimate of its `5_1_grt.odb` with placement parasitics, one corner loaded, also read 0.0 ps. The reduced block had gained 12 ps from global to detailed routing (-13.7 ps to -1.7 ps), so 8b looked too fast for the band, and 10a (760 ps) and 10b (780 ps) were started side by side from a copy of the flow with only the period changed. Their flow repair ended global routing at -98.1 ps and -59.6 ps.

| period | flow repair at global route, slow corner | placement parasitics, slow corner |
|---|---|---|
| 845 ps (8b) | 0.0 ps | 0.0 ps |
| 815 ps (8a) | -32.8 ps | -17.2 ps |
| 780 ps (10b) | -59.6 ps | -58.9 ps |
| 760 ps (10a) | -98.1 ps | not read |

To settle the gain, the first-iteration route of 8b kept from attempt 8 (`build/fft/drt-probe/iter0.odb`, with its 19,654 markers) was extracted with the platform's RC rules and timed one corner a session:

    setup_wns -51.38
    setup_tns -2616.08
    setup_failing 115
    u_core.g_stage[3].u_stage.u_delay.g_flops.line[637]$_DFFE_PP_/D  1102.7 1154.1  -51.4 (VIOLATED)

and at the fast corner hold was clean (7.1 ps, at `u_sync_ctrl.u_stage1/D`). So at full size the detailed route lost about 51 ps against the global-route estimate instead of gaining. The worst paths run from `in_valid` through the enable tree of the delay-line flops. We have not traced which wires account for the loss. 8b lands at about -6.1% of its period, inside the band, while 10b would end near -110 ps (-14%) and 10a lower still. Both were stopped, and 8b's detailed route was started again from its kept `5_1_grt.odb` on 12 threads. The first run of it had been stopped in its third iteration to free the machine for attempts 9 and 10; the router is deterministic here (the same 19,654 and 3,724 markers after its first two iterations both times), so nothing but time was lost.

### 8b's detailed route, second run

The restarted route ran on 12 threads, beside a three-thread study of replay on the reduced block for most of its time. The router repeated the first run marker for marker, then went on:

| iteration | markers after it | elapsed | CPU |
|---|---|---|---|
| pin access and set-up | | 1 min 46 s | 20 min |
| 0 | 19,654 | 20 min | 3 h 45 min |
| 1 | 3,724 | 31 min | 5 h 31 min |
| 2 | 3,575 | 27 min | 4 h 51 min |
| 3 | 609 | 22 min | 3 h 40 min |
| 4 | 242 | 12 min | 1 h 29 min |
| 5 | 145 | 9 min | 54 min |
| 6 | 123 | 9 min | 34 min |
| 7 | 107 | 11 min | 34 min |
| 8 | 103 | 12 min | 26 min |
| 9 | 87 | 14 min | 29 min |
| 10 | 40 | 16 min | 23 min |
| 11 | 36 | 14 min | 21 min |

From the fifth iteration on, each pass took 9 to 16 minutes on two to four threads' worth of CPU and cleared between 3% and 54% of what was left, so the tail, not the bulk, now sets the run time. The runs had to stop for the landing during iteration 12, 3 hours 15 minutes after the restart, with 36 markers left, so 8b is still not routed clean. Where the last markers sit was not read then.

### 8b's detailed route, third run, and where its last markers sit

The route was started a third time from the same `5_1_grt.odb`, on 14 threads, and gave the same markers after every iteration up to the eleventh (19,654, 3,724, ... 40, 36). It was 35 minutes behind the second run at that point, since a clean-clone CI run shared the machine for 37 minutes, and it was stopped during iteration 12 with 35 markers left, once their cause was known.

The flow asks the router for a marker report every fifth iteration, which we had missed. The report after iteration 10 (`5_route_drc.rpt-10.rpt` of the work folder) puts 36 of its 40 markers in one strip, 2 um wide and 25 um tall, at the right-hand edge of `u_reorder.g_half[1].u_latch_array`, and the other four at the edges of two more arrays:

    Short          M2 (72.6, 116.6) net10739 / u_latch_array.word_q[586]
    Metal Spacing  M4 (72.6, 115.1) net10739 / clknet_0_...u_latch_array.g_word[65].gclk
    Metal Spacing  M4 (72.2, 114.9) ...g_word[63].gclk / clknet_0_...g_word[63].gclk

`net10739` is bit 9's write data, the last column of the array. The `gclk` and `clknet_0_*gclk` nets are the word clocks, and these should not exist in this form: the tree builder had taken every word clock gate's output as a clock net of its own and built a tree of three `BUFx12` for its ten storage cells, 512 trees and 1,536 buffers over the four arrays. The root buffer of each stood just right of the array and a leaf buffer at each end of the row (for word 63: gate at x = 64.1 um, root at 74.0, leaves at 73.2 and 63.2), so every row's clock ran to the right-hand edge and back, and 128 root buffers stood stacked beside bit 9's column. The router spent its last iterations in that strip.

## Attempt 11: no tree below the word clock gates

`pre_cts.tcl` now cuts the storage cells' clock pins loose from the word clock nets before the tree is built, and `post_cts.tcl` joins them again straight after it, the way the macros' clock pins are handled. The tree builder then skips the word clock nets (CTS-0041, no sinks) and treats the gates as its sinks, so each word's gate drives its row directly, as the array is meant to work. Stages 1 to 3 are reused. The reduced block took the change (256 storage clock pins, no tree below any gate). The full-size run (`build/fft/full/655131a12f1a`, stages 1 to 3 taken from an earlier folder with the same inputs) went from the tree onwards:

| | 8b | 11 |
|---|---|---|
| tree stage | 11 min 56 s | 3 min 11 s |
| global-route stage | 27 min 36 s | 10 min 50 s |
| cells after global routing | 58,753 | 57,257 |
| flow's two-corner report after global routing, setup WNS / TNS | -89.8 / -760 ps | -32.7 / -227 ps |
| the same, hold WNS | -237.8 ps | -202.2 ps |
| global-route overflow | none | none |

The flow's setup repair ended at 0.0 ps after the tree and after global routing, as for 8b. The two-corner report mixes the corners' divided-clock latency (see the README's known issues), so its figures only compare runs of the same kind.

The detailed route, on 10 threads, was clean after seven iterations and 23 minutes (the stage, with pin access and antenna checks, 23 min 20 s), where 8b's had 36 markers left after twelve and three hours:

| iteration | 0 | 1 | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|---|---|
| markers after it | 13,051 | 1,766 | 1,221 | 46 | 16 | 16 | 0 |
| elapsed | 5 min 47 s | 6 min 49 s | 3 min 39 s | 1 min 33 s | 13 s | 1 s | 1 min 51 s |

The whole flow from the tree to the final database took 55 minutes. Timed one mode and corner a session (`flow.sh full report`) and by sign-off (`make fft-signoff`, checks timing, placement, routing and logic):

| mode, corner | setup WNS | setup TNS | failing | hold WNS |
|---|---|---|---|---|
| func, slow | -19.28 ps | -544.1 ps | 47 | 26.0 ps |
| func, fast | 83.0 ps | 0 | 0 | 7.1 ps |
| ref, slow | 282.4 ps | 0 | 0 | 28.1 ps |
| ref, fast | 290.5 ps | 0 | 0 | 7.1 ps |

It has 54,197 cells at 64.8% utilization (94.2% LVT, 2.8% RVT, 3.0% SLVT by count) and 5,652 array cells, all FIRM. Sign-off passed placement, routing (no violation, no open), logic and electrical, and agreed with our slow-corner setup figure (-0.019276 ns, 47 of 10,456 endpoints). It failed `clocks` at the typical corner:

    slew/func/TT fail 61.276 ps (at most 60), u_reorder.g_half[0].u_ff_array.g_word[43].g_bit[9].u_store/CLK; 40 of 9550 pins over

So attempt 11 is hold clean and routes, but at -2.3% of its period it lies outside the band, and the word clock gates (`ICGx1`) now drive their rows' ten clock pins directly with too slow an edge at the typical corner.

## Attempt 12: 805 ps and ICGx2 word gates

The arrays' word clock gates are `ICGx2` in the RTL, for the clock slew. The period goes from 845 to 805 ps. From 8a and 8b, setup WNS moved about 1.1 ps for each picosecond of period, so -19.3 ps at 845 ps gives about -63 ps (-7.8%) at 805 ps, near the middle of the band (-40.3 to -80.5 ps). Everything from synthesis on runs again.

The whole flow took 49 minutes (`build/fft/full/075ccbab51af`, commit a64b9e7): synthesis 1 min 45 s, floorplan 3 min 15 s, placement 4 min 20 s, tree 5 min 2 s, global routing 15 min 33 s, detailed routing 17 min 8 s (clean after its eighth iteration), fill and final report 2 min 18 s. The flow's setup repair ended at -43.6 ps after global routing, with 10 endpoints failing. After detailed routing it was much worse:

| mode, corner | setup WNS | failing endpoints | hold WNS | slew violations |
|---|---|---|---|---|
| func, slow | -137.85 ps | 2,506 | 24.5 ps | 1,036 |
| func, typical (sign-off) | -70.4 ps | 103 | | 240 |
| func, fast (sign-off) | -49.0 ps | 66 | | 230 |

Sign-off (timing, placement, routing, logic) failed `slack` and `electrical`, and passed `clocks`, so the ICGx2 gates met the clock slew limit. Every worst path starts at `in_valid`:

     27.3  637.5 v input776/Y (BUFx2_ASAP7_75t_SL)
     41.3  678.8 v place13391/Y (BUFx5_ASAP7_75t_L)
    148.7  827.4 v place13388/Y (BUFx4_ASAP7_75t_SL)
    324.3 1151.7 v _83668_/Y (XNOR2x2_ASAP7_75t_SL)
           -137.9   slack (VIOLATED)

    slew/func/SS fail 1036 pins over; worst _67257_/C 0.7444 ns (at most 0.32), _83668_/A 0.7443 ns (at most 0.32)

So one branch of the buffer tree that repair built on `in_valid` drives its loads with a 744 ps edge once the wires are real, and those loads are what misses. At global routing the same tree met the slew limit. This is the port path of the README's known issues, whose enable reaches every pipeline register with no register between. Going back towards 845 ps would shrink the miss, but would not explain why the detailed route lengthened that branch so much. We have not yet read the branch's routing against its global-route guide; that and a repair of the tree after the detailed route are the next things to try, ahead of another period.

## Attempt 13: repair after power recovery (accepted)

Attempt 12's sign-off named 1,036 slew violations and one capacitance violation. The flow's global-route stage runs `repair_design`, then `repair_timing`, then power recovery (`RECOVER_POWER = 100`), and nothing repairs after recovery. On the reduced start of the same flow (`build/fft/reduced/047cfec87c58`), routed globally again from `5_1_grt.odb` and timed at the slow corner, 106 pins broke the slew limit, all on nets driven by cells that recovery had moved to RVT (the worst, `net1979`, 70 loads on a `BUFx2_ASAP7_75t_R`); the detailed route kept 71 of them. So the misses were already there at global routing. Attempt 12's note that the tree met the slew limit at global routing was read from the repair before recovery, and was wrong. One `repair_design` on that database cleared all 106 (6 buffers, 2 resized cells).

`post_grt.tcl` now counts slew and capacitance violations after recovery and, where there are any, repairs once more, legalizes and routes the changed nets incrementally; `config.mk` sets `SLEW_MARGIN` and `CAP_MARGIN` to 20%. `sta::max_fanout_violation_count` crashed OpenROAD (signal 11 in `CheckFanouts::check`), so the hook counts no fanout. The period stays at 805 ps. The run was launched before the fanout count was dropped, and its copy of `post_grt.tcl` was replaced by the committed one before the stage reached the hook; the folder was then renamed to the hash of the committed inputs (`build/fft/full/6b03b427fcf9`).

The hook's report at full size: 1,139 slew and 1 capacitance violations after recovery, none after the repair. The stage's log also shows what recovery costs here: setup TNS went from -483 ps to -81,944 ps at an unchanged WNS (-61.2 ps), for 0.9% less leakage at the slow corner. Timed again at the slow corner alone on global-route parasitics after the hook, setup was -85.7 ps with 4,417 failing endpoints.

The whole flow took 44 min 39 s on 11 threads, the detailed route clean after eight iterations in 17 min 9 s. Sign-off: setup -75.739 ps at func slow (-9.41%, inside the band), hold clean in both modes at every corner (worst 6.897 ps at the fast corner), placement, routing and logic pass; `electrical` fails on 32 pins at the slow corner (37 fast), all loads of one net, worst 332.1 ps against 320 ps. Accepted: the figures are in `runs/fft-start/record.md`.

A second run at 830 ps with the same settings was started beside it, in case 805 ps fell outside the band, and stopped during global routing once attempt 13 was judged.

## The second block: attempts 14 to 20

A review of attempt 13 found that its period was set by `in_valid`, whose enable reached every pipeline register with no register between (the first start's record, `first-start.md`, keeps its figures). The block was changed: the streaming and control inputs are registered at the boundary, and each pipeline point moves on its own registered copy of the accept, which travels with the sample (`tests/cases/fft/README.rst`, Pipeline). Synthesis now gives 49,791 cells without buffers (47,591 before), and every port bit reaches one flop. Three flow settings changed with it. The SDC sets a maximum fanout of 32, power recovery runs in `post_grt.tcl` with a setup repair after it (below), and the flow's report counts fanout violations and buffers by the step that inserted them.

With the port path gone, the flow's own repair closed the block at much shorter periods than before. Attempts 14 and 15 (790 and 775 ps) ended global routing at -1.1 and -1.6 ps, and attempt 16 (730 ps) at -31.9 ps. On the first block the detailed route gained 20 to 26 ps on register-to-register paths against global routing, so these would have ended above -5% and were stopped there. Attempt 18 (680 ps) ended global routing at -102.4 ps, which would end near -80 ps (-11.8%), and was stopped too.

Attempt 17 (700 ps) ran to the end. Global routing ended at -59.5 ps and the detailed route gained 20 ps, as on the first block. The flow's report at the end:

| mode, corner | setup WNS | setup TNS | failing | hold WNS |
|---|---|---|---|---|
| func, slow | -39.18 ps (-5.6%) | -492.6 ps | 30 | 27.7 ps |
| func, fast | | | | 8.2 ps |

It had no slew, capacitance or fanout violation, 60,573 cells at 66.7% utilization, and 1,326 hold, 75 port and 7,621 repair buffers. Its reduced block, though, built by the same flow, missed hold at the fast corner by 18.3 ps at `stat_frames[4]`, on the path from the core's `frame_event` register into the control domain:

    0.0900 ^ frame_event$_DFF_P_/CLK
    0.1822 ^ stat_frames[4]$_SDFFE_PN0P_/D     data arrival
    0.1080 ^ u_clkdiv.u_flop/CLK                divider on a leaf of the register tree
    0.1998 ^ stat_frames[4]$_SDFFE_PN0P_/CLK
           -0.0183   slack (VIOLATED)

The divided clock starts behind the divider flop and its buffer, so it reached the control registers about 110 ps after the core's leaves. The flow could not repair it. With both corners loaded its divided clock carries the slow corner's latency at the fast corner, so its hold repair read -153 ps on these endpoints, ran out of setup room and stopped with RSZ-0064. `post_cts.tcl` now moves the divider flop's clock pin two tree levels up, which takes two buffer delays off that skew. The flow's own view of the path rose to -77 ps, and the reduced block then met hold at every corner (7.7 ps at func fast, `build/fft/reduced/f55369f04e93`). The divided clock's tree is still built by the tree builder from the divider's buffer.

Attempt 19 is attempt 17 with that change, from the tree onwards (stages 1 to 3 taken from attempt 17, whose inputs to them are the same). Attempt 20 ran beside it at 690 ps from synthesis, in case attempt 19 ended above -5%. Attempt 19's global routing ended at -65.5 ps before recovery, against attempt 17's -63.4 ps. Attempt 20's ended at -100.4 ps (449 failing endpoints), so the flow's repair does not move smoothly with the period here, and 690 ps would have ended near -80 ps (-11.6%). Attempt 19 had been stopped in its recovery step to give attempt 20 the machine; it was taken up again from its kept tree database (`build/fft/full/0663caf91b32`), and attempt 20 was stopped.

The recovery step of each run, as `post_grt.tcl` logs it (standard-cell leakage at the slow corner on global-route parasitics):

| attempt | step | setup WNS | setup TNS | failing endpoints | leakage |
|---|---|---|---|---|---|
| 17 (700 ps) | before recovery | -63.38 ps | -1,726.6 ps | 106 | 1.3562 mW |
| | after recovery at 100% | -63.38 ps | -74,540.7 ps | 2,123 | 1.3040 mW |
| | after the setup repair | -59.72 ps | -1,274.2 ps | 54 | 1.3606 mW |
| | after the electrical repair | -59.46 ps | -1,285.2 ps | 63 | 1.3613 mW |
| 19 (700 ps, accepted) | before recovery | -65.51 ps | -1,969.0 ps | 129 | 1.3662 mW |
| | after recovery at 100% | -65.51 ps | -76,355.8 ps | 2,112 | 1.3139 mW |
| | after the setup repair | -61.50 ps | -1,178.6 ps | 58 | 1.3757 mW |
| | after the electrical repair | -61.25 ps | -1,183.6 ps | 62 | 1.3764 mW |
| 20 (690 ps) | before recovery | -100.40 ps | -7,990.0 ps | 449 | 1.3159 mW |
| | after recovery at 100% | -100.40 ps | -133,140.8 ps | 2,626 | 1.2632 mW |

Recovery at 100% saved 3.8 to 4.0% of slow-corner leakage and left about 2,000 new failing endpoints at an unchanged worst slack, as it did on the first block. OpenROAD's recovery (`RecoverPower::recoverPower`) keeps a resize when the worst slack is unchanged, or, with a positive worst slack, when it keeps at least half of it; the endpoint's own slack after the resize is computed but not used, and the delay check of each downsize looks only at the path being walked. With the worst slack negative, as a start in the band must have, nothing stops a resize from taking another endpoint below zero. The corner and parasitics were not the cause: the run had both corners and global-route parasitics throughout. The setup repair after it, with the stage's own settings, took back the endpoints and, here, all of the saving (attempts 17 and 19 ended the step 0.4% and 0.7% above their leakage before recovery). Recovery stays on, since the flow's recovery is part of the start the bars compare against, but at this block's slack it buys nothing that the repair lets stand.


## The control reset change: attempts 21 and 22

The control run signal falls with `rst_ctrl_n` at any time against the core clock, and the
schedule register reset synchronously from it, so a frame could take a schedule mixed of old and
reset bits. It now reaches the schedule register and the core only through a two-stage
synchronizer on the core clock (`u_sync_run`, `tests/cases/fft/README.rst`, Resets). The start was
laid out again from RTL at 700 ps with the frozen settings, and `post_grt.tcl` now routes the whole
block again when an incremental route stops in the router, which had stopped the netlist drop's
first start (GRT-0228); in attempts 21 and 22 every incremental route succeeded, so that branch
did not run.

Attempt 21 (commit 0907d2b, work folder `build/fft/full/4b45140c9a62`, stages 1 to 4 from
`d9860c6f495c`) held both stages of the new synchronizer dont-touch. Its tree step passed, but the
stock repair after global routing stopped in its hold repair:

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_sync_ctrl.u_stage1/QN'.

The path from the control synchronizer into `u_sync_run.u_stage0/D` crosses from the control
domain and needed hold delay, and the only load the repair could have buffered was a dont-touch
cell. The FEC's first run after the change had stopped the same way in its tree step. The first
stage is now free on both blocks, and the second stage and the net between them stay held.

Attempt 22 (commit 8c0dcd5, work folder `build/fft/full/50d9e6dbe4c0`, synthesis from attempt 21)
ran through on 7 threads beside the FEC's start and the drop's start. Global routing ended at
-78.9 ps before recovery; recovery at 100% again took TNS to -96.5 ns on 2,310 endpoints, and the
setup repair after it took them back to 55 failing at -76.1 ps. Sign-off read -57.6 ps (-8.2%),
37 failing endpoints, hold clean (worst 2.3 ps), so the start was accepted (`record.md`).


## Reduced configuration

The reduced block (`FFT_REDUCED`, 6,762 cells after synthesis, two `fakeram7_128x64`, 8-word arrays) runs at 620 ps with the same settings. Its runs found the traps below, each now handled in the flow.

| message | cause | fix |
|---|---|---|
| ODB-0369 in the PDN step | `global_connect` skips dont-touch cells, and odb will not connect their supply pins | `post_pdn.tcl` lifts the flag, connects VDD and VSS, and sets it again |
| CTS-0114 | `clk_ctrl` and `clk_div` on one net | the forwarded clock is created only once the tree is built |
| ODB-0370 in CTS | the tree builder reconnects the synchronizer flops' clock pins | every dont-touch flag is lifted for the tree and set again straight after it |
| STA-0103 in power recovery | the flow calls `report_power` without `-scene` in a two-corner run | `pre_grt.tcl` makes such a call report the slow corner |
| RSZ-3009 after the tree | array cells held dont-touch | see attempt 1 |
| sign-off `electrical`, no buffer at `in_ready`, `rst_core_n`, `rst_ctrl_n` | `buffer_ports` leaves out ports whose net meets a dont-touch cell | `pre_gpl.tcl` lifts the synchronizer flops' flags for that step and `post_gpl.tcl` sets them again |

The last complete reduced run before the port fix (`build/fft/reduced/cc568b0f8dc5`, 27 min to GDS on 3 cores) gave these figures, from `flow.sh reduced report`:

| mode, corner | setup WNS | setup TNS | hold WNS |
|---|---|---|---|
| func, slow | 0.00 ps | 0 | 25.5 ps |
| func, fast | 65.0 ps | 0 | 6.8 ps |
| ref, slow | 306.7 ps | 0 | 26.5 ps |
| ref, fast | 302.5 ps | 0 | 6.8 ps |

It has 8,015 cells and 38.3% utilization, two macros, 288 array cells (all FIRM) and 87.0% LVT, 5.8% RVT and 7.3% SLVT cells, against all LVT after synthesis. Sign-off (`--only timing,placement,routing,logic`) passed 14 checks and failed `electrical` on the three unbuffered ports above. Its slack figures match the report's (setup 0 ps, hold 6.8 ps).

A borrowing path through the negative latch row, at the slow corner in mode func:

    Endpoint: u_reorder.u_latch_array.g_bit[12].u_hold
              (negative level-sensitive latch clocked by clk_core)
      78.0  580.5   time borrowed from endpoint
              0.0   slack (MET)
    max time borrow                       277.8
    actual time borrow                     78.0

The path starts at the last butterfly's output register, so write data that arrives after the falling edge borrows from the high phase while the word's positive latches are open.

## Not checked yet

The accepted start (attempt 13) was judged by sign-off with the checks timing, placement, routing and logic only. Its DRC, antenna, power-grid and LVS checks were not run. Attempt 13's own reduced start (`build/fft/reduced/2288461f2a2d`) was judged only inside run 12 of `runs/recoup-reduced`. `report.tcl` was seen to fail on a copy of a reduced `6_final.odb` whose mux had lost its dont-touch, and `arrays.tcl` on a block without arrays.
