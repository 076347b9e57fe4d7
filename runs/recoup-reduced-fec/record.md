# recoup on the reduced FEC

The reduced FEC decoder (4 lanes, 2 SRAMs, IHP SG13G2) was taken through its
start, recoup with `etc/recoup.settings`, the null run and the judge with
`tests/e2e/run.sh fec reduced`, the way CI takes the reduced FFT. These are
the first runs of recoup on the FEC at either size. The reduced start has
positive setup slack and the leakage bars belong to the full-size blocks, so
none of the figures below is a bar figure. Every run here was made on three
cores at nice 10 (`E2E_CORES=3`, `E2E_THREADS=3`) beside other long runs.

## Start

`make fec-start-reduced FEC_REDUCED_CORES=3` with the flow files of commit
68ec7b2 (fitted wire parasitics, an own clock buffer for each SRAM) built
work folder `build/fec/reduced/b5ce3d3dbacc` in 1,585 s, of which 1,205 s in
detailed routing, with no error. The flow's global-route figures read
-26 ps at the slow corner and kept power recovery at 100%. The judge's
figures of the start (signoff 1.6d and one OpenSTA session a scene on its
parasitics):

| figure | func | ref |
|---|---|---|
| setup WNS at slow (period 8.0 ns) | +706.2 ps | +2,537.4 ps |
| setup TNS, failing endpoints at slow | 0, 0 of 1,817 | 0, 0 |
| worst hold, slow / typical / fast | 99.1 / 52.6 / 18.0 ps | the same |
| slew, capacitance, fanout violations | 0, 0, 0 | 0, 0, 0 |
| antenna violations | 0 | |

The start has 5,878 logic cells (7,364 standard cells in the flow's count,
884 of them in the latch arrays), 2 macros and 87.6% utilization. Its
standard-cell leakage at the typical corner is 1,612.1 nW, 324.2 nW of it in
the arrays. The flow's report counts 278 hold, 336 repair, 83 port and 197
clock tree buffers. The period is the placeholder of the SDC, not one found by
the period search, so the block is far from its setup band.

## Run 1: refused at load

Commit 68ec7b2. recoup stopped at load with exit 2:

    recoup: error: netlist does not match the database: instance ANTENNA_1 is not in the netlist

The stock flow writes `6_final.v` with `write_verilog -remove_cells` on every
physical-only master, so the antenna diodes that its repair placed are in the
database and not in the netlist. The FFT starts carry no diodes, since ASAP7
has no antenna rules. Commit f14b2b7 lets a cell of a physical-only LEF class
(antenna, tap, spacer, endcap and the like) be missing from the netlist, while
one that is present must still match. The layout case
`netlist_without_diodes` checks a repaired IHP block (two diodes) against a
netlist without them, and a control that also leaves out the flops is still
refused. The case fails on commit 68ec7b2.

## Run 2: every timing and electrical bar holds, layout bars fail

The code of commit f14b2b7. recoup exited 0 and wrote settle round 1 on
reroute 1. Its report:

    Standard-cell leakage at the typical corner (nW, macros excluded)
      start 1612.1, result 1540.5, saved 4.4%
    Settling: 2 rounds, 2 reroutes
      settle round 0 on reroute 0: 40 actions, 6 still failing, restores need a reroute
      settle round 1 on reroute 1: 0 actions, 0 still failing, every bar holds

| pass | removals | sizes |
|---|---|---|
| 0 | 186 | 158 |
| 1 (cumulative) | 181 | 156 |
| 2 (cumulative) | 166 | 171 |
| final list after settling | 156 | 141 |

Of the 156 removals, 117 are `sg13g2_dlygate4sd3_1` hold cells and 39 are
`sg13g2_buf_1`. Of the 141 sizes, 72 take `nand2_2` to `nand2_1` and 29 take
a `dlygate4sd3_1` to `buf_1` or a shorter delay cell. The guards rose to
28.1 ps for setup and 54.5 ps for hold, because the probe read 18.6 ps and
37.4 ps of noise (the hold figure on latch-array clock gates at the slow
corner, where hold has about 100 ps to spare). Settle round 0 restored 3
cells for slew at SRAM pins (70 ps over at `A_DIN[21]` and `A_MEN`) and 37 for
room before the last reroute, mostly hold cells in front of SRAM address pins.

| stage | seconds |
|---|---|
| load, extract, time | 119 |
| plan, check | 162 |
| waiting for the noise probe (its replay took 685 s) | 557 |
| reroutes (638 and 604 nets) | 2,572 and 2,013 |
| settle, write | 12 |
| recoup in all | 5,436 |
| null run (604 nets) | 299 |
| judge, three databases side by side | 1,429 |
| `tests/e2e/run.sh fec reduced` in all | 7,199 |

Each reroute spent most of its time in 15 to 19 detailed-route iterations at
3 to 5 violations, while the null run's route of the same nets ended in a few.
The judge passed 49 bars and failed 5:

    placement  placement  0  1  no failure the start lacks  FAIL  legal: check_placement: placed in rows (468): RECOUP_FILL_0, ...
    routing    routing    0  3  no failure the start lacks  FAIL  rules/Metal_Spacing/Metal2: clknet_leaf_43_clk_core_regs and u_app.decode_write_column[3] at 471.360 235.830 um
    routing    markers    0  5  at most 0                   FAIL
    drc        result     0  1  no item or marker the start lacks  FAIL  2 new, first rule/M2.b at 471.344 235.765
    lvs        result     0  1  no item the start lacks     FAIL  shorts: _1553_ with clknet_3_1_0_clk_core_regs

| bar group | result |
|---|---|
| leakage, typical corner | 1,612.1 to 1,540.6 nW, 4.44% less (no greedy baseline given) |
| setup TNS and failing count, both modes at slow | 0 and 0, as at the start |
| new setup failures | none (null run's noise 232.4 ps at slow, 78.8 ps at fast) |
| hold, every mode and corner | clean, worst 17.8 ps at fast |
| electrical, antennas, grid, macros, equiv, frozen | no new item |
| clock and dont-touch wires | identical (449 and 3 nets) |
| agreement of the tool's slack with the judge's | every scene exact, start, result and null run |

The placement failure comes from refill. It fills every free site of every
row, and the FEC's rows run on under the hard placement blockages beside the
SRAMs, which the stock filler placement leaves empty. The 468 cells it added
there are exactly the ones `check_placement` names, and the null run fails the
same way. Commit 51b94dc makes refill leave hard blockages empty. The fill
case `blockage` puts a blockage over a run of fill on the ASAP7 development
block and replays a list onto it, and the fill check now counts cells under a
blockage. On the refill of commit f14b2b7 the case fails with 27 sites under
the blockage used and DPL-0004, the judge's message.

The routing, DRC and LVS failures have one cause, which is not fixed. Both
places are downsized cells whose new input pin lies under a clock net's
Metal2 wire: `_4690_` (`nor2_2` to `nor2_1`, pin B at x = 355.20 um under
`clknet_3_1_0_clk_core_regs`) and `hold2822` (`dlygate4sd3_1` to `buf_1`, pin
A at x = 471.36 um beside `clknet_leaf_43_clk_core_regs`). Replay holds clock
nets with FIXED wiring, and the router dropped its Via1 onto the pin through
the held wire and reported no violation. A downsize keeps the cell's origin,
so its pins move under wires that the start's cell did not reach. Replay
needs to check resized pins against held wires, for example by placing the
smaller cell elsewhere inside its old footprint, and the judge's routing and
LVS bars are the only place it shows today.

## Not run

Run 2 was not repeated with the refill fix, and no run shows the routing
failure gone, since the end-to-end run takes two hours here. The judge had
no greedy baseline for the reduced block. The reduced start was not
compared with the full-size start now being built, and its period was not
searched.
