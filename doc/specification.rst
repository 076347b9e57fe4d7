recoup specification
====================

recoup takes a block that has been placed, routed and extracted, and recovers
standard-cell leakage by swapping cells to a slower threshold voltage (Vt),
downsizing them, and removing buffers and hold cells that the routed block no
longer needs. Sign-off timing must hold in every mode at the slow and fast
corners when it is done. The result is a replayable change list, the edited
netlist, DEF and database, and a report with a line for every candidate.

The decision engine (``recoup-engine``) is a C++ program. Everything that
reads or edits the database, runs the timer, reroutes or extracts is Tcl in
OpenROAD, driven by the ``recoup`` command. The two sides meet only through
files in a run folder, in the formats below, so the engine can be tested
alone on small hand-written snapshots and every pass of a run can be read
afterwards.

Units everywhere in files: time in ps, capacitance in fF, resistance in kohm,
leakage in nW, distance in um. Slacks are positive when met.


Running recoup
--------------

::

    recoup run --inputs BLOCK.tcl --settings SETTINGS --out RUN_DIR

``--inputs`` describes the block, ``--settings`` the tool's own settings.
The settings file is the same for every block; ``etc/recoup.settings`` is
the default and a run after a netlist drop uses it unchanged. ``RUN_DIR``
must be empty or absent. Exit status 0 means that a settled version met
every bar in the tool's own timing and was written; 1 means that none did,
so the start was written unchanged with an empty change list and the report
names each failing version; 2 means bad or unsupported input, in which case
one line beginning ``recoup: error:`` is printed and nothing is written
except ``RUN_DIR/error.txt`` with the same line. 3 means that the run itself
failed after its inputs were accepted (a session crashed or a stage wrote no
output); the message names the stage and its log, and the start is left as
it was.

Other subcommands:

==================================================  ==========================================
command                                             purpose
==================================================  ==========================================
``recoup check --inputs F``                         load and check the inputs only
``recoup replay --inputs F --changes C --out D``    replay a change list onto the start
                                                    database, reroute and write (the null
                                                    run uses it too); ``--threads N`` sets
                                                    the router's threads (default 4)
``recoup --version``                                print ``recoup 1.0`` and exit 0
``recoup-engine plan RUN_DIR PASS``                 one planning pass of the engine
``recoup-engine settle RUN_DIR ROUND``              one settling round of the engine
==================================================  ==========================================


Inputs file
-----------

The inputs file is Tcl, evaluated in a safe interpreter that knows only the
commands below. Paths are relative to the file's folder. A command used
twice where one is allowed, an unknown command or a missing file is an
input error.

================================  ===========================================================
command                           meaning
================================  ===========================================================
``design NAME``                   top module name
``odb FILE``                      routed database; or ``def FILE`` with ``lef FILE ...``
                                  (technology LEF first)
``netlist FILE``                  Verilog netlist of the routed block; physical-only cells
                                  (taps, antenna diodes, fill) may be left out, as the
                                  stock flow's netlist leaves them
``mode NAME SDC ...``             one mode, its SDC files in order; the first mode is the main
``corner NAME ROLE LIB ...``      one corner; ROLE is ``slow``, ``typical`` or ``fast``;
                                  Liberty files, ``.gz`` allowed
``rcx CORNER FILE``               the kit's nominal OpenRCX rules, for the corner (see
                                  Extraction)
``layer_rc CORNER LAYER R C``     resistance R of a layer at the corner, in ohm a square or a
                                  cut as the database holds it, set after the kit's own cut
                                  resistances; C is not used
``spef CORNER FILE``              the owner's parasitics (optional); checked, never timed
``target_lef FILE ...``           LEF of every flavour or size the tool may choose
``target_lib CORNER FILE ...``    Liberty of those cells, each corner
``dont_use PATTERN ...``          masters never chosen as a target (glob)
``dont_touch PATTERN ...``        instances or nets held in addition to database flags
``keep_placement PATTERN ...``    instances that keep their place (same-footprint swaps only)
``site NAME``                     placement site of core rows (for legalization)
================================  ===========================================================

Exactly one corner must have each of the roles slow and fast, and one must be
typical. A scene is one mode at one corner of role slow or fast; a block with
two modes has four scenes.


Extraction
----------

Every timing figure of a run comes from recoup's own extraction, and the
judge extracts the same layout afresh with signoff. recoup therefore makes
each corner's parasitics exactly as signoff does, so that the two SPEF files
of a corner are the same line for line except for the date. The extraction
runs in its own OpenROAD session on the database that was written:

1. The kit is found from the name of the technology in the database, which
   is the name of its technology LEF. A technology of no known kit is bad
   input (exit status 2), because recoup cannot tell how the judge would
   extract it.
2. Every cut layer of the kit gets the kit's resistance, and then every
   ``layer_rc`` line of the corner is applied. The rules hold no via
   resistance.
3. ``extract_parasitics`` runs with the corner's rules and ``write_spef``
   writes a nominal SPEF. Corners with the same rules and resistances share
   one extraction.
4. Each corner's SPEF is the nominal one with its unit line
   ``*C_UNIT 1 PF`` replaced by the kit's capacitance scale for the corner's
   role (``*C_UNIT 1.12 PF`` at the slow corner on IHP). Every capacitance of
   the file, coupling included, is scaled, and resistance is not. A nominal
   SPEF with any other unit line stops the extraction.

The kit's figures are kept in ``etc/recoup.kits``, keyed by kit and corner
role and never by block, and are signoff's:

===========================  ==============================  ==============================
                             ASAP7                           IHP SG13G2
===========================  ==============================  ==============================
technology name              ``asap7_tech*``                 ``sg13g2_tech*``
rules the judge uses         ``rcx_patterns.rules`` of the   ``IHP_rcx_patterns.rules`` of
                             ORFS platform                   the kit (the ORFS platform's
                                                             ``rcx_patterns.rules`` is the
                                                             same file)
capacitance scale, slow      1                               1.12
capacitance scale, typical   1                               1
capacitance scale, fast      1                               0.88
cut resistance (ohm)         V1 to V3 17.2, V4 and V5 11.8,  Cont 22, Via1 to Via4 20,
                             V6 and V7 8.2, V8 and V9 6.3    TopVia1 4.0, TopVia2 2.2
===========================  ==============================  ==============================

The kit's reference rules for IHP are nominal, and signoff scales them at the
slow and fast corners by the spread that it takes from the kit's other rule
sets (its ``*.magic.rules`` files). The scale therefore belongs to the
reference rules, and an ``rcx`` file with
rules of a corner of its own would be scaled once more. Note that the stock
IHP flow's ``set_layer_rc`` leaves a tenth of the LEF's via resistance in the
database (2 ohm on Via1), while signoff sets the LEF's own values. The LEF's
via definitions carry their own resistance too, and on the reduced FEC start
the cut layers' values were seen to leave the SPEF unchanged. They are set
anyway, as the judge sets them. On ASAP7 they matter, and the platform's
``setRC.tcl`` already writes the table's values into the database for V1 to
V8, so on an ASAP7 database from the stock flow the table changes nothing.


Settings file
-------------

One setting a line, ``name value``, ``#`` starting a comment. Values are
numbers or words. Every setting has a default, and an unknown name is an
input error.

==========================  =======  ===================================================
name                        default  meaning
==========================  =======  ===================================================
``setup_guard_ps``          10       setup guard of the first pass
``hold_guard_ps``           10       hold guard of the first pass
``model_tolerance_ps``      3        largest engine-to-timer difference taken as agreement
``start_tolerance_ps``      1        largest difference between the tool's start slack
                                     and the judge's at any endpoint
``spef_tolerance_pct``      25       net capacitance difference above which an owner's
                                     SPEF net is taken as not belonging to the database
``spef_mismatch_pct``       1        share of mismatching nets that refuses the SPEF
``probe_nets``              200      largest number of nets in the noise probe sample
``probe_percentile``        99       percentile of setup slack loss used as setup noise
``max_passes``              3        planning passes
``max_reroutes``            2        reroutes in settling, the first one included
``scene_jobs``              4        scene sessions run side by side
``threads``                 4        threads of each OpenROAD session
``remove_buffers``          1        allow buffer and hold-cell removal
``resize``                  1        allow downsizing
``vt_swap``                 1        allow Vt swaps
``electrical_guard_pct``    25       share of a slew or capacitance limit kept free on a
                                     net that replay routes again (see Guards)
==========================  =======  ===================================================


Run folder
----------

=================================  ====================================================
path                               contents
=================================  ====================================================
``inputs.tcl``, ``settings``       copies of the inputs file and the settings as read
``libs.tsv``                       every Liberty file with its corner and role
``masters.tsv``                    footprint of every master in the database and targets
``snap/P/``                        snapshot of planning pass P (0 is the start)
``pass/P/changes.txt``             cumulative change list after pass P
``pass/P/predict.tsv``             the engine's predicted slack at each endpoint
``pass/P/moves.tsv``               moves of pass P with their kind and saving
``probe/``                         noise probe: nets, slack changes, guards
``reroute/R/``                     database, DEF, list of touched nets and antenna table
                                   (``antenna.tsv``) of reroute R
``settle/R/``                      snapshot after reroute R and the settle decisions
``result/``                        ``changes.txt``, ``netlist.v``, ``result.def``,
                                   ``result.odb``, ``report.txt``, ``candidates.tsv``
``log/``                           every session's log
=================================  ====================================================


Snapshot format
---------------

A snapshot is a folder of tab-separated files. Each begins with one header
line ``# recoup snapshot 1 FILE`` (FILE is the file's own name), followed by
one line of column names, then the rows. A reader must reject a file whose
header line or column names differ from this section, and must reject a row
with the wrong number of fields. Names are the database's names with ``/``
as the hierarchy divider and no escapes; a pin is ``INSTANCE/PIN`` and a top
port is its bare name.

``masters.tsv`` (run folder, not per pass)
    ``master library width height footprint``. ``footprint`` is a hash of
    the LEF size, site, pin names and pin shapes. Two masters with equal
    footprint can be swapped without moving or rerouting anything.

``cells.tsv``
    ``instance master status dont_touch class``. ``status`` is the
    placement status (``PLACED``, ``FIRM``, ``LOCKED``, ``FIXED``) with
    ``KEEP`` added after a comma where ``keep_placement`` names it
    (``FIRM,KEEP``). ``dont_touch`` is 0 or 1. ``class`` is one of
    ``comb``, ``buffer``, ``inverter``, ``flop``, ``latch``, ``clock_gate``,
    ``clock`` (any other cell of the clock network, see below),
    ``port_buffer``, ``macro``, ``physical`` (tap, fill, decap, tie,
    antenna).

    A cell of class ``comb``, ``buffer``, ``inverter``, ``port_buffer``,
    ``flop`` or ``latch`` becomes ``clock`` when one of its outputs drives a
    clock net (``clock`` 1 in ``nets.tsv``). A cell of class ``comb``,
    ``buffer``, ``inverter`` or ``port_buffer`` also becomes ``clock`` when it
    is a dummy load of the clock tree: each of its input pins is on a clock
    net or on a net driven by another dummy load, and each of its outputs is
    unconnected, drives a net with no load, or drives only input pins of
    other dummy loads. A chain of such cells hanging off a clock net is
    therefore clock network from end to end, although the timer lists no
    net behind its first cell as a clock net. The rule reads the
    connections, never the name, although the tree builder names its loads
    ``clkload`` and a number. A dummy load balances the tree, and its input
    capacitance sets the latency of every sink on its net. The engine holds
    clock arrivals fixed, so it would not see what a swap or size of a load
    does to the tree. We keep the loads out of the moves instead of modelling
    the latency change.

``pins.tsv``
    ``pin instance lib_pin direction net``. ``direction`` is ``in`` or
    ``out``; top ports appear with instance ``-``.

``nets.tsv``
    ``net driver dont_touch clock wire_cap_slow wire_cap_fast fanout``.
    ``clock`` is 1 for nets of the clock network, clock-gate outputs
    included. Wire capacitance is the extracted total at each role's corner.

Each scene has a subfolder ``scene_MODE_CORNER/`` with:

``scene.tsv``
    ``mode corner role`` (one row).

``timing.tsv``
    ``pin slew_rise slew_fall arrival_max_rise arrival_max_fall
    required_max_rise required_max_fall arrival_min_rise arrival_min_fall
    required_min_rise required_min_fall``. Slew is the late slew. A value
    the timer does not have is ``-`` (for example no required time on an
    unconstrained pin).

``arcs.tsv``
    ``from to kind sense delay_rise delay_fall early_rise early_fall
    resistance``. ``kind`` is ``cell`` or ``net``; ``sense`` is
    ``positive``, ``negative`` or ``non_unate``. ``delay_rise`` is the late
    delay to a rising ``to`` and ``early_rise`` the early one, both with the
    scene's derates. Net arcs run from the driver pin to each load pin and
    carry the wire delay alone. ``resistance`` is the resistance of the
    extracted wire from the driver to the load (the shorter way round a
    loop), read from the parasitics the scene was timed on. It is given for
    every load of a net that has a buffer among its loads, the nets a removal
    would keep, and is ``-`` on other arcs and on every cell arc. A file
    without the resistance column is read with every resistance unknown, and
    a file without the two early columns as well is read with early delays
    equal to the late ones.

``loads.tsv``
    ``net total_cap max_cap driver_max_slew max_fanout``. Limits the timer
    does not have are ``-``, and the engine then takes the driver's Liberty
    limit (its pin's ``max_capacitance``, ``max_transition`` or
    ``max_fanout``, else its library's default).

``endpoints.tsv``
    ``pin check clock slack required arrival``. ``check`` is one of
    ``setup``, ``hold``, ``recovery``, ``removal``, ``clock_gating_setup``,
    ``clock_gating_hold``, ``max_delay``, ``min_delay``, ``output_setup``,
    ``output_hold``. One row for the worst path of each check at each pin.

``latches.tsv``
    ``instance d q borrow max_borrow``. ``d`` and ``q`` are full pin names.
    ``borrow`` is the time the latch borrows in this scene, 0 if none. A
    move that would take a borrow beyond ``max_borrow`` is refused with
    reason ``setup``.

``violations.tsv``
    ``pin kind value limit``, the electrical violations of the scene:
    ``kind`` is ``slew``, ``cap`` or ``fanout``.

The start snapshot ``snap/0`` and every settle snapshot also hold the
block's antenna table, which belongs to the layout rather than to a scene:

``antenna.tsv``
    ``net pin violations``, one row for each net that breaks an antenna rule
    of the technology LEF, as ``check_antennas`` reports it. ``violations``
    is the number of the net's violations (a gate pin on one layer is one)
    and ``pin`` is the first gate pin named. A block with no violation has
    no row. When no layer of the technology LEF carries an antenna rule, as
    on ASAP7, the table instead has the single column ``rules`` and the
    single row ``none``, so that a table that was never checked cannot be
    read as a clean one.


Engine files
------------

Besides the snapshots, the engine reads these files of the run folder, all
tab-separated with the same header rule as the snapshot files
(``# recoup snapshot 1 FILE`` and a line of column names).

``libs.tsv``
    ``corner role file``, one row for every Liberty file, target libraries
    included.

``start.txt``
    ``design sha256``, the top's name and the SHA-256 of the start database
    file, written by the load stage and copied into every change list.

``inputs.tcl``
    the copy of the inputs file. The engine reads only its ``design`` and
    ``dont_use`` lines: a master that matches a ``dont_use`` glob is never
    chosen as a target, though cells already using it are still candidates
    for moves to other masters.

``settings``
    the settings file as read, in its own format.

``snap/0/antenna.tsv``, ``settle/R/snap/antenna.tsv``
    the antenna tables of the start and of the reroute that the round
    settles (see Antennas). Both must exist and agree on whether the
    technology has antenna rules.

``probe/guards.tsv``
    ``check noise_ps endpoints``, rows ``setup`` and ``hold``. Absent until
    the noise probe has ended; the engine then uses the first-pass guards.

``recoup-engine plan RUN_DIR P`` reads ``snap/0`` (the start, for the
limits), ``snap/P`` (the timing it plans on) and, for P above 0,
``pass/P-1/changes.txt`` and ``pass/P-1/predict.tsv``. It writes
``pass/P/``:

``changes.txt``
    the cumulative change list after this pass.

``predict.tsv``
    ``scene pin check slack``: predicted slack after this pass's change list,
    for every endpoint row of ``snap/P``. ``scene`` is ``MODE_CORNER``, the
    name of the scene folder without its ``scene_`` prefix.

``moves.tsv``
    ``instance kind old_master new_master saved_nw slack_used_ps pass``, one
    row for each move of the change list, ``kind`` as in the change list.

``candidates.tsv``
    as ``result/candidates.tsv`` in the report.

``guards.tsv``
    ``check first_pass_ps noise_ps prediction_ps guard_ps``, the guards this
    pass used.

``recoup-engine settle RUN_DIR R`` makes settle round R, counted from 0. It
reads ``snap/0``, ``settle/R/snap`` (the timing after the last reroute, or
after the last in-place round), the last change list (the highest
``settle/r`` below R, else the last pass), the passes' ``guards.tsv`` and
``probe/guards.tsv``, and writes ``settle/R/changes.txt``,
``settle/R/actions.tsv`` (``instance action reason endpoint``) and
``settle/R/failing.tsv`` (``scene pin check slack limit``, what would still
fail a bar). In ``actions.tsv`` ``action`` is ``undone``, ``swap`` or ``restored`` and
``reason`` is ``setup`` or ``hold`` for a timing repair and ``slew``, ``cap``
or ``fanout`` for an electrical one and ``antenna`` for an antenna one, with
the failing pin as ``endpoint``. An antenna row of ``failing.tsv`` has
``-`` as its scene, a pin of the net, the start's violations less the
net's as its slack and the start's violations as its limit.
Its exit status is 3 when it restored removals or sizes, which needs a
reroute (also when nothing is predicted to fail after the restores), 0 when
nothing would fail, 1 when failures remain that it cannot repair, and 2 on
bad input (``probe/guards.tsv`` missing included), with one
``recoup-engine: error:`` line.


Change list
-----------

Plain text, one change a line, fields separated by spaces::

    # recoup change list 1
    # start fft_top 3f9a0c17...
    swap   u_bfly2/U3412  NAND2x1_ASAP7_75t_L  NAND2x1_ASAP7_75t_R
    size   u_cmul1/U118   BUFx4_ASAP7_75t_L    BUFx2_ASAP7_75t_L
    remove hold_1207      BUFx2_ASAP7_75t_L

The first line is the format line. The second names the top and the SHA-256
of the start database file. ``swap`` changes the master to one of equal
footprint, ``size`` to one of another footprint, and ``remove`` takes out a
buffer: its input net is kept and every load of its output net moves onto
the input net, so a chain of buffers can be removed in any order. Settling
may also write ``insert NAME MASTER PIN``, which puts a new buffer named
NAME in front of the load pin PIN on its net. Lines
apply in order; an instance appears at most once. A change list is always
relative to the start: settling undoes a move by dropping its line.

Replay checks the checksum, then applies every line to an in-memory copy of
the start. The real database is edited only if every line applied cleanly:
the old master is as stated, the new master is in the database or the target
libraries with the same logic function and pin names, no dont-touch rule is
broken, and a removed cell is a buffer whose output is not a port. Otherwise
replay stops naming the first bad line and leaves the database as it was.


Report
------

``result/candidates.tsv`` has a row for every candidate the engine
considered: ``instance master kind target action reason saved_nw``. ``kind``
is ``swap``, ``size`` or ``remove``; ``target`` is the chosen or best
master (``-`` for a removal); ``action`` is ``applied``, ``rejected`` or
``undone``. A removal or size that settling restored is ``undone`` with
reason ``settle``, like an undone swap. A cell that offers no candidate at all is listed
once with kind ``-`` and its reason. Reason codes:

==================  ============================================================
reason              meaning
==================  ============================================================
``ok``              applied and kept
``dont_touch``      instance is dont-touch
``dont_touch_net``  on a dont-touch net; only same-footprint swaps allowed
``clock_network``   tree buffer, dummy load, clock gate, clock mux or divider cell
``clock_pin``       connected to a clock net; only same-footprint swaps allowed
``placement_kept``  placement-locked; only same-footprint swaps allowed
``port_buffer``     drives or is driven by a port; Vt swap only
``physical``        macro, tap, fill, decap, tie or antenna cell
``no_variant``      no allowed master of lower leakage with the same function
``dont_use``        every cheaper variant is in the dont-use list
``not_removable``   removal would change the logic or merge a port
``setup``           would break the setup limit of an endpoint (first one named)
``hold``            would break the hold limit of an endpoint
``slew``            would take a slew beyond its allowance (see Limits), or, undone,
                    did so in the check pass
``cap``             the same for a net's capacitance
``fanout``          the same for a net's fanout
``held_cone``       in the cone of an endpoint the engine predicted above the timer
``mispredicted``    applied, then undone after a check pass found it predicted too high
``guard_raised``    applied, then undone when the measured guards rose
``settle``          undone in settling to repair a bar, or, with ``applied``, the
                    faster variant that settling chose to repair one
==================  ============================================================

``result/report.txt`` gives, before and after: standard-cell leakage at the
typical corner, the Vt mix by count and by leakage, setup WNS, TNS and
failing endpoints per mode at the slow corner, worst hold slack per mode and
corner, electrical violation counts, cell count; then the guards used, moves
per pass by kind, settle rounds and reroutes, time per stage, and any bar
still failing with its endpoints.

The report's first line after the title names the version written, for
example ``Written: settle round 1 on reroute 0 with 1 swap in place``. When
no settled version met every bar it reads ``Written: the start, unchanged,
because no settled version met every bar``, and the end of the report names
every settle round with its reroute. For each it gives the checks that still
failed after that round's own repairs and their first five endpoints, from
``settle/R/failing.tsv``, or for a round whose repairs left nothing predicted
to fail, the repairs it made in place.


The engine
----------

Candidates
~~~~~~~~~~

A candidate is a move on one instance:

- a Vt swap to a master of lower typical leakage with the same function,
  pin names and footprint;
- a downsize to a master of lower typical leakage and smaller area with the
  same function and pin names and another footprint (never an upsize);
- the removal of a buffer (a single-input, single-output cell whose function
  is its input). Inverters are never removed.

Masters come from the database and the target libraries, minus ``dont_use``.
Leakage is taken from the typical corner's Liberty: ``cell_leakage_power``
where the cell has it, else the sum of its ``leakage_power`` groups that
have no ``when`` condition, else the mean over its ``when`` states. The
engine uses it only to rank moves; the bar is measured by the judge.

Protected cells
~~~~~~~~~~~~~~~

=====================================================  ====================
cells                                                  allowed moves
=====================================================  ====================
dont-touch instance (database flag or list)            none
on a dont-touch net                                    same-footprint swap
status FIRM, LOCKED or FIXED, or ``keep_placement``    same-footprint swap
clock network (class ``clock``, ``clock_gate``,        none
tree buffers and dummy loads included)
any other cell with a pin on a clock net (flops,       same-footprint swap
latches)
port buffer                                            same-footprint swap
macro, physical                                        none
=====================================================  ====================

A cell on a clock net keeps its pins in place, because its clock net must
keep its wires through every reroute. Same-footprint swaps move no pin, so
such a cell is held fixed in legalization.

Timing model
~~~~~~~~~~~~

The engine builds a pin graph for each scene from ``arcs.tsv``, seeded with
the timer's arrivals, required times and slews. Late arrivals travel on late
delays and early arrivals on early delays. A move changes:

- the moved cell's arc delays by the difference of the NLDM tables of new
  and old master, at the timer's input slew and output load;
- the delay of the driver of each input net, by the table difference at the
  net's new load (pin capacitance of the new master);
- the delay of each fanout arc, by the table difference for the changed
  output slew of the moved cell;
- for a flop or latch swapped to another master, the required time at its
  data pin by the difference of its setup (hold, recovery, removal)
  constraint tables at the timer's data and clock slews.

A table difference is scaled to the timer before it is added. The late delay
of a cell arc moves by the difference times the ratio of the timer's late
delay to the old master's table value at the timer's slew and load, and the
early delay by the same difference times the ratio of the timer's early delay
to that table value. The ratios carry the scene's derates and the timer's
effective load, which the tables alone do not see. A ratio outside 0.5 to 2,
or a table value under 1 ps, is taken as 1. On the reduced FFT the
unscaled differences left the engine 5 to 14 ps optimistic at the slow
corner, on long paths of swapped cells, because the scene derates cells by
1.05 late and 0.95 early.

Clock arrivals never move. The driver of a clock net keeps its delays and
slew when the load on that net changes, for example when a flop on the net
takes another flavour. The engine does not move the capture edges that the
same tree times, so a launch moved alone would show slack changes that do
not exist. On the reduced FFT the swaps of cells on clock nets moved the
setup slack of a synchronizer stage (flop to flop, neither swapped) by
0.03 ps in the timer, where the launch-only model predicted 24.5 ps.

A removal merges the two nets, and the engine joins their two extracted
wire trees at the buffer's input node, as the check pass does (see Passes).
The buffer's cell delay drops out, and:

- the driver sees both nets' total capacitance less the buffer's input pin,
  so its delay and slew move by the table difference at that load;
- the node gains ``dC``, the output net's total capacitance less the input
  pin. Every moved load gets both wire delays in series, and its late delay
  also ``R1 * dC``, where ``R1`` is the resistance from the driver to the
  buffer's input;
- every load already on the kept net shares part of the path to the
  buffer's input. Its late delay grows by ``min(R, R1) * dC``, with ``R``
  its own resistance, which bounds the shared part from above;
- the early side of the merged net has no wire at all. Every load of the
  net, moved or not, gets an early wire delay of zero, and the driver's
  early delay moves by the table difference at the load of the net's pins
  alone (its total capacitance less its extracted wire). The late side keeps
  the joined trees;
- the fanout of the kept net is the sum of both nets' loads, less the
  buffer.

A moved load's arc carries the resistance ``R1`` plus its own, so a chain
of removals in one pass joins its wires in order. Without a resistance in
``arcs.tsv`` the first wire is read back as a uniform line with its pins at
the end: ``R1`` is its late delay over half its wire capacitance plus its
pins' capacitance. On the full-size FFT that reading fell 18% short of the
extracted resistance at the median and up to ten times short at a few
buffers, which is why the scenes export the resistance.

The slew at every load whose wire a removal changed is the root sum of
squares of the driver's slew and ``k`` times the load's late wire delay, as
for a single pole. ``k`` is fitted for each load from the timer's own
figures (``sqrt(load slew^2 - driver slew^2) / wire delay``), which carries
the slew thresholds and derates. A wire under 0.5 ps takes the scene's
median, and a fitted value is held within half and twice that median. On
the full-size FFT ``k`` was 2.8 to 2.9 at the slow corner, against ln 9 =
2.2 for a bare pole between 10 and 90%. Given the timer's wire delay on the
joined trees, the rule reproduced the timer's 308 ps at a load of the merged
net of ``place13388`` within 2 ps. Other
loads keep the driver's slew plus their own degradation.

As an example take a driver whose wire reaches the buffer's input through
0.37 kohm, and a buffer whose output net carries 74 fF. Merged, that net's
loads see 0.37 * 74 = 27.4 ps more wire delay than the two wires in series
(27.0 ps in the timer on the joined trees).

The joined trees are one legal route of the merged net, but not the one
that replay builds. Replay destroys the merged net and routes its pins
afresh, and wherever the removed buffer sat away from the line between the
driver and its loads, that part of the joined wire disappears. Hold buffers
are placed wherever the legalizer found room, so a chain of them is mostly
such a detour. On the late side the joined trees can only overstate setup,
but on the early side they would credit hold with wire that the router
drops. Without the placement the engine cannot tell how much wire a merged
net will keep, and no wire at all is the figure it can be sure of. It costs
little, because hold buffers sit on short paths between nearby registers and
long nets with many loads seldom carry short hold. On the start of run 9
below, the first pass made 3,261 removals instead of 3,326 and saved as much
leakage by its own figure. The early delays are still looked up at the late
slew, the slower one of the joined trees, so the engine can stay a few ps
optimistic, which the hold guard covers.

As an example, the stock flow put chains of four or five BUFx2 hold buffers
in front of the write-data pins of the full-size FFT's SRAMs, whose hold
constraint is a flat 50 ps. In front of ``wd_in[33]`` of the second stage's
SRAM, the flop, its inverter and the pin lie within a few microns, and the
five buffers 4 to 6 um from the flop and the inverter. With all five
removed, the check pass timed the flop's net at 5.75 fF and the inverter's
at 9.52 fF, and read 13.98 ps of hold at the fast corner. The first reroute
made them 0.83 fF and 5.96 fF, and hold read -25.79 ps. Of the 39.8 ps,
15.0 ps came from the flop, 17.6 ps from the inverter and 7.2 ps from the
wire. With no wire on the two nets the timer reads -29.24 ps, and the
engine, replaying the same list on the start, -22.48 ps. These figures come
from diagnosis run 9 with the tool of commit 27ef4ff and from the engine of
commit 8790d54 (``runs/sram-hold/record.md``).

On the first pass's change list of the full-size FFT (run 2 of
``runs/recoup-full``), replayed with the ``predict`` subcommand on that run's
start with the resistances added from its extraction, the 99th percentile of
the optimistic setup error against the check pass fell from 42.5 ps to
4.7 ps, and 1,265 setup endpoints were more than 3 ps optimistic instead of
7,719. The hold figure stayed at 10.3 ps (9.7 ps before).

Arrivals are propagated forward and required times backward from the changed
arcs, rise and fall apart, by arc sense (a non-unate arc takes the worse of
both). Each endpoint's new slack is its new required minus its new arrival.

The graph is aligned to the timer at every timed pin. A fanin whose own slack
exceeds the pin's by more than the gap between the pin's arrival and the
fanin's arrival plus its arc delay is timed
against another required time (another clock, an exception, or less clock
reconvergence credit), and it moves the pin only once its slack falls to the
pin's. On the reduced FFT the rule was first applied only to fanins that
reached past the pin's arrival. Swaps were then predicted up to 13 ps
pessimistic at delay-line flops whose input-port path had 17.7 ps less
reconvergence credit than their flop path, and one buffer removal elsewhere
125 ps pessimistic.

A latch that borrows in a scene has its D-to-Q arc as a through arc, so a
later arrival at D moves the arrival at Q by the same amount; its D pin is an
endpoint whose limit is that the borrow stays within ``max_borrow``. Once D
arrives before the latch opens, Q follows the enable arc again, so an
earlier arrival at D moves Q earlier by at most the borrow (exactly the
borrow when the D-to-Q and enable-to-Q delays are equal), and the D pin's
slack is the time by which D arrives before the latch opens, as the timer
reports it. A borrow of 78 ps and an arrival 110 ps earlier give a slack of
32 ps. A latch that does not borrow ends
paths at D and starts them at Q; a move that would make it borrow is judged
as a through arc from then on.

Limits
~~~~~~

For every endpoint, in every scene:

============================  =======================================================
check                         limit after the move
============================  =======================================================
setup, met at start           slack at least ``min(setup guard, start slack)``
setup, failing at start       slack at least the start slack
hold, met at start            slack at least ``min(hold guard, start slack)``
hold, failing at start        slack at least the start slack
============================  =======================================================

Recovery and clock-gating checks follow setup's row, removal and
clock-gating hold follow hold's row. An endpoint at +3 ps with an 8 ps guard
therefore keeps +3 ps as its limit and blocks no unrelated move.

For every pin's slew, every net's capacitance and every net's fanout, in
every scene, a move may not take the value above its allowance, or further
above it than it was before the move:

==============  ======================================================================
value           allowance
==============  ======================================================================
slew            ``max(L * (1 - g), min(S, L))``, with ``L`` the net's slew limit and
                ``S`` the pin's slew at the start
capacitance     the same, with the net's capacitance limit and start capacitance
fanout          ``max(L, S)``, with the fanout limit and the start fanout
==============  ======================================================================

``g`` is ``electrical_guard_pct`` / 100 on a net that replay routes again,
one that gained loads from a removal or carries a pin of a resized cell, and
0 elsewhere. The start value counts only up to the limit, so a pin that sat
between the guarded limit and the limit at the start may stay at its start
value, and one that already broke the limit may not get worse. A move that changes a driver's master takes the new master's Liberty
limit where the timer's limit was the old master's own.

Guards
~~~~~~

The guards are worked out inside every run and nothing is stored for a
block. The first pass uses ``setup_guard_ps`` and ``hold_guard_ps``. After
that each guard is the noise part plus the prediction part, never below the
first-pass value:

- noise part, from the noise probe: for setup the ``probe_percentile``
  percentile of slack loss over its endpoints, for hold the largest loss;
- prediction part: the ``probe_percentile`` percentile (nearest rank) of
  the amount by which the engine's predicted slack exceeded the timer's
  (for hold, the timer's with the early wire of merged nets taken off, see
  Passes), setup and hold apart, the largest such figure over all check
  passes so far. A prediction below the timer's slack counts as zero. The guard
  covers every error up to its prediction part. The endpoints predicted
  above the timer by more than that part, and by more than
  ``model_tolerance_ps``, have their cones undone and held, so a single
  outlier does not set the margin of every other endpoint.

Only an optimistic prediction can let a move break a limit. A pessimistic
one only costs moves the engine refuses, and the next pass starts from the
timer's slack. On the reduced FFT, 116 of the 246 slow-corner setup
endpoints beyond 3 ps after the first pass were pessimistic, most of them
positive latches of the latch arrays, and they had raised the setup guard
and held their cones. With cones held at every miss beyond 3 ps, a later run
still refused 356 swaps of SLVT cells as held cones while its setup guard
already covered misses up to 12.9 ps.

The electrical guard covers the change that a reroute makes to a merged
net. The engine models the merged net as the two extracted trees joined at
the buffer's node, which is one legal route of its pins. The router builds
one new Steiner tree over them instead. That tree is rarely longer in total,
so the driver's load is bounded within a few percent, but a load can end up
further down a new trunk, with more resistance in front of it than in either
old tree, so its slew is not bounded by the model. We bound it with the
guard, set from the first full-size FFT run (run 2 of ``runs/recoup-full``).
On the 371 merged nets whose cells the next pass left alone, the first
reroute moved the worst load slew of a net against the joined extraction
by up to 17.6% of the limit at the slow corner and 27.9% at the fast one,
99% of nets within 9.3%, and the capacitance by up to 4.8% of the limit.
Every one of the 659 pins newly over the slew limit at the slow corner after
that reroute had a slew above 75% of the limit on the joined trees, and 188
of the 196 at the fast corner. A guard of 25% therefore refuses the merges
behind nearly all of them, at a cost of 69 of the 564 nets that pass's
removals merged. Settling still catches the rare net that moves further.
Fanout does not change in a reroute and has no guard.

The probe reroutes, with no edits, the nets of a sample of at most
``probe_nets`` removal and resize candidates in a scratch copy of the start,
so that it ends within the first pass. When the measured noise exceeds the
first pass's guard, the engine undoes accepted moves, most slack consumed
first, until every endpoint meets its limit for timed moves (see Passes),
before anything is rerouted.

Passes
~~~~~~

Moves are ranked by leakage saved per picosecond of slack consumed at the
worst scene, and accepted greedily while every endpoint they reach holds its
limit. Swaps and removals share one queue. A pass has no fixed size: it
takes every move its own timing allows. The scene sessions then apply the
cumulative change list, re-time and export the next snapshot.

The scene sessions time every removal on the joined trees (the check pass).
The next pass first compares the timer's slews, capacitances and fanouts
with the allowances above. Where a net exceeds its allowance (slews within
``model_tolerance_ps`` of it count as met), the removals that moved loads
onto it, the move of its driver and the sizes of its loads are undone with
the limit as the reason (``slew``, ``cap`` or ``fanout``) and held for the
rest of the run, because the engine's model let them through and would take
them again.

The next pass starts from the timer's figures, except on the early side of
the nets that the list's removals merged. It takes their wire off again, as
it does for its own removals, before it compares anything, so the check
pass's joined trees never add hold that a later move could spend. The hold
slack it compares with its prediction is that figure. An endpoint that the
engine predicted above the timer by more than the guard's prediction part
(and by more than ``model_tolerance_ps``) has its fan-in cone held
for the rest of the run, so no new move enters it. The moves already in the
cone stay where that figure shows the endpoint within its limit, and are
undone (reason ``mispredicted``) where it does not. Moves the timer has
already timed carry no model error, so the limits they must meet use the
first-pass guard or the noise part, whichever is larger. The prediction
part of the guard applies only to the new moves of the pass. At most
``max_passes`` passes are made.


Reroute, extraction and settling
--------------------------------

Replay works on the start database: fillers removed, the changes made,
unchanged cells locked while changed ones are legalized, wires destroyed on
every net whose pins changed or moved, incremental global route, detailed
route, fill and global connect. Fill leaves the rows under hard placement
blockages empty, as the stock flow does. The database and DEF are written straight
after detailed route, since extraction drops the router's patches, and a
separate session loads that file to extract every corner as the judge does
(see Extraction). Every net whose wires differ from the start's is listed in
``reroute/R/nets.txt``.

The wires of dont-touch nets and clock nets are compared with the start
after each reroute. Any difference stops the run with an error naming the
net.

Settling acts only on what would fail a bar: a setup endpoint below minus
the setup noise that met at start, a TNS or failing count worse than at
start, any negative hold slack, a new electrical violation, or a net with
more antenna violations than at start (see Antennas). It repairs in place
first:

1. setup failures: undo the passes' swaps in the failing cone, smallest
   saving first, then faster Vt variants of equal footprint;
2. hold failures: slower Vt variants of equal footprint on the data path
   near the endpoint, each checked against setup in every scene;
3. only if that is not enough: restore removed buffers and sizes, or insert
   a hold buffer at the endpoint, which takes one more reroute. A removal
   counts as in the failing cone when a load it moved is in the cone, and
   also when the net that now carries its loads is driven from inside the
   cone, since those loads slow that net even where they lead elsewhere.
   The same rule decides which removals a held cone holds and which moves
   behind a short endpoint are undone in the passes.

At most ``max_reroutes`` reroutes and ``max_reroutes`` + 3 rounds are made in
all, and the last round is in place, so the written result is the one that
was timed. A round passes only when the engine leaves the change list as it
was timed. Repairs made in place are timed in one more round before they can
be written, even when the engine predicts that nothing fails after them.
Settling stops at the first version that passes, so when none passes the
best version that meets every bar is the start. The tool then writes the
start with an empty change list, names the failing versions in the report,
and exits 1.

Antennas
~~~~~~~~

A removal joins two routed nets. Where the removed buffer drove loads near
the end of a long wire, the joined net can leave a small load gate on a long
stretch of lower metal that reaches the driver only through a higher layer,
and the gate then collects more metal than the technology allows while that
lower layer is etched. IHP SG13G2's technology LEF allows a cumulative
metal area of 200 times the gate area on every metal layer (``ANTENNACUMAREARATIO``,
raised to 3,200 once 0.16 um2 of diffusion is on the same piece) and a via
area of 20 times the gate area on every cut layer (``ANTENNAAREARATIO``).
ASAP7's LEF has no antenna rule. As an example, ``sg13g2_buf_16`` has a gate
area of 1.4508 um2 at its input and ``sg13g2_dfrbpq_1`` has 0.1092 um2 at
``D``. A buffer of the first kind at the end of a wire may collect 290 um2,
about 1,450 um of 0.2 um Metal2, but once it is removed the flop behind it
may collect only 21.8 um2, about 110 um.

Replay therefore checks and repairs antennas after the ECO route, as the
stock flow's detailed route stage does (``check_antennas``, then
``repair_antennas`` and another detailed route, at most
``MAX_REPAIR_ANTENNAS_ITER_DRT`` rounds, 5 by default):

1. Before any edit, replay counts the violations of every net of the
   database it loaded (the start, or the last reroute's result) with
   ``check_antennas``.
2. After the detailed route, it counts them again. A net with more
   violations than before the edit starts a round: ``repair_antennas``
   places the technology's antenna diode (the LEF's ``CORE ANTENNACELL``,
   ``sg13g2_antennanp`` on IHP) beside each gate that needs one, and the
   detailed route runs again with the clock and dont-touch nets held as in
   the first route. Rounds stop when no net has more violations than before
   the edit, or after 5.
3. ``repair_antennas`` works on every net that breaks a rule, not only on
   the rerouted ones. When a clock or dont-touch net breaks a rule, replay
   makes no round, since the repair would change that net's wires, and
   says so in its log. The violations are then left to settling.
4. The violations left, net by net, go to ``reroute/R/antenna.tsv`` (the
   replay's output folder for ``recoup replay``), and the log gives their
   count and the rounds made.

``repair_antennas`` names its diodes ``ANTENNA_`` and a number, passing
over names in use, and they are physical cells. A later reroute keeps a diode that an earlier one placed
while the net it sits on keeps its pins, and removes it otherwise, so that
the new route is repaired afresh. On a technology without antenna
rules, replay makes no check and no round, writes the table with the row
``none`` and logs that the technology LEF has no antenna rules. The null
run and the noise probe reroute through replay too, so they get the same
check and rounds.

The load stage counts the start's own violations the same way once, and
they are the baseline in ``snap/0/antenna.tsv``. Each settle snapshot holds
a copy of its reroute's table. A net with more violations than in the
start's table fails a bar. Settling has no in-place repair for it. While a
reroute is left it restores every removal whose loads now hang on that net
and every size on the net's pins, and the round's exit status is 3. The
removals are what merged the long wire into the net, and a downsized load
has less gate area against the same metal (``sg13g2_buf_4`` has 0.3146 um2
at ``A`` and ``sg13g2_buf_1`` has 0.1807 um2). A resized driver is
restored with them because it was legalized again, which moved the net's
pins. With no reroute left the net fails the round like an electrical
violation. A net with no more violations than at the start, whatever its
count, fails nothing, so a start that breaks a rule somewhere is judged
against itself.

In-place margin
~~~~~~~~~~~~~~~

An in-place repair is a prediction like the passes' moves, so steps 1 and 2
aim above the bar. The margin is built from two parts, each taken for the
endpoint's check (setup-like or hold-like, as in Limits):

- the prediction part, the largest ``prediction_ps`` in the passes'
  ``pass/P/guards.tsv`` tables, or ``setup_guard_ps`` and ``hold_guard_ps``
  where no check pass measured one;
- the noise part, the noise probe's ``noise_ps`` in ``probe/guards.tsv``
  (for setup the ``probe_percentile`` percentile of slack loss, for hold the
  largest loss).

The noise part comes from the probe because the engine has no other measure
of a reroute alone. After a reroute the timer's change at an endpoint mixes
the reroute's own effect with the error of the moves in its cone. Without
``probe/guards.tsv`` the settle step stops with exit status 2.

A round decides for itself whether a reroute follows it. One follows exactly
when the round restores at least one removal or size, which is also when it
exits with status 3. A round can restore only while a reroute is left, that
is with fewer than ``max_reroutes`` folders under ``reroute/`` and a round
number below ``max_reroutes`` + 2, the last round the layer makes. The
round works in four stages:

1. Every endpoint that fails its bar is repaired in place by steps 1 and 2,
   in the order of the scenes and of the rows of their ``endpoints.tsv``,
   until it clears its bar by the prediction part or nothing more can be
   done in place. New electrical violations are repaired in place too.
2. While a reroute is left, the cones of the endpoints that still fail their
   bar and the nets of the electrical violations still open are restored
   (step 3 above).
3. If stage 2 restored anything, a reroute follows and its noise will land on
   every repair of this round. Every endpoint that failed its bar when the
   round began and meets it after stage 1 is repaired further in place, in the same order, now aiming at its bar plus the prediction part
   plus the noise part. The cone of each one that still falls short of that
   is restored as well, and the in-place swaps stay.
4. If stage 2 restored nothing, no reroute follows and the round ends
   there. An endpoint left above its bar by less than the prediction part
   keeps its cone as it is, because the next round times the repair before
   it can be written. Every round after the last reroute ends this way.

In run 3 of the full-size record an endpoint that in-place repair predicted
back just above its bar of -0.408 ps read -2.673 ps after the next reroute,
with no reroute left. Stage 3 covers that case. As an example with the
figures of run 5, a setup endpoint that met at the start has a bar of
-0.41 ps (the probe's setup noise), and the prediction part is 9.38 ps.
Repaired in place from -2.2 ps, it stops at 8.97 ps or more. If the round
restores nothing, that is the end of it. If the round restores a removal
anywhere, for example a hold buffer in front of an SRAM pin, the endpoint is
repaired on towards 9.38 ps, and where it cannot get there its cone is
restored too.

Room before the last reroute
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing can be restored after the last reroute, so an endpoint that it
pushes past its bar can be repaired only in place. On a library where no two
logic masters share a footprint (IHP SG13G2) there is no in-place repair at
all. A round that restores anything before the last reroute therefore also
restores, after its stage 3, the cone of every endpoint, in every scene,
whose slack as predicted after the round's in-place repairs lies below its
bar plus the noise part and which in-place repair could not reach after the
reroute. For a setup endpoint that met at the start, whose bar is minus the
setup noise, that means every such endpoint with negative slack, and for a
hold endpoint that met at the start every one within the hold noise of
zero. An endpoint
already below its bar but not counted as a failure (setup failing at the
start, with TNS and count no worse) is included.

The reroute that a round asks for is the last one when it would make
``max_reroutes`` reroutes in all (the folders under ``reroute/`` plus one),
or when the round after it would be round ``max_reroutes`` + 2. In-place
repair could not reach an endpoint after the reroute when the round after it
would be round ``max_reroutes`` + 2, whose repairs could never be timed, or
when the endpoint has no in-place candidate. It has one when

- for a setup-like check, its fan-in cone holds a swap of the change list
  that saved leakage, which step 1 can undo, or one of the 64 cells of the
  cone nearest the endpoint has a variant of higher typical leakage than its
  present master (a faster flavour);
- for a hold-like check, one of the 64 cells nearest the endpoint, other
  than a flop or latch, has a variant of lower typical leakage than its
  present master.

A variant is a master with the same function and pin names and the
footprint of the cell's present master (a downsized cell's start master has
another footprint, so giving it back is a restore, never an in-place repair), not matched by ``dont_use`` and with
Liberty in every scene, on a cell that is not dont-touch and not of class
``clock``, ``clock_gate``, ``macro`` or ``physical``. Cells are counted
nearest first by the number of cell arcs between their output and the
endpoint, so the endpoint's own cell and the cell that drives it both count
0, with ties in the order of ``cells.tsv``. These are the cells that steps 1
and 2 try.

The rule covers only endpoints without an in-place candidate, not every
endpoint before the last reroute. Where a candidate exists, the round after
the last reroute can still repair the endpoint in place and have the repair
timed, while restoring its cone beforehand gives back savings that may never
have been at risk. On the FFT block nearly every cone has a Vt variant, so
the rule seldom acts there. On IHP SG13G2 no cone has one, so there it
covers every endpoint within the noise. A candidate counts whatever it could
recover, so an endpoint with a weak one gets no room. Slew, capacitance and
fanout get no such room either, since the passes' electrical guard already
keeps a share of each limit free on the nets that a reroute routes again.


Bad input
---------

Every check below runs before anything is written. Each gives one line
``recoup: error: ...`` and exit status 2.

========================================  =========================================
input                                     message names
========================================  =========================================
inputs file syntax, unknown command       file, line
command, mode or corner given twice       file, line, command (a second ``rcx``
                                          or ``spef`` for one corner included)
missing or unreadable file                file
database not detail routed                count of unrouted signal nets
netlist does not match the database       first differing instance or connection
Liberty missing a master of the database  master, corner
SDC fails to read                         file, the timer's message
SPEF does not belong to the database      count of mismatching nets, first net
target master with no LEF or Liberty      master
no corner of role slow, typical or fast   role
change list checksum or line bad          line number and reason
change list missing or unreadable         file
========================================  =========================================


Bars
----

The tool's own timing never decides a bar. The judge runs in fresh
processes on the start, on the tool's result and on a null run, which
replays an empty change list but destroys and reroutes exactly the nets that
the tool's final reroute touched. Every reroute replays the whole change list
on the start database, so the written result's wires differ from the start's
only on the nets of its final reroute, and a net that only an earlier reroute
touched has its start wires in the result. The null run therefore reroutes
that list and no other. Adding the earlier reroutes' nets (748 more in run 5
of the full-size record) would add noise that the result does not carry and
loosen the bar. It runs ``signoff`` on each, and a fresh
OpenSTA session for each mode and corner on signoff's parasitics for the
figures that signoff does not compare.

==========================  ==============================================================
bar                         measured as
==========================  ==============================================================
leakage                     standard-cell leakage at the typical corner, macros excluded,
                            ``report_power`` with default activity; ASAP7 block at least
                            25% below the start; IHP block below the start and below the
                            greedy baseline
setup TNS, failing count    slow corner, each mode, no worse than the start
new setup failures          no endpoint that met setup at the start is below minus the
                            null run's largest setup loss at an endpoint that met
hold                        no negative hold slack in any mode at any corner
electrical                  each slew, capacitance and fanout violation of the result is
                            one of the start's or the null run's
dont-touch and clock nets   wires identical to the start's
placement, routing          signoff placement and routing checks, no marker the start lacks
antennas                    signoff's ``check_antennas`` report, net by net. No net of the
                            result breaks more antenna rules than at the start. The null
                            run is compared the same way, for the record. N/A on ASAP7,
                            which has no antenna rules
logic                       signoff equivalence and frozen logic against the start netlist
==========================  ==============================================================

The tool's start slacks must equal the judge's start slacks within
``start_tolerance_ps`` at every endpoint, since both time the same
parasitics (see Extraction).
