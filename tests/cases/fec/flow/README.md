# FEC block: stock flow

This folder takes `fec_top` through the stock ORFS flow on IHP SG13G2, at full size (`make fec-start`) and in the reduced configuration (`make fec-start-reduced`). Both sizes use the same settings, constraints and hooks. The reduced build is selected by the `FEC_REDUCED` define and has 4 lanes and 2 SRAMs.

`flow.sh` hands the block to the shared driver `flow/stock_flow.sh`, which names the work folder `build/fec/SIZE/HASH` after a hash of the RTL, the files here (all but `report.tcl` and the documents), the tool versions and the ORFS scripts, exactly as the FFT's own driver does. Comment and blank lines do not count, a new folder takes the finished stages whose inputs match from another folder of the same size, `flow.sh SIZE --where` prints the folder and `flow.sh SIZE report` times the final database in each mode at each corner, one session each, into `HASH/report/`.

## Libraries and corners

The standard cells are timed at slow (1.08 V, 125 C) and fast (1.32 V, -40 C), and leakage is judged at typical (1.20 V, 25 C). The SRAM, RM_IHPSG13_1P_64x64_c2_bm_bist, has no -40 C view. Its fast view is at -55 C, and it stands in at the fast corner in the flow, in recoup's inputs and in sign-off.

The kit's SRAM views give `A_DOUT` a `max_capacitance` of "6.4e-14" in a library whose unit is the pF, which reads as 64 aF, and the resizer stops at placement on it (RSZ-0169). `sram_lib.tcl` writes run-time copies of the three views into `HASH/lib` with the limit taken as 64 fF, and the flow reads those. The SDC holds the pins to 64 fF with `set_max_capacitance`, and sign-off lists them as macro pins whose Liberty limit no cell meets.

Synthesis maps with `ABC_AREA = 1`, whose script maps for delay on this kit, and the floorplan removes ABC's buffers (`REMOVE_ABC_BUFFERS = 1`). The platform's dont-use list (`sg13g2_lgcp_1`, `sg13g2_sighold`, `sg13g2_slgcp_1`, `sg13g2_dfrbp_2`) stands, so the arrays' clock gates appear only where the RTL places them.

## Floorplan

The SRAMs are 784.5 um wide and 64.4 um tall, with every pin on the bottom edge. `macros.tcl` puts bank 0 along the core's bottom edge flipped (MX) and bank 1 along the top edge unflipped, so both rows face their pins to the band of logic between them, and part q of each bank holds lanes 8q to 8q+7, left to right. Four macros side by side set the core's width, 3,240 um at full size (830 um reduced, with one macro a bank). The slots between and beside the macros are placement blockages, since a cell there is reachable only from the band. The ports go on the left and right edges (`PLACE_PINS_ARGS`), because the SRAM rows cover the other two.

`arrays.tcl` places the 64 message arrays before global placement. Lanes 2k and 2k+1 share a block of 36 rows centred on the k-th sixteenth of the core's width and on the middle of the band, so the blocks stand about 200 um apart with logic between them. An array takes its row of write latches first, then a row a word, each of the word's two clock gates followed by the latches it clocks. Every array cell is left FIRM.

IHP SG13G2 has no tap or endcap cells. `tapcell.tcl` only cuts the rows, with a 2 um halo around the macros. `tracks.tcl` puts Metal1 to Metal5 on the cells' pitches (0.48 um across, 0.42 um up), since the platform's tracks miss the cells' pin grid. `pdn.tcl` is the platform's core grid with a macro grid added: the SRAM's supply pins run upright on Metal4 and the core grid reaches nothing below TopMetal1 over a macro, so horizontal Metal5 straps cross them and join TopMetal1.

## Clocks, modes and repair

The modes and clocks are those of the block's specification (see the block's README). There is one SDC a mode; both hold `clk_sel` by case analysis, time the divided clock and derate cells and nets 5% early and late at both corners. The fanout limit is 8, the kit's own, and it holds on clock nets too: the tree's leaves take at most 8 sinks (`CTS_CLUSTER_SIZE`), and each word of an array has two clock gates.

The tree is built with the SRAMs' clock pins and the array latches' gate pins cut loose (`pre_cts.tcl`). Afterwards (`post_cts.tcl`) the latches go back on their word gates, each SRAM gets a clock buffer of its own beside its clock pin, driven from the net above the nearest register leaf so that it sits at the leaves' depth, and the divider flop is clocked from the tree's first buffer below the clock mux. Hung straight on leaves with room under the fanout limit, the SRAMs had landed up to 3 mm away and read 2.7 ns of clock slew. With both corners in one session, a divider on a leaf of the core tree takes the slow corner's latency at the fast corner too, and the flow then repaired 2.1 ns of hold that a one-corner session does not see. From the first buffer below the mux the error is only that of the mux and one buffer. The mode's SDC is then read again with `::clock_tree_built` set, so the port budgets count from the built tree, and setup and hold are repaired (hold margin 50 ps). `dont_touch.tcl`, `post_pdn.tcl`, `pre_gpl.tcl` and `post_gpl.tcl` handle the dont-touch cells as on the FFT.

Global routing cuts Metal2 by 65%, Metal3 by 50% and Metal4 and Metal5 by 15% (`pre_grt.tcl`), which moves wire off Metal2 where crowding slows the detailed router most; placement's routability estimate sees a flat 20% (`fastroute.tcl`). Power recovery runs in `post_grt.tcl`. It is tried at 100%, 50%, 25%, 10% and 5% of the paths on the same routes, and the first percentage that makes no passing endpoint fail and leaves the worst slack as it was is kept. A rejected try is undone by putting each resized cell back on its master. The figures of every try, 100% among them, go into `5_grt_slack.rpt`. The stage's own setup repair follows wherever the routes of the kept recovery made an endpoint fail, and electrical repair comes last. A last hold repair then gives the SRAM clock pins 150 ps more hold uncertainty, since sign-off read the SRAM data inputs' hold up to 90 ps below this stage's estimate, and takes it off again before the SDC is written. An incremental route that stops in the router is replaced by a whole global route, since after large repairs the router's usage counter has wrapped (GRT-0229). The filler is plain fill cells, since the kit's decap cells break M1.b in sign-off's DRC.
