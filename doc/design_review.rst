Design review
=============

The plan of recoup was reviewed before design work began, by reading it
against the requirements and working concrete cases through it. Each fault
below was shown with a failing case and the plan was fixed. The last column
names the test or run that covers the fix, or says that none exists yet.
Rows R1 to R12 come from the first review of the plan, rows S1 to S4 from a
second review of the plan and the requirements, and S5 to S9 from runs on
the reduced FFT. Rows T1 to T5 come from a review of the first full-size
start and of the judge, T6 to T10 from the first full-size runs of
recoup, and T11 and T12 from the full-size runs on the second block. Rows
U1 to U6 come from a review of the plan for the second release (the IHP
block and its greedy baseline, the FFT netlist drop, run time and CI).
Where a fix is not built or not yet run at full size, the last column says
so and names the test or run that must cover it, marked open. Rows V1 and
V2 come from a review of the first release's runs.

Severity is *serious* where the case leads to a wrong or illegal result or a
missed bar, *moderate* where it costs time or leaves a check without force.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A check pass times a buffer removal on the start parasitics. The loads
       moved onto the buffer's input net have no parasitic node, so the timer
       sees them unannotated: hold reads pessimistic, setup optimistic, and
       good removals are undone or inflate the guard.
     - serious
     - Scene sessions join the two extracted networks at the buffer's input
       and output nodes and annotate the merged net, as the engine models it.
     - ``tests/tcl/merge_test.tcl``: the delay to a moved load on the
       joined networks equals an Elmore figure worked out from the SPEF
       text (1.401 ps), not the unannotated 0.000 ps
   * - R2
     - The start is timed on the owner's SPEF (nominal, or stale) and the
       result on the judge's extraction, which scales capacitance by corner.
       Every endpoint then reads worse after the reroute, and settling strips
       good moves or reports false failures.
     - serious
     - The start is extracted at every corner with the judge's rules and all
       timing uses that. The owner's SPEF is compared net by net and refused
       when it does not belong to the database.
     - ``tests/cases/badinput/stale_spef.tcl`` (a stale SPEF is refused
       with nothing written); ``tests/e2e/start_slack.py`` in the reduced
       end-to-end run compares the tool's worst setup and hold slack of
       every scene with the judge's. It failed on the first runs (-3.847
       against -5.705 ps at func slow), because scenes read the SDC before
       the parasitics and the SDC's port budgets come from the layout's
       clock arrival. Scenes now read parasitics, SDC, then parasitics
       again, as the judge does, and the same start then reads -5.705 ps
   * - R3
     - A removed hold cell leaves an endpoint at the guard, the reroute takes
       it below zero, and settling undoes swaps and picks faster Vt, which
       makes hold worse. The run ends with hold failures after three
       reroutes.
     - serious
     - Hold failures are repaired in place by slowing the data path (slower
       Vt of equal footprint), checked against setup in every mode. Restores
       come last and the last round is in place. The hold guard uses the
       largest probe loss.
     - ``engine_settle_hold_in_place`` (in-place repair by a slower
       variant, setup checked); the full-size run (run 2 of
       ``runs/recoup-full``) settled in two rounds, the last in place,
       with hold clean in every scene
   * - R4
     - A database written after extraction loses the router's patches, so the
       routing check finds markers on a clean route.
     - serious
     - The database and DEF are written straight after detailed route and
       extraction runs in a separate session.
     - ``tests/layout`` reload case: the written database has no marker
       the start lacks, while a copy written after extraction has 5,789
   * - R5
     - A stock ASAP7 run with LVT and SLVT only puts no RVT master in the
       database, so every LVT to RVT swap fails and the 25% budget cannot be
       met.
     - serious
     - Target libraries are an explicit input. The stock FFT run gets all
       three flavours, LVT first, and the budget is worked out again from
       the start's real Vt mix.
     - FFT stock flow with all three flavours, LVT first
       (``runs/fft-start``); a target flavour outside the database is not
       yet tested
   * - R6
     - Two chained hold buffers are removed by net name. The first removal
       drops the net the second names, and replay fails half way with the
       database changed.
     - moderate
     - A removal names only the buffer, and replay applies the whole list to
       an in-memory copy before touching the database.
     - ``engine_buffer_chain_removal``; ``tests/layout`` chain removal in
       three orders and five bad lists that leave the database unchanged
   * - R7
     - An endpoint that meets setup at the start but below the guard breaks
       its limit before any move, so either no move is accepted or settling
       chases it into SLVT.
     - serious
     - The setup limit of an endpoint met at the start is the lower of the
       guard and its start slack.
     - ``engine_r7_endpoint_below_guard``
   * - R8
     - The ECO reroute rips up neighbours, dont-touch nets and clock trunks
       among them, which moves latency and breaks the dont-touch order
       unnoticed.
     - serious
     - Dont-touch and clock nets keep their wires. They are compared with
       the start after every reroute and by the judge, and a difference
       stops the run.
     - ``tests/layout`` held-net cases and the judge's ``wires_clock``
       and ``wires_dont_touch`` cases; the first resize on the
       development block did move a clock trunk until held nets were
       routed as fixed; ``tests/layout`` ``flop_restore``: a
       settle replay from a routed result that undoes flop swaps keeps the
       clock wires. It failed (four clock nets) until swaps undone from a
       base waited for the route, as the first full-size run had failed
       on twelve clock leaf nets in its settle reroute
   * - R9
     - Guards stored as per-block figures need a tool run to measure, and
       after a netlist drop the old figure belongs to another netlist.
     - serious
     - Guards are worked out inside every run from a documented default, the
       noise probe and the largest check-pass error.
     - ``engine_guards_first_pass``, ``engine_guards_raised_undo``; the
       netlist-drop run is not built yet
   * - R10
     - A restore-and-reroute settle round costs about 20 minutes, and three
       of them push the run to nearly two hours.
     - moderate
     - At most two reroutes, in-place repair first, the last round in place.
     - ``engine_settle_restore_needed`` (exit 3 only while a reroute is
       left); in the full-size run the two reroutes took 646 and 590 s
       on twelve threads, and the whole run 2,279 s
   * - R11
     - Four checked batches of a few thousand moves cannot reach the 20,000
       or more swaps that the ASAP7 budget needs.
     - moderate
     - A pass has no fixed size. It takes every move its timing allows and
       the check pass times them all.
     - ``engine_no_batch_limit_300``; the first pass on the reduced FFT
       took 6,103 moves, most of them undone by the check pass (see
       ``runs/``; on the full-size FFT the
       first pass took 37,657 moves and the final list held 22,587 swaps
       (run 2 of ``runs/recoup-full``))
   * - R12
     - The shipped fakeram7 models OR each write into the stored word, and
       four of them are empty stubs, so the smoke test fails or tests
       nothing.
     - moderate
     - The block carries its own behavioural models of the macros it uses.
     - ``tests/cases/fft/tb/sram_model_tb.sv``, seen failing on a copy of
       the shipped model
   * - S1
     - On the one-Vt IHP block a reroute takes 5 ps from an unedited
       endpoint with 2 ps of hold slack. Settling has no slower Vt, a
       smaller driver needs a reroute, and the last round is in place, so
       the block is written with a hold violation.
     - serious
     - Settling may insert a hold buffer at the endpoint, which takes a
       reroute. If a bar the start met still fails after the last round, the
       best version that meets every bar is written, at worst the start
       with no edits.
     - not built yet (the IHP block does not exist)
   * - S2
     - A flop swapped to a slower flavour needs more setup time. The engine
       moves only delays, so it predicts slack the timer does not see, undoes
       moves and raises the guard for every endpoint.
     - serious
     - The engine reads the setup, hold, recovery and removal tables and
       moves the required time at a swapped cell's data pin by their
       difference.
     - ``engine_flop_setup_constraint``
   * - S3
     - The noise probe reroutes every candidate's nets and outlasts the
       planning passes that need its guards. With the default guard the
       first pass leaves an endpoint at 6 ps, the probe measures 12 ps of
       loss, and nothing undoes the move.
     - serious
     - The probe works on a bounded sample of nets so it ends within the
       first pass, and when the measured guards rise the engine undoes moves
       until every endpoint meets its new limit before any reroute.
     - ``engine_guards_raised_undo``; the probe is bounded by
       ``probe_nets``, since 2,000 nets took 35 minutes on the reduced
       FFT
   * - S4
     - A flop outside the arrays is downsized. Its clock pin moves, replay
       destroys the leaf clock net, and the clock wire comparison stops the
       run after a full reroute.
     - serious
     - A cell with a pin on a clock net takes only swaps of equal footprint
       and is held fixed in legalization.
     - ``engine_protected_cells`` (reason ``clock_pin``); replay also
       refuses a resize on a cell with a clock pin
   * - S5
     - The first pass on the reduced FFT took 6,103 moves. Its largest
       prediction error, 255 ps at one multiplier endpoint, became the
       guard of every endpoint for the rest of the run, and the run kept
       42 swaps.
     - serious
     - The prediction part of the guard is the 99th percentile of the
       error. The cones of endpoints beyond the model tolerance are still
       undone and held, and settling repairs what the reroute shows.
     - ``engine_guards_percentile`` (one 40 ps outlier among 200 endpoints
       leaves the guard at 11 ps), ``engine_guards_timed_moves``; run
       records in ``runs/recoup-reduced``
   * - S6
     - The engine added bare table differences to the timer's derated
       delays, timed early arrivals on late delays, and let a swap on a
       clock net move launch arrivals while capture edges stayed put. After
       the first pass on the reduced FFT, 814 of 984 slow-corner hold
       endpoints were predicted more than 3 ps optimistic, and their cones
       were undone and held.
     - serious
     - Snapshots carry derated early and late arc delays. Differences are
       scaled by the timer's delay over the table value, early arrivals
       travel on early delays, clock arrivals never move, and the cones in
       front of generated clock sources count as clock network.
     - ``engine_early_late_scaling``, ``engine_ratio_clamped``,
       ``engine_clock_net_load_frozen``, ``engine_arcs_without_early_columns``,
       ``engine_arcs_seven_columns``; ``engine/tools/accuracy.py`` on the
       same moves: 234 such hold endpoints
   * - S7
     - Alignment to the timer gave a fanin its extra slack only when it
       reached past the pin's arrival. A fanin with less clock
       reconvergence credit that fell short was treated as the pin's worst
       path, and one buffer removal on the reduced FFT was predicted 125 ps
       pessimistic.
     - moderate
     - Every fanin whose slack exceeds the pin's by more than its arrival
       gap moves the pin only once its slack falls to the pin's.
     - ``engine_align_less_credit``; ``engine/tools/accuracy.py`` on the
       reduced FFT's first-pass moves (worst removal error +21 ps)
   * - S8
     - Refill after a reroute restored the recorded fill and then ran the
       placer's filler placement, which does not see fill already placed.
       Every refill laid a second layer of fill, 30,534 overlaps on the
       reduced FFT after two reroutes.
     - serious
     - Refill finds the free sites of each row itself and fills only those.
     - ``tests/layout/fill.sh`` (replay onto the start, again onto that
       result, and a settle-like list: legal placement, every site
       covered); the previous code fails it with 353 overlaps
   * - S9
     - Every miss beyond 3 ps, pessimistic ones too, raised the prediction
       part of the guard and held its cone, although the guard already
       covered misses up to its own size. On the reduced FFT 116 of 246
       slow-corner setup misses were pessimistic, and 356 swaps of SLVT
       cells were refused as held cones; leakage stayed at 23.0% less.
     - serious
     - Guards count only optimistic errors, and cones are held only for
       misses beyond the guard's prediction part.
     - ``engine_misprediction_pessimistic``,
       ``engine_misprediction_covered``, ``engine_misprediction_held_cone``;
       run 9 of ``runs/recoup-reduced`` (26.53% less, every bar holds)
   * - T1
     - The start's worst setup paths all began at ``in_valid``, which was
       ANDed with the reset synchronizer output into one enable of every
       pipeline register, both delay-line SRAMs and the reorder write
       decode (4,708 flops in the full-size synthesis). The period was set
       by that port's buffer tree, the core's own logic kept slack, and the
       leakage bar could be met on the easy part of the block.
     - serious
     - The streaming and control inputs are registered at the boundary, and
       each pipeline point moves on its own registered copy of the accept,
       which travels with the sample. Long shift registers move in lanes of
       8 samples, each on its own kept copy. The period was then shortened
       until the core's logic set the slack.
     - ``tests/cases/fft/tb/port_fanout.py`` on the synthesized netlist (one
       flop a port bit; the previous netlist fails with 4,708); exact
       latency and crossing checks in ``fft_tb``; ``runs/fft-start/before-reset-change.md``
   * - T2
     - The flow's power recovery keeps a resize whenever the worst slack is
       unchanged, whatever it does to other endpoints. On a start whose
       worst slack is negative it took setup TNS at global routing from
       -0.48 to -81.9 ns for 0.9% less leakage, so the start had 2,280
       failing endpoints and the TNS and endpoint bars compared against a
       weakened start.
     - serious
     - Recovery runs in the global-route hook with the same command, and
       setup is repaired with the stage's own settings wherever it made an
       endpoint fail. The figures before and after each step are logged
       and reported.
     - ``runs/fft-start/before-reset-change.md`` (recovery table)
   * - T3
     - Neither the ASAP7 Liberty files nor the block's SDC set a fanout
       limit, so the fanout bar read 0 on start, result and null run by
       construction, while the first full-size pass grew a net from 29 to
       143 loads.
     - serious
     - The SDC sets a maximum fanout of 32, which the flow repairs to and
       the judge counts pin by pin. ``sta::max_fanout_violation_count``
       still crashes with the limit set, so the flow and the judge count
       the rows of ``report_check_types -max_fanout``.
     - ``runs/fft-start/before-reset-change.md`` (electrical table); the judge's fanout
       bar on the full-size run
   * - T4
     - The start's record did not say how many hold, repair and port
       buffers the stock flow inserted, so hold-cell removal at full size
       could not be judged.
     - moderate
     - The flow's report counts buffers by the step that inserted them,
       from the names the stock flow gives, and the run record gives what
       recoup did with each class.
     - ``runs/fft-start/before-reset-change.md``, ``runs/recoup-full/record.md``
   * - T5
     - The judge never ran DRC, LVS, the supply grid or the macro checks on
       the start, the result or the null run, so a short or an unpowered
       cell left by the reroute would pass every bar. A DEF streamed from
       another folder also loses its vias with only a warning, and DRC
       then judges a different layout.
     - serious
     - The judge streams each database to GDS as the stock flow does, stops
       when the via cuts differ from the database's, and compares
       sign-off's drc, lvs, grid and macros items with the start's. ASAP7
       DRC is a sample of windows, listed in the table, and a marker
       outside the start's windows counts as new. Antenna reads N/A.
     - ``tests/judge/run.sh`` (a wire moved onto a neighbour's track fails
       lvs, a cell with no supply fails grid, a missing or cut-short GDS
       fails drc and lvs, lost vias fail the stream); the full-size run
   * - T6
     - On the first full-size run the first pass removed buffers below
       ``place13388`` (29 to 143 loads). The engine summed the two wire
       delays and missed the first wire's resistance driving the second
       net's capacitance, and later passes judged the limits against the
       current snapshot, not the start. The first reroute left 658 new
       slow-corner slew violations, and restoring them cost a second
       whole-block reroute (590 s).
     - serious
     - Snapshots carry the wire resistance to each load. The engine joins
       the two trees as the check pass does, limits are held against the
       start with an electrical guard on rerouted nets, and the check pass
       undoes and holds the moves on a net over its allowance.
     - ``engine_chain_merge_refused``, ``engine_chain_merge_allowed``,
       ``engine_chain_merge_check_pass``, and ``engine_merged_fanout``,
       ``engine_merged_slew``, ``engine_merged_cap``,
       ``engine_merged_liberty``, ``engine_merged_ok`` written from the
       specification; run 3 of ``runs/recoup-full``, whose first reroute
       (6,105 nets) left no slew, capacitance or fanout violation in any
       scene and whose settling restored nothing for an electrical reason
   * - T7
     - No settled version passing was ever tested: the branch that writes
       the start was never run, and its report named no failing version.
     - moderate
     - The report names every settle round with its reroute, failing
       checks and first endpoints, and says that the start was written.
     - ``tests/tcl`` case ``fallback_to_start``, seen failing on the
       previous code; at full size in run 3 of ``runs/recoup-full``, which
       wrote the start and named its three failing versions
   * - T8
     - A settle round that repaired in place and exited 0 had its list
       written as it stood before those repairs, and the run reported every
       bar held. On the first full-size run, round 1 undid one swap for an
       endpoint at -2.5 ps (limit -1.7 ps) and the result kept it.
     - serious
     - A round passes only when the engine leaves its list as it was
       timed, so in-place repairs are timed in one more round first.
     - ``tests/tcl`` cases ``standin_run`` and ``fallback_to_start``, both
       failing on the previous code
   * - T9
     - The settle reroute sweeps the whole block however few nets it
       touches (587 s for 51 nets at full size). OpenROAD's detailed router
       has no region or net-list option, and a scratch route with every
       other net made special left corner-spacing markers that the router
       does not see (1 with 10 nets, 5 with 40, on the development block).
     - moderate
     - None adopted; the production reroute is unchanged and the time is a
       listed known issue.
     - measurement on the development block, not committed
   * - T10
     - The judge's stock-rule DRC markers (rules that stock blocks also
       break, which sign-off does not judge) rose after the reroute: 117 at
       new places on the first full-size result, 37 in its null run.
     - moderate
     - None yet; the counts and new places are noted in the drc row of the
       bars table.
     - ``runs/recoup-full/record.md``; on the second block, run 3's null
       run had 75 at new places and its result, the start itself, none
   * - T11
     - On the second block's full-size run, an endpoint that met setup at
       the start by 0.345 ps read -2.227 ps after the first reroute.
       Settling took three cells of its cone to a faster Vt, predicted it
       back within its limit, and restored nothing while a reroute was
       left. After the second reroute it read -2.673 ps, the failing count
       was one above the start's, and the start was written. The cone also
       carried the loads of 20 removed repair buffers that had hung off its
       nets, which the restore step did not count as in the cone.
     - serious
     - A removal whose loads now hang on a net driven from inside a cone
       counts as in that cone, for restores in settling and for held and
       short cones in the passes. While a reroute is left, in-place
       repairs aim at the bar plus the guard's prediction part, and an
       endpoint left within that margin has its cone restored as well.
     - ``engine_settle_restore_side_removal`` and
       ``engine_settle_margin_restore``, written from the specification
       and each seen failing on the engine before its fix, with
       ``engine_settle_margin_last_round`` (no margin after the last
       reroute); run 3 of ``runs/recoup-full`` shows the failure, and run
       5, with both fixes, met every bar of the judge (29.62% less
       leakage, 22 failing endpoints against 25)
   * - T12
     - The in-place margin restores the cones of endpoints that in-place
       repair already predicts inside their bars. In run 5 it restored
       1,070 removals and sizes that way, which took the list from 36,953
       to 34,012 changes and made the second reroute 1,468 s long.
     - moderate
     - None yet. The margin is the passes' prediction part for every kind
       of move, while an in-place repair is a swap of equal footprint;
       its own error could be measured after each reroute and used
       instead.
     - run 5 of ``runs/recoup-full``; listed in the README's known
       issues
   * - U1
     - The only fix planned for the hour was the in-place margin. In runs
       3, 5 and 7 the same 18 hold buffers in front of four SRAM
       write-data pins read down to -25.8 ps after the first reroute,
       although the passes had predicted those endpoints inside the 10 ps
       hold guard. Restoring them forces a second whole-block reroute
       whatever the margin is, and run 7 without its 559 s of probe wait
       still takes 4,420 s.
     - serious
     - Cause: the passes and the check pass time a removal on the two
       extracted trees joined at the buffer's pins, and the reroute
       routes the merged net afresh. The stock flow had put chains of
       four or five hold buffers 4 to 6 um away from the flop, its
       inverter and the SRAM pin, so the joined trees were mostly
       detour. In diagnosis run 9 (tool of commit 27ef4ff), at
       ``wd_in[33]`` the flop's net went from 5.75 to 0.83 fF and the
       inverter's from 9.52 to 5.96 fF, and hold from 13.98 to
       -25.79 ps, all of it from those two nets. The SRAM's hold table
       is a flat 50 ps at every slew and corner, and the clock arrival
       did not move. Fix: the engine times the early side of every
       merged net with no wire, for its own removals and, before each
       later pass, for those the check pass timed joined. The late side
       keeps the joined trees. Built. The run budget from run 7's stage
       times is not done.
     - engine cases ``merged_hold_bare`` and ``merged_hold_check_pass``,
       each seen failing on the engine before the fix;
       ``runs/sram-hold/record.md``: the failure reproduced in one
       OpenROAD session on the start, and run 9's last list replayed on
       its start, which puts the four pins within 0.5 to 3.3 ps of the
       rerouted figure; open: a full-size FFT run record in which the
       first reroute leaves no hold failure at an SRAM pin, with
       settling's restores by reason and the time of each stage beside
       run 7's
   * - U2
     - A margin taken from the error of in-place swaps on unchanged
       parasitics carries none of the next reroute's noise. Run 3's
       endpoint that met setup by 0.345 ps was repaired in place just
       above its bar and read -2.673 ps after the second reroute, so the
       failing count went from 25 to 26 and the start was written (0%
       saved).
     - serious
     - The small margin is used only in a round after which no reroute
       follows. A round that restores anything keeps a margin that covers
       the measured reroute noise (the probe's noise part) as well as the
       prediction part. Built (specification, "In-place margin"). Its noise
       part comes from the probe, which read 0.41 ps in run 5 against the
       null run's 9.43 ps, so at full size the prediction part does most
       of the work.
     - engine cases ``settle_margin_restore`` and
       ``settle_margin_last_round``; open: the cases written from the
       specification by a second engineer, and a full-size FFT run record
   * - U3
     - No two IHP logic masters share a footprint (``sg13g2_buf_1`` is
       1.92 um wide and ``sg13g2_buf_2`` 2.40 um, ``sg13g2_dfrbpq_1``
       12.96 um and ``sg13g2_dfrbpq_2`` 13.44 um). Settling's in-place
       repairs have nothing to choose from on the FEC block, its last
       round in place can change nothing, and any endpoint that the last
       reroute pushes past its bar makes the tool write the start.
     - serious
     - On a library without variants of equal footprint, settling restores
       every cone within the last reroute's noise of its bar before that
       reroute, for every endpoint that has no in-place candidate. The IHP
       run is budgeted with a reroute for every repair. Built
       (specification, "Room before the last reroute").
     - open: an engine case on a library with one footprint a function,
       and the full-size FEC run record
   * - U4
     - The greedy baseline keeps a move that leaves an endpoint at 0 ps,
       with no guard and no repair after its reroute. Removals in front of
       SRAM data pins then fail hold by tens of ps while their leakage
       still counts, so the figure recoup must beat is one that no block
       owner could sign off.
     - serious
     - After its reroute the baseline gets the stock flow's own
       electrical, setup and hold repair and one more ECO route and
       extraction. That result is judged with every bar and its leakage
       is the figure to beat, with the leakage before repair recorded
       beside it. Not built yet.
     - open: the greedy baseline's run record with every bar, committed
       before recoup runs on the full-size FEC block
   * - U5
     - IHP has antenna rules (cumulative metal area ratio 200, via area
       ratio 20) and ASAP7 has none. Replay runs only the incremental
       global route and the detailed route, with no antenna check or
       repair, while a removal joins two routed nets, so a load gate can
       collect more metal than its limit. The judge's antenna comparison
       has read N/A on every ASAP7 run and has never been exercised.
     - serious
     - Replay checks and repairs antennas after each ECO route as the
       stock flow does, settling counts antenna violations among its bars,
       and the judge compares them with the start net by net, its
       comparison seen failing once. Built.
     - layout case on an IHP block built at test time (two loads at
       Metal2 ratios 237.59 and 240.12 without repair, none after one
       round), five engine settle cases, six judge table cases; open: the
       antenna row of the full-size FEC judge table
   * - U6
     - Synthesis numbers combinational cells with one running count, so a
       small RTL change renames most of them. A diff of the netlist drop
       by instance name reads tens of thousands of changes, and a count
       by master can read close to zero.
     - moderate
     - The drop is counted by matching the structure of the two netlists
       (registers by name, the logic between them by function and
       connection). Not built yet.
     - open: the drop's run record with the structural count, and the
       counting script seen giving a known count on a small hand-made
       pair of netlists

   * - V1
     - The change list of run 5 resized and swapped 273 of the clock
       tree's dummy loads (``clkload28`` from ``CKINVDCx14`` to
       ``CKINVDCx9p33``). A dummy load's input capacitance sets the latency
       of every sink on its net, while the engine holds clock arrivals
       fixed, so such a move changes skew that no one times.
     - serious
     - A cell whose inputs are all on clock nets and whose outputs drive
       nothing, or only other such cells, is exported as class ``clock``
       and never moved. Modelling the latency change is not built.
     - Tcl case ``clock_dummy_load`` (an open inverter on a clock net and
       an inverter-to-open-buffer chain are class clock, an inverter on a
       data net is not); the reduced FFT end to end, in which the 59
       ``clkload*`` cells became class clock
   * - V2
     - The null run rerouted only the nets of the tool's last reroute
       (5,133 of the 5,881 that run 5's two reroutes touched), which looked
       like a smaller noise figure than the result had seen.
     - moderate
     - No change. Every reroute replays the whole change list on the
       start database, so the written result's wires differ from the
       start's only on the last reroute's nets, and those are the nets
       whose noise the result carries. Rerouting the others as well would
       add noise the result does not have and loosen the bar. The
       specification says so under Bars.
     - ``tcl/replay.tcl`` (replay reads the start and lists the nets whose
       wires differ from it)