# FFT start at full size before the control reset change: record before recoup

This was the accepted full-size start of the FFT test block's second
version, attempt 19 of `runs/fft-start/attempts.md`, on which recoup's
full-size runs 3 to 9 (`runs/recoup-full/record.md`) were made. The control
reset change replaced it with the start in `record.md`, and the RTL of
today's checkout no longer builds it; the sources and settings of commit
7abac34 (or of cf286c9, run 8's clone) do. The block changed
after the first start (kept in `first-start.md`) because a port's buffer
tree, not the core's logic, set that start's period. It was built by the
stock flow from the sources and settings that `tests/cases/fft/frozen.sha256`
lists at commit 7abac34 (work folder `build/fft/full/0663caf91b32`, stages 1
to 3 shared with attempt 17), judged by `make fft-signoff` (timing,
placement, routing and logic) and measured by `flow/measure.sh` on
sign-off's own parasitics, one OpenROAD session a mode and corner. Every
figure below was taken before recoup was run on this block. recoup's
settings for it are `etc/recoup.settings` as committed before the block
changed, with `electrical_guard_pct` 25, which was derived from the first
block's run; none was changed for this start.

The period of `clk_pll` is 700 ps, so the band for setup at the slow
corner in mode func is -70 to -35 ps.

## Acceptance

| rule | figure | from |
|---|---|---|
| setup WNS at the slow corner, mode func, within -10% to -5% of the period | -40.187 ps, -5.74% | sign-off `slack`, and the same in `measure.sh` |
| hold clean in both modes at every corner | worst 8.413 ps (fast corner) | sign-off `slack` (41 of 42 items pass, the one miss is the setup above) |

## Timing

Setup at the slow corner, per mode (`measure.sh`):

| mode | WNS | TNS | failing endpoints of 10,552 |
|---|---|---|---|
| func | -40.187 ps | -425.6 ps | 25 |
| ref | +278.780 ps | 0 | 0 |

At the typical and fast corners no setup endpoint fails in either mode
(worst +16.5 ps func typical, +82.3 ps func fast).

Hold, worst slack per mode and corner (no endpoint fails anywhere):

| mode | slow | typical | fast |
|---|---|---|---|
| func | 28.244 ps | 15.616 ps | 8.413 ps |
| ref | 28.244 ps | 15.616 ps | 8.413 ps |

The worst setup path is now inside a twiddle multiplier, from its operand
difference register to its product register:

    fail setup/func/SS: -0.040187 ns (at least 0),
      u_core.g_stage[1].g_twiddle.u_twiddle.c_diff[9]$_DFFE_PP_/QN to
      u_core.g_stage[1].g_twiddle.u_twiddle.p_im[18]$_DFFE_PP_/D;
      25 of 10507 endpoints miss, by 0.4256 ns in all

No port path is among the failing endpoints.

## Electrical

| check | slow | typical | fast |
|---|---|---|---|
| slew violations | 0 | 0 | 0 |
| capacitance violations | 0 | 0 | 0 |
| fanout violations (limit 32 from the SDC) | 0 | 0 | 0 |

Sign-off's `electrical` check passes (19 of 19 items).

## Size, placement and buffers

| figure | value |
|---|---|
| standard cells, fill and taps excluded (`measure.sh`) | 59,904 |
| cells after synthesis, without buffers, ties and macros | 49,791 (`tests/cases/fft/README.rst` at commit 7abac34) |
| utilization (sign-off) | 66.8% of a 133.2 x 133.2 um core (17,754 um2) |
| SRAMs | 12 |
| array cells (flip-flop and latch arrays), all FIRM | 5,652 |
| routed wire | 225,270 um, detailed route clean after its last iteration |
| hold buffers inserted by the flow (`hold*`) | 1,295 |
| port buffers (`input*`, `output*`) | 75 |
| clock tree buffers (`clkbuf*`, `clkload*`) | 615 |
| repair buffers (`place*`, `rebuffer*`, `load_slew*`, `wire*` and the rest) | 7,728 |

The classes come from the names the stock flow gives each inserted buffer
(`tests/cases/fft/flow/report.tcl`). With 1,295 hold buffers, hold-cell
removal has plenty to work on; none was planted.

![placement](before-reset-change.png)

`before-reset-change.png` is the placement density of that `6_final.odb`, drawn by
`make fft-picture`.

## Power recovery

The flow's recovery runs in `post_grt.tcl` at 100%, followed by a setup
repair where it made endpoints fail and by the electrical repair. The
figures as the hook logs them, on global-route parasitics at the slow
corner (leakage of the standard cells):

| step | setup WNS | setup TNS | failing endpoints | leakage |
|---|---|---|---|---|
| before recovery | -65.51 ps | -1,969.0 ps | 129 | 1.3662 mW |
| after recovery at 100% | -65.51 ps | -76,355.8 ps | 2,112 | 1.3139 mW |
| after the setup repair | -61.50 ps | -1,178.6 ps | 58 | 1.3757 mW |
| after the electrical repair | -61.25 ps | -1,183.6 ps | 62 | 1.3764 mW |

Recovery at 100% left 1,983 new failing endpoints at an unchanged worst
slack, because OpenROAD's recovery keeps any resize that leaves a negative
worst slack unchanged. The repair took them back, and with them the whole
saving (`attempts.md` gives the cause in full).

## Leakage and threshold voltage mix

Standard-cell leakage at the typical corner, macros excluded, mode func
(`measure.sh`; mode ref reads 0.07 nW less):

| flavour | cells | share of cells | leakage | share of leakage |
|---|---|---|---|---|
| LVT | 46,141 | 77.0% | 61,627.8 nW | 32.5% |
| SLVT | 8,490 | 14.2% | 127,147.5 nW | 67.1% |
| RVT | 5,273 | 8.8% | 708.9 nW | 0.4% |
| all | 59,904 | | 189,484.2 nW | |

Of the total, the array cells leak 11,741.9 nW (6.2%). The repair at this
period moved far more cells to SLVT than on the first start (8,490 against
2,925), and those cells carry two thirds of the leakage.

## Leakage budget of the 25% bar

25% of 189,484.2 nW is 47,371.0 nW. `flow/vt_budget.py`, from the
typical-corner Liberty files and the start's netlist (`6_final.v`), scaled
to the leakage that `measure.sh` reads for each flavour:

    scaled to the measured leakage: LVT x0.9167, RVT x0.8749, SLVT x0.8405
    instances 60649, standard-cell leakage 189484.2 nW, goal 25% = 47371.0 nW
      every LVT to RVT: 46886 cells, 55230.9 nW (29.15%), goal reached by the 32222 largest
      every SLVT to LVT: 8490 cells, 114615.6 nW (60.49%), goal reached by the 2281 largest
      every SLVT to RVT: 8490 cells, 125858.1 nW (66.42%), goal reached by the 2042 largest

So the bar needs about 2,300 of the 8,490 SLVT cells moved to LVT, the
largest savers first, or nearly every LVT cell moved to RVT, or a mix.
Moving every LVT cell to RVT alone would give only 29%. The SLVT cells sit
where repair needed speed, so the bar now depends on the slack that the
paths through them have left, which is the pressure the start was rebuilt
to give.

## Time per stage

Stages 1 to 3 were taken from attempt 17, which ran them on 5 threads
beside other runs; the tree and global-route stages of attempt 19 shared
the machine with attempt 20 and were stopped and taken up again once, so
the figures below are the ORFS log's and only a rough guide.

| stage | time |
|---|---|
| synthesis, floorplan, placement (attempt 17) | about 6 min |
| clock tree | 10 min 3 s |
| global route, repair, recovery, repair after recovery (second try, 12 threads) | 40 min 4 s |
| detailed route (12 threads) | 15 min 49 s |
| fill and final report | 2 min 19 s |

Sign-off (`--only timing,placement,routing,logic`, 12 jobs) took 4 min
17 s of wall time, `measure.sh` about 3 minutes.

## A borrowing path

At the slow corner in mode func, the latch array's storage latches borrow
from the high phase behind the shared negative latch row (`flow.sh full
report`, func slow):

    Startpoint: u_reorder.g_half[1].u_latch_array.g_bit[3].u_hold
    Endpoint: u_reorder.g_half[1].u_latch_array.g_word[121].g_bit[3].u_store
     114.5 1018.1   time borrowed from endpoint
              0.0   slack (MET)
    max time borrow                       354.0
    actual time borrow                    114.5

## Sign-off excerpt

    FAIL  slack        41 of 42 items passed
    PASS  placement, size, structure, equiv, crossings, electrical, parasitics,
          corners, rtl, exceptions, constrained, clocks, sdc, routing
    SIGNOFF FAIL fft-full (not signed off): 14 passed; failed: slack

Sign-off's DRC, LVS, grid and macro checks of this start are run by the
judge of the full-size recoup run, with the result and the null run, and
are in `runs/recoup-full/record.md`.
