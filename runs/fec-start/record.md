# FEC start at full size: record before the greedy baseline and recoup

This is the accepted full-size start of the FEC decoder after the control
reset change (the control run signal reaches the configuration register
and the frame's copy only through the core-clock synchronizer
`u_sync_run`). It is trial 11 at 9.8 ns in `attempts.md`, built by
`make fec-start FEC_FULL_CORES=7` from the sources and settings that
`tests/cases/fec/frozen.sha256` lists at commit be04ddf (since then only a
comment line of `func.sdc` changed, which no stage's hash counts; work folder
`build/fec/full/17c48c452a47`, synthesis taken from trial 10's folder,
whose inputs to it match). Sign-off ran `--only timing` and `--only
placement,routing,logic` on it with the committed SDC, period and limits,
and `flow/measure.sh` read every mode and corner on sign-off's parasitics.
Neither the greedy baseline nor recoup has been run on this start. The
start before the change (commit 2f31147, work folder `bfd92b9dce33`, setup
WNS -0.957 ns) is described in trial 9 of `attempts.md`; no full-size run
of either tool was made on it.

Corners: standard cells slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C). The SRAM has no -40 C view, so its fast view at
-55 C stands in at the fast corner in the flow, in recoup's inputs and in
sign-off.

The period of `clk_pll` is 9.8 ns, so the band for setup at the slow
corner in mode func is -0.98 to -0.49 ns.

## Acceptance

| rule | figure | from |
|---|---|---|
| setup WNS at the slow corner, mode func, within -10% to -5% of the period | -0.761 ns, -7.76% | sign-off `slack`, the same in `measure.sh` |
| hold clean in both modes at every corner | worst +33.5 ps (fast) | sign-off `slack` (35 of 36 items pass, the one miss is the setup above) |
| utilization about 65% | 70.9% | `measure.sh`, the flow's report |

Utilization came out above the aim: the hold repair after the tree added
about 3,000 delay cells and the core was sized before them. It was left as
it is, since a new floorplan would mean a new period search.

## Timing

Setup at the slow corner, per mode (`measure.sh`):

| mode | WNS | TNS | failing endpoints of 12,911 |
|---|---|---|---|
| func | -760.6 ps | -9,666.1 ps | 28 |
| ref | +2,539.0 ps | 0 | 0 |

No setup endpoint fails at the typical and fast corners (worst +2,355.7 ps
func typical, +2,825.4 ps fast).

Hold, worst slack per mode and corner (no endpoint fails anywhere):

| mode | slow | typical | fast |
|---|---|---|---|
| func | 152.3 ps | 78.6 ps | 33.5 ps |
| ref | 152.3 ps | 78.6 ps | 33.5 ps |

The worst setup path runs from an SRAM's read data through the rotator:

    fail setup/func/slow_1p08V_125C: -0.76061 ns (at least 0),
      u_app.g_bank[1].g_part[3].u_ram/A_DOUT[25] to u_rotate.out_word[129]$_DFF_P_/D;
      28 of 12832 endpoints miss, by 9.666 ns in all

No port path is among the failing endpoints.

## Electrical and clocks

| check | slow | typical | fast |
|---|---|---|---|
| slew violations | 0 | 0 | 0 |
| capacitance violations | 0 | 0 | 0 |
| fanout violations (limit 8, the kit's), timer's count | 2 | 2 | 2 |

Sign-off's `electrical` check passes (19 of 19 items). The timer's count
of 2 fanout violations (`measure.sh`, the flow's report) is two repair
buffers, `place23000` (14 loads) and `place23362` (11 loads), whose nets
also carry 6 and 3 of the antenna diodes that the flow's antenna repair
added. Without the diodes each net has 8 loads, and sign-off counts diodes
as capacitance and not as fanout. The judge's bars compare with this start,
so the two stay as they are. Sign-off's `clocks` check fails on one pin in
both modes: the divider flop's clock pin (`u_clkdiv.u_flop/CLK`) has
178.8 ps of slew at the typical corner, against 150 ps. The flow times no
typical corner, and the flop hangs on the net of the tree's first buffer
below the clock mux (`post_cts.tcl`). The start carries it, and the judge's
bars compare with it.

## Size, placement and buffers

| figure | value |
|---|---|
| standard cells, fill and diodes excluded, ties included (the flow's report) | 55,023 |
| the same without the 8,517 tie cells (`measure.sh`) | 46,506 |
| utilization | 70.9% of a 3,240 x 585.9 um core |
| SRAMs (RM_IHPSG13_1P_64x64_c2_bm_bist) | 8 |
| array cells (storage and hold latches, word clock gates), all FIRM | 7,072 |
| hold buffers (`hold*`, delay cells) | 3,284 |
| port buffers (`input*`, `output*`) | 110 |
| clock tree buffers (`clkbuf*`, `clkload*`) | 1,641 |
| repair buffers | 4,362 |

The cell count is well above the specification's estimate of about 25,000:
every IHP flop has a reset pin, so each flop without a reset gets a tie
cell, and hold repair added 3,284 delay cells. The design was neither
padded nor cut. Every array cell left the flow FIRM.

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
| before recovery | -0.631 ns | -10.30 ns | 42 | | 57.208 uW |
| recovery at 100% (undone) | -0.631 ns | -111.62 ns | 549 | 507 | 56.650 uW |
| recovery at 50% (undone) | -0.670 ns | -31.59 ns | 144 | 110 | 56.972 uW |
| recovery at 25% (undone) | -0.631 ns | -10.32 ns | 42 | 8 | 57.112 uW |
| recovery at 10%, kept | -0.631 ns | -8.36 ns | 34 | 0 | 57.208 uW |
| after the incremental route | -0.631 ns | -11.30 ns | 49 | | 57.208 uW |
| after the setup repair | -0.629 ns | -12.00 ns | 46 | | 57.233 uW |
| after the electrical repair | -0.707 ns | -15.62 ns | 62 | | 57.241 uW |
| after the SRAM hold repair | -0.707 ns | -15.85 ns | 62 | | 57.676 uW |

Recovery at 10% saved nothing that the leakage figure shows. The hold repair
with 150 ps more uncertainty at the SRAM clock pins added 0.8% of leakage.
Sign-off read setup 0.05 ns better than the flow's last global-route
figure.

## Leakage and what size and count moves can reach

Standard-cell leakage at the typical corner, macros excluded, mode func
(`measure.sh`): 13,057.6 nW (mode ref the same). The array cells leak
2,593.8 nW of it (19.9%).

`flow/size_budget.py` on `6_final.v` with the typical-corner Liberty, scaled
to the judge's figure (x0.9892, since the script takes each cell's mean
leakage over its states):

| class | cells | leakage | share |
|---|---|---|---|
| hold buffers | 3,284 | 1,299.0 nW | 9.95% |
| port buffers | 110 | 12.0 nW | 0.09% |
| clock tree buffers | 1,641 | 2,245.8 nW | 17.20% |
| repair buffers | 4,362 | 708.6 nW | 5.43% |
| synthesis buffers | 1 | 0.3 nW | 0.00% |
| inverters | 2,535 | 182.3 nW | 1.40% |
| combinational, size 1 | 20,832 | 2,594.4 nW | 19.87% |
| combinational, size 2 | 1,483 | 262.2 nW | 2.01% |
| flip-flops | 5,186 | 2,619.2 nW | 20.06% |
| latches | 6,048 | 2,223.9 nW | 17.03% |
| clock gates | 1,024 | 421.0 nW | 3.22% |
| ties | 8,517 | 488.8 nW | 3.74% |

Upper bounds, each of which timing would mostly forbid:

| move | cells | leakage | share |
|---|---|---|---|
| every hold buffer removed | 3,284 | 1,299.0 nW | 9.95% |
| every repair buffer removed | 4,362 | 708.6 nW | 5.43% |
| every combinational cell and buffer outside the clock tree downsized | 6,185 | 1,324.2 nW | 10.14% |
| all three, downsizing only what the removals keep | | 2,158.6 nW | 16.53% |

So recoup can reach at most about a sixth of the standard-cell leakage on
this block. Flops, latches, clock gates, ties and the clock tree, 61% of
it, have no move. The hold delay cells are the largest single share, and
`sg13g2_buf_1` counts as their downsize.

## Time per stage

On 7 threads, beside the FFT's start, the netlist drop's start and a CI run
(ORFS logs, `genElapsedTime.py`):

| stage | time |
|---|---|
| synthesis (trial 10) | 42 s |
| floorplan | 7 s |
| placement | 4 min 44 s |
| clock tree and its repair (`post_cts.tcl`) | 59 s |
| global route, repair, recovery, SRAM hold repair | 10 min 22 s |
| detailed route, one antenna repair (31 violations) and a second route | 17 min 57 s |
| fill and final report | 2 min 9 s |

The first detailed route converged in 7 iterations (11,802 violations in
the first, none in the seventh), against 60 minutes for the whole stage in
trial 9 beside more runs. Sign-off's timing
check took about 5 minutes of wall time on 4 jobs.

## Latch borrowing

No array latch was seen borrowing. At the slow corner in mode func the
worst paths into the hold-row latches (`g_bit[b].u_hold`, from
`u_control.beta`) have 1.090 ns of slack with no time borrowed (max time
borrow 4.563 ns), and the path from a hold-row latch into its storage
latch (`u_msg.g_lane[17].u_sign_array.g_word[7].g_bit[6].u_store`) has
3.619 ns of slack with no time borrowed (`flow.sh full report`, on the
flow's parasitics). Only these paths were read, not every latch endpoint.
At 9.8 ns the array's paths are short against the half period, so the
borrowing path that the FFT's start shows has no counterpart here.

## Sign-off excerpt

    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.76061 ns (at least 0), u_app.g_bank[1].g_part[3].u_ram/A_DOUT[25]
            to u_rotate.out_word[129]$_DFF_P_/D; 28 of 12832 endpoints miss, by 9.666 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 178.78 ps (at most 150), u_clkdiv.u_flop/CLK; 1 of 11234 pins over
    PASS  parasitics, electrical, corners, exceptions, constrained, sdc
    PASS  size, placement, structure, equiv, crossings, routing, rtl

Sign-off's DRC, LVS, antenna, grid and macro checks of this start are left
to the judge of the greedy baseline's and recoup's runs, which run them on
the start, the result and the null run.
