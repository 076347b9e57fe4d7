# Judge

The judge decides whether a recoup result meets the bars of the specification (section "Bars"). It shares nothing with the tool. Each of the start, the result and the null run is streamed to GDS and run through signoff, and then we time every mode and corner again in fresh openroad sessions on signoff's own parasitics, Liberty views and SDC. signoff's checks decide placement, routing, logic, DRC, LVS, the supply grid and the macros. Our sessions give the figures that signoff does not compare, such as leakage, every setup endpoint and every electrical violation pin by pin.

The null run replays an empty change list on the start and reroutes exactly the nets that the tool's last reroute touched. The slack it loses at endpoints that met setup is the noise of a reroute, and the violations it adds are allowed to the result too.

## Running

The signoff configuration of a block takes the judged database as `[vars] odb`, its GDS as `gds`, the start database as `start_odb` and the start netlist as `start_netlist`. `files.synth` should be the start netlist, `files.gds` should be `$gds`, and `[frozen]` should name `$start_odb` with `keep = ["logic"]`. The judge streams each GDS itself into `OUT/RUN/gds/`.

    flow/null_run.sh --inputs BLOCK.tcl --run RUN_DIR --out build/NAME/null
    flow/judge.sh --config signoff/NAME.toml \
        --start START.odb --start-netlist START.v \
        --result RUN_DIR/result/result.odb --null build/NAME/null/result.odb \
        --leakage-pct 25 --out build/NAME/judge -j 3

`judge.sh` prints the bars and writes them to `OUT/bars.tsv`. The start, the result and the null run are judged side by side; `--parallel 1` or `2` judges fewer at a time, since at full size each takes several GB in signoff's tools (one was killed for memory in run 5 of `runs/recoup-full`, while other runs shared the machine). It exits 1 when any bar fails or anything could not be measured. `--leakage-pct N` asks for at least N% less leakage than the start, and `--leakage-pct 0` for leakage below the start, so that a result equal to the start fails. `--baseline FIGURES_DIR` adds the greedy baseline's leakage as a second leakage bar, which the result must be strictly below. The folder is the `figures` folder of the baseline's own judge (`OUT/result/figures`), with the same scene names. `--dont-touch "PATTERN ..."` adds nets named in the inputs file to those held by database flags.

`stream_gds.sh DATABASE.odb OUT.gds` streams a database the way the stock flow streams `6_final.gds`, on ASAP7 or IHP SG13G2. The platform is the one whose `lef/` folder holds the database's technology LEF, or the one given by `--platform asap7|ihp-sg13g2`. The script writes the DEF without routing obstructions, builds the KLayout technology file from the platform's (`KLayout/asap7.lyt`, or `sg13g2.lyt` with the layer map `sg13g2.map`) with the LEF of every library in the database, and merges the platform's cell GDS with `def2stream.py`. The standard cells stay instances of their library cells. The fakeram7 macros, which have no GDS in the platform, stay empty cells (`GDS_ALLOW_EMPTY = fakeram.*`). On IHP the SRAM's GDS is the platform's, and the empty bit-cell placeholders inside it are allowed by the platform's own `GDS_ALLOW_EMPTY`, which the script reads from its `config.mk`. Its run-time copies go to `OUT.stream/`. The technology file's LEF paths count from the DEF's folder, and a DEF read from elsewhere loses its vias with only a warning, so the script counts the via cuts on every cut layer in the GDS and stops when they differ from the database's. We stream the start the same way as the result and the null run, rather than take the flow's own `6_final.gds`, so that the three GDS files differ only where the databases do. `stream_gds.py same A.gds B.gds --design TOP` compares two streams cell by cell: the same cells, the same instances, and on every layer the same merged shapes and labels. On the reduced FFT start (186 cells, 78,644 shapes) and the reduced FEC start (199 cells, 60,285 shapes) the stream and the flow's `6_final.gds` are the same by that test, and their bytes differ only in the GDS time stamps.

For a start record, run signoff once and measure its sessions:

    signoff run signoff/NAME.toml --only timing,placement,routing,logic --out build/NAME/start
    flow/measure.sh build/NAME/start build/NAME/start/figures 3

`measure.sh` runs one session a scene, at most three at a time, and prints one table with a column a scene (`figures/table.tsv`). The Vt flavour of a cell comes from its master name by glob, first match wins. The default `MEASURE_VT` is `SLVT *_SL LVT *_L RVT *_R` when the libraries hold ASAP7 cells, and `ALL *` otherwise, since IHP SG13G2 has one Vt.

For a run record, `buffer_classes.py --run RUN_DIR` counts what a recoup run did with the buffers of the start, by the names the stock flow gives them (`hold*`, `input*` and `output*`, `clkbuf*` and `clkload*`, and the repair steps' names): how many the start holds, how many the final list removes, how many removals settling restored, and why the rest stayed. When the run wrote the start, `--changes RUN_DIR/settle/R/changes.txt` counts against the last list that settling timed instead.

## Figures

Each scene's `figures.tsv` has the columns `kind name value detail`, times in ps, capacitance in fF and leakage in nW. It ends with the line `# end`, and a file without it is taken as cut short.

| kind | name | value | detail |
|---|---|---|---|
| `scene` | `mode`, `corner`, `role` | the scene | |
| `setup` | endpoint pin | worst slack | check role |
| `hold` | endpoint pin, negative slack only | worst slack | check role |
| `slew`, `cap`, `fanout` | pin over its limit | value | limit |
| `clock_net` | net of a clock network | 1 | |
| `figure` | see below | number | |

| figure | meaning |
|---|---|
| `setup_worst_ps`, `setup_wns_ps`, `setup_tns_ps`, `setup_failing`, `setup_endpoints` | setup, recovery and clock-gating setup checks, worst path at each pin |
| `hold_worst_ps`, `hold_wns_ps`, `hold_tns_ps`, `hold_failing`, `hold_endpoints` | the same for hold, removal and clock-gating hold |
| `slew_violations`, `cap_violations`, `fanout_violations` | pins over Liberty's or the SDC's limits |
| `cells`, `vt_count_FLAVOUR` | standard cells, taps, fill, ties and antenna cells left out (a tie is a cell of a tie class, or one with an output and no input, since IHP's ties are plain core cells) |
| `macros`, `array_cells` | block instances, and cells with FIRM placement status |
| `utilization_pct` | cells, taps and macros over the core |
| `leakage_nw`, `vt_leakage_nw_FLAVOUR`, `array_leakage_nw` | typical corner only, macros left out, default activity |

Leakage with macros left out is the only leakage figure we quote, because the ASAP7 SRAM views carry made-up leakage and the bars of both blocks are on standard-cell leakage. Times are converted from the timer's own units, so the figures are in ps whether the Liberty is in ps (ASAP7) or ns (IHP). Scenes are named after signoff's modes and corners, `func/SS` on ASAP7 and `func/slow_1p08V_125C` on IHP, and every bar finds its corners by their role (slow, typical, fast), never by name.

## Bars table

`bars.tsv` has one row for each bar and scene, with the columns `bar where start result limit verdict note`. Besides the bars of the specification it holds two kinds of row. An `inputs` or `signoff` row fails when a file is missing, cut short or holds a line we cannot read. An `agreement` row compares our worst setup slack in each scene with signoff's figure, within 1 ps, so a session that read other views or parasitics than signoff did will show.

The start's own `frozen` check always fails (the start is compared with itself), so `equiv` and `frozen` are judged on the result alone. Other signoff checks fail the bar only with an item that the start does not fail. A routing rule that fails at the start too can still gain markers, so the router's marker count may not rise either.

The rows `drc`, `lvs`, `grid` and `macros` compare signoff's items in the result with those in the start. An item that fails in the result fails the bar when the start passes it, when its count is higher than at the start, or when it names a place or net that the start's complete list lacks. Where the start's list was cut short by signoff ("and 12 more"), only the count is compared. A DRC rule is compared marker by marker from signoff's `drc/violations.txt`, and a marker at a place where the start has none of that rule fails. The rules that stock blocks break too are not judged by signoff. Their marker counts, and how many of their markers lie where the start has none, are only noted.

| row | fails when |
|---|---|
| `drc` | the result has a rule item, a marker of a judged rule, or a `gds/wires` or `gds/cells` item that the start lacks |
| `lvs` | the result has an open, short, unlabelled port, untied well or drawn device that the start lacks |
| `grid` | a supply pin is on no supply net, or a supply net is cut or cannot be fed, and the start does not have that fault |
| `macros` | a macro lies outside the die, off grid or over another, a supply pin misses the grid, or its views disagree, and not at the start |
| `antenna` | a net breaks more antenna rules than at the start. On ASAP7 the row reads N/A with signoff's reason, since the kit has no antenna rules |

The `antenna` row is compared net by net. signoff's item names only the first three nets, so `antenna_table.py` reads signoff's own `check_antennas` report and log (`signoff/antenna/`) into `antenna.tsv` beside each run's tables: one row for each net that breaks a rule, with the number of gate pins and layers that break one and the first such pin. A net of the result fails when it has more of them than at the start, a net the start lacks included. A table that is missing, cut short or names another number of nets than signoff counted fails the row, of the null run as well.

The verdict column holds PASS, FAIL, NOTE or N/A, and only FAIL rows fail the judge. The null run gets the same rows with the verdict NOTE. They are there for the record and decide nothing, but a check that could not run on the null run still fails. A deck check that cannot run fails its row, whether it is a GDS that could not be streamed or read, a crash of signoff or a report without the check.

On IHP SG13G2 signoff runs the kit's main and extra KLayout rules on the whole die, with the SRAMs as black boxes, and `stream_gds.py drc` reads every marker from the decks' reports (`drc/*.lyrdb`). The table then has one window, the die, and the `drc_sample` row reads `1 of 1` and `the whole die`. A marker inside a library cell is given in that cell's coordinates, the same in every database. There are no stock rules, so the note on stock-rule markers is left out.

On ASAP7 signoff runs the flow's KLayout deck on a sample of the 10 um windows of the die, 36 of them or a fifth, whichever is more, so a `drc` PASS covers only those windows. signoff states how many windows it checked but not which, so the judge finds them from signoff's window files (`stream_gds.py drc`) and lists them in a `drc_sample` row for each run, as column and row of the 10 um grid from the die's lower left corner (c0r0). The draw depends on each database's wiring, so the result's sample can differ from the start's by a few windows. A result marker outside every window of the start's sample fails, since the start was never checked there.

## IHP SG13G2

The FEC block is judged with `signoff/fec-judge.toml` and `--leakage-pct 0`, with the greedy baseline's figures as `--baseline` once they exist. signoff's corners there are `slow_1p08V_125C`, `typ_1p20V_25C` and `fast_1p32V_m40C`, and the SRAM's -55 C view stands in at the fast corner (`signoff/fec.common.toml`). signoff's drc and lvs run in full on each database: the kit's main and extra rules, and Magic's extraction compared pin by pin. Its antenna check runs too, since the kit has antenna rules.

`tests/e2e/run.sh fec reduced|full` runs the whole path on the FEC block: the stock start (`make fec-start-reduced` or `fec-start`), `recoup_inputs.sh`, recoup, the null run and the judge, with `E2E_BASELINE=FIGURES_DIR` for the baseline bar. `make fec-recoup` runs it at full size. As on the FFT, the reduced block must pass every bar but the leakage ones. `tests/e2e/start_slack.py` matches the tool's corners to the judge's by role, so `slow` in the inputs meets `slow_1p08V_125C` in the judge.

We judged the judge on the reduced FEC start of commit d53009b, against itself and against two hand edits of it made by `tests/judge/fec_edit.tcl`. Both edits downsize `place2542` from `sg13g2_buf_2` to `sg13g2_buf_1` at its left edge, with a `sg13g2_fill_1` in the gap. In the first (`EDIT_MODE=resize+move`) its wires are left as they were, and `_3395_` (`sg13g2_nand2_1`) is moved 0.48 um onto its neighbour. In the second (`EDIT_MODE=eco`) the buffer's two nets are rerouted by an incremental global route and a detailed route of the whole block, as a block owner's quick ECO would do. Every judge ran with `-j 1 --parallel 3` beside other runs, on a machine with a load of about 25, and the bars were read by the `compare.tcl` of commit 319a4fa.

| bar | against itself | resize and move | rerouted resize |
|---|---|---|---|
| leakage, both modes | FAIL, 1,626.7755 nW both | PASS, 1,626.7216 nW (0.0539 nW less) | PASS, the same |
| setup TNS, slow, mode func | PASS, -323.6 ps | PASS, -323.6 ps | FAIL, -325.6 ps |
| setup failing endpoints, slow | PASS, 1 (func) and 0 (ref) | PASS | PASS |
| new setup failures, hold, electrical | PASS | PASS | PASS |
| placement | PASS | FAIL, `_3399_` overlaps `_3395_` | PASS |
| routing | PASS | FAIL, 5 nets open | PASS |
| router markers | PASS, 0 | FAIL, 13 | PASS, 0 |
| equiv, structure, crossings | PASS | PASS | PASS |
| frozen | FAIL, see below | PASS | PASS |
| drc | PASS, no marker | FAIL, 3 rules, 8 new markers (first `Act.b`) | PASS |
| lvs | PASS | FAIL, 5 opens and 3 shorts | PASS |
| grid, macros, antenna | PASS | PASS | PASS |
| clock wires (447 nets) | PASS | PASS | FAIL, 10 nets moved by the router |
| dont-touch wires (3 nets) | PASS | PASS | PASS |
| agreement with signoff, 18 rows | PASS, the same to 0.001 ps | PASS | PASS |
| all | 51 passed, 3 failed | 49 passed, 5 failed | 52 passed, 2 failed |
| wall time | 38 min 36 s | 28 min 22 s | 22 min 27 s |
| memory, largest process and all at once | 1.2 GB, 5.2 GB | 1.2 GB, 5.3 GB | 1.2 GB, 5.5 GB |

The leakage rows must fail against the start itself, since nothing was saved. The result's `frozen` row fails there because signoff will not compare a database with an identical file ("frozen.start is the final layout itself"). Only a self-judge meets this, and neither the judge nor the block is at fault. signoff's drc took 2,045 s of the first run, on one core a database. The rerouted edit is the kind of ECO that recoup must avoid: the detailed router moved wires of ten clock nets it was not asked to touch, and the one failing endpoint lost 2.0 ps. signoff's own `parasitics` check also failed on the resize-and-move edit (five nets with partial parasitics), but the judge has no row for it, as on the FFT, and the routing row names the same nets.

Note that signoff scales the IHP extraction's capacitance by 1.12 at the slow corner and by 0.88 at the fast one (`*C_UNIT 1.12 PF` in its SPEF), since the kit's rules are nominal only. recoup now extracts each corner the same way from its kit table (`etc/recoup.kits`), and on the reduced FEC trial start both corners' SPEF files equal signoff's but for the date line (`runs/extraction/record.md`).

## Greedy baseline

On the IHP block recoup must end below what a block owner's own greedy script reaches. `greedy.sh` is that script. It takes recoup's inputs file, knows no block by name, and runs in five steps:

1. It checks and loads the block and extracts the start exactly as `recoup run` does (the same Tcl procs), then opens one OpenROAD session a scene (every mode at the slow and fast corners) on that extraction, each with a second session that holds the scene's RC networks. A session at the typical corner gives each cell's leakage and one size down for each master.
2. It walks the cells once, most leakage first. A buffer (recoup's class `buffer`, which holds the hold cells) is tried for removal, and if that fails, like every other cell, for one size down. A move stays when every scene keeps it.
3. The kept moves are written as a recoup change list, `changes.txt`, and replayed, rerouted and extracted by recoup's own replay (`recoup::reroute`).
4. The stock flow's repair runs on the replay's extraction, followed by one more ECO route, the stock antenna loop, fill and extraction.
5. It writes the replayed and the repaired results and `report.txt`.

    flow/greedy.sh --inputs BLOCK.tcl --out DIR [--threads N] [--setup-margin PS] [--hold-margin PS] \
        [--slew-margin PCT] [--cap-margin PCT] [--rc SETRC.tcl]

The margins go to `repair_design` and `repair_timing` and default to the stock flow's defaults (all 0). A block passes its own flow settings, as `make greedy-reduced-fft` passes the FFT's `HOLD_SLACK_MARGIN`, `SLEW_MARGIN`, `CAP_MARGIN` and `SETUP_SLACK_MARGIN`. `--rc` names the platform's `setRC.tcl` (read from `$FLOW_HOME` at run time), which the resizer needs for the nets it changes. Without it those nets get the technology LEF's layer values. `--threads` sets the router's and the repair sessions' threads (default 4). Each scene's two sessions take one thread each, and the second mostly waits, so the walk keeps about as many cores busy as the block has scenes. `DIR` must be empty or absent. Bad input gives one `greedy: error:` line, exit status 2 and nothing in `DIR` but `error.txt`, and a failed session gives exit status 3.

### What a move must keep

A move stays when, in every scene, no endpoint goes below the smaller of zero and its start slack (within 1 fs), and no pin breaks a slew, capacitance or fanout limit that it kept at the start. The timing is OpenSTA's own after the edit. An endpoint that failed at the start is read pin by pin, and the timer's incremental worst slack and TNS show whether any other endpoint now fails. The limits are read on the moved cell's nets and on the nets that its outputs drive one and two cells on.

Three readings of the timer need care, and each has a case in `tests/greedy`:

- The timer reads a pin's slack from the arrival and required times it holds, without updating them, so the walk brings both up to date before it reads the endpoints that failed at the start. Without that a scene read them as they were before the move, and the walk kept a size that took such an endpoint from -5.03 to -5.46 ps (`failing_setup_size`).
- The endpoints that fail at the start are found by reading every endpoint's worst slack. `find_timing_paths` with `-slack_max` lists no endpoint whose failing path runs under a `set_min_delay` or `set_max_delay` bound, so a start failing such a bound stopped before the walk (`failing_path_delay`).
- OpenSTA's fanout report leaves the slack column blank for a net exactly one load over its limit, and a removal that did that was kept (`fanout_by_one`). Such a line is now read without its slack, and a violation line that cannot be read stops the session.

Every session reads the SDC and the platform's wire figures in the libraries' units and switches to ps and fF after them, as recoup's scene sessions do. IHP SG13G2's libraries are in ns and pF, and an SDC read after the switch took its 2.8 ns clock for 2.8 ps on the IHP development block (`units_ihp`).

A size is a `swapMaster` on the current parasitics, so the timer updates incrementally. A removal moves the buffer's loads onto its input net, as replay does, and the two nets' extracted RC trees are joined at the buffer's pins with `recoup::spef_merge`, the model recoup's own check pass uses. We do not leave the merge to the timer. Left alone, OpenSTA times the joined net on its pin capacitance only, with no wire at all (tried on `place1869` of the reduced FFT in run 1 of `runs/greedy-reduced`, whose two nets carried 2.6 fF of wire). The joined trees are not read back with `read_spef` in the session that times, because `read_spef` invalidates every delay of the design. Each removal tried would then cost a full timing update in every scene, and a refused one a second to put the nets back. The first version of the walk worked that way and took 3,476 s on the reduced FFT (run 3 of `runs/greedy-reduced`).

Each scene session therefore starts a parasitics session of its own, with the same database, Liberty, constraints and extraction. It makes every edit the scene session makes and never times. It reads the joined trees with `read_spef`, puts the two original trees back the same way when a removal is undone, and asks OpenSTA for the load capacitance of the net. OpenSTA then reduces the net's RC network to a pi model at the driver with an Elmore delay to each load, as its delay calculator does before every delay. The scene session sets that pi model and those Elmore delays on the driver with `sta::set_pi_model_cmd` and `sta::set_elmore_cmd`. The timer prefers them to the network and updates incrementally from the driver. They are OpenSTA's own reduction of the same network with the same pin capacitances, so the delays are those the scene session would compute from the network itself. A net takes its model from the parasitics session from the first removal that touches it on, since the scene session's own network no longer matches it, and the model is taken again after every size or removal that changes a pin on the net. The models cross in a file rather than on the console pipe, to avoid long lines on OpenROAD's console. The parasitics session writes each joined SPEF itself, with the header and name map of the start's SPEF read once, in exactly the form `recoup::spef_write_nets` writes.

On the reduced FFT start the walk with models made the same change list as the walk that re-times the whole scene, 1,111 changes line for line, with the same action and reason for every one of 8,129 candidates, in 486 s against 3,476 s (runs 3 and 4 of `runs/greedy-reduced`). One refusal names its endpoint at -6.946 ps where the full re-timing read -6.947 ps, which we take to be the incremental update's rounding, so a move could flip only at an endpoint within about a femtosecond of its limit.

The driver sends a move to every scene at once, and the refusal reported is the first in scene order. While the first scene (the main mode at the slow corner) has refused at least half of the last 100 moves, it tries each move alone first and the other scenes try it only when it passes, because a move it refuses then costs them nothing. A block that starts short of setup refuses most moves there, and its other scenes are spared most trials. Where most moves are kept, as on the reduced FFT, two rounds a move would cost more than they save.

One size down is the master of the same Liberty library (so the same Vt), with the same pins, functions and register clock edges and a smaller area, whose output drive resistance is the smallest one above the master's own, the smaller area on a tie. The smaller area is recoup's own rule for a downsize, and it keeps a delay cell, which has a buffer's function, from counting as the buffer's smaller size. Masters in the inputs' `dont_use` or with Liberty's `dont_use` are never a target. A size is tried only when the target leaks less, as `instance_power` reads both masters on unconnected scratch cells at the typical corner (the cells' own leakage, used for the order, is read on the block). Trying the removal first gives the same result as sizing first, because nothing of a removed buffer stays.

The walk leaves alone what recoup leaves alone, from recoup's own snapshot classes: dont-touch cells, cells on a dont-touch or clock net, the clock network, port buffers, FIRM, LOCKED and FIXED cells and `keep_placement` matches, macros and physical cells.

### The repair

The stock flow repairs with both corners in one session, and `setup` runs that way: `repair_design` and `repair_timing -setup` on the main mode. On a block with detailed routing, `repair_timing` in this OpenROAD crashes with signal 11 in the global router's database callback (`GlobalRouter::addDirtyNet` from a pin swap or a size, `getPinGridPositions` from a rebuffer) when it makes the session's first edit. We found it on the development block under its own SDC, which fails setup at the slow corner, with the 5_2_route and 6_final databases, and not with 4_cts or 5_1_grt. A `repair_design` that edits something first keeps it away, which is why the reduced FFT never met it. The setup session therefore begins the incremental global route before the repair, as the hold session does, and repairs setup with `-sequence vt_swap,sizeup,swap`. Buffering and unbuffering are left out, because with the route begun they stop on the routes they rebuild (RSZ-0074, "found route to 1 pins, expected 2"). The case `routed_repair` runs the setup session on that start, and its control shows the stock sequence still crashing. Hold is repaired in a second session with the fast corner alone, because with two corners loaded the timer gives a generated clock the slow corner's source latency at the fast corner too, the known issue on divided clocks. In run 1 of `runs/greedy-reduced` the two-corner session read -79.8 ps of hold slack at `stat_frames[2]` where the fast corner alone reads -1.0 ps, and `repair_timing -hold` gave up. The hold session protects setup at the fast corner only. The resizer estimates the nets it changes from placement, and every other net keeps the replay's extraction (the hold session drops from it the nets that the setup session rewired).

The repair may not change what the judge compares with the start. Clock and dont-touch nets are flagged dont-touch for the resizer. Cells are not, because the resizer stops (RSZ-3006) when a net it repairs has a dont-touch load, such as an SRAM pin. Registers are kept from sizing with `dont_use` on their masters, and any other cell recoup leaves alone that a repair resized is put back afterwards (the report counts them). The changed cells are legalized with every other cell locked (`recoup::legalize`), the touched nets are rerouted with the held nets FIXED, and the stock post-route antenna loop (up to five rounds of `repair_antennas` and detailed route) follows, then fill and `global_connect`. Nets that the setup session made have never had wires and the incremental global route does not know them, so the hold session makes each of them again before the route.

### Output

| path | contents |
|---|---|
| `changes.txt` | the greedy change list, relative to the start |
| `walk/moves.tsv` | every cell walked: `instance master kind target action reason detail saved_nw`, with recoup's reason codes, `no_saving` for a smaller size that leaks more, and the failing scene and pin in `detail` |
| `walk/leakage.tsv`, `walk/targets.tsv` | each cell's typical leakage, and each master's size down with both drive resistances and the leakage ratio |
| `replayed/` | the replay before repair: `result.odb`, `result.def`, `netlist.v`, `spef/CORNER.spef`, `nets.txt`, `changes.txt` |
| `repaired/` | the repaired result: the same files, `nets.txt` listing every net of the start whose wires differ, `setup.tsv` and `hold.tsv` (the repair's figures), `wires.tsv` and the session logs |
| `report.txt` | moves tried and kept by kind, leakage at each step, the repair's figures and time per step |
| `inputs.tcl`, `settings`, `start.txt`, `libs.tsv`, `masters.tsv`, `snap/0/`, `spef/`, `reroute/0/`, `log/` | the files of a recoup run folder that the walk and the replay use (the snapshot holds only the netlist and class files), the start's extraction, the replay's own folder and every session's log |

Leakage is recoup's figure, `instance_power` at the typical corner with macros left out, for the start, the walk's list applied to the start (predicted), the replayed and the repaired database.

### Judging it

`repaired/result.odb` is judged like any result. The null run reroutes every net of `repaired/nets.txt`, the nets of both reroutes that differ from the start:

    flow/null_run.sh --inputs BLOCK.tcl --nets DIR/repaired/nets.txt --out NULL
    flow/judge.sh --config signoff/NAME.toml --start START.odb --start-netlist START.v \
        --result DIR/repaired/result.odb --null NULL/result.odb --leakage-pct 0 --out GREEDY_JUDGE

The leakage recoup must beat is then the judge's own figure, and recoup's judge takes it with `--baseline GREEDY_JUDGE/result/figures`. `make greedy-reduced-fft` and `make greedy-reduced-fft-judge` do all of this on the reduced FFT, with DRC left out as in CI. `make greedy-fec GREEDY_THREADS=4` and `make greedy-fec-judge` do it on the full-size FEC start, with the block's own margins and its fitted wire figures (`tests/cases/fec/flow/layer_rc.tcl`, which reads `PLATFORM_DIR`). The FEC flow gives its hold margin in the libraries' ns (0.05) and the script takes ps (50).

## Tests

`tests/judge/run.sh` makes each bar fail once. The table cases edit copies of the small tables in `tests/cases/judge/tables/good`. The wire cases edit scratch copies of the routed development block (ORFS gcd on ASAP7, `build/devblock`), adding a stub to a clock net, to a net flagged dont-touch and to an ordinary net. The deck cases stream the development block and edited copies of it, run signoff's deck checks on each, and add what signoff reports to copies of the good tables. The antenna cases write signoff's antenna lines and the judge's table by hand for each run, since ASAP7 has no antenna rules: a net the start lacks and a net with more violations fail, equal violations pass, new violations in the null run alone are noted, and a missing table or one that names fewer nets than signoff counted fails. A wire drawn onto a neighbouring net's track must fail `lvs` (a short), a cell whose VDD pin is on no net must fail `grid`, and a missing or cut-short GDS must fail `drc` and `lvs`. A cut-short database must leave no GDS, and a DEF streamed from another folder must fail the via count. The suite prints `N passed, N failed` and exits 1 on any failure.
