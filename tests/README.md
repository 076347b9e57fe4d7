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
| `fft-drop-eco` | `fft-synth-reduced` | the drop's ECO netlist on the reduced FFT, proven and counted |
| `e2e-reduced` | `engine-build`, `fft-start-reduced` | recoup, null run and judge on the reduced FFT |
| `faults` | `fft-start-reduced`, `devblock`, `ihpblock`, and `fft-drop-eco` ended | the planted faults of `tests/faults/faults.tsv` |

The drop's ECO suite points `build/fft/reduced/current` at a synthesis of the changed RTL while it
runs, and the constraint fault reads the start through that link. The faults therefore wait for
it to end, whatever its verdict.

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
