# FFT netlist drop: its start at full size

The drop (stages 5 to 8 round half to even, `tests/cases/fft/drop/README.rst`)
arrives as an ECO netlist on the frozen FFT start after the control reset
change (`runs/fft-start/record.md`, work folder `50d9e6dbe4c0`). The frozen
flow took it through `SYNTH_NETLIST_FILES` at the same period and settings:
`make fft-drop-start FFT_FULL_CORES=4` at commit 8c0dcd5, work folder
`build/fft/full/40400cf60b8c`. Sign-off ran `--only timing` and `--only
placement,routing,logic` with a run-time copy of `design.json` that names
the drop's RTL (`build/fft-drop/rtl`), and `flow/measure.sh` read every mode
and corner. recoup has not been run on this start.

## The first try, and the flow change

Before the control reset change the same target on three threads stopped
after 1 h 53 min in `post_grt.tcl`, in the incremental route after the
electrical repair, with GRT-0228 and an edge usage of 65,535 (that run's
log is gone with its machine). That figure is the router's counter
wrapping, not congestion. The FEC's trials met it as GRT-0229 after large
repairs, and the FEC flow already routed the whole block again when an
incremental route stopped.
`post_grt.tcl` of the FFT now does the same. This time every incremental
route of the drop's start succeeded (the electrical repair was not needed
after the setup repair), so the new branch did not run, and a later start
that stops there will show whether it serves.

## Figures

| figure | drop | frozen start |
|---|---|---|
| setup WNS, func slow | -93.416 ps (-13.3% of 700 ps) | -57.606 ps (-8.23%) |
| setup TNS, failing endpoints of 10,554 | -1,299.7 ps, 46 | -791.2 ps, 37 |
| setup WNS, ref slow | +269.1 ps | +264.4 ps |
| hold, worst (fast) | 8.048 ps, none failing | 2.325 ps, none failing |
| slew, capacitance, fanout violations | 0, 0, 0 | 0, 0, 0 |
| standard cells (`measure.sh`) | 59,332 | 59,118 |
| utilization | 66.7% | 66.7% |
| hold, port, clock tree, repair buffers | 1,360, 75, 617, 7,509 | 1,345, 75, 613, 7,349 |
| leakage at typical, macros excluded | 191,708.9 nW | 187,876.3 nW |
| SLVT cells, their leakage | 8,721, 130,383.6 nW | 8,448, 126,505.4 nW |
| routed wire (sign-off) | 219,690 um | 210,270 um |
| flow time | 1 h 56 min on 4 threads | 1 h 29 min on 7 threads |

The worst path is the stage 5 twiddle multiplier's, as on the frozen start
(`u_core.g_stage[5].g_twiddle.u_twiddle.a_im[5]` to `p_re[18]`); the
drop's setup lies 36 ps lower, outside the band the first start was
accepted in. The band is the start's rule, not the drop's, which the
frozen flow builds at the same period with no tuning. Hold is clean at
every corner in both modes, and the latch array borrows as before
(225.8 ps at `u_reorder.g_half[1].u_latch_array.g_word[109].g_bit[0].u_store`).

The stock flow's recovery at global routing took TNS from -3,414.8 to
-133,649.2 ps on 2,539 endpoints at an unchanged WNS of -118.53 ps, and the
setup repair after it ended at -114.36 ps with 71 failing.

## Sign-off excerpt

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.093416 ns (at least 0),
            u_core.g_stage[5].g_twiddle.u_twiddle.a_im[5]$_DFFE_PP_/QN to
            u_core.g_stage[5].g_twiddle.u_twiddle.p_re[18]$_DFFE_PP_/D; 46 of 10509 endpoints miss, by 1.3 ns in all
    PASS  parasitics, electrical, corners, constrained, exceptions, clocks, sdc
    PASS  placement, size, structure, equiv (against the drop's RTL), crossings, rtl, routing

The drop's start is not yet frozen in a checksum list of its own: its
sources are the frozen FFT's, which `tests/cases/fft/frozen.sha256` covers,
and `tests/cases/fft/drop/rtl.patch`, which it does not.
