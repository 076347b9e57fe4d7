# recoup's extraction against the judge's on IHP SG13G2

On the reduced FEC trial start (work folder a3d77d3eed7d, built from earlier flow files and not frozen) the judge's func slow setup slack read -323.6 ps, while timing on recoup's own extraction read +158.4 ps. signoff scales the capacitance of IHP's nominal rules by 1.12 at the slow corner and 0.88 at the fast one, by writing the factor into each corner's `*C_UNIT` line. recoup's extraction wrote `*C_UNIT 1 PF` at every corner. Its SPEF of either corner was signoff's typical SPEF line for line, except for the date.

Commit 6707187 makes each corner's parasitics from a kit table (`etc/recoup.kits`) keyed by kit and corner role, with the scale in `*C_UNIT` and the cut resistances that signoff sets (specification, "Extraction"). Both corners' SPEF files of the trial start then equal signoff's `slow_1p08V_125C.spef` and `fast_1p32V_m40C.spef` except for the date line. The cut resistances change nothing there: with the IHP cut layers at 0, 2, 20 and 200 ohm the SPEF was the same.

The judge's figures come from `signoff run signoff/fec.toml -D work=... --only timing` (signoff 1.6d) and `flow/measure.sh`, and recoup's from `tcl/extract.tcl` and one `tcl/scene.tcl` session a scene on the same database, compared by `tests/e2e/start_slack.py`. signoff's slack check reported:

    fail setup/func/slow_1p08V_125C: -0.32365 ns (at least 0), frame_event$_DFF_P_/Q to stat_frames[15]$_SDFFE_PN0P_/D

Worst slack per scene in ps, recoup's scenes with the unit change described below:

| scene | check | judge | extraction of adca0db | extraction of 6707187 |
|---|---|---|---|---|
| func slow | setup | -323.645 | 158.383 | -323.645 |
| func slow | hold | 166.832 | 138.281 | 166.832 |
| func fast | setup | 2,738.632 | 2,722.829 | 2,738.632 |
| func fast | hold | 39.036 | 52.319 | 39.036 |
| ref slow | setup | 2,240.858 | 2,284.558 | 2,240.858 |
| ref slow | hold | 166.832 | 138.280 | 166.832 |
| ref fast | setup | 2,738.632 | 2,722.829 | 2,738.632 |
| ref fast | hold | 39.036 | 52.319 | 39.036 |

With 6707187 every scene agrees exactly, well inside `start_tolerance_ps` (1 ps).

These recoup figures were not taken with `tcl/scene.tcl` as committed. A scene sets `set_cmd_units -time ps -capacitance fF` before it reads the SDC, and the FEC's SDC is in ns, so every clock period and delay of it is read as ps. The committed scene read -7,653.9 ps (old extraction) and -8,136.0 ps (new) at func slow. The figures above come from a run-time copy of `scene.tcl` that sets the units after the second `read_spef` instead. On ASAP7 the change is neutral, since the libraries and the SDC are in ps. That change is not part of commit 6707187, so the FEC's start-slack check still fails until the scene sessions read the SDC in the library's units.

On ASAP7 nothing changed. The reduced FFT start's SPEF files from the extraction of adca0db and of 6707187 are the same except for the date line, and both equal signoff's `SS.spef` and `FF.spef` from `signoff run signoff/fft.toml --only parasitics`. The database already holds the table's cut resistances for V1 to V8 from the platform's `setRC.tcl`.

Not run: `recoup run` and the judge on the FEC (no accepted start), the full-size FEC and FFT, and the FEC end-to-end test. The rules files given by `rcx` are not checked to be the kit's reference rules, so rules of a corner of one's own on IHP would be scaled again.
