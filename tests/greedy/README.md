# Greedy baseline cases

These cases test `flow/greedy.sh` against its own rules on a small block where we know the right answer in advance. `make test-greedy` runs them (about eight minutes on two threads) and prints one PASS, FAIL or MISS line a case, then `N passed, N failed`.

## The fixture

The block is the development block (ORFS gcd on ASAP7, `make devblock`), timed with `tests/cases/greedy/base.sdc`, a 1,000 ps clock on which every path has room. `measure.tcl` extracts it with recoup's own rules and reads, at the slow (WC) and fast (BC) corner, the structure of every buffer and sizable cell, the worst path through each and the load slews of each driver one size down. `plan.py` then picks one cell for each case and writes the constraint that makes its answer certain, from those figures alone. `apply.tcl` writes the planted database: the Vt swaps of the chain, the dont-touch flags and the FIRM cells. The cells around a planted path are kept in place through the run's `keep_placement` list, so that no other move shifts its margin. The choice is made by rule, not by name, so a rebuilt development block gets its own cells.

A failing endpoint at the start changes how the script times every move, so the cases are spread over four starts of the same database, one inputs file each:

| start | modes | what is planted |
|---|---|---|
| clean | func, test | passing min-delay bounds, a capacitance limit in func, fanout and slew limits in test |
| setup | func | two endpoints failing setup by 5 ps (clock uncertainty at their flops) |
| hold | func | one endpoint failing hold by 2 ps (clock uncertainty at its flop) |
| delay | func | one endpoint failing a min-delay bound by 2 ps |

The script is stopped once its walk is written on the clean and setup starts, and once every scene has timed the start on the delay start. The hold start runs through replay, repair and extraction.

## Cases

| case | situation | right answer |
|---|---|---|
| fixture | the planted start, timed in fresh sessions | every planted slack within 0.5 ps of its plan, no electrical violation in func |
| fast_only | a buffer whose removal breaks a min-delay bound at BC only, with 72 ps of slack at WC | removal refused for hold in func BC |
| second_mode | the same in mode test only | removal refused for hold in mode test |
| order | a chain of five buffers under a bound that takes exactly one removal; the middle one is SLVT, the rest RVT | the SLVT one removed, the others refused for hold |
| slew | a driver whose next smaller size takes its loads above the slew limit (101 against 90.8 ps) | size refused for slew |
| cap | a removal that joins 27.2 fF onto a net, limit 23.7 fF | removal refused for cap |
| fanout | a removal that joins 9 loads, limit 7 | removal refused for fanout |
| fanout_by_one | a removal that joins 8 loads, limit 7 | removal refused for fanout |
| protected_walk | dont-touch flag and pattern, a dont-touch net with its driver and load, FIRM buffer and cell, `keep_placement`, port buffers, clock tree with its dummy loads, flops | never in the change list, left for its own reason |
| failing_setup_size | an endpoint at -5 ps whose worst path runs through a sizable cell | size refused for setup at that endpoint |
| failing_setup_removal | an endpoint at -5 ps whose worst path runs through a buffer | removal kept, since it improves the endpoint |
| failing_hold | an endpoint at -2 ps whose worst hold path runs through a buffer | removal refused for hold at that endpoint |
| failing_path_delay | the start of the delay row | every scene times the start |
| replay | the change list of the hold start | the replayed DEF is the start with exactly that list applied |
| start_extraction | the script's start extraction | the same nets and parasitics as `tcl/extract.tcl` on the start |
| protected_replayed, protected_repaired | the protected cells | the same master, status and place after replay and after repair |
| repair_hold | the endpoint failing hold at the start, untouched by the walk | no hold violation in func BC after the repair, timed in a fresh session |
| eco_route | the repaired database | every signal net routed and extracted at both corners, the repair's own net included |
| units_ihp | the IHP development block (gcd on IHP SG13G2, `make ihpblock`, built for this suite in `build/greedy-ihp`), whose SDC and wire figures are in ns and pF | the walk's scene sessions and the repair's two sessions read the same worst setup and hold slack in every scene as a plain session in the libraries' units, within 1 fs, and the repair's placement estimate gives the same wire capacitance on 20 nets within 0.001 fF |
| routed_repair | the repair's setup session on the routed development block under its own SDC, which fails setup at the slow corner (WNS about -368 ps) | the session ends with status 0 after at least one size or pin swap |
| replay_flop_edge | a change list swapping a rising-edge flop to a cell with the same footprint and pins but the falling edge (`edge.sh`, the cell written at run time from the kit's own files) | replay refuses line 3 and leaves the start as it was |

The figures in the table come from the plan of the run below.

Every case of `check.py` is also run once on a copy of its inputs with a planted fault (a refused move marked applied, a protected cell sized, a replayed master put back, a negative hold slack, an unrouted net), and its `_control` line passes only when the case fails there. `failing_path_delay` and `replay_flop_edge` have no planted copy. `units_ihp` has a control of its own: copies of the scene and repair session files that set ps and fF before they read the SDC, as both once did, must fail it on the slow corner's setup slack, the repair's setup slack and the estimate (func slow -3,917.980 ps against -1,120.780 ps). `routed_repair` has one too: a copy of the repair without the incremental global route and with the stock move sequence must crash with signal 11.

## Last run

`make test-greedy` at commit 6e784a5, on two threads beside three full-size stock flows (load average about 20), took 498 s and printed 42 passed, 0 failed and no listed miss: 22 cases and 20 controls. The script's full run on the hold start took 231 s of it. Some lines of its output:

    PASS failing_path_delay: every scene timed a start failing a min-delay bound
    PASS units_ihp: 28 figures compared, 0 differ; setup slack at slow -1120.7797 ps
    PASS units_ihp_control: the old order fails it (scene slow max slack: differs by -2797.2000 (-3917.9797 against -1120.7797))
    PASS routed_repair: 36 sizes and pin swaps at setup WNS -367.554 ps, exit 0
    PASS routed_repair_control: the stock sequence crashes without the incremental route (status 139, signal 11)

At commit 1f26198 the same suite had 5 listed misses. `failing_setup_size` and `failing_setup_removal` passed once the walk brought arrivals up to date before reading the start's failing endpoints, `failing_path_delay` once those endpoints were read one by one, and `fanout_by_one` once the fanout report's blank slack was read. `replay_flop_edge` passed once replay compared clock edges.

## Listed misses

A case named `greedy/CASE` in `tests/known_misses.txt` still runs and prints MISS with the reason, without failing the suite. A listed case that passes asks to be taken off the list.
