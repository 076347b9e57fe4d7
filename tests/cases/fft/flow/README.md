# FFT block: stock flow

This folder takes `fft_top` through the stock ORFS flow on ASAP7, at full size (`make fft-start`) and in the reduced configuration that CI uses (`make fft-start-reduced`). Both sizes use the same settings, constraints and hooks. The reduced build is selected by the `FFT_REDUCED` define and has 8-bit arithmetic, one narrow SRAM a reorder page and 8-word arrays.

`flow.sh` names the work folder `build/fft/SIZE/HASH` after a hash of the RTL, the files here (all but `report.tcl` and the documents), the tool versions and the ORFS scripts. The inputs are copied into `HASH/src` once, so make sees stable dates and an unchanged start is reused from a fresh checkout. A changed input gives a new folder. Each folder also lists, in `HASH/stages`, a hash of what stages 1 to 4 read (synthesis, floorplan, placement, clock tree), and a new folder takes the finished stages whose hash matches from another folder of the same size, so a change to the global-route hook reruns from global routing only. Comment and blank lines of the settings and scripts count for no hash, and of `flow.sh` only the lines that build the ORFS command do. `flow.sh SIZE --stages [WORK]` prints the five hashes of these inputs or of a folder's kept inputs; the fifth names the folder. Every stage's `.odb` stays in `HASH/results/asap7/fft_SIZE/base/`, and `build/fft/SIZE/current` points at the last folder used. `flow.sh SIZE --where` prints the folder, and `flow.sh SIZE report` times the final database in each mode at each corner, one session each, and writes `HASH/report/`.

## Floorplan

The core is sized by `CORE_UTILIZATION`, which ORFS counts over the cells and the macros together. At full size synthesis gives about 10,800 um2, of which the twelve fakeram7 macros take 4,250 um2. The tree, the hold buffers and repair added only about 1% to that in the first full-size runs, so the setting is close to the routed figure: 62% gives a core of about 133 um a side.

The macros stand in columns at the right and left edges of the core (`macros.tcl`). They are packed tallest first into as few columns as hold them, stacked 1 um apart since their top and bottom edges have no pins, and the columns alternate between the right and left edges, working inwards. Every fakeram7 pin is on the left edge in M4, so right-hand columns are placed R0 and left-hand ones MY, with the pin edge facing the logic. A 6 um channel is kept in front of each column because every macro input needs 50 ps of hold at each corner, which takes about five buffers an input.

`arrays.tcl` places the reorder buffer's four standard-cell arrays before global placement, each as a block of rows as near the middle of the free core as it fits, 12 um from the others. A word takes one row, its clock gate (`g_word[w].u_gate`) first and then its storage cells in bit order. The latch arrays' shared negative latches (`g_bit[b].u_hold`) take the bottom row. Cells step over taps and stay on the site grid, and every cell is left FIRM. The script stops with an error if the block has no array cells or a word lacks its gate.

| array | rows (full) | cells (full) | cells (reduced) |
|---|---|---|---|
| `u_reorder.g_half[h].u_ff_array` | 128 words of 10 bits | 1,408 | 72 |
| `u_reorder.g_half[h].u_latch_array` | 128 words of 10 bits and the hold row | 1,418 | 80 |

A row has 10 storage outputs that leave it sideways for the read mux, against about 17 horizontal routing tracks a row on M2, M4 and M6. The first full-size runs kept the whole 20-bit word in one row, and their detailed routing met 21,782 violations in its first pass.

## Clocks and modes

There is one SDC a mode. Both hold `clk_sel` by case analysis and time the divided clock.

| clock | defined on | func | ref |
|---|---|---|---|
| `clk_pll` | port | 805 ps (reduced 620 ps) | not defined |
| `clk_ref` | port | not defined | 2,000 ps |
| `clk_core` | `u_clkmux.u_mux/Y`, `-combinational` | as its master | as its master |
| `clk_div` | `u_clkdiv.u_buf/Y`, divide by 2 | 1,610 ps | 4,000 ps |
| `clk_ctrl` | port `clk_ctrl`, forwarded `clk_div` | 1,610 ps | 4,000 ps |

`clk_ref` is the PLL's reference and only serves bring-up and test, so the ref mode runs at its own 500 MHz. The mux output carries a `-combinational` clock so that the divided clock's latency is traced through the live mux leg only. The divided clock is created on the divider's output buffer, because a clock on the flop's own output stops the tree builder. `clk_ctrl` shares its net with `clk_div`, and the tree builder stops on two clocks on one net (CTS-0114), so it is created only once `::clock_tree_built` is set. Until then the control ports are timed against `clk_div`.

Setup uncertainty is 25 ps and hold uncertainty 10 ps. Cells and nets are derated 5% early and late, and the fakeram7 macros, which have a typical view only, 10%.

| ports | clock | input delay (min, max) | output delay (min, max) |
|---|---|---|---|
| `in_*`, `out_*` | `clk_core`, from the mean register arrival | 5%, 40% | 0, 40% |
| `cfg_*`, `stat_*`, `cfg_ready` | `clk_ctrl` at its port | 5%, 40% | 0, 40% |

Every input is driven by `BUFx4_ASAP7_75t_R` and every output sees 4 fF. The two resets are asynchronous and each goes straight into its own two-flop synchronizer, so they get `set_max_delay -ignore_clock_latency 300` and `set_false_path -hold`.

## Libraries and repair

All three threshold voltages are loaded, LVT first, so flops, ties and clock buffers are LVT. Given all three, synthesis spread the first drop of the reduced RTL over every flavour (2,479 LVT, 8,252 RVT and 3,275 SLVT cells), so `flow.sh` adds `*_ASAP7_75t_R` and `*_ASAP7_75t_SL` to `DONT_USE_CELLS` for the synthesis step only. Repair can then reach SLVT and power recovery (`RECOVER_POWER = 100`) RVT. `DONT_USE_CELLS` is given on make's command line, because the platform overwrites it, and adds `DFFHQx4`, which has no scan twin. Synthesis uses an empty `ADDER_MAP_FILE` and `-noabc`, the settings that `signoff help closing` gives for ASAP7 blocks of this size.

The tree is built from `BUFx12_ASAP7_75t_L` with clock wires estimated on M5. The macros' clock pins are cut loose before the tree and then hung on the nearest register leaf, since the tree builder would otherwise give them a tree of their own that runs well ahead of the registers. The arrays' storage cells are cut loose from their word clock gates in the same way and joined to them again after the tree. Left on, each word's ten cells got a tree of three `BUFx12`, whose root buffers stood stacked at the array's edge and held up detailed routing there for hours. The timing repair after the tree (`post_cts.tcl`) sources the mode's SDC again with `::clock_tree_built` set, so the port budgets count from the built tree. Hold is repaired with a 15 ps margin.

## Dont-touch

`dont_touch.tcl` holds the four flops of the reset synchronizers, the second stage of the control run synchronizer, the mux, its select inverter, the divider flop and its output buffer, with the nets between the synchronizer stages, from the inverter to the mux and from the divider flop to its buffer. The control run synchronizer's first stage takes its input from the control domain and needs hold buffers there, and the repair stops with RSZ-3009 when the only load it could buffer is a dont-touch pin, so that stage is left free. Nets that fan out to the tree or the reset logic are left free. `report.tcl` fails if any of these flags is missing in `6_final.odb`.

The flags need care in three places. `global_connect` skips dont-touch cells, so `post_pdn.tcl` joins their supply pins by hand. `buffer_ports` leaves out a port whose net meets a dont-touch cell, which would leave `in_ready` and both resets without a buffer, so `pre_gpl.tcl` lifts the synchronizer flops' flags for that step and `post_gpl.tcl` sets them again. The tree builder reconnects clock pins, which odb refuses on a dont-touch cell (ODB-0370), so `pre_cts.tcl` lifts every flag and `post_cts.tcl` sets them again straight after the tree.

The array cells are FIRM but not dont-touch. The repair steps still resize FIRM cells in place, and a wider latch overlaps its neighbour in the row (DPL-0033 at detailed placement). `flow.sh` therefore adds the x2 and x3 sizes of `DFFHQN`, `DHL` and `DLL` to `DONT_USE_CELLS`, so array cells can only change their threshold voltage. This also keeps the block's other flops at x1. Holding the array cells dont-touch instead made the repair after the tree stop with RSZ-3009, when it tried to buffer a net whose loads were all dont-touch.

## Known traps

- The flow's power recovery calls `report_power` without `-scene`, which stops a two-corner run (STA-0103). `pre_grt.tcl` makes such a call report the slow corner.
- With both corners in one session, the divided clock gets the slow corner's latency up to the divider at the fast corner too. The flow then reports hold misses of up to 177 ps on `clk_core` to `clk_div` paths and gives up on them (RSZ-0064). Timed one corner at a time, as sign-off does, those paths hold in the reduced start of the committed flow (1.1 ps at worst, at the fast corner). The reduced start before the array clock change missed by 4.3 ps on one of them (`stat_frames[4]`), and one before the divider flop was held dont-touch missed by 14.0 ps after power recovery had moved that flop to RVT.
- `pre_grt.tcl` sets a 20% capacity cut for global routing only, so placement is not affected. With the platform's 25% the global router could not clear the overflow beside the 20-bit arrays, and with 10% the detailed router met demand that the global router had not seen.
- An incremental global route after a large repair can stop in the router with GRT-0228, an edge usage of 65,535 where the counter wrapped. It stopped the netlist drop's first start after the electrical repair in `post_grt.tcl`, which now routes the whole block again when an incremental route fails.
- Report metrics are off (`SKIP_REPORT_METRICS = 1`), because `report_checks -from` does not end where an input selects the clock.
