# recoup on the reduced FFT

The reduced FFT (N = 16, about 7,900 standard cells after the stock flow,
two `fakeram7_128x64`, 16-word arrays) is the block we develop on and the one
CI takes end to end. Its start came from the stock flow at 620 ps
(`build/fft/reduced/cc568b0f8dc5`, before the port-buffer fix of the flow).
Neither run below is a release figure: the leakage bar belongs to the
full-size block.

## Run 1: stand-in engine, probe of 2,000 nets

Commit 7a53e79 with a stand-in engine that writes a fixed list (300 swaps,
4 hold-buffer removals), settings `scene_jobs 3`, `threads 1`. The run
finished with exit 0 in 67 minutes and no hold or setup failure after the
reroute. Check-pass slacks after the reroute were within 7.0 ps at the slow
corner and 5.0 ps at the fast one.

| stage | seconds |
|---|---|
| load, extract, time | 97 |
| check passes | 90 |
| waiting for the noise probe | 2,088 |
| reroute | 1,749 |
| write | 22 |

Two stages made the hour. The probe rerouted 2,002 nets, many more than the
first pass needs to finish, and both routings ran on one thread. We cut the
probe's default sample to 200 nets (`probe_nets`) and went back to four
threads a session (34a546b).

## Run 2: first run with the real engine

Commit 34a546b, default settings. Exit 0 in 9 minutes 34 seconds.

    recoup-engine: pass 0: 6101 moves accepted of 24788 tried
    pass 1: setup 10 - 255.157 255.157
    pass 1: hold 10 - 77.856 77.856
    Standard-cell leakage at the typical corner (nW, macros excluded)
      start 14924.2, result 14754.5, saved 1.1%

The first pass took 6,103 moves (3,191 swaps, 2,088 downsizes, 822
removals) and predicted most of the leakage away. The check pass re-timed
the block with exactly that list and found the engine optimistic almost
everywhere:

| predicted minus timer slack (7,888 endpoints) | ps |
|---|---|
| median | 6.4 |
| 75th percentile | 34.3 |
| 95th percentile | 95.3 |
| worst | 255.2 |

The worst endpoints end deep paths in the twiddle multipliers, where nearly
every cell had moved. The engine evaluated each moved cell at the timer's
old input slew and passed a slew change on to the direct fanout only, so
slew growth along a chain of weaker cells was never counted. Pass 1 then
undid the moves in 6,056 mispredicted cones and held them, and the guard's
prediction part rose to 255 ps, which stopped every later move. 42 swaps
survived to the result, which timed clean.

The fix under way is slew propagation through every affected arc, checked
with a `predict` mode that times a fixed change list and compares it with
the timer's snapshot of the same list. Until it lands the tool saves almost
nothing on a block whose endpoints sit near zero slack.

The noise probe on 200 nets took 415 seconds and measured 8.9 ps of setup
noise (99th percentile) and 8.3 ps of hold noise (largest).
