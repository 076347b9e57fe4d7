# Tests

`make test` runs `tests/run_all.sh`, and CI runs the same command through `.ci/run` from a clean
clone with an empty `build/`. Nothing is carried over from one CI run to the next, so every stock
flow block the suites use is built in the run itself.

## How the run is laid out

The run is a set of jobs, each a suite or a build step that several suites share. A job starts as
soon as the jobs it needs have passed, so suites that share nothing run side by side. A job whose
prerequisite failed does not run and fails with the name of that prerequisite, and a job that
dies without writing its status counts as failed too. At the end every suite is reported in a
fixed order, followed by a table of when each job began and how long it took.

The longest chain is the reduced FFT: its stock start from RTL, then recoup, the null run and the
judge in `tests/e2e/run.sh fft reduced`. It starts at once, and everything else fits beside it.

| job | needs | contents |
|---|---|---|
| `engine-build` | | the engine, built once for every suite that runs it |
| `devblock` | | ASAP7 development block (`gcd`) through the stock flow |
| `ihpblock` | | IHP development block (`gcd`) through the stock flow |
| `fft-synth-reduced` | | synthesis of the reduced FFT start |
| `fft-start-reduced` | `fft-synth-reduced` | the rest of the reduced FFT start |
| short suites | | `fft-rtl`, `fft-drop-rtl`, `fft-frozen`, `fec-frozen`, `fec-rtl`, `fec-ports`, `size-budget`, `netlist-change`, `netlist-eco`, one after another |
| `engine` | `engine-build` | engine unit tests (ctest) |
| `tcl` | `engine-build`, `devblock` | the OpenROAD layer |
| `layout` | `devblock`, `ihpblock` | replay, reroute, fill, antenna, parasitics and scene slack cases, the replay and fill scripts side by side |
| `judge` | `devblock` | the judge's verdict cases |
| `greedy` | `devblock` | the greedy baseline's cases on a planted copy of the development block, and replay's flop edge case |
| `fft-ports` | `fft-synth-reduced` | one flop behind each port of the synthesized FFT |
| `reset-reach` | `fft-synth-reduced` | registers that the control reset reaches through its synchronizer, on hand-made netlists, the reduced FFT's synthesis and a synthesis of the reduced FEC made in the suite |
| `fft-drop-eco` | `fft-synth-reduced` | the drop's ECO netlist on the reduced FFT, proven and counted |
| `fft-report` | `fft-start-reduced` | the start's report, which must stop on a copy of the start whose divider flop has lost its dont-touch |
| `e2e-reduced` | `engine-build`, `fft-start-reduced` | recoup, null run and judge on the reduced FFT |
| `faults` | `fft-start-reduced`, `devblock`, `ihpblock`, and `fft-drop-eco` ended | the planted faults of `tests/faults/faults.tsv` |

The drop's ECO suite points `build/fft/reduced/current` at a synthesis of the changed RTL while it
runs, and the constraint fault reads the start through that link. The faults therefore wait for
it to end, whatever its verdict.

## Control reset reach

`rst_ctrl_n` is asserted at any time against the core clock, so the control run signal that its
synchronizer gives must reach the core only through the run synchronizer (`u_sync_run`). Neither
zero-delay simulation nor the timer with its default settings shows a path that breaks this,
because OpenSTA leaves out the preset and clear arcs of a flop unless
`sta_preset_clear_arcs_enabled` is set. `tests/reset_reach/reach.tcl` sets it, reads a netlist at
one corner with the block's func SDC and follows every path from `rst_ctrl_n`. Every register at
the end of such a path is listed with the clock that reaches it and the pin it was reached at,
either straight from the port or through a flop's preset or clear pin. A register fails if it is
on the core clock and is not the first stage of a named synchronizer, or if a timed path leads
from it to a core register other than such a first stage. The table gives each register's row.

The synchronizers are named for each block in `tests/reset_reach/run.sh`, as pairs of first and
second stage (`u_sync_run.u_stage0` and `u_sync_run.u_stage1` on both blocks). A pair fails when
either stage is missing or off the core clock, or when the first stage drives anything but the
second stage's D. The check also fails, with a message and no table, when a file is missing, an
instance has no Liberty cell, the port or the core clock is not found, or no register at all is
reached through a preset or clear pin, which is what the timer's default settings give.

The FFT is checked on the flow's own synthesis (`1_2_yosys.v` of the reduced start, built by the
step `fft-synth-reduced`) at the slow corner, and the FEC on the flow's synthesis made in the suite
(`tests/cases/fec/flow/flow.sh reduced synth`, about 10 s) at the slow corner. Four hand-made
netlists in `tests/cases/reset_reach` run first, with a small SDC of their own. The good one must
pass. `reach_bad_core.v` feeds the control run signal straight into a core flop,
`reach_bad_feed.v` has a control flop that resets from it and feeds a core flop, and
`reach_bad_stage.v` taps the run synchronizer between its stages, and each must fail on its own
row. The check is also run with a missing netlist, Liberty file, SDC and timer, with a Liberty list
that lacks the flops and with the arcs left off, and each of these must stop with its message. On
the RTL of the blocks before the run synchronizer was added, the check fails on the FFT's schedule
register (`scale_q`, which feeds the core's frame register) and on the FEC's frame copy (eight
core flops in `u_control`) and its settings register.

The check reads synthesized netlists only. After placement the reset buffering and the clock tree
change the netlist, and the check has not been run on a start's final netlist.

## Dont-touch in the FFT report

The reduced start's report (`tests/cases/fft/flow/report.tcl`) stops when a dont-touch cell or net
has lost its flag. `tests/fft_report/run.sh` clears the flag of the divider flop
(`u_clkdiv.u_flop`) in a copy of the start's `6_final.odb` and runs the report on the copy and on
the start, with the command that `flow.sh reduced report` uses, in mode func at the slow corner,
where the report checks the dont-touch cells. The report must stop on the copy with its error for
that flop, and finish on the start. Each run has a work folder of its own under
`build/fft-report`, so nothing is written into the start's folder. The report of commit 8b9ccb1 did
not list the divider flop, and with it the suite fails because the copy's report finishes. The
script takes another report script as its argument for that purpose.

## Cores

`CI_CORES` sets the cores the run may use and defaults to the machine's count, capped at 16. The
reduced start's stock flow, recoup's sessions and router, the null run and the judge take that
many threads. The reduced start's database has been the same at 3, 4 and 8 threads (the same
SHA-1 at every stage), so the count changes the time and not the start. The development blocks
are built on four cores, and the stand-in runs of `tcl` on one thread a session.

The planted faults run at a lower priority beside the end-to-end run, which sets the pace. They
run every check twice, on a clean copy of the tree and on the planted one, at most `FAULTS_JOBS`
checks at once (one for every four cores by default). The copies share the development blocks
and the reduced start of the main tree, which are inputs to the checks and never planted, and
build their own engine.

## What CI leaves out

The full-size runs (`make fft-recoup`, `make fec-recoup`), the full-size starts, the greedy
baseline on a test block and the FFT drop's start are release targets outside CI. The greedy
baseline's own cases run in CI on the development block, and the cases listed as `greedy/NAME` in
`tests/known_misses.txt` print their failure without failing the suite. The reduced end-to-end run
leaves DRC out of the judge and says so in its bars table. The reduced FEC end to end
(`tests/e2e/run.sh fec reduced`) is not in CI either, because it would add a second stock start
and end-to-end chain to the run.
