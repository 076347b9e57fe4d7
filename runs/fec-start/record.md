# FEC start at full size: record before the greedy baseline and recoup

This is the accepted full-size start of the FEC decoder, trial 9 at 9.8 ns
in `attempts.md`. It was built by the stock flow from the sources and
settings that `tests/cases/fec/frozen.sha256` lists at commit 2f31147
(work folder `build/fec/full/bfd92b9dce33`, stages 1 to 4 taken from trial
8's folder `dcfefc6c70a5`, whose inputs to them match). Sign-off ran
`--only timing` and `--only placement,routing,logic` on it with the same
SDC, period and limits that are now committed, and `flow/measure.sh` read
every mode and corner on sign-off's parasitics. Neither the greedy
baseline nor recoup had been run on this block when these figures were
taken.

Corners: standard cells slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C). The SRAM has no -40 C view, so its fast view at
-55 C stands in at the fast corner in the flow, in recoup's inputs and in
sign-off.

The period of `clk_pll` is 9.8 ns, so the band for setup at the slow
corner in mode func is -0.98 to -0.49 ns.

## Acceptance

| rule | figure | from |
|---|---|---|
| setup WNS at the slow corner, mode func, within -10% to -5% of the period | -0.957 ns, -9.76% | sign-off `slack`, the same in `measure.sh` |
| hold clean in both modes at every corner | worst +39.1 ps (fast) | sign-off `slack` (35 of 36 items pass, the one miss is the setup above) |
| utilization about 65% | 70.9% | `measure.sh`, the flow's report |

Utilization came out above the aim: the hold repair after the tree added
about 3,000 delay cells and the core was sized before them. It was left as
it is, since a new floorplan would mean a new period search.

## Timing

Setup at the slow corner, per mode (`measure.sh`):

| mode | WNS | TNS | failing endpoints of 12,909 |
|---|---|---|---|
| func | -956.5 ps | -11,503.7 ps | 47 |
| ref | +2,512.2 ps | 0 | 0 |

No setup endpoint fails at the typical and fast corners (worst +2,076.3 ps
func typical, +2,816.9 ps fast).

Hold, worst slack per mode and corner (no endpoint fails anywhere):

| mode | slow | typical | fast |
|---|---|---|---|
| func | 157.7 ps | 84.4 ps | 39.1 ps |
| ref | 157.7 ps | 84.4 ps | 39.1 ps |

The worst setup path runs from an SRAM's read data through the rotator:

    fail setup/func/slow_1p08V_125C: -0.95654 ns (at least 0),
      u_app.g_bank[0].g_part[2].u_ram/A_DOUT[56] to u_rotate.out_word[160]$_DFF_P_/D;
      47 of 12830 endpoints miss, by 11.5 ns in all

No port path is among the failing endpoints.

## Electrical and clocks

| check | slow | typical | fast |
|---|---|---|---|
| slew violations | 0 | 0 | 0 |
| capacitance violations | 0 | 0 | 0 |
| fanout violations (limit 8, the kit's) | 0 | 0 | 0 |

Sign-off's `electrical` check passes (19 of 19 items). Its `clocks` check
fails on one pin in both modes: the divider flop's clock pin
(`u_clkdiv.u_flop/CLK`) has 182.8 ps of slew at the typical corner,
against 150 ps. The flow times no typical corner, and the flop hangs on the
net of the tree's first buffer below the clock mux (`post_cts.tcl`). The
start carries it, and the judge's bars compare with it.

## Size, placement and buffers

| figure | value |
|---|---|
| standard cells, fill and diodes excluded, ties included (the flow's report) | 54,818 |
| the same without the 8,516 tie cells (`measure.sh`) | 46,302 |
| utilization | 70.9% of a 3,240 x 585.9 um core |
| SRAMs (RM_IHPSG13_1P_64x64_c2_bm_bist) | 8 |
| array cells (storage and hold latches, word clock gates) | 7,072, of them 7,071 FIRM |
| hold buffers (`hold*`, delay cells) | 3,396 |
| port buffers (`input*`, `output*`) | 111 |
| clock tree buffers (`clkbuf*`, `clkload*`) | 1,644 |
| repair buffers | 4,023 |

The cell count is well above the specification's estimate of about 25,000:
every IHP flop has a reset pin, so each flop without a reset gets a tie
cell, and hold repair added 3,396 delay cells. The design was neither
padded nor cut.

One word clock gate of the arrays
(`u_msg.g_lane[22].u_sign_array.g_word[6].g_half[1].u_gate`) left the
stock repair after global routing as PLACED instead of FIRM, at the place
and orientation the floorplan gave it. The flow's report now holds such a
cell to its floorplan place (`report.tcl`). It is a clock gate, which
recoup and the greedy baseline leave alone as clock network.

![placement](placement.png)

`placement.png` is the placement density of `6_final.odb`, drawn by
`make fec-picture`: the SRAM rows on the bottom and top edges, the sixteen
array blocks across the middle, and the logic between them.

## Power recovery

Recovery runs in `post_grt.tcl` and keeps the largest of 100%, 50%, 25%,
10% and 5% that makes no passing endpoint fail, on global-route parasitics
at the slow corner (`5_grt_slack.rpt`):

| step | setup WNS | setup TNS | failing | endpoints it made fail | leakage |
|---|---|---|---|---|---|
| before recovery | -0.898 ns | -8.64 ns | 34 | | 57.207 uW |
| recovery at 100% (undone) | -0.898 ns | -207.23 ns | 712 | 678 | 56.687 uW |
| recovery at 50% (undone) | -0.898 ns | -77.90 ns | 270 | 236 | 56.977 uW |
| recovery at 25% (undone) | -0.898 ns | -39.36 ns | 133 | 99 | 57.077 uW |
| recovery at 10%, kept | -0.898 ns | -7.67 ns | 34 | 0 | 57.207 uW |
| after the electrical repair | -0.898 ns | -8.68 ns | 34 | | 57.207 uW |
| after the SRAM hold repair | -0.898 ns | -8.77 ns | 34 | | 57.718 uW |

Recovery at 10% saved nothing that the leakage figure shows. The hold repair
with 150 ps more uncertainty at the SRAM clock pins added 0.9% of leakage.

## Leakage and what size and count moves can reach

Standard-cell leakage at the typical corner, macros excluded, mode func
(`measure.sh`): 13,078.8 nW (mode ref the same). The array cells leak
2,593.4 nW of it (19.8%).

`flow/size_budget.py` on `6_final.v` with the typical-corner Liberty
(13,202.4 nW, 0.9% above the judge's figure since it takes each cell's mean
leakage over its states):

| class | cells | leakage | share |
|---|---|---|---|
| hold buffers | 3,396 | 1,357.9 nW | 10.29% |
| port buffers | 111 | 12.2 nW | 0.09% |
| clock tree buffers | 1,644 | 2,272.4 nW | 17.21% |
| repair buffers | 4,023 | 628.8 nW | 4.76% |
| inverters | 2,561 | 191.3 nW | 1.45% |
| combinational, size 1 | 20,283 | 2,561.3 nW | 19.40% |
| combinational, size 2 | 2,027 | 363.6 nW | 2.75% |
| flip-flops | 5,184 | 2,646.8 nW | 20.05% |
| latches | 6,048 | 2,248.2 nW | 17.03% |
| clock gates | 1,024 | 425.6 nW | 3.22% |
| ties | 8,516 | 494.0 nW | 3.74% |

Upper bounds, each of which timing would mostly forbid:

| move | cells | leakage | share |
|---|---|---|---|
| every hold buffer removed | 3,396 | 1,357.9 nW | 10.29% |
| every repair buffer removed | 4,023 | 628.8 nW | 4.76% |
| every combinational cell and buffer outside the clock tree downsized | 6,642 | 1,373.7 nW | 10.40% |
| all three, downsizing only what the removals keep | | 2,192.1 nW | 16.60% |

So recoup can reach at most about a sixth of the standard-cell leakage on
this block. Flops, latches, clock gates, ties and the clock tree, 61% of
it, have no move. The hold delay cells are the largest single share, and
`sg13g2_buf_1` counts as their downsize.

## Time per stage

Stages 1 to 4 ran in trial 8's folder, stages 5 and 6 here, each on 5
threads beside two other flows, a CI run and other engineers' runs (ORFS
logs, `genElapsedTime.py`):

| stage | time |
|---|---|
| synthesis | 1 min 17 s |
| floorplan | 22 s |
| placement | 6 min 52 s |
| clock tree and its repair (`post_cts.tcl`) | 3 min 5 s |
| global route, repair, recovery, SRAM hold repair | 32 min 16 s |
| detailed route, one antenna repair and a second route | 60 min 30 s |
| fill and final report | 5 min |

Sign-off's timing check took 7 min 38 s of wall time on 4 jobs, its
placement, routing and logic checks 13 min 32 s on 2 jobs.

## Latch borrowing

No array latch was seen borrowing. At the slow corner in mode func the
worst paths into the hold-row latches (`g_bit[b].u_hold`, from
`u_control.beta`) have 0.453 ns of slack with no time
borrowed (max time borrow 4.627 ns, `flow.sh full report`), and the path
from a hold-row latch into its storage latch
(`u_msg.g_lane[0].u_mag_array.g_word[0].g_bit[0].u_store`) has 3.711 ns of
slack with no time borrowed (one session on sign-off's parasitics). Only
these paths were read, not every latch endpoint. At 9.8 ns the array's
paths are short against the half period, so the borrowing path that the
FFT's start shows has no counterpart here.

## Sign-off excerpt

    FAIL  slack        35 of 36 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 182.82 ps (at most 150), u_clkdiv.u_flop/CLK
    PASS  parasitics, electrical, corners, exceptions, constrained, sdc
    PASS  size, placement, structure, equiv, crossings, routing, rtl

Sign-off's DRC, LVS, antenna, grid and macro checks of this start are left
to the judge of the greedy baseline's and recoup's runs, which run them on
the start, the result and the null run.
