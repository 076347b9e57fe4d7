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

## Run 3: prediction model reworked, guard at the 99th percentile

Commit 4a40c17. The engine now aligns its graph to the timer's arrival at
every pin, which had hidden real changes behind later fanins, and carries
slew changes downstream through every affected cell. Timed against the same
first-pass list with the new `predict` and `accuracy` subcommands:

| predicted minus timer slack | before | after |
|---|---|---|
| median | +6.4 ps | +2.1 ps |
| 95th percentile of the size | 95.3 ps | 23.2 ps |
| within 5 ps | 40% | 50% |
| worst | +255 ps | -74 ps |

The guard's prediction part became the 99th percentile of the error, so
one outlier no longer sets every margin. It still came out at 28 ps for
setup and 31 ps for hold, and the rule that undid every move in a
mispredicted cone left 137 changes after the second pass. The run was
stopped there.

## Run 4: mispredicted cones held, moves kept where the timer agrees

Commit dca9789. A cone whose endpoint the engine mispredicted now takes no
new move, and its moves are undone only where the timer shows the endpoint
below its limit. Moves the timer has timed answer to the noise and the
first-pass guard, not to the prediction part.

    pass 0  6,131 changes
    pass 1  3,037 changes
    pass 2  3,012 changes (1,673 swaps, 901 sizes, 438 removals)
    engine's estimate of the saving: 3,992 nW of 14,924 (26.7%)

The second pass's predictions, timed by the third check pass, had a median
error of -0.3 ps and 78% of endpoints within 5 ps. The run then stopped at
replay, which did not find `stat_frames[5]$_SDFFE_PN0P_`: the database keeps
the brackets escaped and the snapshot names do not (fixed in 9e4493b). With
that fixed, the same list replayed to a clean route but changed the wires of
90 held clock nets, the leaf nets of flops that had been swapped to RVT.
The router revisits the pins of a swapped cell, so replay now makes swaps
of equal footprint after the detailed route (37e1aeb). The list then
replayed with every held net unchanged and no router violation, in 14
minutes for 2,493 rerouted nets.

No run on this block has yet reached the judge. The CI end-to-end run is
the first with all of these fixes, and its figures are not part of this
record.
