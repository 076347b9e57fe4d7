# FFT start at full size: record before recoup

This is the accepted full-size start of the FFT test block after the
control reset change, attempt 22 of `attempts.md`: the control run signal
now reaches the schedule register and the core only through a two-stage
synchronizer on the core clock (`u_sync_run`). It was built by
`make fft-start FFT_FULL_CORES=7` from the sources and settings that
`tests/cases/fft/frozen.sha256` lists at commit 8c0dcd5 (work folder
`build/fft/full/50d9e6dbe4c0`, synthesis taken from attempt 21), judged by
sign-off (`--only timing`, then `--only placement,routing,logic`) and
measured by `flow/measure.sh` on sign-off's own parasitics, one OpenROAD
session a mode and corner. recoup has not been run on this start; its
full-size runs were made on the start before the change
(`before-reset-change.md`). The settings and the period are those of that
start.

The period of `clk_pll` is 700 ps, so the band for setup at the slow
corner in mode func is -70 to -35 ps.

## Acceptance

| rule | figure | from |
|---|---|---|
| setup WNS at the slow corner, mode func, within -10% to -5% of the period | -57.606 ps, -8.23% | sign-off `slack`, and the same in `measure.sh` |
| hold clean in both modes at every corner | worst 2.325 ps (fast corner) | sign-off `slack` (41 of 42 items pass, the one miss is the setup above) |

## Timing

Setup at the slow corner, per mode (`measure.sh`):

| mode | WNS | TNS | failing endpoints of 10,554 |
|---|---|---|---|
| func | -57.606 ps | -791.2 ps | 37 |
| ref | +264.432 ps | 0 | 0 |

At the typical and fast corners no setup endpoint fails in either mode
(worst 0.0 ps func typical, +52.9 ps func fast).

Hold, worst slack per mode and corner (no endpoint fails anywhere):

| mode | slow | typical | fast |
|---|---|---|---|
| func | 19.172 ps | 8.434 ps | 2.325 ps |
| ref | 19.172 ps | 8.434 ps | 2.325 ps |

The worst setup path is inside a twiddle multiplier, from its operand sum
register to its product register:

    fail setup/func/SS: -0.057606 ns (at least 0),
      u_core.g_stage[5].g_twiddle.u_twiddle.c_sum[7]$_DFFE_PP_/QN to
      u_core.g_stage[5].g_twiddle.u_twiddle.p_re[18]$_DFFE_PP_/D;
      37 of 10509 endpoints miss, by 0.7912 ns in all

No port path is among the failing endpoints.

## Electrical

| check | slow | typical | fast |
|---|---|---|---|
| slew violations | 0 | 0 | 0 |
| capacitance violations | 0 | 0 | 0 |
| fanout violations (limit 32 from the SDC) | 0 | 0 | 0 |

Sign-off's `electrical` check passes (19 of 19 items), and so does
`clocks` (16 of 16).

## Size, placement and buffers

| figure | value |
|---|---|
| standard cells, fill and taps excluded (`measure.sh`) | 59,118 |
| cells in the flow's report | 59,863 |
| utilization (`measure.sh`) | 66.7% of a 133.0 x 133.0 um core (17,682 um2) |
| SRAMs | 12 |
| array cells (flip-flop and latch arrays), all FIRM | 5,652 |
| hold buffers inserted by the flow (`hold*`) | 1,345 |
| port buffers (`input*`, `output*`) | 75 |
| clock tree buffers (`clkbuf*`, `clkload*`) | 613 |
| repair buffers (`place*`, `rebuffer*`, `load_slew*`, `wire*` and the rest) | 7,349 |
| routed wire (sign-off) | 210,270 um, detailed route clean after its last iteration |

The classes come from the names the stock flow gives each inserted buffer
(`tests/cases/fft/flow/report.tcl`).

![placement](placement.png)

`placement.png` is the placement density of `6_final.odb`, drawn by
`make fft-picture`.

## Power recovery

The flow's recovery runs in `post_grt.tcl` at 100%, followed by a setup
repair where it made endpoints fail and by the electrical repair. The
figures as the hook logs them, on global-route parasitics at the slow
corner (leakage of the standard cells):

| step | setup WNS | setup TNS | failing endpoints | leakage |
|---|---|---|---|---|
| before recovery | -78.93 ps | -2,179.7 ps | 119 | 1.3415 mW |
| after recovery at 100% | -78.93 ps | -96,460.9 ps | 2,310 | 1.2867 mW |
| after the setup repair | -76.12 ps | -1,561.3 ps | 55 | 1.3609 mW |
| after the electrical repair (47 slew violations) | -76.12 ps | -1,589.3 ps | 65 | 1.3614 mW |

As on the start before, recovery at 100% left about 2,200 new failing
endpoints at an unchanged worst slack, and the repair took them back with
more than the whole saving (1.5% above the leakage before recovery).
Sign-off read setup 18.5 ps better than this last global-route figure.

## Leakage and threshold voltage mix

Standard-cell leakage at the typical corner, macros excluded, mode func
(`measure.sh`; mode ref reads 0.05 nW less):

| flavour | cells | share of cells | leakage | share of leakage |
|---|---|---|---|---|
| LVT | 45,263 | 76.6% | 60,647.3 nW | 32.3% |
| SLVT | 8,448 | 14.3% | 126,505.4 nW | 67.3% |
| RVT | 5,407 | 9.1% | 723.6 nW | 0.4% |
| all | 59,118 | | 187,876.3 nW | |

Of the total, the array cells leak 11,764.8 nW (6.3%).

## Leakage budget of the 25% bar

25% of 187,876.3 nW is 46,969.1 nW. `flow/vt_budget.py`, from the
typical-corner Liberty files and the start's netlist (`6_final.v`), scaled
to the leakage that `measure.sh` reads for each flavour:

    scaled to the measured leakage: LVT x0.9163, RVT x0.8813, SLVT x0.8444
    instances 59863, standard-cell leakage 187876.3 nW, goal 25% = 46969.1 nW
      every LVT to RVT: 46008 cells, 54351.6 nW (28.93%), goal reached by the 32048 largest
      every SLVT to LVT: 8448 cells, 114036.4 nW (60.70%), goal reached by the 2294 largest
      every SLVT to RVT: 8448 cells, 125222.4 nW (66.65%), goal reached by the 2055 largest

So the bar needs about 2,300 of the 8,448 SLVT cells moved to LVT, the
largest savers first, or nearly every LVT cell moved to RVT, or a mix, as
on the start before the change.

## Time per stage

On 7 threads, beside the FEC's start, the netlist drop's start on 4
threads and a CI run on 4 (ORFS logs, `genElapsedTime.py`):

| stage | time |
|---|---|
| synthesis (attempt 21) | 1 min 58 s |
| floorplan | 3 min 11 s |
| placement | 4 min 56 s |
| clock tree | 10 min 8 s |
| global route, repair, recovery, repair after recovery | 39 min 27 s |
| detailed route | 26 min 30 s |
| fill and final report | 2 min 47 s |

Sign-off's timing check took about 4 minutes on 10 jobs, `measure.sh`
about 3 minutes on 6.

## A borrowing path

At the slow corner in mode func, the latch array's storage latches borrow
from the high phase behind the shared negative latch row (`flow.sh full
report`, func slow):

    Startpoint: u_reorder.g_half[1].u_latch_array.g_bit[8].u_hold
    Endpoint: u_reorder.g_half[1].u_latch_array.g_word[109].g_bit[8].u_store
     219.2 1124.9   time borrowed from endpoint
              0.0   slack (MET)
    max time borrow                       336.8
    actual time borrow                    219.2

## Sign-off excerpt

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.057606 ns (at least 0), u_core.g_stage[5].g_twiddle.u_twiddle.c_sum[7]$_DFFE_PP_/QN
            to u_core.g_stage[5].g_twiddle.u_twiddle.p_re[18]$_DFFE_PP_/D; 37 of 10509 endpoints miss, by 0.7912 ns in all
    PASS  parasitics, electrical, corners, clocks, exceptions, constrained, sdc
    PASS  placement, size, structure, equiv, crossings, rtl, routing

Sign-off's DRC, LVS, grid and macro checks of this start have not been
run; the judge of a full-size recoup run makes them on the start, the
result and the null run.
