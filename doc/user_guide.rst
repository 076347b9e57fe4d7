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
example throughout is run 2 of
``runs/recoup-full`` (commit eba2d14), on the 55,150-cell FFT block of
``tests/cases/fft``.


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
     - optional, compared net by net with our extraction and never timed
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

``lef``, ``target_lef``, ``dont_use``, ``dont_touch`` and ``keep_placement``
can be given on several lines and add up. A mode or corner name given twice,
a second ``design``, ``odb``, ``def`` or ``netlist``, a second ``rcx`` or
``spef`` line for one corner, an unknown command or a missing file is an
input error.

Here are the inputs of run 2, with the kit's and the flow's folders shortened
to ``lib/``, ``results/`` and ``constraints/``. The FFT's SDC reads two
variables that the stock flow's scripts set, so each mode lists a two-line
``pre.sdc`` ahead of its own SDC::

    set ::env(FFT_SIZE) full
    set ::clock_tree_built 1

The block's database already holds all three Vt flavours, so the run needs
no ``target_lef`` or ``target_lib``. Its dont-touch cells (clock mux, clock
divider, reset synchronizers) are flagged in the database, and its arrays are
placed FIRM by the block's floorplan script, so neither needs a pattern here.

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

    rcx WC lib/rcx_patterns.rules
    rcx BC lib/rcx_patterns.rules
    dont_use *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* \
        DHLx2* DHLx3* DLLx2* DLLx3*
    site asap7sc7p5t

A block whose database holds only LVT and SLVT would add the RVT views,
for example::

    target_lef lib/asap7sc7p5t_28_R_1x_220121a.lef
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
     - fewer saves a plan and a check each (run 2 spent 219 and 188 s on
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
     - threads of each OpenROAD session, the router's included
     - set it to the cores you have (run 2 used 12)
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
``make fft-recoup`` does for its own runs.


Running recoup
--------------

recoup needs ``openroad`` and ``sta`` on the path and the engine built once
with ``make engine``. The command looks for the engine in
``build/engine/recoup-engine``, then on the path, and ``RECOUP_ENGINE`` can
name another one.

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
       threads, four by default (see `Replaying a change list`_)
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

Run 2 of ``runs/recoup-full`` took 2,279 s (38 minutes) with ``threads 12``
and ``scene_jobs 4`` on a 15-core machine, and exited 0. Its report gives the
time of each stage:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - stage
     - seconds
     - what runs
   * - load
     - 25
     - reading and checking the inputs
   * - extract
     - 40
     - extraction of every corner, of the start and after each reroute
   * - time
     - 234
     - one session a scene, on the start and for each of the two settle
       rounds
   * - plan
     - 219
     - the engine's three planning passes
   * - check
     - 188
     - one session a scene after each of the first two passes
   * - probe_wait
     - 280
     - waiting for the noise probe after the last pass
   * - reroute
     - 1,236
     - 646 s for the first reroute (5,421 nets) and 590 s for the settle
       reroute (51 nets)
   * - settle
     - 25
     - the engine's settle rounds
   * - write
     - 28
     - netlist, DEF, database and leakage figures
   * - total
     - 2,279
     -

The reduced FFT (7,774 cells, two SRAMs) took 614 s on three threads in run
12 of ``runs/recoup-reduced``, 216 s of it waiting for the probe and 263 s in
its one reroute.

Every OpenROAD session takes ``threads`` threads. Up to ``scene_jobs`` scene
sessions run at once, and the noise probe runs in its own session beside the
passes, so while a pass is timed the machine carries ``scene_jobs`` sessions
of ``threads`` threads each, plus the probe. The reroutes run alone. Each
detailed route sweeps the whole block however few nets it changes, so the
reroutes took 1,236 of the 2,279 s of run 2.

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
   * - ``log/``
     - every session's log
   * - ``pass/P/``
     - the change list, moves, predictions and guards of pass P
   * - ``probe/``
     - the probe's net sample and its guards (``guards.tsv``)
   * - ``reroute/R/``
     - the database and DEF of reroute R and ``nets.txt``, every net the
       router changed
   * - ``settle/R/``
     - ``actions.tsv`` (what settling did, and for which endpoint) and
       ``failing.tsv`` (what would still fail a bar)
   * - ``error.txt``
     - the error line, after bad input only

The result database and DEF were written straight after the last detailed
route, because extraction drops the router's patches. Extract them again with
your own rules before you time them.


Reading the results
-------------------

The report
~~~~~~~~~~

``result/report.txt`` starts with leakage. These lines are from run 2, with
most library rows left out::

    Standard-cell leakage at the typical corner (nW, macros excluded)
      start 90944.8, result 56744.0, saved 37.6%

      Liberty library                          cells before  cells after  leakage before  leakage after
      asap7sc7p5t_INVBUF_LVT_TT_nldm_211120            9771         4480          8832.4         5380.6
      asap7sc7p5t_INVBUF_RVT_TT_nldm_211120            1831         4967           205.6          311.0
      asap7sc7p5t_INVBUF_SLVT_TT_nldm_211120            874          277         10762.4         4182.1
      standard cells                                  55150        52398

The table has a row for every Liberty library, so the Vt mix before and after
can be read off it. Macros are left out, because the ASAP7 SRAM views carry
made-up leakage. This is the tool's own figure from its own session. The
judge's differs a little (90,921.1 to 56,719.1 nW, 37.62% less, in the same
run), and the judge's figure is the one that counts.

Timing follows, one row a scene, from our own sessions on our own
extraction::

    Timing (ps)        setup WNS        setup TNS        failing      worst hold       violations
                       start  result    start  result    start result start  result   start result
      func BC           82.2    82.1      0.0     0.0       0      0    6.9     0.8      37     37
      func WC          -75.7   -74.8 -44778.1 -35687.3    2280   2079   24.8     9.7      32     32

``failing`` counts setup endpoints below zero, ``worst hold`` covers the
hold-type checks (hold, removal, clock-gating hold), and ``violations``
counts slew, capacitance and fanout violations.

The guards come next. Each pass line gives the check, the first-pass guard,
the noise part, the prediction part and the guard used, and a dash means not
measured yet. The probe line gives the noise and the number of endpoints it
was measured on::

    Guards (ps)
      pass 1: setup 10 - 42.53 42.53
      pass 2: setup 10 1.74 42.53 44.27
      pass 2: hold 10 1.208 9.726 10.934
      noise probe: setup 1.740 40829

A large prediction part (42.53 ps here) comes from endpoints that the
engine predicted much better than the timer then saw them, and it refuses
moves near every path with less slack than the guard. The report closes with the moves
of the final list by pass and kind, the settle rounds and reroutes
(``Settling: 2 rounds, 2 reroutes`` in run 2), the time per stage, and either
``Every bar holds in the tool's own timing.`` or the bars still failing, one
line each with scene, pin, check, slack and limit.

The candidate list
~~~~~~~~~~~~~~~~~~

``result/candidates.tsv`` has a row for every candidate move and one row for
every cell that offers none, with the columns ``instance master kind target
action reason saved_nw``. It is tab-separated. A few rows of run 2::

    clkload16          CKINVDCx11_ASAP7_75t_SL  swap    CKINVDCx11_ASAP7_75t_R  applied   ok             55.585
    clone14828         BUFx2_ASAP7_75t_R        remove  -                       applied   ok             0.136
    _46173_            INVx6_ASAP7_75t_R        size    INVx3_ASAP7_75t_R       applied   ok             0.153
    _45511_            OR3x1_ASAP7_75t_L        swap    OR3x1_ASAP7_75t_R       rejected  setup          0.854
    _46149_            INVx1_ASAP7_75t_SL       swap    INVx1_ASAP7_75t_R       undone    mispredicted   5.052
    _46186_            NAND2x1_ASAP7_75t_L      swap    NAND2x1_ASAP7_75t_R     undone    settle         0.761
    hold14002          BUFx2_ASAP7_75t_R        remove  -                       rejected  port_buffer    0.136
    u_clkmux.u_mux     AO22x2_ASAP7_75t_L       -       -                       rejected  dont_touch     0
    clkbuf_0_clk_core  BUFx12_ASAP7_75t_L       -       -                       rejected  clock_network  0

``action`` is ``applied``, ``rejected`` or ``undone``. ``saved_nw`` is the
typical-corner Liberty leakage the move would save. Moves that settling took
back, restored removals included, show as ``undone`` with reason ``settle``,
and a cell that settling took to a faster variant shows as ``applied`` with
reason ``settle``, its target being that variant. The reasons, with their counts among the 116,459 rows of run 2:

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - reason
     - meaning
     - run 2
   * - ``ok``
     - applied and kept
     - 25,694
   * - ``setup``
     - would break the setup limit of an endpoint
     - 10,858
   * - ``hold``
     - would break the hold limit of an endpoint
     - 458
   * - ``slew``, ``cap``, ``fanout``
     - would add or worsen an electrical violation
     - 3, 20, 0
   * - ``mispredicted``
     - applied, then undone after a check pass found its endpoint worse than
       predicted
     - 10,112
   * - ``held_cone``
     - in the cone of an endpoint that the engine predicted too high
     - 1,968
   * - ``guard_raised``
     - applied, then undone when the measured guards rose
     - 2,116
   * - ``settle``
     - undone or restored in settling to repair a bar
     - 998
   * - ``no_variant``
     - no allowed master of lower leakage with the same function
     - 569
   * - ``dont_use``
     - every cheaper variant is in the dont-use list
     - 1,098
   * - ``not_removable``
     - removal would change the logic or merge a port
     - 0
   * - ``dont_touch``, ``dont_touch_net``
     - a dont-touch instance, or a cell on a dont-touch net
     - 8, 0
   * - ``clock_network``, ``clock_pin``
     - a cell of the clock network, or a cell with a pin on a clock net
     - 1,118, 81
   * - ``placement_kept``
     - placement-locked
     - 0
   * - ``port_buffer``
     - drives or is driven by a port
     - 49
   * - ``physical``
     - macro, tap, fill, decap, tie or antenna cell
     - 61,309

Run 2 has no ``placement_kept`` rows, because its array cells are already
at their smallest allowed size and hold no buffers. In run 2 eight cells
went from LVT to SLVT in settling. That run was made before settling's own
swaps were written to this file, so their rows there still show the outcome
of planning.

The change list
~~~~~~~~~~~~~~~

``result/changes.txt`` is plain text. Run 2's starts like this::

    # recoup change list 1
    # start fft_top 60de64bb2770ad44f8f40fcf5ddbb8079dd0b9449da04fe6a4f7daaa098f0224
    swap clkload16 CKINVDCx11_ASAP7_75t_SL CKINVDCx11_ASAP7_75t_R
    swap clkload18 CKINVDCx11_ASAP7_75t_SL CKINVDCx11_ASAP7_75t_R

and further down has lines such as::

    remove split BUFx12f_ASAP7_75t_SL
    remove hold14976 BUFx2_ASAP7_75t_R
    size _59408_ INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_R

The second line names the top and the SHA-256 of the start database file.
``swap`` changes a master to one of the same footprint, ``size`` to one of
another footprint, and ``remove`` takes a buffer out, moving every load of
its output net onto its input net. Every line is relative to the start, and
an instance appears at most once. Run 2's list holds 25,701 changes: 22,587
swaps (21,610 of them LVT to RVT), 2,752 removals (756 of them the stock
flow's ``hold`` buffers) and 362 sizes.


Replaying a change list
-----------------------

A change list can be replayed onto the start database on its own, for example
after you have deleted lines you do not want::

    bin/recoup replay --inputs block.tcl --changes work/block_run/result/changes.txt --out work/replay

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
       dividers, and the cells in front of a generated clock's source)
     - none
     - one swap would move the latency of many registers at once
   * - other cells with a pin on a clock net (flops, latches, the tree's
       dummy loads)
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
fixed in legalization. The latches of latch arrays borrow time, and the
engine times a borrowing latch as a through path whose borrow must stay
within the limit the timer reports.

Cells that only load a clock net are still worth swapping. Run 2 swapped the
clock tree's dummy loads from SLVT to RVT (``clkload16`` saved 55.6 nW by
the engine's figure), and every flop and latch takes the same kind of swap.
The clock tree's own drivers never change.

The wires of every dont-touch net and clock net are compared with the start
after each reroute. A difference stops the run with exit status 3 and names
the first net, as in run 1 of ``runs/recoup-full``::

    recoup: error: wires of 12 dont-touch or clock nets differ from the start,
    first clknet_leaf_118_clk_core_regs

That run's cause has been fixed. In run 2 the judge found none of the 1,634
clock nets and 4 dont-touch nets changed.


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
   * - unknown setting or a word as value
     - ``FILE, line N: unknown setting NAME`` or ``NAME needs a number``
     - none

Every line begins with ``recoup: error:``. Most checks end within the load
stage (25 s in run 2), but a bad SPEF is found only after the start has been
extracted.


Judging a result
----------------

The tool's timing never decides whether a result is good. The judge does,
in fresh processes. It runs ``signoff`` on the start, on the result and on a
null run, and times every mode and corner again in its own OpenSTA sessions on
signoff's parasitics. The null run replays an empty list but reroutes
exactly the nets of the tool's last reroute, so its slack loss is the noise
of a reroute with no edits.

You need a signoff configuration for your block that takes the judged
database as ``[vars] odb``, the start database as ``start_odb`` and the start
netlist as ``start_netlist``. ``judge.sh`` sets all three. The FFT's is
``signoff/fft-judge.toml``, which includes the block's modes, macros and
limits from the files it shares with the start's sign-off and adds these
parts::

    [vars]
    odb = ""
    start_odb = ""
    start_netlist = ""

    [files]
    synth = "$start_netlist"
    odb = "$odb"

    [frozen]
    start = "$start_odb"
    keep = ["logic"]

The start netlist is the one logic equivalence is proved against (the FFT
runs give the stock flow's synthesis netlist, ``1_2_yosys.v``). Then run the
null run and the judge::

    flow/null_run.sh --inputs block.tcl --run work/block_run --out work/block_null
    flow/judge.sh --config signoff/block-judge.toml \
        --start results/6_final.odb --start-netlist results/1_2_yosys.v \
        --result work/block_run/result/result.odb --null work/block_null/result.odb \
        --leakage-pct 25 --out work/block_judge -j 3

``--leakage-pct`` is the saving you require. ``--dont-touch "PATTERN ..."``
adds the ``dont_touch`` patterns of your inputs file to the nets the wire
comparison holds, ``--define NAME=VALUE`` sets a variable of the
configuration, and ``--baseline FIGURES_DIR`` adds a second leakage bar
against another result's figures. The judge prints its bars, writes them to
``bars.tsv`` in the output folder, and exits 0 on ``JUDGE PASS``, 1 when a bar
fails or anything could not be measured, and 2 on a bad option or missing
file. Run 2's null run took 27 minutes and its judge 6.5 minutes, beside
another job on the same machine, and ended::

    49 bars passed, 0 failed
    JUDGE PASS (table in build/e2e/full/judge/bars.tsv)
    leakage  func/TT  90921.0753  56719.0538  at least 25% less  PASS  37.62% less

``flow/README.md`` describes the bars table and the figures files. The judge
runs signoff's timing, placement, routing and logic checks only. DRC,
antenna, power-grid and LVS checks are not part of it and were not run on
the FFT start or result, so run them in your own sign-off.


Known limits
------------

These are open. The README's known-issues list has the details and the runs
behind them.

* **The setup guard can be large.** The optimistic errors of one check pass
  set the guard for the rest of the run (a prediction part of 42.53 ps in
  the 44.27 ps guard of run 2). A block with many endpoints near zero slack
  then keeps fewer moves around them.
* **Removed buffers can add slew violations.** Removing buffers merges nets,
  and the engine's slew estimate for a merged net is weak. In run 1 the first
  reroute showed 658 slew violations at the slow corner where the start had
  32. Settling restores such removals, at the cost of a second reroute.
* **Every reroute sweeps the whole block.** In run 2 the settle reroute of
  51 nets took 590 s against 646 s for the first one of 5,421 nets, on
  twelve threads.
* **The run waits for the noise probe.** The probe does not end within the
  first pass, and run 2 waited 280 s for it.
* **Latch arrays keep fewer swaps than their slack suggests.** The timer's
  arrival at the storage latches moves in ways the engine does not
  reproduce, so moves there are refused or undone. In run 2, 522 swaps in
  the two latch arrays were kept and 1,907 were undone after a check pass.
* **The tool's leakage is not the judge's.** The engine ranks moves by
  Liberty leakage averaged over states, while the judge's timer weighs the
  states by pin probability. On the first full FFT start the timer reads 22 to 37%
  less than Liberty, depending on the flavour, so the order of moves can
  differ from the order of the judge's savings.
* **Exit status 1 gives back no edits.** When settling cannot make every bar
  hold, the start is written rather than the best version seen. Run 3 of
  ``runs/recoup-full``, the first full-size run on the FFT's second version,
  ended this way: after two reroutes one endpoint that had met setup by
  0.345 ps read -2.673 ps, so the failing count was one above the start's.
  Its report names each failing version and ``settle/R/changes.txt`` keeps
  every list that was timed. Run 5, with the two fixes that followed, met
  every bar on the same start.
* **Settling restores generously while a reroute is left.** An endpoint
  that in-place repair brings back inside its bar by less than the setup
  guard's prediction part also has its cone restored. In run 5 of
  ``runs/recoup-full`` that restored 1,070 removals and sizes, about 3% of
  the list, and made the second reroute as long as the first.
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
