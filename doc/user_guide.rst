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
as signoff would and time each scene (one mode at one corner) in its own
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
``tests/cases/fft`` (59,904 standard cells, 12 SRAMs), the start before the
block's control reset change, with recoup at commit
201b23f and the settling of commit 8eea305. Run 6, from a clean clone of
8eea305, wrote a ``changes.txt`` and ``result.odb`` byte for byte the same as
run 5's, and runs 7 and 8, release runs from clean clones of 9a6059f and
cf286c9, wrote the same change list and were judged with the same bars.

The tool has changed since run 5 in these ways:

* A second ``rcx`` or ``spef`` line for one corner is refused, replay takes
  ``--threads``, and ``candidates.tsv`` shows settling's own swaps (commit
  9e02301).
* Settling keeps its in-place margin to rounds that restore something, and
  before the last reroute it restores the cones that no in-place repair
  could reach (commit 010f19d).
* The clock tree's dummy loads count as clock network (commit 97826e1).
* Replay checks and repairs antennas after each ECO route, and settling
  counts them (commits 54c11a4 and 1ff1896).
* A net that a removal merges carries no wire on its early side (commit
  8790d54).
* Every corner is extracted as signoff extracts it, from the kit table
  (commit 6707187), and the scene sessions read an SDC in the libraries'
  units (commit 96751eb).
* Replay compares the clock edges of a flop or latch before a swap (commit
  30a3456).

Run 9 of ``runs/recoup-full`` ran the tool of commit 96751eb, which has all of
these but the last, on the same start. It met 53 of 53 bars with 29.70% less
leakage. Where the files of run 5 differ from what the tool writes now, the
text says so.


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
     - the kit's nominal OpenRCX rules, for one corner
     - needed for the slow and fast corners, since the typical one is used
       for leakage only (see `Extraction`_)
   * - ``layer_rc CORNER LAYER R C``
     - the resistance of one layer at one corner, in ohm a square or a cut
       as the database holds it
     - seldom needed, because the kit table sets every cut layer. C is read
       but not used.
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
extraction, described next.


Extraction
----------

Every timing figure of a run comes from recoup's own parasitics, and the
judge extracts the same layout again with signoff. We therefore extract each
corner exactly as signoff does, so that the two SPEF files of a corner agree
line for line except for the date. This happens in its own OpenROAD session,
on the start and again after every reroute:

1. The kit is chosen from the kit table ``etc/recoup.kits`` by the name of
   the technology in the database, which is the name of its technology LEF
   (``sg13g2_tech`` matches ``sg13g2_tech*``, so the kit is IHP SG13G2).
2. Every cut layer gets the kit's resistance from the table, since the rules
   carry no via resistance, and then the corner's ``layer_rc`` lines are
   applied.
3. ``extract_parasitics`` runs with the corner's ``rcx`` rules and writes a
   nominal SPEF. Corners with the same rules and resistances share one
   extraction.
4. Each corner's SPEF is the nominal one with its ``*C_UNIT 1 PF`` line
   replaced by the kit's capacitance scale for the corner's role. Every
   capacitance in the file, coupling included, scales with it, and
   resistance does not.

The table is keyed by kit and corner role, never by block, and holds
signoff's own figures. The specification's section "Extraction" lists them.
On ASAP7 every scale is 1. IHP's reference rules are nominal, so signoff
scales capacitance by 1.12 at the slow corner and by 0.88 at the fast one,
and so do we. This is why the ``rcx`` lines must name the kit's reference
rules, the platform's ``rcx_patterns.rules`` on both kits. A rules file made
for one corner would be scaled a second time on IHP, and recoup does not
check which rules it was given.

The wire figures that a flow sets with ``set_layer_rc`` (the platform's
``setRC.tcl``, or a block's own file such as the FEC's fitted
``layer_rc.tcl``) serve that flow's placement and global route estimates.
They play no part here, because wire resistance and capacitance come from
the rules and cut resistance from the kit table. Note that the stock IHP
flow leaves a tenth of the LEF's via resistance in the database, while the
kit table sets the LEF's own values. The extraction session sets them on its
own copy, so your database is never changed. A ``layer_rc`` line overrides
the table for one layer at one corner. Use it only where your own sign-off
extracts with another value, since otherwise it makes our timing differ from
the judge's.

The session's log names the kit and each corner's scale. It is
``log/extract_start.log`` for the start and ``log/extract_R.log`` after
reroute R. On the reduced FEC trial start of ``runs/extraction`` it read::

    recoup: technology sg13g2_tech is kit ihp-sg13g2
    recoup: slow (slow) capacitance scaled by 1.12
    recoup: fast shares the extraction of slow
    recoup: fast (fast) capacitance scaled by 0.88

A technology that matches no kit stops the run as bad input, because we
cannot tell how the judge would extract it. Adding a kit means adding its
lines to the table, with the scale and cut resistances that its sign-off
uses.

Before the kit table, recoup wrote ``*C_UNIT 1 PF`` at every corner, and its
slow-corner SPEF of an IHP block was in effect signoff's typical one. The
record in ``runs/extraction`` shows what that did on the reduced FEC trial
start (work folder a3d77d3eed7d, not a frozen start), timed by scene sessions
that read the SDC in the libraries' units:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - worst slack (ps)
     - judge
     - extraction of commit adca0db
     - extraction of commit 6707187
   * - func slow, setup
     - -323.645
     - 158.383
     - -323.645
   * - func fast, hold
     - 39.036
     - 52.319
     - 39.036

With the table every scene agreed exactly. On the reduced FFT start the SPEF
files of both commits were the same but for the date, because the ASAP7
platform's ``setRC.tcl`` already writes the table's cut resistances into the
database. The judge checks this agreement on every run (the ``agreement``
rows of `Judging a result`_), and ``tests/e2e/start_slack.py`` compares the
worst setup and hold slack of every scene at the start within
``start_tolerance_ps``.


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

It ends with ``recoup: inputs of DESIGN are good``. Note that ``check``
extracts only when the inputs give a SPEF, so only then does it find a
technology that no kit matches. Otherwise ``run`` finds it at the start's
extraction, still with exit status 2 and nothing written but ``error.txt``.
Then run it::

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

The time moves with the machine's load. Run 8, on the same start on an
otherwise idle machine, wrote the same list in 3,185 s, with 787 s and 702 s
in its two reroutes. Run 9 shared the machine with other work on six
threads, and its reroutes alone took 2,496 s and 2,267 s.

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
   * - ``start.txt``, ``libs.tsv``, ``masters.tsv``
     - the top and the start database's SHA-256, every Liberty file with its
       corner, and the footprint of every master
   * - ``log/``
     - every session's log
   * - ``spef/``
     - the start's extraction, one SPEF a corner
   * - ``snap/P/``
     - the timing snapshot that pass P planned on (0 is the start, whose
       folder also holds the start's antenna table, ``antenna.tsv``)
   * - ``pass/P/``
     - the change list, moves, predictions, candidates and guards of pass P
   * - ``probe/``
     - the probe's net sample (``nets.txt``), the slack each endpoint lost
       (``loss.tsv``) and the noise it measured (``guards.tsv``)
   * - ``reroute/R/``
     - the list, database and DEF of reroute R, its ``replay.log``,
       ``nets.txt`` (every net whose wires differ from the start),
       ``wires.tsv`` (the held-wire comparison), ``antenna.tsv`` (the
       antenna violations left, net by net) and ``spef/`` (its extraction)
   * - ``settle/R/``
     - ``snap/`` (the timing the round settled), ``actions.tsv`` (what
       settling did, and for which endpoint), ``failing.tsv`` (what would
       still fail a bar) and ``changes.txt`` (the list after the round)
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
the target libraries with the same function and pin names, and a flop or
latch must keep the clock edges of its arcs. A ``swap`` must keep the
footprint, no protection rule may be broken, and a removed cell must be a
buffer whose output is not a port. The first bad line stops the replay with
exit status 2, naming its line number, and nothing is written.

When every line is good, replay counts the start's antenna violations, then
removes the fill, makes the changes, legalizes the changed cells with every
other cell locked, destroys and reroutes the nets whose pins changed or
moved, and checks antennas again. A net with more violations than before
the edit starts a repair round (``repair_antennas`` and another detailed
route, at most five rounds, as the stock flow's detailed route stage makes
them). No round is made while a clock or dont-touch net breaks a rule,
because the repair would change its wires. Replay then makes the swaps of
equal footprint, compares the wires of dont-touch and clock nets with the
start, refills and writes ``result.odb``, ``result.def``, ``nets.txt``
(every net that differs from the start), ``wires.tsv``, ``antenna.tsv`` (the
violations left, net by net) and ``replay.log`` into the output folder. On a
technology without antenna rules, as on ASAP7, ``antenna.tsv`` has the
column ``rules`` with the single row ``none``, and the log says that nothing
was counted. A list of
swaps alone moves no pin and is applied without any routing. Replay extracts
nothing and writes no netlist. Its router runs on ``--threads`` threads, or
on ``RECOUP_THREADS`` if that is set in the environment, and on four
otherwise.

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
   * - technology of no known kit
     - ``technology other_tech belongs to no kit that recoup knows (asap7,
       ihp-sg13g2)``
     - ``unknown_kit``
   * - a layer of the kit table or of ``layer_rc`` that the technology lacks
     - ``layer LAYER of the kit table or layer_rc is not in technology TECH``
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
stage (54 s in run 5), but an unknown kit, a missing layer and a bad SPEF are
found only when the start is extracted.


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
all four. The FFT's is ``signoff/fft-judge.toml`` and the FEC's
``signoff/fec-judge.toml``. Each includes the block's modes, macros and
limits from the files it shares with the start's sign-off and adds these
parts (the FFT's shown)::

    [vars]
    size = "reduced"
    design = "tests/cases/fft/flow/reduced.json"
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
runs give the stock flow's synthesis netlist, ``1_2_yosys.v``). Both test
blocks' files default to the reduced block, so a full-size judge of either
adds ``--define size=full --define design=tests/cases/BLOCK/design.json``, as
``tests/e2e/run.sh`` does. Then run the null run and the judge::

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
typical corner carries no setup bar. The judge's own document in ``flow/``
(sections "Figures" and "Bars table") describes the table and the figures
files.

Note that the null run reroutes the last reroute's nets only. In run 5 these
were 5,133 of the 5,881 nets that the two reroutes changed between them, so
its noise comes from a slightly smaller reroute than the result's.

Besides timing, placement, routing and logic, the judge runs signoff's DRC,
LVS, supply-grid, macro and antenna checks on all three databases.
``--leave-out CHECK=REASON`` leaves one of those five out and writes the
reason in the table, as CI does for DRC on the reduced FFT. On ASAP7, DRC
covers 40 of 196 windows of 10 um, not the whole die, and antenna reads N/A
because the kit has no antenna rules. Markers under the kit's stock rules,
which signoff does not judge, are noted in the table (103 at places the
start lacks on run 5's result and 71 in its null run). Run full-die DRC in
your own sign-off there. On IHP SG13G2, signoff runs the kit's main and extra
KLayout rules on the whole die and compares Magic's extraction with the
netlist for LVS. Its ``check_antennas`` report is read net by net, and a net
of the result fails the ``antenna`` row when it breaks more rules than at
the start.


Blocks on a library with one Vt
-------------------------------

IHP SG13G2 has one Vt, so recoup has no swap to make there. What is left is a
smaller size of the same function and the removal of buffers and hold cells.
Many functions come only in ``_1`` and ``_2``, and the flip-flops and
latches, which hold most of the area, have one useful size, so a latch array
offers no move at all. Most of what can be recovered sits in hold buffers,
repair buffers and the ``_2``, ``_4`` and ``_8`` drives that repair chose on
estimated wire. The bar on such a block is therefore no percentage. The
judge asks for leakage below the start (``--leakage-pct 0``) and below a
greedy baseline of the same block (see the next section).

On the reduced FEC trial start below, the stock flow's hold repair used
delay gates, and 312 of its 313 hold cells are ``sg13g2_dlygate4sd3_1``. A delay
gate has a buffer's function, so recoup may remove it, and ``sg13g2_buf_1``,
which is smaller and leaks a little over a quarter as much at the typical
corner, counts as its downsize. The engine times such a move like any other
size.

Before a run, ``flow/size_budget.py`` tells you how much a size and count
move could reach at best. It reads the typical corner's Liberty and the
routed netlist, sorts the standard cells into classes (buffers by the step
that inserted them, from the names the stock flow gives), and works out
three upper bounds: every hold buffer removed, every repair buffer removed,
and every combinational cell and buffer taken to the smallest cell of its
function and pins, never a dont-use one and never in the clock tree. Timing
forbids most of each. ``--measured TOTAL_NW`` scales every figure to the
judge's leakage of the same database. For the FEC's start, with the
platform folder as ``$P``::

    python3 flow/size_budget.py \
        --liberty $P/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $P/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
        --lef $P/lef/sg13g2_stdcell.lef $P/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
        --netlist results/6_final.v

On the reduced FEC trial start at 8.0 ns (work folder a3d77d3eed7d, not a
frozen start) the script of commit e8fbe38 printed, among other rows::

    class                          cells           nW    share
    buffer, hold                     313        124.9    7.55%
    buffer, clock tree               195        269.5   16.30%
    buffer, repair                   340         37.6    2.27%
    combinational _1                2816        335.6   20.30%
    flip-flop                        804        410.5   24.84%
    latch                            756        281.0   17.00%
    tie                             1486         86.2    5.21%
    total                           7401       1652.9  100.00%

    (a) every hold buffer removed                            313        124.9    7.55%
    (b) every repair buffer removed                          340         37.6    2.27%
    (c) every combinational cell and buffer downsized        445        102.3    6.19%
    (a) + (b) + (c), (c) on the cells (a) and (b) keep                  174.4   10.55%

Flops, latches, the clock tree and ties hold almost two thirds of that
block's standard-cell leakage, and no move reaches them. Even with every
hold and repair buffer gone and everything else at its smallest size, the
saving would be 10.55%. Expect a real run to save well below the bound, and
compare it with the greedy baseline rather than with a percentage. The
full-size FEC has no accepted start yet, so no such figure exists for it.

No two logic masters of IHP SG13G2 share a footprint (``sg13g2_buf_1`` is
1.92 um wide and ``sg13g2_buf_2`` 2.40 um), and this changes what you will
read in a run:

* ``candidates.tsv`` has no ``swap`` rows. A cell whose only allowed move
  would be a swap of equal footprint (a flop, a latch, a cell on a clock or
  dont-touch net, a port buffer, a FIRM or ``keep_placement`` cell) reads
  its protection reason where a smaller size exists, and ``no_variant``
  where none does.
* Settling has no in-place repair, so every repair restores a removal or a
  size and needs a reroute. Since nothing can be restored after the last
  reroute, a round that restores anything before it also restores the cone
  of every endpoint predicted within the probe's noise of its bar, in every
  scene (specification, "Room before the last reroute"). With the default
  ``max_reroutes 2``, expect the first settle round to restore more than
  its failures alone need, and the round after the second reroute only to
  check. If anything fails there, recoup exits 1 and writes the start. With
  ``max_reroutes 1`` settling can change nothing at all.
* Every row of ``settle/R/actions.tsv`` reads ``restored``, and the report's
  ``Settling restores`` line counts them by reason.
* Settling cannot insert a hold buffer yet (the ``insert`` line of the
  change list is not built), and there is no slower flavour to take. A hold
  failure after a reroute is repaired only by restoring the removals and
  sizes in its cone.

IHP's technology LEF also carries antenna rules, which ASAP7's lacks (the
specification's section "Antennas" gives them). A removal joins two routed
nets, so a small load gate can end up on a long stretch of lower metal.
Replay checks and repairs this after every ECO route (see `Replaying a
change list`_). The start's
own violations are counted once at load, in ``snap/0/antenna.tsv``, and they
are the baseline, so a start that breaks a rule somewhere is judged against
itself. Look for these in a run:

* The ``recoup: antenna:`` lines in ``log/reroute_R.log`` give the nets
  that break a rule before and after the edit, and each repair round.
* ``reroute/R/antenna.tsv`` holds the violations left after the rounds, net
  by net.
* A net with more violations than at the start fails settling, which
  restores the removals merged into it and the sizes on its pins while a
  reroute is left. These show as ``antenna`` rows in
  ``settle/R/actions.tsv`` and ``failing.tsv``.

The layout suite shows the repair on a small IHP block built at test time.
Four planted chains run from a small driver across the die to a large
buffer, and removing the buffers left two loads at a Metal2 ratio of 237.59
and 240.12 against the limit of 200 without repair, and none after one
round (commit 54c11a4).

The judge takes the FEC with ``signoff/fec-judge.toml`` and ``--leakage-pct
0``. One downsize saves hundredths of a nW there, so its leakage note gives
the saving in nW as well as in percent. signoff's DRC and LVS run on the
whole die and take far longer than on ASAP7 (DRC alone took 2,045 s of the
first judge of the reduced FEC start against itself, on one core a
database). The SRAM's fast view is at -55 C, and it stands in at the fast
corner because no -40 C view exists.

What has run on IHP so far is small. The engine's four settle cases on a
one-footprint library passed with the rest of ``make test-engine`` (66 of 66
at commit e8fbe38), the layout suite's antenna cases are part of CI, and the
judge has been tried on the reduced FEC trial start against itself and
against two hand edits of it. recoup itself has not yet run on the FEC at
either size.


Judging recoup against a greedy baseline
----------------------------------------

A saving on a one-Vt block is worth something only if it beats what you
would get yourself with a simple script and the stock flow's repair.
``flow/greedy.sh`` is that script, a block owner's single pass of downsizing
and buffer removal. It reads the same inputs file as recoup and knows no
block by name, so you can run it on your own block and judge both results
the same way.

It works in five steps:

1. It checks and loads the block and extracts the start exactly as
   ``recoup run`` does, then opens one OpenROAD session a scene (every mode
   at the slow and fast corners) on that extraction. A session at the
   typical corner reads each cell's leakage and finds one size down for
   each master.
2. It walks the cells once, most leakage first. A buffer, hold cells
   included, is tried for removal and, if that is refused, for one size
   down. Every other cell is tried for one size down.
3. The kept moves become a recoup change list, ``changes.txt``, which
   recoup's own replay reroutes, checks for antennas and extracts.
4. The replayed block gets the stock flow's repair, one more ECO route with
   the stock antenna loop, fill and extraction.
5. It writes the replayed and the repaired results and ``report.txt``.

One size down is the master of the same Liberty library (so the same Vt)
with the same pins, functions and register clock edges and a smaller area,
whose drive resistance is the smallest one above the master's own
(``sg13g2_buf_4`` to ``sg13g2_buf_2``). It is tried only when it leaks less,
and a dont-use master is never a target. A move stays when, in every scene,
no endpoint goes below the smaller of zero and its start slack, and no pin
on the moved cell's nets, or on the nets two cells on, breaks a slew,
capacitance or fanout limit that it kept at the start. There is no guard,
and nothing knows about the reroute. A removal joins the extracted trees of
its two nets, as recoup's check pass does, and re-times the whole scene.

The walk leaves alone what recoup leaves alone, read from recoup's own
snapshot: dont-touch cells, cells with a pin on a dont-touch or clock net,
the clock network with its dummy loads, port buffers, FIRM, LOCKED and FIXED
cells and ``keep_placement`` matches, macros and physical cells. It makes no
swaps, so a cell that recoup could only swap is not touched at all.

Nothing guards the baseline against the reroute, so it is finished the way a
block owner would finish it. ``repair_design`` and ``repair_timing -setup``
run in the main mode with the slow and fast corners in one session, as the
stock flow runs them. ``repair_timing -hold`` runs in a second session with
the fast corner alone, because with both corners loaded the timer gives a
divided clock the slow corner's latency at the fast corner too (in run 1 of
``runs/greedy-reduced`` it read -79.8 ps of hold where the fast corner alone
read -1.0 ps). The resizer may not touch what the judge compares with the
start. Clock and dont-touch nets are flagged dont-touch for it, registers are
kept from sizing through ``dont_use``, and any other protected cell that a
repair resized is put back. The changed cells are legalized with every other
cell locked, the touched nets are rerouted with the held nets FIXED, and up
to five rounds of ``repair_antennas`` and detailed route follow, then fill
and extraction of every corner.

Run it with your flow's own repair margins (``SETUP_SLACK_MARGIN``,
``HOLD_SLACK_MARGIN``, ``SLEW_MARGIN`` and ``CAP_MARGIN``, each 0 by
default, as in the stock flow)::

    flow/greedy.sh --inputs block.tcl --out work/block_greedy --threads 4 \
        --setup-margin 0 --hold-margin 15 --slew-margin 20 --cap-margin 20 \
        --rc $FLOW_HOME/platforms/asap7/setRC.tcl

These are the FFT's margins. The FEC's flow sets none of them.
``--rc`` names the file of ``set_layer_rc`` commands that the resizer needs
for the nets it changes, and without it those nets get the technology LEF's
layer figures. The file is sourced in both repair sessions, outside your
flow, so it must not depend on the flow's variables. The platform's
``setRC.tcl`` works on both kits, while a file like the FEC's fitted
``layer_rc.tcl``, which reads ``PLATFORM_DIR`` and names corners, has not
been tried there. ``--threads`` sets the threads of the router and the
repair sessions. The scene sessions take one thread each, so the walk uses
as many cores as the block has scenes. The output folder must be empty or
absent. Bad input gives one ``greedy: error:`` line, exit status 2 and
nothing but ``error.txt``, and a failed session gives exit status 3.
``make greedy INPUTS=block.tcl OUT=work/block_greedy GREEDY_THREADS=4
GREEDY_ARGS='--hold-margin 15 ...'`` runs the same command.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - path
     - holds
   * - ``changes.txt``
     - the baseline's change list, relative to the start
   * - ``walk/moves.tsv``
     - every cell walked, with recoup's reason codes (``no_saving`` for a
       smaller size that leaks more) and the failing scene and pin
   * - ``replayed/``
     - the replay before repair (``result.odb``, ``result.def``,
       ``netlist.v``, ``spef/``, ``nets.txt``)
   * - ``repaired/``
     - the repaired result, with the same files, ``nets.txt`` listing every
       net that differs from the start, and the repair's own figures
       (``setup.tsv``, ``hold.tsv``)
   * - ``report.txt``
     - moves tried and kept, leakage at each step, the repair's figures and
       the time per step

The judge's own document in ``flow/`` (section "Greedy baseline") gives
every file and the timing model in full.

Judge the repaired result as you would judge recoup's, with a null run of
every net it changed::

    flow/null_run.sh --inputs block.tcl --nets work/block_greedy/repaired/nets.txt \
        --out work/block_greedy_null
    flow/judge.sh --config signoff/block-judge.toml \
        --start results/6_final.odb --start-netlist results/1_2_yosys.v \
        --result work/block_greedy/repaired/result.odb --null work/block_greedy_null/result.odb \
        --leakage-pct 0 --out work/block_greedy_judge -j 3

A baseline that fails a bar is not a result a block owner could sign, so its
leakage is no figure to beat. When it passes, its judged leakage is the
figure recoup must beat, and ``report.txt`` gives its leakage before the
repair, which belongs beside it in a record. Then judge recoup's result with
``--baseline work/block_greedy_judge/result/figures``. This adds a
``leakage_baseline`` row for every mode at the typical corner, with the
baseline's leakage as ``start``, recoup's as ``result`` and the limit
``below the baseline``. On the test blocks, ``E2E_BASELINE=FIGURES_DIR`` does
the same for ``tests/e2e/run.sh`` and ``make fec-recoup``, and ``make
greedy-reduced-fft`` followed by ``make greedy-reduced-fft-judge`` runs the
script and its judge on the reduced FFT with the FFT's margins and DRC left
out.

Run 3 of ``runs/greedy-reduced`` is that pair of targets at commit b1bfbe3,
whose greedy scripts are the ones on main. Its report read::

    Moves
      kind        tried     kept   rejected by reason
      size          146      125   setup 20, slew 1
      remove       1359      986   fanout 8, hold 9, setup 342, slew 14

    Standard-cell leakage at the typical corner, macros excluded (nW)
      start                             14993.2    0.00% less
      after the walk (predicted)        13011.6   13.22% less
      after replay                      13011.6   13.22% less
      after repair                      13093.1   12.67% less

The replay left setup at -0.767 ps at the slow corner and hold at -4.313 ps
at the fast one, and the repair added 106 cells, most of them hold buffers
up to the 15 ps margin. The judge passed 52 bars with DRC left out and read
14,873.1 to 12,987.7 nW (12.68% less). Its figures are below recoup's own,
at the start as after, and we take the judge's SDC constants to be the
cause, which has not been checked. The walk took 3,476 s of the run's
4,794 s, because every removal tried re-times each scene in full, so expect
the walk's time to grow with the block's size times its number of buffers.
In run 2, on a longer list, the replay left eleven shorts between signal and
clock wires that its router did not report, and the judge failed the routing
and LVS bars. The repair cannot mend what the replay routed.

The FFT has three Vt, so this run says nothing about the bar on a one-Vt
block. The baseline has not yet run at full size or on IHP, and four of its
cases are listed misses:

* A start whose failing endpoint is timed under ``set_min_delay`` stops the
  walk before it begins.
* A downsize can take an endpoint that failed at the start below its start
  slack, because the session reads the slack before the timer has updated.
* On a start that fails setup, every removal is refused as a new failure,
  because the failing endpoints' slacks read as unset after the merged
  parasitics are read.
* A removal that takes a net exactly one load over its fanout limit is
  kept.

The third matters most. The full-size FFT and FEC starts both fail setup at
the slow corner by design, so on them the baseline as it stands removes no
buffer at all, and its figure would be too weak to be worth beating. The
walk must be mended before it runs there.


After a netlist drop
--------------------

A late RTL change, a netlist drop, often reaches a block owner after the
start has been built and frozen. We take it through the frozen flow as an
ECO netlist and run recoup on the new start exactly as on the first, with
the same settings and no tuning. The FFT's drop in ``tests/cases/fft/drop``
shows every step. Its stages 5 to 8 round half to even instead of half up.

Do not synthesize the whole block again. The frozen flow maps the flattened
top in one ABC run and numbers combinational cells with one running count,
so a fresh synthesis of the FFT's changed RTL differs from the frozen
netlist in about 29,400 of 53,221 cells by structure, although only 16
endpoints change their function. The change arrives instead as an ECO
netlist, which is the frozen netlist with the fan-in cones of the changed
registers taken from a synthesis of the changed RTL and everything else left
as it was. It keeps the frozen module, ports, masters and instance names, so
the floorplan scripts, the dont-touch flags and the array placement work on
it unchanged. ``make fft-drop-start FFT_FULL_CORES=N`` takes the FFT's drop
through these steps:

1. The patch is applied to a copy of the RTL in ``build/fft-drop/rtl``.
2. The changed RTL is synthesized with the frozen flow.
3. ``eco.py`` builds the ECO netlist from the frozen netlist and that
   synthesis.
4. ``flow/netlist_change.py`` counts the change, and the target fails
   outside 200 to 600 changed cells.
5. ``prove.py`` proves the ECO netlist equal to the synthesis of the changed
   RTL with Yosys.
6. The frozen flow runs on the ECO netlist in place of synthesis
   (``SYNTH_NETLIST_FILES``), and its report follows.

``FFT_DROP_TARGET=floorplan`` stops the flow after the floorplan, with no
report. ``eco.py`` and ``prove.py`` know no block by name. They read two
flat netlists of one top with their Liberty files, and CI runs them on small
hand-made netlists as well as on the reduced FFT. The FFT netlist drop notes
in the drop's folder describe how they match cones, choose cut points and
fail.

Count a drop by structure, never by instance name. ``flow/netlist_change.py``
matches registers, latches, clock gates and macros by name (leaving out the
flip-flop type that Yosys appends) and every other cell by its Liberty
function and the matched nets on its inputs, whatever its drive strength. A
cell counts as matched only when its whole cone is unchanged. It then
simulates every sequential input and output port bit in both netlists on
the same random patterns and counts the endpoints whose values differ, which
is a lower bound. For the FFT's drop, with the frozen start's netlist and
the drop's ECO netlist copied to ``build/`` and the Liberty files that
``eco.sh`` gives it (the slow corner's LVT views and the SRAMs), the script
of commit e8fbe38 printed this in 25 s::

    python3 flow/netlist_change.py build/frozen_1_2_yosys.v build/eco.v \
        --liberty LIB ...

    old         53221 cells, 10125 sequential (49 without a name)  build/frozen_1_2_yosys.v
    new         53269 cells, 10125 sequential (49 without a name)  build/eco.v
    matched     53099 (10076 by name, 43023 by function and connection, 0 of them at another drive strength)
    old only      122
    new only      170
    changed       292 (old only + new only)
    endpoints   21330 sequential input and output port bits, 16 with another function on 4096 random patterns

These are the figures of the drop's own record. ``--list FILE`` writes
every unmatched cell, a count by master and the endpoints of another
function.

Once the flow has finished, write the inputs file exactly as for the first
start, with the new start's database and netlist. Every other line stays,
and so does the settings file. For the FFT, ``recoup_inputs.sh`` finds the
drop's work folder by its RTL folder::

    FFT_RTL_DIR=build/fft-drop/rtl tests/cases/fft/flow/recoup_inputs.sh full work/drop
    bin/recoup run --inputs work/drop/inputs.tcl --settings etc/recoup.settings --out work/drop/run

At commit e8fbe38, ``flow.sh full --where`` names the work folder
``edca64cf42fd`` with that RTL folder and ``0663caf91b32``, the frozen
start's, without it. A change list of the first start never replays onto the
new one, because its second line holds the first start's checksum, so recoup
plans afresh. Judge the result as in `Judging a result`_, with the drop's
``6_final.odb`` as the start and its ``1_2_yosys.v``, which is the ECO
netlist, as the start netlist, ``--define size=full --define
design=tests/cases/fft/design.json`` and ``--leakage-pct 25``. Record the
new start like the first one, from the flow's report and signoff's figures.

The point of the drop is to show that the tool needs no tuning, so it runs
with the commit and settings that passed on the first start. A later change
to the tool must be run again on both starts, or the two results no longer
compare.

So far the ECO netlist of the FFT's drop has been built, counted and proven
(four rounds, 47 minutes on one core), and the flow has built its
floorplan from it. Placement, routing and the report have not been run, so
neither recoup, the null run nor the judge has run on the drop's start. CI
runs the reduced drop (275 of 6,604 cells changed, proven in two rounds)
and the smoke test with the new rounding.


Known limits
------------

These are open. The README's known-issues list has the details and the runs
behind them.

* **Settling restores generously before a reroute.** In a round that
  restores anything, an endpoint that in-place repair brings back inside
  its bar by less than the prediction part plus the probe's noise also has
  its cone restored. In run 5, before this rule was narrowed to such
  rounds, 1,070 of round 0's 1,094 restores came from the margin, and the
  second reroute had 1,998 nets to route. In run 9, under the narrowed
  rule, round 0 restored 6 cells for what still failed and therefore 1,089
  more for the margin.
* **Every reroute sweeps the whole block.** In run 5 the first reroute of
  5,892 nets took 1,276 s and the second, of 1,998 nets, 1,468 s on twelve
  threads, and the run missed the aim of about an hour by 28 minutes. Run 8
  met it on an otherwise idle machine (3,185 s), and the hour has not been
  measured since.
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
* **recoup has not run on a one-Vt block.** Its rules for such a library
  are covered only by small cases (see `Blocks on a library with one Vt`_),
  because the FEC has no accepted start yet. Settling cannot insert a hold
  buffer (the ``insert`` line of the change list is not built), which a kit
  without a slower flavour would need.
* **The greedy baseline needs mending before it runs at full size.** On a
  start that fails setup it refuses every removal, and three more of its
  cases are listed misses (see `Judging recoup against a greedy
  baseline`_).
* **recoup has not run after a netlist drop.** The FFT's drop has its
  proven ECO netlist and a floorplan, but no routed start yet (see `After a
  netlist drop`_).
* **New flavours from target libraries are untested.** Every run so far had
  all its flavours in the database.
* **Held wires rely on the router.** The detailed router leaves nets with
  FIXED wiring alone except at the pins of swapped cells, and replay depends
  on that to hold clock and dont-touch wires. The wire comparison would catch
  a change.
