recoup user guide
=================

recoup takes a block that the stock flow has placed, routed and filled, and
recovers standard-cell leakage from it. It swaps cells to a slower Vt,
downsizes them, and removes buffers and hold cells that the routed block no
longer needs, while setup and hold keep to their limits in every mode at the
slow and fast corners. You get back a change list that can be replayed onto
your database, the edited netlist, DEF and database, and a report with a line
for every cell it looked at.

Every run goes through the same steps. We extract the start at every corner
with your rules and time each scene (one mode at one corner) in its own
OpenROAD session. The engine plans moves against that timing, the sessions
apply them and time the block again, and the engine undoes what it predicted
wrong. After at most three such passes the change list is replayed on the
start database, the touched nets are rerouted, and the block is extracted
again. Settling then repairs whatever the reroute disturbed, in place where it
can, and the result is written. Beside the first pass a noise probe reroutes
a sample of nets with no edits, to measure how much slack a reroute alone
costs. The guards that protect every endpoint come from that probe and from
the engine's own prediction errors, so nothing is tuned for a block.

Every figure below names the run in ``runs/`` it comes from. The full-size
example throughout is run 5 of ``runs/recoup-full``, which is
``make fft-recoup`` on the second full-size start of the FFT block in
``tests/cases/fft`` (59,904 standard cells, 12 SRAMs), with recoup at commit
201b23f and the settling of commit 8eea305. Run 6, from a clean clone of
8eea305, wrote a ``changes.txt`` and ``result.odb`` byte for byte the same as
run 5's, and run 7, the release run from a clean clone of 9a6059f, wrote
the same change list, DEF and netlist and was judged with the same bars. The tool has since changed only in its input checks, in replay's
``--threads`` option and in the ``candidates.tsv`` rows of settling's own
swaps, which `The candidate list`_ explains.


Preparing the inputs
--------------------

recoup reads one inputs file. It is Tcl with one command a line, read in a
safe interpreter, so comments and lines continued with a backslash are fine.
Paths are relative to the file's own folder.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - command
     - gives
     - notes
   * - ``design NAME``
     - the top module
     - must be the database's top
   * - ``odb FILE``
     - the routed database
     - every signal net must be detail routed
   * - ``def FILE`` and ``lef FILE ...``
     - a routed DEF instead of ``odb``, with the technology LEF first, then
       the cell and macro LEFs
     - the DEF file is then the start that change lists refer to
   * - ``netlist FILE``
     - the Verilog netlist of the routed block
     - compared with the database instance by instance and pin by pin
   * - ``mode NAME SDC ...``
     - one mode and its SDC files, read in order
     - the first mode is the main one
   * - ``corner NAME ROLE LIB ...``
     - one corner, role ``slow``, ``typical`` or ``fast``, with every
       Liberty file it needs, macros included (``.gz`` is fine)
     - exactly one corner of each role
   * - ``rcx CORNER FILE``
     - OpenRCX rules of a corner
     - needed for the slow and fast corners, since the typical one is used
       for leakage only
   * - ``layer_rc CORNER LAYER R C``
     - a resistance for a layer that the rules leave without one
     - give the values the judge uses
   * - ``spef CORNER FILE``
     - your own parasitics
     - optional, compared net by net with our extraction and never timed,
       so the corner needs an ``rcx`` line too
   * - ``target_lef FILE ...``
     - LEF of flavours or sizes that the database does not hold
     - only when the database lacks them
   * - ``target_lib CORNER FILE ...``
     - Liberty of those cells at each corner
     - every target cell needs a LEF
   * - ``dont_use PATTERN ...``
     - masters never chosen as a target (glob)
     - use the stock flow's list
   * - ``dont_touch PATTERN ...``
     - instances and nets held besides the database's own flags (glob)
     - see `What recoup leaves alone`_
   * - ``keep_placement PATTERN ...``
     - instances that keep their place (glob)
     - for arrays not already FIRM, LOCKED or FIXED
   * - ``site NAME``
     - the site of the core rows
     - optional

``lef``, ``target_lef``, ``target_lib``, ``dont_use``, ``dont_touch``,
``keep_placement`` and ``layer_rc`` can be given on several lines and add up.
A mode or corner name given twice, a second ``design``, ``odb``, ``def``,
``netlist`` or ``site``, both ``odb`` and ``def``, a second ``rcx`` or
``spef`` line for one corner, an unknown command or a missing file is an
input error.

Here are the inputs of run 5, as ``make fft-recoup`` wrote them, with the
kit's Liberty folder shortened to ``lib/``, its platform folder to
``asap7/``, the start's results folder to ``results/`` and the block's flow
folder (``tests/cases/fft/flow``) to ``constraints/``. The long corner and
``dont_use`` lines are wrapped here. The FFT's SDC reads two variables that
the stock flow's scripts set, so each mode lists a two-line ``pre.sdc``
ahead of its own SDC::

    set ::env(FFT_SIZE) full
    set ::clock_tree_built 1

The block's database already holds all three Vt flavours, so the run needs
no ``target_lef`` or ``target_lib``. Its eight dont-touch cells (clock mux,
clock divider, reset synchronizers) are flagged in the database, and its
arrays are placed FIRM by the block's floorplan script, so neither needs a
pattern here.

::

    design fft_top
    odb results/6_final.odb
    netlist results/6_final.v
    mode func pre.sdc constraints/func.sdc
    mode ref pre.sdc constraints/ref.sdc
    corner WC slow \
        lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
        lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
        lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
        lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
        lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
        lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
        lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
        lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
        lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
        lib/fakeram7_128x64.lib lib/fakeram7_256x32.lib
    corner TC typical \
        lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz \
        lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz \
        lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
        lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
        lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
        lib/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
        lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz \
        lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz \
        lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib \
        lib/fakeram7_128x64.lib lib/fakeram7_256x32.lib
    corner BC fast \
        lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz \
        lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
        lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
        lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz \
        lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
        lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
        lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz \
        lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz \
        lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz \
        lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib \
        lib/fakeram7_128x64.lib lib/fakeram7_256x32.lib
    rcx WC asap7/rcx_patterns.rules
    rcx BC asap7/rcx_patterns.rules
    dont_use *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* \
        DHLx2* DHLx3* DLLx2* DLLx3*
    site asap7sc7p5t

A block whose database holds only LVT and SLVT would add the RVT views,
for example::

    target_lef asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
    target_lib WC lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
        lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

with the other RVT files and the TC and BC corners alike. recoup takes no
GDS, so your own stream-out must carry the GDS of every flavour it may
choose.

A few things about the block itself matter. The database must be detail
routed, because an unrouted net is refused. Cells you want held must carry
the database's dont-touch flag or match a ``dont_touch`` pattern. Standard-cell
arrays must be FIRM, LOCKED or FIXED, or match ``keep_placement``, or recoup
will treat them like any other cells and may resize them. An owner's SPEF is
only checked, since every timing figure of the run comes from our own
extraction with the rules the judge uses.


Settings
--------

The settings file has one ``name value`` a line, with ``#`` starting a
comment. Every value is a number, and a missing setting takes its default. The
file ``etc/recoup.settings`` holds the defaults and is meant to serve every
block unchanged. The guards are measured inside each run, so a value changed
for one block is tuning and should be avoided. Only ``threads`` and
``scene_jobs`` belong to the machine rather than the method.

.. list-table::
   :header-rows: 1
   :widths: 22 9 40 29

   * - name
     - default
     - meaning
     - when to change it
   * - ``setup_guard_ps``
     - 10
     - setup margin kept at every endpoint in the first pass, and the floor
       of the measured guard later
     - leave it
   * - ``hold_guard_ps``
     - 10
     - the same for hold
     - leave it
   * - ``electrical_guard_pct``
     - 25
     - share of a slew or capacitance limit kept free on a net that the
       reroute will route again (one that gains loads from a removal or
       carries a pin of a resized cell)
     - leave it
   * - ``model_tolerance_ps``
     - 3
     - largest engine-to-timer difference taken as agreement. An endpoint
       predicted above the timer by more than this and by more than the
       guard's prediction part has its cone held for the rest of the run.
     - leave it
   * - ``start_tolerance_ps``
     - 1
     - largest difference allowed between our start slack and the judge's,
       used by ``tests/e2e/start_slack.py`` after judging, not by the run
     - leave it
   * - ``spef_tolerance_pct``
     - 25
     - net capacitance difference above which a net of your SPEF counts as
       not belonging to the database
     - raise it if a current SPEF from another extractor is refused
   * - ``spef_mismatch_pct``
     - 1
     - share of such nets that refuses the SPEF
     - as above
   * - ``probe_nets``
     - 200
     - largest number of nets in the noise probe's sample
     - leave it, because the probe's router pass covers the whole block
       whatever the sample
   * - ``probe_percentile``
     - 99
     - percentile of the probe's setup loss taken as setup noise, and of the
       optimistic prediction errors taken as the guard's prediction part
     - leave it
   * - ``max_passes``
     - 3
     - planning passes
     - fewer saves a plan and a check each (run 5 spent 442 and 545 s on
       them in all) and loses the later passes' moves
   * - ``max_reroutes``
     - 2
     - reroutes in all, the first one included
     - with 1, settling can only repair in place
   * - ``scene_jobs``
     - 4
     - scene sessions run side by side
     - lower it when memory is short (a two-mode block has four scenes)
   * - ``threads``
     - 4
     - threads of each scene session, of the probe and of the router
     - set it to the cores you have (run 5 used 12 of 15)
   * - ``remove_buffers``
     - 1
     - allow buffer and hold-cell removal
     - 0 to keep every buffer
   * - ``resize``
     - 1
     - allow downsizing
     - 0 to keep every footprint
   * - ``vt_swap``
     - 1
     - allow Vt swaps
     - 0 to keep every flavour

To change threads only, copy the file and edit that line, as
``make fft-recoup`` does for its own runs. The run folder keeps the settings
as read in ``settings``, so run 5's shows ``threads 12`` and every other
value at its default.


Running recoup
--------------

recoup needs ``openroad`` and ``sta`` on the path and the engine built once
with ``make engine``. The command takes the engine that ``RECOUP_ENGINE``
names, else ``build/engine/recoup-engine``, else ``recoup-engine`` on the
path.

Check the inputs first. This reads the block, compares it with the netlist,
Liberty and SDC, and compares your SPEF if you gave one, without timing
anything or writing anything::

    bin/recoup check --inputs block.tcl

It ends with ``recoup: inputs of DESIGN are good``. Then run it::

    bin/recoup run --inputs block.tcl --settings etc/recoup.settings --out work/block_run

``--settings`` may be left out, and ``etc/recoup.settings`` is then used. The
run folder must be empty or absent. ``bin/recoup --version`` prints the
release, ``recoup 1.0``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - does
   * - ``recoup run --inputs F [--settings S] --out D``
     - the whole run, result in ``D/result``
   * - ``recoup check --inputs F [--settings S]``
     - the input checks only
   * - ``recoup replay --inputs F --changes C --out D [--threads N]``
     - replays a change list onto the start database and reroutes on N
       threads (see `Replaying a change list`_)
   * - ``recoup --version``
     - prints ``recoup 1.0``

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - exit
     - meaning
   * - 0
     - The result is written and every bar holds in the tool's own timing.
   * - 1
     - Settling could not make every bar hold. The start is written as the
       result with an empty change list, and the report names what failed.
   * - 2
     - Bad or unsupported input. One ``recoup: error:`` line is printed, and
       nothing is written except ``D/error.txt`` with the same line.
   * - 3
     - The run itself failed (a session crashed or hit its four-hour limit,
       the engine stopped, or a held wire moved in a reroute). The run
       folder keeps what was done, with no ``result/``.

``recoup check`` and ``recoup replay`` exit 0 when the inputs are good or
the replay is written, and 2 or 3 as above. The tool's own timing never
decides a bar. Exit status 0 means the result is worth judging, and the
judge (`Judging a result`_) decides.

Run time and threads
~~~~~~~~~~~~~~~~~~~~

Run 5 took 5,286 s (88 minutes) with ``threads 12`` and ``scene_jobs 4`` on a
15-core machine, while another run built its start beside it at a lower
priority, and exited 0. Its report gives the time of each stage:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - stage
     - seconds
     - what runs
   * - load
     - 54
     - reading and checking the inputs
   * - extract
     - 114
     - extraction of every corner, of the start and after each reroute
   * - time
     - 672
     - one session a scene, on the start and for each of the two settle
       rounds
   * - plan
     - 442
     - the engine's three planning passes
   * - check
     - 545
     - one session a scene after each of the first two passes
   * - probe_wait
     - 535
     - waiting for the noise probe before the last pass
   * - reroute
     - 2,745
     - 1,276 s for the first reroute (5,892 nets) and 1,468 s for the
       second (1,998 nets)
   * - settle
     - 59
     - the engine's two settle rounds
   * - write
     - 93
     - netlist, DEF, database and leakage figures
   * - total
     - 5,286
     -

The reduced FFT of CI (about 7,900 cells, two SRAMs) took 406 s on eight
threads in run 14 of ``runs/recoup-reduced``, 93 s of it waiting for the
probe and 152 s in its one reroute.

The scene sessions, the noise probe and the reroutes each take ``threads``
threads. Up to ``scene_jobs`` scene sessions run at once, and the probe runs
in its own session beside the passes, so while a pass is timed the machine
carries ``scene_jobs`` sessions of ``threads`` threads each, plus the probe.
The reroutes run alone. Each detailed route sweeps the whole block however
few nets it changes, so the two reroutes took 2,745 of the 5,286 s of run 5.

The run folder
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - holds
   * - ``result/``
     - ``changes.txt``, ``netlist.v``, ``result.def``, ``result.odb``,
       ``report.txt``, ``candidates.tsv``
   * - ``inputs.tcl``, ``settings``
     - the inputs file as read, with full paths, and the settings as read
   * - ``log/``
     - every session's log
   * - ``snap/P/``
     - the timing snapshot that pass P planned on (0 is the start)
   * - ``pass/P/``
     - the change list, moves, predictions, candidates and guards of pass P
   * - ``probe/``
     - the probe's net sample (``nets.txt``), the slack each endpoint lost
       (``loss.tsv``) and the noise it measured (``guards.tsv``)
   * - ``reroute/R/``
     - the list, database and DEF of reroute R, its ``replay.log``,
       ``nets.txt`` (every net whose wires differ from the start) and
       ``wires.tsv`` (the held-wire comparison)
   * - ``settle/R/``
     - ``actions.tsv`` (what settling did, and for which endpoint),
       ``failing.tsv`` (what would still fail a bar) and ``changes.txt``
       (the list after the round)
   * - ``error.txt``
     - the error line, after bad input only

The result database and DEF are those of the last detailed route, with any
in-place swaps of settling made on a fresh load, because extraction drops the
router's patches. Extract them again with your own rules before you time
them.


Reading the results
-------------------

The report
~~~~~~~~~~

``result/report.txt`` first names the version it wrote. Run 5's reads
``Written: settle round 1 on reroute 1``, which is the database of the
second reroute as settle round 1 timed it, with nothing swapped in place.
Leakage follows. These lines are from run 5, with most library rows left
out::

    Standard-cell leakage at the typical corner (nW, macros excluded)
      start 189852.6, result 133685.3, saved 29.6%

      Liberty library                          cells before  cells after  leakage before  leakage after
      asap7sc7p5t_INVBUF_LVT_TT_nldm_211120           12606         4930         13061.2         7520.8
      asap7sc7p5t_INVBUF_RVT_TT_nldm_211120            2066         8350           231.9          586.8
      asap7sc7p5t_INVBUF_SLVT_TT_nldm_211120           2312         1645         39709.6        28830.7
      asap7sc7p5t_SEQ_LVT_TT_nldm_220123               9571         1802         20090.0         4235.8
      asap7sc7p5t_SEQ_RVT_TT_nldm_220123                169         7950            37.0         1703.5
      standard cells                                  59904        57845

The table has a row for every Liberty library, so the Vt mix before and after
can be read off it. Macros are left out, because the ASAP7 SRAM views carry
made-up leakage. This is the tool's own figure from its own session. The
judge's differs a little (189,484.2 to 133,356.3 nW, 29.62% less, in the same
run), and the judge's figure is the one that counts.

Timing follows, one row a scene, from our own sessions on our own
extraction::

    Timing (ps)        setup WNS        setup TNS        failing      worst hold       violations
                       start  result    start  result    start result start  result   start result
      func BC           82.3    16.2      0.0     0.0       0      0    8.4     0.4       0      0
      func WC          -40.2   -35.8   -425.6  -371.3      25     22   28.2     9.5       0      0
      ref BC           288.5   288.5      0.0     0.0       0      0    8.4     0.4       0      0
      ref WC           278.8   278.7      0.0     0.0       0      0   28.2    27.9       0      0

``setup WNS``, ``setup TNS`` and ``failing`` cover the setup-type checks
(setup, recovery, clock-gating setup, max delay, output setup), and
``failing`` counts those below zero. ``worst hold`` covers the other checks
(hold, removal, clock-gating hold, min delay, output hold), and
``violations`` counts slew, capacitance and fanout violations.

The guards come next. Each pass line gives the check, the first-pass guard,
the noise part, the prediction part and the guard used, and a dash means not
measured yet. The probe lines give the noise and the number of endpoints it
was measured on::

    Guards (ps)
      pass 0: setup 10 - - 10
      pass 0: hold 10 - - 10
      pass 1: setup 10 - 9.273 10
      pass 1: hold 10 - 7.628 10
      pass 2: setup 10 0.408 9.377 10
      pass 2: hold 10 1.125 7.628 10
      noise probe: setup 0.408 30056
      noise probe: hold 1.125 24481

A measured guard is the noise part plus the prediction part, and never less
than the first-pass guard. In run 5 both sums stayed below 10 ps (0.408 plus
9.377 for setup), so 10 ps held throughout. A large prediction part comes
from endpoints that the engine predicted much better than the timer then saw
them, and it refuses moves near every path with less slack than the guard.
In run 2, on the first FFT start and before the scene sessions exported
wire resistance, it reached 42.53 ps and set the setup guard at 44.27 ps.

The guards bind the passes only. After a reroute, settling repairs only what
would fail a bar, so a hold slack may end between zero and the guard, as the
0.4 ps at the fast corner of run 5 shows.

Then come the moves of the final list by pass and kind::

    Moves in the final change list by pass and kind
      pass 0 remove: 1761
      pass 0 size: 93
      pass 0 swap: 28159
      pass 1 remove: 186
      pass 1 size: 30
      pass 1 swap: 1138
      pass 2 remove: 112
      pass 2 size: 93
      pass 2 swap: 2406
      final list: 34012 changes (swap 31737, remove 2059, size 216)

The counts by pass cover the moves that planning made, so the 34 swaps that
settling put in the list appear only in the final line. Settling follows::

    Settling: 2 rounds, 2 reroutes
      settle round 0 on reroute 0: 3027 actions, 21 still failing, restores need a reroute
      settle round 1 on reroute 1: 0 actions, 0 still failing, every bar holds
    Settling restores: 1093 for timing (setup, hold), 1 electrical (slew, cap, fanout)

``settle/0/actions.tsv`` of run 5 shows what round 0 did after the first
reroute. It undid 1,890 swaps and took 43 cells to a faster variant for
setup, and restored 1,075 removals and sizes for setup, 18 for hold and 1 for
slew. The 18 are hold buffers in front of SRAM write-data pins that read down
to -25.8 ps of hold at the fast corner. Its 21 failing rows, a pin once a
scene, are what it left for the second reroute. Round 1, timed on that
reroute, found nothing to do, so its version was written. The report then
gives the time per stage and closes with either
``Every bar holds in the tool's own timing.`` or, after exit status 1, each
failing version with its first five failures (scene, pin, check, slack and
limit), or with the repairs it made in place where nothing was left
failing.

The candidate list
~~~~~~~~~~~~~~~~~~

``result/candidates.tsv`` has a row for every candidate move and one row for
every cell that offers none, with the columns ``instance master kind target
action reason saved_nw``. It is tab-separated. A few rows of run 5::

    clkload17          CKINVDCx11_ASAP7_75t_SL  swap    CKINVDCx11_ASAP7_75t_R  applied   ok             55.585
    hold18176          BUFx2_ASAP7_75t_R        remove  -                       applied   ok             0.136
    _85634_            OR2x6_ASAP7_75t_SL       size    OR2x2_ASAP7_75t_R       applied   ok             39.741
    _47701_            NAND2x1_ASAP7_75t_L      swap    NAND2x1_ASAP7_75t_R     rejected  setup          0.761
    hold16929          BUFx2_ASAP7_75t_R        remove  -                       rejected  hold           0.136
    _47483_            INVx1_ASAP7_75t_L        swap    INVx1_ASAP7_75t_R       undone    mispredicted   0.452
    _60798_            INVx1_ASAP7_75t_SL       swap    INVx1_ASAP7_75t_R       undone    settle         5.052
    hold17022          BUFx2_ASAP7_75t_R        remove  -                       rejected  port_buffer    0.136
    u_clkmux.u_mux     AO22x2_ASAP7_75t_L       -       -                       rejected  dont_touch     0
    clkbuf_0_clk_core  BUFx12_ASAP7_75t_L       -       -                       rejected  clock_network  0

``action`` is ``applied``, ``rejected`` or ``undone``. ``saved_nw`` is the
typical-corner Liberty leakage the move would save. Moves that settling took
back, restored removals included, show as ``undone`` with reason ``settle``.
The reasons, with their counts among the 123,545 rows of run 5:

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - reason
     - meaning
     - run 5
   * - ``ok``
     - applied and kept
     - 33,978
   * - ``setup``
     - would break the setup limit of an endpoint, or take a latch beyond
       its borrow limit
     - 6,337
   * - ``hold``
     - would break the hold limit of an endpoint
     - 456
   * - ``slew``, ``cap``, ``fanout``
     - would take a slew, capacitance or fanout beyond its allowance, or,
       when undone, did so in a check pass
     - 32, 42, 377
   * - ``mispredicted``
     - applied, then undone after a check pass found its endpoint worse than
       predicted
     - 5,176
   * - ``held_cone``
     - in the cone of an endpoint that the engine predicted too high
     - 4,838
   * - ``guard_raised``
     - applied, then undone when the measured guards rose
     - 1,019
   * - ``settle``
     - undone or restored in settling to repair a bar, or, with
       ``applied``, the variant that settling chose
     - 2,975
   * - ``no_variant``
     - no allowed master of lower leakage with the same function
     - 2,637
   * - ``dont_use``
     - every cheaper variant is in the dont-use list
     - 789
   * - ``not_removable``
     - removal would change the logic or merge a port
     - 0
   * - ``dont_touch``, ``dont_touch_net``
     - a dont-touch instance, or a cell on a dont-touch net
     - 8, 0
   * - ``clock_network``, ``clock_pin``
     - a cell of the clock network, or a cell with a pin on a clock net
     - 1,127, 53
   * - ``placement_kept``
     - placement-locked
     - 0
   * - ``port_buffer``
     - drives or is driven by a port
     - 60
   * - ``physical``
     - macro, tap, fill, decap, tie or antenna cell
     - 63,641

Of the ``slew`` rows of run 5, 13 were refused and 19 undone after a check
pass. Run 5 has no ``placement_kept`` rows. The flops and latches of its
arrays are already at their smallest allowed size, and a cell with a clock
pin is reported as ``clock_pin`` first.

The list holds 34,012 changes, but only 33,978 rows read ``applied ok``. The
other 34 are swaps that settling put in the list, and one more cell
(``place9617``) reads ``applied ok`` with target ``BUFx2_ASAP7_75t_R`` while
the list takes it to ``BUFx2_ASAP7_75t_SL``. Run 5's file was written before
the tool showed settling's own swaps, so these rows still give the outcome of
planning. The current tool writes them as ``applied`` with reason ``settle``
and settling's variant as target. Where the two files disagree, the change
list is the one that was timed.

The change list
~~~~~~~~~~~~~~~

``result/changes.txt`` is plain text. Run 5's starts like this::

    # recoup change list 1
    # start fft_top ab729e8be07d8a57f9cd87114cf897700a146a8e862093be458de2106ebc454c
    swap clkload28 CKINVDCx14_ASAP7_75t_R CKINVDCx9p33_ASAP7_75t_R
    swap clkload27 CKINVDCx14_ASAP7_75t_R CKINVDCx9p33_ASAP7_75t_R
    swap clkload17 CKINVDCx11_ASAP7_75t_SL CKINVDCx11_ASAP7_75t_R

and further down has lines such as::

    remove place15241 BUFx12f_ASAP7_75t_SL
    size _85634_ OR2x6_ASAP7_75t_SL OR2x2_ASAP7_75t_R
    remove hold18176 BUFx2_ASAP7_75t_R

The second line names the top and the SHA-256 of the start database file.
``swap`` changes a master to one of the same footprint, ``size`` to one of
another footprint, and ``remove`` takes a buffer out, moving every load of
its output net onto its input net. A swap can also lower the drive where two
masters share a footprint, as ``clkload28`` shows. Every line is relative to
the start, and an instance appears at most once.

Run 5's list holds 34,012 changes:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - kind
     - changes
     - of which
   * - ``swap``
     - 31,737
     - 30,550 LVT to RVT, 581 SLVT to LVT, 570 SLVT to RVT, 34 to SLVT by
       settling, 2 within RVT
   * - ``remove``
     - 2,059
     - 725 hold buffers (``hold*``), 36 of the stock flow's input and
       output buffers (``input*``, ``output*``), 1,298 repair buffers
       (``place*``, ``rebuffer*`` and the rest)
   * - ``size``
     - 216
     -

The start held 1,295 hold buffers, so 570 stayed, 443 of them for hold and
18 restored by settling. ``flow/buffer_classes.py --run RUN_DIR`` counts this
for your own run, by the names the stock flow gives its buffers.


Replaying a change list
-----------------------

A change list can be replayed onto the start database on its own, for example
after you have deleted lines you do not want::

    bin/recoup replay --inputs block.tcl --changes work/block_run/result/changes.txt --out work/replay --threads 12

The list must name the top and the checksum of the ``odb`` (or ``def``) file
that the inputs file gives, so a list only ever replays onto the start it was
made from. Replay then checks every line on an in-memory copy of the start.
The old master must be as stated, the new master must be in the database or
the target libraries with the same function and pin names, a ``swap`` must
keep the footprint, no protection rule may be broken, and a removed cell must
be a buffer whose output is not a port. The first bad line stops the replay
with exit status 2, naming its line number, and nothing is written.

When every line is good, replay removes the fill, makes the changes,
legalizes the changed cells with every other cell locked, destroys and
reroutes the nets whose pins changed or moved, makes the swaps of equal
footprint after the route, compares the wires of dont-touch and clock nets
with the start, refills and writes ``result.odb``, ``result.def``,
``nets.txt`` (every net that differs from the start), ``wires.tsv`` and
``replay.log`` into the output folder. A list of swaps alone moves no pin and
is applied without any routing. Replay extracts nothing and writes no
netlist. Its router runs on ``--threads`` threads, or on ``RECOUP_THREADS``
if that is set in the environment, and on four otherwise.

Note that replaying ``result/changes.txt`` gives the same cells and
connections as ``result/``, but not necessarily the same wires, because the
run reached its result through two reroutes and in-place swaps where replay
makes one. Extract and time a replayed database before you use it. The judge's
null run uses the same replay with an empty list.


What recoup leaves alone
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - cells
     - moves allowed
     - why
   * - dont-touch instances (database flag or ``dont_touch``)
     - none
     - your order
   * - cells on a dont-touch net
     - same-footprint swap
     - a net that may not change must not be rerouted
   * - FIRM, LOCKED or FIXED cells and ``keep_placement`` matches
     - same-footprint swap
     - arrays keep their rows
   * - clock network (tree buffers and inverters, clock gates, muxes,
       dividers, the cells in front of a generated clock's source, and the
       tree's dummy loads)
     - none
     - one swap would move the latency of many registers at once
   * - other cells with a pin on a clock net (flops, latches)
     - same-footprint swap
     - the clock net keeps its wires
   * - buffers driving or driven by a port
     - same-footprint swap
     - the port needs its buffer
   * - macros, taps, fill, decap, ties, antenna cells
     - none
     - no leakage we can act on

This matters most for standard-cell arrays. They hold thousands of
cells and much of the leakage, but their rows were placed on purpose, so
their cells only change flavour and keep their footprint and pins. A swap of
equal footprint moves no pin, so it needs no routing and such a cell is held
fixed in legalization. In run 5, 2,573 flops of the two flip-flop arrays went
from LVT to RVT. The latches of latch arrays borrow time, and the engine
times a borrowing latch as a through path whose borrow must stay within the
limit the timer reports.

The clock tree's dummy loads (cells whose inputs are on clock nets and whose
outputs drive nothing) are clock network too. Their input capacitance sets
the latency of every sink on their net, and the engine holds clock arrivals
fixed, so they are never moved. Run 5 still swapped 273 of them
(``clkload17`` from SLVT to RVT), before this rule. Flops and latches take
swaps of equal footprint. The clock tree's own drivers never change.

The wires of every dont-touch net and clock net are compared with the start
after each reroute. A difference stops the run with exit status 3 and names
the first net, as in run 1 of ``runs/recoup-full``::

    recoup: error: wires of 12 dont-touch or clock nets differ from the start,
    first clknet_leaf_118_clk_core_regs

That run's cause, in replay from an earlier reroute's database, has been
fixed. Each reroute of run 5 held 1,135 such nets (``recoup: 1135 dont-touch
and clock nets held`` in its ``replay.log``), and the judge found none of the
1,643 clock nets and 4 dont-touch nets that it compares changed.


Bad input
---------

Every input check runs before anything is written. Each failure prints one
line and exits with status 2. ``recoup run`` leaves only ``error.txt`` in the
run folder, ``recoup check`` writes nothing, and ``recoup replay`` leaves no
output folder that it created. recoup never writes to your database, DEF,
netlist or any other input, so the design is left as it was. The cases
named below are checks of ``tests/tcl/run_tests.sh``, most with their inputs
in ``tests/cases/badinput``.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - input
     - message
     - test case
   * - unknown command in the inputs file
     - ``syntax.tcl, line 3: invalid command name "place_everything"``
     - ``syntax``
   * - a command given twice where one is allowed
     - ``rcx_twice.tcl, line 10: rcx for corner WC given twice``
     - ``rcx_twice``, ``spef_twice``
   * - missing file
     - ``missing or unreadable file .../no_such_netlist.v``
     - ``missing_file``
   * - no corner of a role
     - ``need exactly one corner of role typical, found 0``
     - ``no_typical``
   * - slow or fast corner without rules
     - ``corner BC has no extraction rules (rcx)``
     - none
   * - database not detail routed
     - ``database not detail routed: N unrouted signal nets (first NET)``
     - ``unrouted``
   * - netlist and database differ
     - ``netlist does not match the database: PIN is on NET in the netlist,
       on NET in the database``
     - ``netlist_mismatch``
   * - Liberty lacks a master of the database
     - ``Liberty missing a master of the database: MASTER, corner WC``
     - ``liberty_missing``
   * - SDC does not read
     - ``SDC fails to read: FILE: MESSAGE``
     - ``bad_sdc``
   * - SPEF of another database or scaling
     - ``SPEF does not belong to the database: FILE has N of M nets off by
       more than 25% (first NET)``
     - ``stale_spef``
   * - target Liberty without a LEF
     - ``target master with no LEF: fakeram7_64x25``
     - ``target_no_lef``
   * - run folder not empty
     - ``run folder D must be empty or absent`` (the folder is left alone)
     - ``busy_run_folder``
   * - change list from another start
     - ``change list line 2: checksum does not match FILE``
     - ``bad_checksum``
   * - change list missing
     - ``change list FILE cannot be read``
     - ``missing_change_list``
   * - replay thread count below one
     - ``--threads takes a whole number of at least 1, not 0``
     - ``replay_threads``
   * - unknown setting or a word as value
     - ``FILE, line N: unknown setting NAME`` or ``NAME needs a number``
     - none

Every line begins with ``recoup: error:``. Most checks end within the load
stage (54 s in run 5), but a bad SPEF is found only after the start has been
extracted.


Judging a result
----------------

The tool's timing never decides whether a result is good. The judge does,
in fresh processes. It streams the start, the result and a null run to GDS,
runs ``signoff`` on each, and times every mode and corner again in its own
OpenROAD sessions on signoff's parasitics. The null run replays an empty list
but reroutes exactly the nets of the tool's last reroute, so its slack loss
is the noise of a reroute with no edits.

You need a signoff configuration for your block that takes the judged
database as ``[vars] odb``, its GDS as ``gds``, the start database as
``start_odb`` and the start netlist as ``start_netlist``. ``judge.sh`` sets
all four. The FFT's is ``signoff/fft-judge.toml``, which includes the block's
modes, macros and limits from the files it shares with the start's sign-off
and adds these parts::

    [vars]
    odb = ""
    start_odb = ""
    start_netlist = ""
    gds = ""

    [files]
    synth = "$start_netlist"
    odb = "$odb"
    gds = "$gds"

    [frozen]
    start = "$start_odb"
    keep = ["logic"]

The start netlist is the one logic equivalence is proved against (the FFT
runs give the stock flow's synthesis netlist, ``1_2_yosys.v``). Then run the
null run and the judge::

    RECOUP_THREADS=12 flow/null_run.sh --inputs block.tcl --run work/block_run --out work/block_null
    flow/judge.sh --config signoff/block-judge.toml \
        --start results/6_final.odb --start-netlist results/1_2_yosys.v \
        --result work/block_run/result/result.odb --null work/block_null/result.odb \
        --leakage-pct 25 --out work/block_judge -j 3

The null run's router takes ``RECOUP_THREADS`` threads, four if it is unset.
``--leakage-pct`` is the saving you require. ``--dont-touch "PATTERN ..."``
adds the ``dont_touch`` patterns of your inputs file to the nets the wire
comparison holds, ``--define NAME=VALUE`` sets a variable of the
configuration, and ``--baseline FIGURES_DIR`` adds a second leakage bar
against another result's figures. The three databases are judged side by
side by default, and ``--parallel 1`` or ``2`` judges fewer at a time.
Count about 15 GB a database at the FFT's full size: three at once ran a
47 GB machine out of memory in run 7, and the start's routing rule check
was killed, which fails the judge. The judge prints its
bars, writes them to ``bars.tsv`` in the output folder, and exits 0 on
``JUDGE PASS``, 1 when a bar fails or anything could not be measured, and 2
on a bad option or missing file.

Run 5's null run rerouted the 5,133 nets that the second reroute listed, on
twelve threads, in 28 minutes. Its judge ran with ``--parallel 2``, beside
other jobs, in 50 minutes, and ended::

    53 bars passed, 0 failed, 9 rows for the record or not applicable
    JUDGE PASS (table in build/e2e/full/judge/bars.tsv)
    leakage  func/TT  189484.1554  133356.3243  at least 25% less  PASS  29.62% less

``bars.tsv`` has the columns ``bar where start result limit verdict note``.
A few of run 5's rows::

    setup_failing  func/SS  25     22  at most 25            PASS
    new_setup      func/SS  10527  0   none below -9.428 ps  PASS  worst met-at-start 0.000 ps
    wires          clock    1643   0   identical             PASS

In a ``new_setup`` row, ``start`` counts the endpoints that met setup at the
start, ``result`` those of them now below the null run's largest loss, and
the note gives the worst slack that any of them reads in the result.
``agreement`` rows compare our worst setup slack in each scene with
signoff's, within 1 ps. In run 5 the result's worst setup slack at the
typical corner in mode func reads 0.000 ps against the start's 16.523 ps,
because 175 storage latches of the latch arrays now borrow time there. The
typical corner carries no setup bar. ``flow/README.md`` describes the bars
table and the figures files.

Note that the null run reroutes the last reroute's nets only. In run 5 these
were 5,133 of the 5,881 nets that the two reroutes changed between them, so
its noise comes from a slightly smaller reroute than the result's.

Besides timing, placement, routing and logic, the judge runs signoff's DRC,
LVS, supply-grid, macro and antenna checks on all three databases.
``--leave-out CHECK=REASON`` leaves one of those five out and writes the
reason in the table, as CI does for DRC on the reduced block. On ASAP7, DRC
covers 40 of 196 windows of 10 um, not the whole die, and antenna reads N/A
because the kit has no antenna rules. Markers under the kit's stock rules,
which signoff does not judge, are noted in the table (103 at places the
start lacks on run 5's result and 71 in its null run). Run full-die DRC and
your antenna checks in your own sign-off.


Judging recoup against a greedy baseline
----------------------------------------

On a kit with one Vt, such as IHP SG13G2, recoup can only downsize and remove
cells, and a saving is worth something only if it beats what you would get
yourself with a simple script and the stock flow's repair. ``flow/greedy.sh``
is that script. It reads the same inputs file as recoup and knows no block by
name::

    flow/greedy.sh --inputs block.tcl --out work/block_greedy --threads 4 \
        --hold-margin 15 --slew-margin 20 --cap-margin 20 \
        --rc $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl

It extracts and times the start as recoup does, one OpenROAD session a scene.
It then walks the cells once, most leakage first, and tries for each a removal
if it is a buffer or hold cell, and one size down (the next weaker drive of
the same function in the same Liberty library, for example ``sg13g2_buf_4`` to
``sg13g2_buf_2``, by the library's drive resistances and areas). A move stays when no endpoint in any scene goes below the
smaller of zero and its start slack and no pin breaks a slew, capacitance or
fanout limit it kept at the start. There is no guard and nothing knows about
the reroute. The walk leaves alone the cells recoup leaves alone (see `What
recoup leaves alone`_).

The kept moves become a change list, ``changes.txt``, which recoup's replay
reroutes and extracts. The result, in ``replayed/``, then gets the repair a
block owner would give it with the stock flow: ``repair_design`` and
``repair_timing -setup`` with both corners loaded, ``repair_timing -hold`` at
the fast corner alone, legalization, one more ECO route with the stock
antenna loop, fill and extraction. The margins are your flow's own
(``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``, ``SLEW_MARGIN``,
``CAP_MARGIN``), and each defaults to the stock flow's 0. ``--rc`` gives the
platform's wire RC, which the resizer needs for the nets it changes. The
repaired result is in ``repaired/``, with the same files as a recoup result
(database, DEF, netlist and SPEF of each corner), and ``report.txt`` gives
moves tried and kept, leakage at each step and time per step.
``flow/README.md`` describes every file and the timing model in detail.

Judge the repaired result as you would a recoup result, with a null run of
every net it changed::

    flow/null_run.sh --inputs block.tcl --nets work/block_greedy/repaired/nets.txt \
        --out work/block_greedy_null
    flow/judge.sh --config signoff/block-judge.toml \
        --start results/6_final.odb --start-netlist results/1_2_yosys.v \
        --result work/block_greedy/repaired/result.odb --null work/block_greedy_null/result.odb \
        --leakage-pct 0 --out work/block_greedy_judge -j 3

When the baseline meets its bars, its judged leakage is the figure recoup has
to beat. Pass it to recoup's own judge with ``--baseline
work/block_greedy_judge/result/figures``, which adds a leakage row per mode
that fails unless recoup's result leaks less. ``make greedy INPUTS=block.tcl
OUT=work/block_greedy GREEDY_ARGS='--hold-margin 15 ...'`` runs the script,
and on the reduced FFT ``make greedy-reduced-fft`` and ``make
greedy-reduced-fft-judge`` run it and its judge with the FFT's own margins.

Run 3 of ``runs/greedy-reduced`` is the script on the reduced FFT at commit
b1bfbe3. It tried 1,359 removals and kept 986, tried 146 sizes and kept 125,
and the repair then added 106 cells, most of them hold buffers up to the
FFT's 15 ps margin. The judge passed 52 bars with DRC left out and read the
leakage at the typical corner going from 14,873.1 nW to 12,987.7 nW (12.68%
less). The walk took 3,476 s of the run's 4,794 s, because every removal
tried re-times each scene in full, so expect the walk's time to grow with the
block's size times its number of buffers. In run 2, on a longer list, the
replay left eleven shorts between signal and clock wires that its router did
not report, and the judge failed the routing and LVS bars. The repair cannot
mend what the replay routed, so judge every baseline before you quote it.


Known limits
------------

These are open. The README's known-issues list has the details and the runs
behind them.

* **Settling restores generously before a reroute.** In a round that
  restores anything, an endpoint that in-place repair brings back inside
  its bar by less than the prediction part plus the probe's noise also has
  its cone restored. In run 5, before this rule was narrowed to such
  rounds, 1,070 of round 0's 1,094 restores came from the margin, and the
  second reroute had 1,998 nets to route.
* **Every reroute sweeps the whole block.** In run 5 the first reroute of
  5,892 nets took 1,276 s and the second, of 1,998 nets, 1,468 s on twelve
  threads, and the run missed the aim of about an hour by 28 minutes.
* **The run waits for the noise probe.** The probe's own reroute also
  sweeps the whole block, so it does not end within the first pass. In run 5
  it took 1,423 s, and recoup waited 535 s for it before the last pass.
* **The electrical guard comes from one run.** Removing buffers merges
  nets, and the router's new tree for a merged net can put a load behind
  more wire than the engine's model. ``electrical_guard_pct`` was derived
  from run 2 on the first FFT start, whose first reroute put 659 pins newly
  over the slew limit at the slow corner. In run 5 the first reroute still
  left 6 pins over the slew limit at the slow corner, by up to 4.6 ps, and
  settling restored one removal for slew.
* **Latch arrays keep fewer swaps than their slack suggests.** The timer's
  arrival at the storage latches moves in ways the engine does not
  reproduce, so moves there are refused or undone. In run 5, 1,900 swaps in
  the two latch arrays were kept, 551 were undone (513 of them as
  mispredicted) and 137 were refused.
* **The tool's leakage is not the judge's.** The engine ranks moves by
  Liberty leakage averaged over states, while the judge's timer weighs the
  states by pin probability. On the second FFT start the timer reads 8 to
  16% less than Liberty, depending on the flavour, so the order of moves can
  differ from the order of the judge's savings.
* **Exit status 1 gives back no edits.** When settling cannot make every bar
  hold, the start is written rather than the best version seen. Run 3 of
  ``runs/recoup-full``, on the same start as run 5, ended this way. After two
  reroutes one endpoint that had met setup by 0.345 ps read -2.673 ps, so
  the failing count was one above the start's. Its report names each
  failing version, and ``settle/R/changes.txt`` keeps the list of every
  round. Run 5, with the two settling fixes that followed, met every bar.
* **One-Vt kits are untried.** Settling cannot yet insert a hold buffer (the
  ``insert`` line of the change list is not built), which a kit without a
  slower flavour would need. The IHP block has not been built.
* **Netlist drops are untried.** No run has yet been made on a block after a
  netlist change with the settings left alone.
* **New flavours from target libraries are untested.** Every run so far had
  all its flavours in the database.
* **Held wires rely on the router.** The detailed router leaves nets with
  FIXED wiring alone except at the pins of swapped cells, and replay depends
  on that to hold clock and dont-touch wires. The wire comparison would catch
  a change.
