# Engine unit cases

Each folder under `tests/cases/engine/` holds one run folder (`run/`) as the scene sessions would leave it, and an `expect` file with the facts that the engine's output must show. The cases are written from the specification alone, and every expected slack is worked out by hand from the Liberty tables in `tests/cases/engine/lib/`.

`check_case.py` copies the case into the build tree, adds the shared `lib/` folder to the run folder, runs `recoup-engine plan RUN_DIR P` or `recoup-engine settle RUN_DIR R` with the run folder as working directory, and checks the facts. CMake registers every case as a ctest test named `engine_CASE`. The engine's CMake file provides `RECOUP_ENGINE`, and we fall back to the `recoup-engine` target when it is not set.

A file in `run/` whose name ends in `.in` has `${NAME}` replaced by the environment variable and loses the suffix. The ASAP7 case uses this to read the kit's gzip Liberty from `$FLOW_HOME`. An unset variable fails the test, it is never skipped.

## Library

The small libraries have the ASAP7 names of INV, BUF, NAND2, DFFHQN and DHL cells in two sizes and two Vt flavours (L and R), plus TIEHIx1. Every table is 2x2 and linear in both indices, so interpolation is exact anywhere in range. At the slow corner (ss) a cell arc takes

    delay = a + k * load + 0.1 * input_slew
    output slew = 10 + m * load

with load in fF and times in ps. The fast corner (ff) halves every time value, the typical corner (tt) scales it by 0.75 and carries the leakage used for ranking.

| cell | a (L / R) | k (L / R) | m | input pin cap | max_capacitance | tt leakage (L / R) |
|---|---|---|---|---|---|---|
| INVx1 | 10 / 14 | 4 / 5 | 8 | 0.5 | 10 | 500 / 50 pW |
| INVx2 | 10 / 14 | 2 / 2.5 | 4 | 1.0 | 20 | 1000 / 100 pW |
| BUFx2 | 20 / 24 | 4 / 5 | 8 | 0.5 | 8 | 800 / 80 pW |
| BUFx4 | 20 / 24 | 2 / 2.5 | 4 | 1.0 | 16 | 1600 / 160 pW |
| NAND2x1 | 12 / 16 | 4 / 5 | 8 | 0.5 | 4 | 600 / 60 pW |
| NAND2x2 | 12 / 16 | 2 / 2.5 | 4 | 1.0 | 12 | 1200 / 120 pW |
| DFFHQNx1 (CLK to QN) | 30 / 36 | 4 / 5 | 8 | 0.5 | 8 | 2000 / 200 pW |
| DFFHQNx2 (CLK to QN) | 30 / 36 | 2 / 2.5 | 4 | 1.0 | 16 | 3000 / 300 pW |
| DHLx1 (CLK to Q) | 25 / 30 | 4 / 5 | 8 | 0.5 | 8 | 1500 / 150 pW |
| DHLx2 (CLK to Q) | 25 / 30 | 2 / 2.5 | 4 | 1.0 | 16 | 2500 / 250 pW |

The latch D to Q arc is 5 ps faster than its CLK to Q arc. Setup is 10 / 16 ps (flop) and 8 / 12 ps (latch), hold is 4 / 6 ps, for L / R at the slow corner. The flops and latches give their leakage only as `leakage_power` groups with `when` states, so the engine must take the mean.

The masters that a case lists in `masters.tsv` are the ones in its database and targets. Most cases list no larger size of an x1 cell, because INVx2 RVT leaks less than INVx1 LVT and we want those cases to test one thing at a time. `no_upsize_for_leakage` lists them all.

## Expect files

One fact a line, `#` starts a comment. Numbers in `guard` and `candidate` rows match within 0.01, and `*` matches anything.

| fact | meaning |
|---|---|
| `command plan P` or `command settle R` | the engine call, exactly one a file |
| `exit N` | exit status, 0 when not given |
| `change VERB INSTANCE OLD [NEW]` | this line is in the change list |
| `unchanged INSTANCE` | the change list has no line for the instance |
| `changes N` | the change list has N lines |
| `candidate INSTANCE KIND TARGET ACTION REASON` | a matching row in `candidates.tsv` |
| `reason INSTANCE REASON` | some row of the instance in `candidates.tsv` has this reason |
| `predict SCENE PIN CHECK SLACK TOLERANCE` | predicted slack in `predict.tsv` (scene as `func_ss`) |
| `saved INSTANCE NW TOLERANCE` | `saved_nw` of the instance in `moves.tsv` |
| `guard CHECK FIRST NOISE PREDICTION GUARD` | the row of `guards.tsv` |
| `action INSTANCE ENDPOINT` | a row of `settle/R/actions.tsv` |
| `failing N` | `settle/R/failing.tsv` has N rows |
| `error TEXT` | the only output line is a `recoup-engine: error:` line containing TEXT |
| `no_output` | the run folder is unchanged after the call |

Besides the listed facts, every run that does not expect exit status 2 is checked for the output files of its step, their header and column lines, field counts, a change list whose lines name each instance once with its start master and the right footprint relation, removals that give the same netlist in either order, a `moves.tsv` row and an applied candidate row for every change, and a `predict.tsv` row for every endpoint row of the snapshot.

## Timing model cases

These cases time their cells with late and early delays that differ from the table values, as a derated scene does. Two of them add an SLVT cell of their own, in a `tiny7_SL` library beside the run files, because the shared library has no cell with a table value under 1 ps or with a heavier clock pin.

| case | what it shows |
|---|---|
| `early_late_scaling` | with derates of 1.05 late and 0.95 early, a 12 ps table difference moves setup slack by 12.6 ps and hold slack by 11.4 ps, and a swap that fits the guard only unscaled is refused |
| `ratio_clamped` | a timer-to-table ratio of 2.2 or 0.45, and an SLVT inverter with a 0.8 ps table value, give the bare table difference |
| `clock_net_load_frozen` | an SLVT flop with a 1.5 fF clock pin is swapped to LVT, the clock buffer keeps its delay and slew, and only the path the flop launches moves |
| `arcs_without_early_columns` | a six-column `arcs.tsv` is read with early delays equal to the late ones |
| `arcs_seven_columns` | an `arcs.tsv` with `early_rise` but no `early_fall` is refused with nothing written |

## Latch and alignment cases

| case | what it shows |
|---|---|
| `latch_borrow_ends` | a buffer removal brings D of a latch that borrows 16.3 ps in 18.97 ps earlier, counting the first wire's resistance into the merged load. D reads the 2.67 ps by which it now arrives before the latch opens, and the flop behind Q gains only the 16.3 ps borrow |
| `align_less_credit` | a NAND input on a path with more reconvergence credit is slowed by 12 ps. With 35 ps more slack than the NAND output the endpoint does not move, and with 6 ps more it loses the 6 ps excess |

## Misprediction cases

Each of these cases has two hand-timed paths (u0 and u1 in front of f1/D, u3 or u2 and u3 in front of f2/D) and 120 added paths, one swapped inverter each, that pass 0 predicted well. The added paths put ten misses of the same size into every scene for setup and ten for hold, so the nearest-rank 99th percentile (rank 121 of 122 in a scene, rank 242 of both scenes pooled) is that size. A miss at one of the hand-timed endpoints is then either an outlier above the prediction part or covered by it.

| case | what it shows |
|---|---|
| `misprediction_held_cone` | with a 1 ps prediction part, a 6 ps miss at f1/D holds its cone. u1 stays because the timer keeps f1/D within its limit, and u0 gets no move |
| `misprediction_short_endpoint` | a 4.25 ps miss leaves f1/D at 9.75 ps, under the 10 ps limit of timed moves, so u1 is undone as `mispredicted` and u0 is held |
| `misprediction_pessimistic` | f1/D gets 20 ps more setup slack than predicted, and the hold of f2/D comes in 20 ps under its prediction. Only the cone of f2/D is held, a new move enters the cone of f1/D, and both prediction parts are 1 ps |
| `misprediction_covered` | with a 5 ps prediction part, misses of 5 ps and 4 ps at f1/D are beyond the 3 ps model tolerance but covered by the guard. The cone is not held, u1 stays and u0 is swapped against the 11 ps guard |

## Generated cases

`no_batch_limit_300/run/` is written by `no_batch_limit_300/make_case.py` from one hand-timed path, repeated 300 times. `guards_percentile/run/` and `guards_timed_moves/run/` are written by the `make_case.py` beside them. The misprediction cases keep their hand-timed files in `base/`, and their `make_case.py` copies those into `run/` and adds the 120 paths. The script that adds them sits in `misprediction_held_cone/`, and `misprediction_covered` starts from that case's `base/` with other predictions at f1/D and 6 ps of probe noise. Run a script again after changing it, or after changing a `base/` it reads.

`chain_merge_refused/make_case.py` writes the `run/` folders of the three `chain_merge_*` cases from one buffer chain below a driver, with the shared tables of `tables.py`. The `run/` folders of the five `merged_*` cases are written by `merged_ok/make_case.py`, which times its own snapshots with Elmore wire delays and writes a small library of a strong inverter and buffer (`tiny7_big`) beside them.

`merged_hold_bare/make_case.py` writes the `run/` folders of both `merged_hold_*` cases from inverters and hold buffers on 2 fF wires, with a helper that times the early side of a merged net without wire.

The settle cases on the in-place margin and on room before the last reroute are written by two scripts that time inverter and buffer chains with `chains.py`: `settle_margin_noise_reroute/make_case.py` writes that case, `settle_margin_noise_in_place` and `settle_probe_missing`, and `settle_room_one_footprint/make_case.py` writes the four `settle_room_*` cases. The expect files give the arithmetic by hand, and each script asserts the snapshot figures it relies on.

## Merged-net cases

A removal moves every load of the buffer's output net onto its input net. These cases check that the merged net is held to its slew, capacitance and fanout limits, with the first wire's resistance driving the second net's capacitance, and the two `merged_hold_*` cases that its early side carries no wire.

| case | what it shows |
|---|---|
| `chain_merge_refused` | removals in a chain whose merged net would break the limits are refused with reason `slew`, `cap` or `fanout` |
| `chain_merge_allowed` | the same chain with limits that allow the merge: every removal is applied |
| `chain_merge_check_pass` | a check pass that finds a merged net over its allowance undoes and holds the removals and the driver move on it |
| `merged_fanout` | a driver with 29 loads and a chain below it whose removal would take the net over `max_fanout` 32: each removal is refused with `fanout`, and of two that fit alone but not together only one is applied |
| `merged_slew` | a weak driver on a resistive first wire: the lumped model reads 58 ps against a 90 ps limit, the far loads see about 178 ps, so the removal is refused with `slew`; with 0.5 kohm it is applied |
| `merged_cap` | 12 fF on the merged net against a 10 fF limit from the SDC, or from the SDC and Liberty: refused with `cap`; a 5 fF control is applied |
| `merged_liberty` | no limit in `loads.tsv`: the driver's Liberty limits refuse a 556 ps slew and a 12 fF load |
| `merged_ok` | the same shapes with loose limits: all seven removals are applied |
| `merged_hold_bare` | a hold buffer whose removal keeps 16 ps of hold on the joined wires keeps only 4 ps with no wire on the early side, and is refused with `hold`; one with 15 ps more slack is applied |
| `merged_hold_check_pass` | a pass after the check pass takes the wire off the early side of a merged net that the timer saw joined (42 to 30 ps at f3/D), and then refuses a second removal on the same path |
