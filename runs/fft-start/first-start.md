# FFT start at full size, first version: record before recoup

This start is kept as history. The block was changed after it because its worst setup paths all began at `in_valid`, whose enable reached every pipeline register, so a port's buffer tree and not the core's logic set the period; power recovery had also left it 2,280 failing endpoints, and no fanout limit was set. The start that replaced it is in `record.md`.

This is the accepted full-size start of the FFT test block, attempt 13 of
`runs/fft-start/attempts.md`. It was built by `make fft-start` from the
sources and settings that `tests/cases/fft/frozen.sha256` listed at commit 6cb2525 (work
folder `build/fft/full/6b03b427fcf9`), judged by `make fft-signoff`
(checks timing, placement, routing and logic) and measured by
`flow/measure.sh` on sign-off's own parasitics, one OpenROAD session a
mode and corner. Every figure below was taken before recoup was run on
this block. The period of `clk_pll` is 805 ps, so the band for setup at
the slow corner in mode func is -80.5 to -40.25 ps.

## Acceptance

| rule | figure | from |
|---|---|---|
| setup WNS at the slow corner, mode func, within -10% to -5% of the period | -75.739 ps, -9.41% | sign-off `slack`, and the same in `measure.sh` |
| hold clean in both modes at every corner | worst 6.897 ps (fast corner) | sign-off `slack` (41 of 42 items pass, the one miss is the setup above) |

## Timing

Setup at the slow corner, per mode (`measure.sh`; sign-off gives the same
worst slack to the femtosecond):

| mode | WNS | TNS | failing endpoints of 10,501 |
|---|---|---|---|
| func | -75.739 ps | -44,778.1 ps | 2,280 |
| ref | +278.236 ps | 0 | 0 |

At the typical and fast corners no setup endpoint fails in either mode
(worst +26.0 ps func typical, +82.2 ps func fast).

Hold, worst slack per mode and corner (no endpoint fails anywhere):

| mode | slow | typical | fast |
|---|---|---|---|
| func | 24.780 ps | 15.150 ps | 6.897 ps |
| ref | 28.162 ps | 15.150 ps | 6.897 ps |

Every worst setup path starts at `in_valid`, whose enable reaches every
pipeline register without a register between (README known issues):

    Startpoint: in_valid (input port clocked by clk_core)
    Endpoint: u_core.g_stage[7].g_twiddle.u_twiddle.y_re[0]$_SDFFCE_PN1P_
      29.2  638.8 v input776/Y (BUFx12_ASAP7_75t_SL)
     116.6  883.9 v place11165/Y (BUFx4_ASAP7_75t_L)
      64.4  948.4 v load_slew15201/Y (BUFx16f_ASAP7_75t_R)
      26.8 1105.8 ^ _58569_/Y (OA21x2_ASAP7_75t_L)
            -75.7   slack (VIOLATED)

## Electrical

| check | slow | typical | fast |
|---|---|---|---|
| slew violations (pins, both modes alike) | 32 | 26 | 37 |
| capacitance violations | 0 | 0 | 0 |
| fanout violations | 0 (neither Liberty nor the SDC sets a limit) | 0 | 0 |

The slew misses lie on the loads of one net: worst `_49590_/A` at
332.1 ps against 320 ps at the slow corner and 344.6 ps at the fast one.
Sign-off's `electrical` check therefore fails on the start. The start is
accepted with them, since acceptance asks for the band and clean hold,
and the judge counts electrical violations pin by pin against the start.

## Size and placement

| figure | value |
|---|---|
| standard cells, fill and taps excluded (`measure.sh`) | 55,150 |
| placed cells with taps (sign-off) | 55,895 |
| cells after synthesis, without buffers, ties and macros (sign-off) | 47,591 |
| utilization (sign-off) | 65.6% of a 132.9 x 132.8 um core |
| SRAMs | 12 |
| array cells (flip-flop and latch arrays), all FIRM | 5,652 |
| routed wire | 209,728 um, 481,323 vias, no router violation |
| clock slew, skew (sign-off) | 42.7 ps, 58.6 ps |

![placement](first-start.png)

`first-start.png` is the placement density of `6_final.odb`, drawn by
`make fft-picture`.

## Leakage and threshold voltage mix

Standard-cell leakage at the typical corner, macros excluded, mode func
(`measure.sh`; mode ref reads 0.19 nW less):

| flavour | cells | share of cells | leakage | share of leakage |
|---|---|---|---|---|
| LVT | 48,892 | 88.65% | 55,839.5 nW | 61.42% |
| SLVT | 2,925 | 5.30% | 34,686.7 nW | 38.15% |
| RVT | 3,333 | 6.04% | 394.8 nW | 0.43% |
| all | 55,150 | | 90,921.1 nW | |

Of the total, the array cells leak 12,439.6 nW (13.7%).

## Time per stage

On 11 threads, beside another full-size flow on 6 and the reduced flow
on 4 for part of the time (ORFS log table):

| stage | time |
|---|---|
| synthesis | 1 min 19 s |
| floorplan | 2 min 51 s |
| placement | 3 min 40 s |
| clock tree | 3 min 53 s |
| global route, repair, power recovery, repair after recovery | 13 min 44 s |
| detailed route (clean after 8 iterations) | 17 min 9 s |
| fill, merge, final report | 2 min 3 s |
| whole flow | 44 min 39 s |

Sign-off (`--only timing,placement,routing,logic`, 8 jobs) took 3 min
27 s of wall time, `measure.sh` about 3 minutes.

## A borrowing path

At the slow corner in mode func, write data from the last butterfly's
output register reaches the latch array's shared negative latch row after
its closing edge would allow, and borrows 143.5 ps of the 361.2 ps that
the row's high phase offers (`flow.sh full report`, func slow):

    Startpoint: u_core.g_stage[9].u_stage.g_out_late.raw_re[0]$_DFFE_PP_
    Endpoint: u_reorder.g_half[1].u_latch_array.g_bit[1].u_hold
              (negative level-sensitive latch clocked by clk_core)
     143.5  827.7   time borrowed from endpoint
              0.0   slack (MET)
    max time borrow                       361.2
    actual time borrow                    143.5

The storage latch behind it borrows again, 45.1 ps of 403.3 ps
(`u_reorder.g_half[1].u_latch_array.g_word[109].g_bit[1].u_store`).

## Sign-off excerpt

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 32 pins over; worst _49590_/A 0.3321 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.075739 ns (at least 0), in_valid to
            u_core.g_stage[7].g_twiddle.u_twiddle.y_re[0]$_SDFFCE_PN1P_/D;
            2280 of 10456 endpoints miss, by 44.78 ns in all
    PASS  placement, size, structure, equiv, crossings, parasitics, corners,
          rtl, constrained, clocks, exceptions, sdc, routing
    SIGNOFF FAIL fft-full (not signed off): 13 passed; failed: slack, electrical

Sign-off's endpoint count (10,456) leaves out endpoints that `measure.sh`
counts (10,501); both find the same 2,280 failing.

## Leakage budget of the 25% bar

25% of 90,921.1 nW is 22,730.3 nW. `flow/vt_budget.py` works out what
whole-flavour swaps of this start would save, from the typical-corner
Liberty files and the start's netlist (`6_final.v`), scaled to the
leakage that `measure.sh` reads for each flavour:

    scaled to the measured leakage: LVT x0.7516, RVT x0.7790, SLVT x0.6339
    instances 55895, standard-cell leakage 90921.1 nW, goal 25% = 22730.3 nW
      every LVT to RVT: 49637 cells, 50042.9 nW (55.04%), goal reached by the 13068 largest
      every SLVT to LVT: 2925 cells, 31268.7 nW (34.39%), goal reached by the 1618 largest
      every SLVT to RVT: 2925 cells, 34335.5 nW (37.76%), goal reached by the 1422 largest

So the bar needs about 13,000 of the 48,892 LVT cells moved to RVT, the
largest savers first, or about 1,600 of the 2,925 SLVT cells moved to
LVT, or a mix. Each SLVT cell saves about ten times what an LVT cell
does, but the SLVT cells were placed by repair on the paths that fail
(2,280 endpoints at the slow corner in mode func), so most of the budget
has to come from LVT cells off those paths. The array cells, all LVT,
could give at most 11,107 nW as Liberty reads them (8,350 nW scaled), a
third of the goal.

The scale factors say that the timer's leakage is 22 to 37% below the
Liberty files' unconditioned values, which is what recoup's engine ranks
moves by. The timer weighs each state of a `when` condition by the
probability of its pins, taken as independent, so a state that names an
output together with the inputs that drive it counts for less than it
should. Both the start and the result are read the same way, so the bar
is not affected, but the engine's idea of which move saves most can
differ from the judge's. The instance count includes 745 tap cells,
which `measure.sh` counts in leakage but not in cells.
