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

## What is open

- The period. Setup WNS after global routing moved from -0.41 ns (trial 3) to -1.02 ns (trial 4) at the same 8.3 ns, because the clocking of the control domain and the hold repair changed, and between 8.0 and 8.6 ns it does not move in proportion to the period. The band lies between 8.3 and 8.6 ns by trial 4's figures.
- Recovery at 100% leaves the stock setup repair more than it can route at 8.0 and 8.3 ns. The next trial sets recovery as a block owner would (a percentage that leaves no failing endpoint of its own making) and records the figures at 100% beside it, as the FFT's start did.
- The real control-to-core skew of about 2 ns costs hold buffers on those paths. Balancing the divided clock against the core tree (a delay at the divider's clock, or building its tree from the core tree's leaves) has not been tried.
- GRT-0183 and GRT-0229 are router faults met inside the stock flow's own steps. They are listed in the README's known issues.

`trial-placement.png` is the placement density of trial 4 at 8.6 ns after global routing (made by `flow/picture.tcl`): the SRAM rows along the bottom and top edges, the sixteen array blocks across the middle of the band, and the logic between them.
