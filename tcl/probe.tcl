# Noise probe: reroute a sample of nets with no edits and measure the slack it costs

set recoup_dir [file dirname [file normalize [info script]]]
source $recoup_dir/common.tcl

proc recoup::read_table {path name} {
    set handle [open $path]
    set header [gets $handle]
    if {$header ne "# recoup snapshot 1 $name"} {
        close $handle
        recoup::fail "$path: bad header line"
    }
    set columns [split [gets $handle] \t]
    set rows {}
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != [llength $columns]} {
            close $handle
            recoup::fail "$path: row with [llength $fields] fields, expected [llength $columns]"
        }
        lappend rows $fields
    }
    close $handle
    return [list $columns $rows]
}

# Run one OpenROAD session per job, at most jobs at a time, each with its own
# environment and log. Any failing session fails the probe.
proc recoup::run_sessions {sessions jobs} {
    set running {}
    set failures {}
    while {[llength $sessions] > 0 || [llength $running] > 0} {
        while {[llength $running] < $jobs && [llength $sessions] > 0} {
            set sessions [lassign $sessions session]
            lassign $session name script environment log
            set command [list env {*}$environment openroad -no_init -no_splash -exit $script]
            lappend running [list $name $log [open |[concat $command [list >& $log]] w]]
        }
        set running [lassign $running first]
        lassign $first name log channel
        if {[catch {close $channel}]} {
            lappend failures "$name (see $log)"
        }
    }
    if {[llength $failures] > 0} {
        recoup::fail "probe session failed: [join $failures {, }]"
    }
}

proc recoup::percentile {values percent} {
    if {[llength $values] == 0} {
        return 0
    }
    set sorted [lsort -real $values]
    set rank [expr {int(ceil($percent / 100.0 * [llength $sorted])) - 1}]
    return [lindex $sorted [expr {max(0, min($rank, [llength $sorted] - 1))}]]
}

proc recoup::probe {run} {
    set inputs_file [file normalize $::env(RECOUP_INPUTS)]
    set inputs [recoup::read_inputs $inputs_file]
    set settings [recoup::read_settings $run/settings]
    set probe $run/probe
    set script_dir $::recoup_dir
    if {![file readable $probe/nets.txt]} {
        recoup::fail "cannot read $probe/nets.txt"
    }
    set start [dict get $inputs odb]
    if {$start eq ""} {
        set start [dict get $inputs def]
    }

    # Reroute with an empty change list
    set handle [open $probe/changes.txt w]
    puts $handle "# recoup change list 1"
    puts $handle "# start [dict get $inputs design] [recoup::sha256 $start]"
    close $handle
    set threads [expr {int([dict get $settings threads])}]
    recoup::run_sessions [list [list reroute $script_dir/replay.tcl \
        [list RECOUP_INPUTS=$inputs_file RECOUP_CHANGES=$probe/changes.txt RECOUP_OUT=$probe/route \
             RECOUP_EXTRA_NETS=$probe/nets.txt RECOUP_THREADS=$threads] $probe/reroute.log]] 1

    # Extraction in a session of its own
    recoup::run_sessions [list [list extract $script_dir/extract.tcl \
        [list RECOUP_INPUTS=$inputs_file RECOUP_ODB=$probe/route/result.odb RECOUP_OUT=$probe/spef] \
        $probe/extract.log]] 1

    # One session a scene, timed the way the start snapshot was
    set sessions {}
    foreach scene [recoup::scenes $inputs] {
        lassign $scene mode corner role
        lappend sessions [list ${mode}_$corner $script_dir/scene.tcl \
            [list RECOUP_RUN=$run "RECOUP_SCENE=$mode $corner $role" RECOUP_SNAP=$probe/snap \
                 RECOUP_DB=$probe/route/result.odb RECOUP_SPEF_DIR=$probe/spef] \
            $probe/scene_${mode}_$corner.log]
    }
    set jobs [expr {max(1, min(4, int([dict get $settings scene_jobs])))}]
    recoup::run_sessions $sessions $jobs

    # Slack lost at every endpoint whose slack moved
    set setup_checks {setup recovery clock_gating_setup max_delay output_setup}
    set losses [dict create setup {} hold {}]
    set loss_table [recoup::tsv_open $probe/loss.tsv {scene pin check loss}]
    foreach scene [recoup::scenes $inputs] {
        lassign $scene mode corner role
        set name scene_${mode}_$corner
        lassign [recoup::read_table $run/snap/0/$name/endpoints.tsv endpoints.tsv] columns before
        lassign [recoup::read_table $probe/snap/$name/endpoints.tsv endpoints.tsv] columns after
        set start_slack [dict create]
        foreach row $before {
            lassign $row pin check clock slack
            dict set start_slack [list $pin $check] $slack
        }
        foreach row $after {
            lassign $row pin check clock slack
            set key [list $pin $check]
            if {![dict exists $start_slack $key]} {
                continue
            }
            set old [dict get $start_slack $key]
            if {![string is double -strict $old] || ![string is double -strict $slack]} {
                continue
            }
            set loss [expr {$old - $slack}]
            if {abs($loss) < 0.001} {
                continue
            }
            set group [expr {$check in $setup_checks ? "setup" : "hold"}]
            dict lappend losses $group $loss
            puts $loss_table [join [list ${mode}_$corner $pin $check [format %.3f $loss]] \t]
        }
    }
    recoup::tsv_close $loss_table $probe/loss.tsv

    # Guards: a percentile of setup loss, the largest hold loss
    set setup [dict get $losses setup]
    set hold [dict get $losses hold]
    set setup_noise [expr {max(0.0, [recoup::percentile $setup [dict get $settings probe_percentile]])}]
    set hold_noise [expr {[llength $hold] ? max(0.0, [tcl::mathfunc::max {*}$hold]) : 0.0}]
    set guards [recoup::tsv_open $probe/guards.tsv {check noise_ps endpoints}]
    puts $guards [join [list setup [format %.3f $setup_noise] [llength $setup]] \t]
    puts $guards [join [list hold [format %.3f $hold_noise] [llength $hold]] \t]
    recoup::tsv_close $guards $probe/guards.tsv
    puts "recoup: probe setup noise [format %.3f $setup_noise] ps over [llength $setup] endpoints,\
          hold noise [format %.3f $hold_noise] ps over [llength $hold]"
}

foreach name {RECOUP_INPUTS RECOUP_RUN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        recoup::error_line "$name is not set"
        exit 2
    }
}
set started [clock seconds]
if {[catch {recoup::probe [file normalize $::env(RECOUP_RUN)]} message]} {
    recoup::error_line $message
    exit 1
}
puts "recoup: probe took [expr {[clock seconds] - $started}] s"
exit 0
