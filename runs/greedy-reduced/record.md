# Greedy baseline on the reduced FFT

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
