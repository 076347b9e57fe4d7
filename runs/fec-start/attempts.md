# FEC start: trial runs of the stock flow

The FEC block's start is not accepted yet. These are the trial runs of the stock flow on IHP SG13G2 made to find the floorplan and the period, in the order they were made, with what each showed and what followed. Work folders are named by the hash of their inputs (`tests/cases/fec/flow/README.md`); the figures are from their logs and reports. None of these databases has been frozen, and recoup has not been run on any of them.

## The period's lower end from synthesis

The ORFS synthesis of the full-size RTL (29,183 cells, later 29,728) was timed in OpenSTA at the slow corner with no wires. The worst path reads an APP SRAM (`A_CLK` to `A_DOUT` 5.41 ns) and goes through the rotator into `u_rotate.out_word`, 6.88 ns in all, 0.70 ns clear of 8.0 ns. Every other group had 4 ns or more to spare. The block's setup pressure therefore comes from the SRAM read into the rotator, which spans the whole core's width.

## Trials 1 and 2 (8.0 ns, first floorplan)

| trial | size | what stopped it or what it showed | fix |
|---|---|---|---|
| 1 | reduced | RSZ-0169 at placement: the kit's SRAM views give `A_DOUT` a load limit of "6.4e-14" in a library counted in pF | run-time copies of the views with 64 fF (`sram_lib.tcl`), the SDC holding the pins to 64 fF, sign-off listing them as macro pins |
| 1 | reduced | 65 fanout violations after repair: each array word gate drives 10 or 11 latches against the limit of 8, and one SRAM clock pin was hung on a leaf already at 8 | RTL: two clock gates a word; `post_cts.tcl` picks a leaf with room |
| 1 | full | after the tree, setup WNS -1.775 ns, repaired to -0.978 ns on 256 endpoints, all SRAM to rotator | see the period search below |
| 2 | reduced | GRT-0116, global routing ended with overflow on tiles over the SRAMs | ports moved to the side edges (`PLACE_PINS_ARGS`), the slots beside the SRAMs blocked |
| 2 | full | overflow on 556 tiles over the bottom SRAM row, from nets of ports placed on the bottom edge behind it | the same |

## Trials 3 (8.3 and 8.6 ns)

Both ran with the two-gate arrays, side ports and blocked slots.

| figure | 8.3 ns | 8.6 ns |
|---|---|---|
| setup WNS after the tree, before and after repair | -1.387 / -0.750 ns | -0.862 / -0.322 ns |
| hold endpoints failing after the tree (two-corner session) | 1,587 | 1,564 |
| worst hold read by the flow, on control registers | -2.1 ns | -2.1 ns |
| global route | GRT-0183 (heap underflow in maze routing, on a word gate's clock net) in the stock repair after global route | setup WNS -0.943 ns on 64 endpoints (`stat_frames`, `stat_failed`) after the stock repair; GRT-0116 in the hook's incremental route (one tile over the SRAM pins at 21 wires for 20) |

The control registers' hold figure is not real. With both corners in one session, the divided clock takes the slow corner's latency up to its divider at the fast corner too, and the divider flop sat on a leaf of the core tree, so the flow read 2.1 ns of hold miss that a one-corner session does not see. Its hold repair strung delay cells on the core-to-control paths, and at the slow corner those paths then missed setup by up to 4.1 ns. The FFT block met the same effect at 177 ps.

The divider flop is now clocked from the mux output, ahead of the tree (`post_cts.tcl`), where the error is only the mux's. The control leaves then run ahead of the core's leaves by the core tree's insertion delay, which is real skew that the repairs see right at each corner. The incremental routes in the global-route hook now allow congestion, since the detailed router clears an overflow of one tile.

## Trials 4 (8.0, 8.3 and 8.6 ns)

| figure | 8.0 ns | 8.3 ns | 8.6 ns |
|---|---|---|---|
| setup WNS after the tree, after repair | -1.320 ns | not read | -0.322 ns |
| hold after the tree: worst, endpoints, buffers inserted | -2.04 ns, 1,513, 3,271 | | -2.04 ns, 1,548, 2,990 |
| global route, before recovery: WNS, failing | -1.487 ns, 269 | -1.023 ns, 253 | -0.468 ns, 50 |
| after recovery at 100%: TNS, failing | -735.4 ns, 1,415 | -245.3 ns, 743 | -35.9 ns, 284 |
| after the hook's setup repair, then electrical repair | GRT-0229 in the incremental route | GRT-0229 in the incremental route | -0.178 ns, 35; then -0.199 ns, 84 |

The worst hold after the tree is now on `u_control.max_iterations`, a control-to-core path, and is real: the control leaves run about 2 ns ahead of the core's at the slow corner. The hold repair fixed every endpoint (0.050 ns), but most of the 3,000 buffers sit on the latch arrays' read registers, whose word clocks come from gates on the core tree's leaves.

At 8.0 and 8.3 ns the stock recovery at 100% made over a thousand endpoints fail, and the setup repair that followed it stopped in OpenROAD's global router (GRT-0229, an edge usage of 65,535 against a limit of 2,800, which is an overflow of the router's counter and not congestion). At 8.6 ns the run reached detailed routing with setup WNS -0.199 ns at global route (-2.3% of the period), outside the band of -5% to -10%.

## Trial 5 (8.4 ns) and the 8.6 ns trial finished

Recovery now keeps the largest of 100%, 50%, 25%, 10% and 5% that makes no passing endpoint fail, on the same routes, undoing each rejected try (`post_grt.tcl`). A failed incremental route falls back to a whole global route.

| figure, global route | 8.4 ns (trial 5) |
|---|---|
| before recovery: WNS, TNS, failing | -0.832 ns, -27.9 ns, 206 |
| recovery at 100%: TNS, failing, endpoints it made fail | -178.9 ns, 708, 502 (undone) |
| recovery at 50% | -80.9 ns, 404, 214 (undone) |
| recovery at 25%, kept | -25.6 ns, 190, none |
| after the reroute, setup repair, electrical repair | -0.534 ns, 233 failing |

The reduced block kept 50% (100% made `stat_failed[11]` fail). The incremental routes did not fail at 8.4 ns.

Trial 4 at 8.6 ns was taken on from its global route through detailed routing and the final stage (2 h 9 min of detailed routing, at 1 to 5 violations from the 30th iteration to the 64th) and timed by sign-off (`--only timing`, with the trial's own SDC and the period in a scratch copy of the limits). The flow had read -0.199 ns at global route. Sign-off read this:

| check | sign-off on trial 4 at 8.6 ns |
|---|---|
| setup, func, slow | -3.213 ns, 1,207 of 12,830 endpoints, `u_control.bank` to an SRAM's `A_ADDR[2]` |
| hold, fast | -0.019 ns on two SRAM `A_DIN` pins |
| capacitance, slow | 46 pins, worst 497 fF on `place21061/X` (limit 300) |
| slew, typical | 4 SRAM `A_ADDR` pins, worst 0.705 ns (limit 0.476) |
| clock slew, typical | `u_clkdiv.u_flop/CLK` 505 ps (limit 150) |
| router | two Metal5 shorts between a signal and VSS at y = 82 um, above the bottom SRAM row |

The same path timed in OpenROAD read +0.284 ns on the global-route estimate and -2.31 ns on the flow's own nominal extraction. On the estimate, the net of `place22807` (a hold delay cell on the path) carried 158 fF, and 305 fF once extracted. The platform's layer figures give Metal5 0.086 fF/um, and this block routes 1,181 mm of its 3,070 mm on Metal5, since global routing leaves Metal5 the most room. A least-squares fit over 25,393 routed nets of the trial (`flow/rc_fit.py`, DEF lengths against SPEF totals, median error 12.6% a net) gives:

| layer | platform, fF/um | fitted, fF/um | routed |
|---|---|---|---|
| Metal2 | 0.169 | 0.141 | 433 mm |
| Metal3 | 0.183 | 0.165 | 954 mm |
| Metal4 | 0.166 | 0.149 | 502 mm |
| Metal5 | 0.086 | 0.196 | 1,181 mm |

With the fitted layers, scaled by 1.12 at slow as sign-off scales the kit's nominal rules, the global-route estimate of trial 4 reads -3.12 ns at the slow corner, against sign-off's -3.21 ns. Every repair of the flow had worked on wires that were half as heavy on Metal5 as they are, so the period search so far rested on figures that sign-off does not see.

## Trial 6 (8.6 and 9.2 ns side by side)

Started at commit 8bf1cef with:

- `layer_rc.tcl` (`LAYER_PARASITICS_FILE`), the fitted layers with sign-off's spread at slow and fast, generated by `flow/rc_fit.py` from the 8.6 ns trial;
- the SRAM grid's Metal5 straps at an offset of 8 um, which keeps the last strap 5 um inside the pin edge;
- SRAM inputs held to 0.476 ns of slew, the typical view's limit, since the flow times no typical corner (`set_max_transition` on their pins);
- the divider flop on the clock tree's first buffer below the mux, in place of the mux output.

Both runs stopped in synthesis's first OpenSTA session (STA-0100, unsupported object type Pin): `set_max_transition` takes ports, clocks and the design, never pins. The line was taken out of both SDC files again, so the typical-corner slew at the SRAM inputs is still open, and the other three changes have not been run. The period must be judged on sign-off's figures of a finished run.

Trial 6 was started again with the line out, at 8.6, 9.0 and 9.4 ns (4 threads each), and stopped in detailed routing once its global-route figures were in:

| figure, global route, slow corner | 8.6 ns | 9.0 ns | 9.4 ns |
|---|---|---|---|
| setup WNS after the tree, before and after repair | not read | -1.156 / -0.648 ns | -2.705 / -1.906 ns |
| hold buffers after the tree | | 2,703 | 3,007 |
| before recovery: WNS, TNS, failing | -2.595 ns, -473.5 ns, 302 | -1.766 ns, -60.1 ns, 147 | -1.776 ns, -256.3 ns, 269 |
| recovery kept | none | 10% | none |
| after the electrical repair: WNS | -2.663 ns | -1.766 ns | -1.776 ns |

All three lay at -19% to -31% of the period, and a longer period did not help: 9.4 ns read worse after the tree than 9.0 ns. The worst path at 9.4 ns runs from an SRAM's clock through `A_DOUT` and the rotator into `u_rotate.out_word`:

    4.611 ^ u_app.g_bank[1].g_part[3].u_ram/A_CLK    slew 2.669
    6.247   10.858 ^ .../A_DOUT[6]
    ...
    -1.832  slack (VIOLATED)    capture clock at 3.154

The SRAM's clock pin had 2.7 ns of slew and arrived 1.46 ns after the registers' clock. `post_cts.tcl` hung each SRAM clock pin on the nearest register leaf that had room under the fanout limit of 8, but the tree builder fills nearly every leaf to 8 (726 of the tree's nets had 9 pins), so the SRAMs landed on the few leaves with room, up to 3 mm away, and three of them on the root net. The flow's repairs cannot mend a clock pin, and the SRAM's clock-to-output grows with its clock slew.

Each SRAM now gets a buffer of its own, of the leaf buffers' master, placed beside its clock pin on the logic side and driven from the net above the nearest register leaf (a net with room for one more load), so it sits at the leaves' depth. On trial 6's 9.4 ns database with the same change made by hand, at placement estimates, the worst setup slack went from -1.83 to -1.35 ns, now on an SRAM address path that the flow had not repaired because the late SRAM clock had hidden it, and `u_rotate.out_word[94]` from -1.83 to -0.84 ns. Trial 7 (10.0, 10.4 and 10.8 ns, chosen from trial 6's figures) was stopped in placement for this. Trial 8 runs 9.0, 9.4 and 9.8 ns with the change, taking stages 1 to 3 of trial 6 at 9.0 and 9.4 ns.

## Trial 8 (9.0, 9.4 and 9.8 ns, SRAM clock buffers)

All three routed clean (first detailed route, then one antenna repair of 12 to 16 diodes and a second route, about 95 minutes on 4 threads each beside other runs), and sign-off's timing check (`--only timing`, each trial's own SDC, the period in a scratch copy of the limits) read:

| figure | 9.0 ns | 9.4 ns | 9.8 ns |
|---|---|---|---|
| global route, after the hook: setup WNS, hold WNS | -1.072 ns, +0.036 ns | -1.057 ns, +0.038 ns | -0.898 ns, +0.043 ns |
| sign-off setup WNS, func slow (share of the period) | -0.740 ns (-8.2%) | -0.897 ns (-9.5%) | -0.842 ns (-8.6%) |
| failing endpoints, TNS | 85, -35.1 ns | 63, -9.98 ns | 48, -10.75 ns |
| sign-off hold, fast | -0.053 ns, 3 endpoints | -0.009 ns, 1 endpoint | -0.036 ns, 1 endpoint |
| sign-off hold, typical | -0.0003 ns, 1 endpoint | clean | clean |
| electrical | pass | pass | pass |
| clock slew, typical | | `u_clkdiv.u_flop/CLK` 153.9 ps (limit 150) | |

Setup now lies in the band at every period, on the SRAM read path through the rotator (`u_app.g_bank[0].g_part[3].u_ram/A_DOUT[6]` to `u_rotate.out_word[94]` at 9.4 ns). Sign-off reads it 0.16 to 0.33 ns better than the flow's global route. Every hold miss is on an SRAM data input (`A_DIN`) at the fast corner, from `u_loader.word` or `u_rotate_back.out_word`, where the flow had read at least +36 ps. The SRAM needs 0.30 ns of hold time at the fast corner. Which estimate (data wire or SRAM clock branch) was off by 45 to 90 ps has not been traced.

The flow now gives the SRAM clock pins 150 ps more hold uncertainty for one more hold repair at the end of the global-route hook, and takes it off again before the SDC is written (`post_grt.tcl`). The divider flop's clock slew at the typical corner, a corner that the flow does not time, is 3.9 ps over. Trial 9 runs 9.0 and 9.8 ns with the change, from trial 8's clock tree.

## Trial 9 (9.0 and 9.8 ns, SRAM hold repair), accepted at 9.8 ns

Trial 9 took trial 8's clock trees and ran global routing again with the SRAM hold repair, then detailed routing and the final stage. At 9.8 ns the hold repair worked on 269 endpoints, all SRAM data inputs, and left them at least 25 ps above their extra 150 ps of uncertainty, for 0.9% more leakage. Sign-off then read:

| figure | trial 8, 9.8 ns | trial 9, 9.8 ns |
|---|---|---|
| setup WNS, func slow | -0.842 ns (-8.6%) | -0.957 ns (-9.76%) |
| failing endpoints, TNS | 48, -10.75 ns | 47, -11.50 ns |
| hold, worst over modes and corners | -0.036 ns (fast, one SRAM input) | +0.039 ns (fast) |
| clock slew, typical | not read | `u_clkdiv.u_flop/CLK` 182.8 ps (limit 150) |

Setup lies in the band and hold is clean, so 9.8 ns was accepted and frozen (`record.md`). The 9.0 ns run of trial 9 was still routing then and was not judged. Its make run placed the block again although stages 1 to 4 had been copied, because make read a copied placement file as older than its inputs. Its first placement step gave the same database as before (the same checksum of `3_1_place_gp_skip_io.odb`); the later steps were not compared.

## Trials 10 and 11 (9.8 ns, after the control reset change)

The control run signal now reaches the configuration register and the
frame's copy through a two-stage synchronizer on the core clock
(`u_sync_run`), so the block was laid out again from RTL at the frozen
period and settings.

Trial 10 (commit e3698ec, work folder `34715b873b13`) stopped in the tree
step's timing repair. Hold at `u_sync_run.u_stage0/D` read -1.614 ns at
the first iteration and stayed there through 1,530 iterations while the
repair fixed every other endpoint, then the repair stopped:

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_sync_ctrl.u_stage1/Q'.

The path comes from the control domain, whose leaves run ahead of the
core's, and needs about 1.6 ns of delay in front of the first stage. That
cell was dont-touch, so the repair had no load it could buffer and gave
up. The first stage is now left free (commit be04ddf); the second stage
and the net between them stay held.

Trial 11 (work folder `17c48c452a47`, synthesis from trial 10) ran through
on 7 threads in 37 minutes, and sign-off read:

| figure | trial 9, 9.8 ns | trial 11, 9.8 ns |
|---|---|---|
| setup WNS, func slow | -0.957 ns (-9.76%) | -0.761 ns (-7.76%) |
| failing endpoints, TNS | 47, -11.50 ns | 28, -9.67 ns |
| hold, worst over modes and corners | +0.039 ns (fast) | +0.033 ns (fast) |
| clock slew, typical | `u_clkdiv.u_flop/CLK` 182.8 ps | `u_clkdiv.u_flop/CLK` 178.8 ps |
| detailed route, antenna repair and second route | 60 min 30 s | 17 min 57 s |

Setup lies in the band and hold is clean, so trial 11 was accepted and
recorded (`record.md`).

## What is open

- Detailed routing took 60 minutes in trial 9 and 18 in trial 11, each with one antenna repair and a second route. Diodes placed before global routing have not been tried.
- The control leaves run ahead of the core's, so control-to-core paths need hold buffers (1.6 ns of delay in front of `u_sync_run.u_stage0` in trial 10). Balancing the divided clock against the core tree has not been tried.
- The divider flop's clock pin carries 178.8 ps of slew at the typical corner in trial 11, a corner the flow does not time.
- GRT-0183 and GRT-0229 are router faults met inside the stock flow's own steps. They are listed in the README's known issues.

`trial-placement.png` is the placement density of trial 4 at 8.6 ns after global routing (made by `flow/picture.tcl`): the SRAM rows along the bottom and top edges, the sixteen array blocks across the middle of the band, and the logic between them.
