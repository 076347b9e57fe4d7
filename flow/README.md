# Judge

The judge decides whether a recoup result meets the bars of the specification (section "Bars"). It shares nothing with the tool. signoff is run on the start, the result and the null run, and then we time every mode and corner again in fresh openroad sessions on signoff's own parasitics, Liberty views and SDC. signoff's checks decide placement, routing and logic. Our sessions give the figures that signoff does not compare, such as leakage, every setup endpoint and every electrical violation pin by pin.

The null run replays an empty change list on the start and reroutes exactly the nets that the tool's last reroute touched. The slack it loses at endpoints that met setup is the noise of a reroute, and the violations it adds are allowed to the result too.

## Running

The signoff configuration of a block takes the judged database as `[vars] odb`, the start database as `start_odb` and the start netlist as `start_netlist`. `files.synth` should be the start netlist, and `[frozen]` should name `$start_odb` with `keep = ["logic"]`.

    flow/null_run.sh --inputs BLOCK.tcl --run RUN_DIR --out build/NAME/null
    flow/judge.sh --config signoff/NAME.toml \
        --start START.odb --start-netlist START.v \
        --result RUN_DIR/result/result.odb --null build/NAME/null/result.odb \
        --leakage-pct 25 --out build/NAME/judge -j 3

`judge.sh` prints the bars and writes them to `OUT/bars.tsv`. It exits 1 when any bar fails or anything could not be measured. `--baseline FIGURES_DIR` adds the greedy baseline's leakage as a second leakage bar (IHP block), and `--dont-touch "PATTERN ..."` adds nets named in the inputs file to those held by database flags.

For a start record, run signoff once and measure its sessions:

    signoff run signoff/NAME.toml --only timing,placement,routing,logic --out build/NAME/start
    flow/measure.sh build/NAME/start build/NAME/start/figures 3

`measure.sh` runs one session a scene, at most three at a time, and prints one table with a column a scene (`figures/table.tsv`). The Vt flavour of a cell comes from its master name by glob, first match wins. The default `MEASURE_VT` is `SLVT *_SL LVT *_L RVT *_R` for ASAP7, and `MEASURE_VT="ALL *"` suits a kit with one Vt.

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
| `cells`, `vt_count_FLAVOUR` | standard cells, taps, fill, ties and antenna cells left out |
| `macros`, `array_cells` | block instances, and cells with FIRM placement status |
| `utilization_pct` | cells, taps and macros over the core |
| `leakage_nw`, `vt_leakage_nw_FLAVOUR`, `array_leakage_nw` | typical corner only, macros left out, default activity |

Leakage with macros left out is the only leakage figure we quote, because the ASAP7 SRAM views carry made-up leakage.

## Bars table

`bars.tsv` has one row for each bar and scene, with the columns `bar where start result limit verdict note`. Besides the bars of the specification it holds two kinds of row. An `inputs` or `signoff` row fails when a file is missing, cut short or holds a line we cannot read. An `agreement` row compares our worst setup slack in each scene with signoff's figure, within 1 ps, so a session that read other views or parasitics than signoff did will show.

The start's own `frozen` check always fails (the start is compared with itself), so `equiv` and `frozen` are judged on the result alone. Other signoff checks fail the bar only with an item that the start does not fail. A routing rule that fails at the start too can still gain markers, so the router's marker count may not rise either.

## Tests

`tests/judge/run.sh` makes each bar fail once. The table cases edit copies of the small tables in `tests/cases/judge/tables/good`. The wire cases edit scratch copies of the routed development block (ORFS gcd on ASAP7, `build/devblock`), adding a stub to a clock net, to a net flagged dont-touch and to an ordinary net. It prints `N passed, N failed` and exits 1 on any failure.
