# Greedy baseline: walk, replay, stock repair and report

set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
foreach file {common.tcl spef.tcl edit.tcl run.tcl} {
    source $root/tcl/$file
}

namespace eval greedy {
    variable flow_dir $::flow_dir
    variable sessions {}
    variable first_refusals {}
    variable stage_times {}
    variable error_file ""
    variable options_allowed {--inputs --out --threads --setup-margin --hold-margin
        --slew-margin --cap-margin --rc}
}

proc greedy::log {message} {
    puts "greedy: $message"
    flush stdout
}

proc greedy::timed {stage body} {
    variable stage_times
    set started [clock milliseconds]
    uplevel 1 $body
    set spent [expr {([clock milliseconds] - $started) / 1000.0}]
    dict set stage_times $stage [expr {[recoup::dict_get_or $stage_times $stage 0.0] + $spent}]
    greedy::log [format "%s took %.0f s" $stage $spent]
}

proc greedy::number {options key default} {
    set value [recoup::dict_get_or $options $key $default]
    if {![string is double -strict $value] || $value < 0} {
        recoup::usage_error "$key takes a number of at least 0, not $value"
    }
    return $value
}

# Scene sessions, driven through pipes

proc greedy::open_session {run scene snap first_mode log} {
    variable flow_dir
    lassign $scene mode corner role
    set log_channel [open $log w]
    fconfigure $log_channel -buffering line
    set environment [list GREEDY_RUN=$run GREEDY_SCENE=$scene GREEDY_SNAP=$snap \
        GREEDY_WORK=$run/work/scene_${mode}_$corner \
        GREEDY_PARASITICS_LOG=$run/log/parasitics_${mode}_$corner.log \
        GREEDY_NETLIST=[expr {$mode eq $first_mode && $role eq "slow"}] \
        GREEDY_WIRES=[expr {$mode eq $first_mode}]]
    set command [list env {*}$environment openroad -no_init -no_splash -threads 1 -exit \
                     $flow_dir/greedy_scene.tcl 2>@ $log_channel]
    set channel [open |$command r+]
    fconfigure $channel -buffering line
    return [dict create name "$mode $corner" channel $channel log $log log_channel $log_channel]
}

# Next reply of a session; the timer's own messages go to its log
proc greedy::receive {session} {
    set channel [dict get $session channel]
    while {[gets $channel line] >= 0} {
        if {[string match "greedy> *" $line]} {
            set reply [string range $line 8 end]
            if {[lindex $reply 0] eq "error"} {
                recoup::abort "scene [dict get $session name]: [lindex $reply 1] (log [dict get $session log])"
            }
            return $reply
        }
        puts [dict get $session log_channel] $line
    }
    recoup::abort "scene session [dict get $session name] ended without a reply (log [dict get $session log])"
}

proc greedy::broadcast {command {targets ""}} {
    variable sessions
    if {$targets eq ""} {
        set targets $sessions
    }
    foreach session $targets {
        puts [dict get $session channel] $command
    }
    set replies {}
    foreach session $targets {
        lappend replies [list [dict get $session name] [greedy::receive $session]]
    }
    return $replies
}

proc greedy::close_sessions {} {
    variable sessions
    foreach session $sessions {
        catch {puts [dict get $session channel] quit}
    }
    foreach session $sessions {
        catch {greedy::receive $session}
        catch {close [dict get $session channel]}
        catch {close [dict get $session log_channel]}
    }
    set sessions {}
}

# A move stays only where every scene keeps its limits. While the first scene refuses most moves
# (at least half of its last 100), it tries each move alone first and the others only after it,
# since a move it refuses then costs them nothing. Otherwise every scene tries the move at once.
# Either way the refusal reported is the first in scene order.
proc greedy::try_move {command} {
    variable sessions
    variable first_refusals
    set groups [list $sessions]
    if {[tcl::mathop::+ {*}$first_refusals] >= 50} {
        set groups [list [lrange $sessions 0 0] [lrange $sessions 1 end]]
    }
    set first_scene [dict get [lindex $sessions 0] name]
    set first_refused 0
    set failed ""
    set tried {}
    foreach group $groups {
        if {[llength $group] == 0} {
            continue
        }
        lappend tried {*}$group
        foreach entry [greedy::broadcast $command $group] {
            lassign $entry scene reply
            if {[lindex $reply 0] ne "ok" && $failed eq ""} {
                set failed [list [lindex $reply 2] "$scene [lindex $reply 3] [lindex $reply 4]"]
                set first_refused [expr {$scene eq $first_scene}]
            }
        }
        if {$failed ne ""} {
            break
        }
    }
    lappend first_refusals $first_refused
    set first_refusals [lrange $first_refusals end-99 end]
    greedy::broadcast [expr {$failed eq "" ? "keep" : "undo"}] $tried
    return $failed
}

# Inputs, the run folder and the start's extraction, as recoup run makes them

proc greedy::prepare {options run} {
    set inputs_file [file normalize [dict get $options --inputs]]
    set inputs [recoup::read_inputs $inputs_file]
    set settings [recoup::read_settings $::recoup::root/etc/recoup.settings]
    dict set settings threads [dict get $options --threads]
    set stage [recoup::stage_folder]
    set code [catch {
        greedy::timed load {
            recoup::load_stage $inputs_file $inputs $settings $stage
        }
        greedy::timed extract {
            recoup::run_jobs [recoup::extract_jobs $inputs_file [recoup::start_database $inputs $stage] \
                                  $stage/extract $stage/log extract_start] 1
        }
        recoup::check_owner_spef $inputs $settings $stage/extract
    } result result_options]
    if {$code} {
        file delete -force $stage
        return -options $result_options $result
    }

    file mkdir $run/log $run/work $run/spef $run/walk
    recoup::write_inputs $run/inputs.tcl $inputs
    recoup::write_settings $run/settings $settings
    foreach file {start.txt libs.tsv masters.tsv} {
        file copy $stage/$file $run/$file
    }
    foreach file [glob -nocomplain -directory $stage/log *.log] {
        file copy $file $run/log/
    }
    foreach file [glob -nocomplain -directory $stage/extract *.spef] {
        file copy $file $run/spef/
    }
    if {[file exists $stage/work/start.odb]} {
        file copy $stage/work/start.odb $run/work/start.odb
    } else {
        file link -symbolic $run/work/start.odb [dict get $inputs odb]
    }
    file delete -force $stage
    return [list $inputs $settings]
}

# Candidates

proc greedy::read_rows {path} {
    return [recoup::tsv_rows $path]
}

# Why a cell takes no size and no removal, or an empty string
proc greedy::protection {cell held_kinds} {
    lassign $cell master status dont_touch class nets
    if {$dont_touch} {
        return dont_touch
    }
    switch -- $class {
        clock - clock_gate { return clock_network }
        macro - physical { return physical }
        port_buffer { return port_buffer }
    }
    if {$status ne "PLACED"} {
        return placement_kept
    }
    set reason ""
    foreach net $nets {
        if {[dict exists $held_kinds $net]} {
            if {[dict get $held_kinds $net] eq "dont_touch"} {
                return dont_touch_net
            }
            set reason clock_pin
        }
    }
    return $reason
}

proc greedy::walk {run inputs} {
    variable sessions
    set snap $run/snap/0
    set scenes [recoup::scenes $inputs]
    set first_mode [lindex $scenes 0 0]

    # Typical-corner leakage and targets beside the scene sessions' loading
    set cells_job [recoup::start_job cells [recoup::openroad_command $greedy::flow_dir/greedy_cells.tcl] \
                       [dict create GREEDY_RUN $run GREEDY_OUT $run/walk] $run/log/cells.log]
    file mkdir $snap/parts
    greedy::timed time {
        foreach scene $scenes {
            lassign $scene mode corner
            lappend sessions [greedy::open_session $run $scene $snap $first_mode \
                                  $run/log/scene_${mode}_$corner.log]
        }
        foreach session $sessions {
            set reply [greedy::receive $session]
            greedy::log "scene [dict get $session name]: [lrange $reply 1 end]"
        }
        if {[recoup::wait_job $cells_job] != 0} {
            recoup::abort "typical-corner session: [recoup::job_message $cells_job]"
        }
    }
    recoup::merge_snapshot $snap $inputs

    # Held nets, cells with their nets, leakage order and targets
    set held_kinds [dict create]
    foreach row [greedy::read_rows $snap/nets.tsv] {
        lassign $row net driver dont_touch clock
        if {$dont_touch} {
            dict set held_kinds $net dont_touch
        } elseif {$clock} {
            dict set held_kinds $net clock
        }
    }
    set cell_nets [dict create]
    foreach row [greedy::read_rows $snap/pins.tsv] {
        lassign $row pin instance lib_pin direction net
        if {$instance ne "-" && $net ne "-"} {
            dict lappend cell_nets $instance $net
        }
    }
    set cells [dict create]
    foreach row [greedy::read_rows $snap/cells.tsv] {
        lassign $row instance master status dont_touch class
        dict set cells $instance [list $master $status $dont_touch $class \
                                      [recoup::dict_get_or $cell_nets [list $instance] {}]]
    }
    set targets [dict create]
    foreach row [greedy::read_rows $run/walk/targets.tsv] {
        lassign $row master target drive target_drive ratio
        dict set targets $master [list $target $ratio]
    }
    set order {}
    foreach row [greedy::read_rows $run/walk/leakage.tsv] {
        lappend order $row
    }
    set order [lsort -real -decreasing -index 2 $order]

    lassign [split [lindex [recoup::read_lines $run/start.txt] 0] \t] design checksum
    set moves [recoup::tsv_open $run/walk/moves.tsv {instance master kind target action reason detail saved_nw}]
    set changes [dict create]
    set counts [dict create]
    set started [clock seconds]
    set done 0
    greedy::timed walk {
        foreach row $order {
            lassign $row instance master leakage
            incr done
            if {$done % 250 == 0} {
                set tried [expr {[recoup::dict_get_or $counts tried,remove 0] + [recoup::dict_get_or $counts tried,size 0]}]
                greedy::log "walk: $done of [llength $order] cells in [expr {[clock seconds] - $started}] s,\
                             $tried moves tried, [dict size $changes] changes"
            }
            if {![dict exists $cells $instance]} {
                continue
            }
            set cell [dict get $cells $instance]
            set class [lindex $cell 3]
            set reason [greedy::protection $cell $held_kinds]
            if {$reason ne ""} {
                dict incr counts left,$reason
                puts $moves [join [list $instance $master - - rejected $reason - 0] \t]
                continue
            }

            # A buffer is tried for removal first. The outcome is the same as sizing it first,
            # because a removal leaves nothing of the buffer, and a kept removal saves the size trial.
            if {$class eq "buffer"} {
                dict incr counts tried,remove
                set failed [greedy::try_move [list try remove $instance $master]]
                if {$failed eq ""} {
                    dict incr counts kept,remove
                    dict set changes $instance [list 0 remove $instance $master]
                    puts $moves [join [list $instance $master remove - applied ok - \
                                           [format %.4f $leakage]] \t]
                    continue
                }
                dict incr counts rejected,remove,[lindex $failed 0]
                puts $moves [join [list $instance $master remove - rejected {*}$failed \
                                       [format %.4f $leakage]] \t]
            }

            # One size down
            if {![dict exists $targets $master]} {
                dict incr counts left,no_variant
                puts $moves [join [list $instance $master size - rejected no_variant - 0] \t]
                continue
            }
            lassign [dict get $targets $master] target ratio
            set saved [expr {$leakage * (1.0 - $ratio)}]
            if {$saved <= 0} {
                dict incr counts left,no_saving
                puts $moves [join [list $instance $master size $target rejected no_saving - 0] \t]
                continue
            }
            dict incr counts tried,size
            set failed [greedy::try_move [list try size $instance $master $target]]
            if {$failed eq ""} {
                dict incr counts kept,size
                dict set changes $instance [list 0 size $instance $master $target]
                puts $moves [join [list $instance $master size $target applied ok - [format %.4f $saved]] \t]
            } else {
                dict incr counts rejected,size,[lindex $failed 0]
                puts $moves [join [list $instance $master size $target rejected {*}$failed \
                                       [format %.4f $saved]] \t]
            }
        }
    }
    recoup::tsv_close $moves $run/walk/moves.tsv
    greedy::close_sessions
    recoup::write_changes $run/changes.txt $design $checksum [dict values $changes]
    greedy::log "walk: [dict size $changes] changes in $run/changes.txt"
    return $counts
}

# Dont-touch and clock nets of the start snapshot, by database name, for the repair session
proc greedy::write_held {run} {
    set snap $run/snap/0
    set database_names [dict create]
    foreach row [greedy::read_rows $snap/parts/net_names.tsv] {
        dict set database_names {*}$row
    }
    set handle [recoup::tsv_open $run/work/held.tsv {net kind}]
    foreach row [greedy::read_rows $snap/nets.tsv] {
        lassign $row net driver dont_touch clock
        if {!$dont_touch && !$clock} {
            continue
        }
        set name [recoup::dict_get_or $database_names [list $net] $net]
        puts $handle "$name\t[expr {$dont_touch ? "dont_touch" : "clock"}]"
    }
    recoup::tsv_close $handle $run/work/held.tsv
}

proc greedy::leakage_total {run name} {
    set total 0.0
    foreach row [greedy::read_rows $run/work/leakage_$name.tsv] {
        set total [expr {$total + [lindex $row 2]}]
    }
    return $total
}

# Replayed and repaired results

proc greedy::write_replayed {run} {
    set out $run/replayed
    file mkdir $out/spef
    recoup::run_jobs [list [list write [recoup::openroad_command $::recoup::root/tcl/write.tcl] \
                                [dict create RECOUP_RUN $run RECOUP_DB $run/reroute/0/result.odb RECOUP_OUT $out] \
                                $run/log/write_replayed.log]] 1
    foreach file [glob -directory $run/reroute/0/spef *.spef] {
        file copy -force $file $out/spef/
    }
    file copy -force $run/reroute/0/nets.txt $out/nets.txt
    file copy -force $run/changes.txt $out/changes.txt
}

proc greedy::repair {run options} {
    variable flow_dir
    set out $run/repaired
    file mkdir $out
    set environment [dict create GREEDY_RUN $run GREEDY_DB $run/replayed/result.odb \
        GREEDY_SPEF_DIR $run/replayed/spef GREEDY_HELD $run/work/held.tsv GREEDY_OUT $out \
        GREEDY_THREADS [dict get $options --threads] GREEDY_RC [recoup::dict_get_or $options --rc ""] \
        GREEDY_SETUP_MARGIN [dict get $options --setup-margin] \
        GREEDY_HOLD_MARGIN [dict get $options --hold-margin] \
        GREEDY_SLEW_MARGIN [dict get $options --slew-margin] \
        GREEDY_CAP_MARGIN [dict get $options --cap-margin]]
    foreach stage {setup hold} {
        greedy::timed repair_$stage {
            recoup::run_jobs [list [list "repair $stage" [recoup::openroad_command $flow_dir/greedy_repair.tcl] \
                                        [dict merge $environment [dict create GREEDY_STAGE $stage]] \
                                        $run/log/repair_$stage.log]] 1
        }
    }
    foreach file {result.odb result.def netlist.v nets.txt setup.tsv hold.tsv} {
        if {![file exists $out/$file]} {
            recoup::abort "repair wrote no $file (logs $run/log/repair_setup.log, $run/log/repair_hold.log)"
        }
    }
    file delete $out/setup.odb {*}[glob -nocomplain -directory $out *.kept.spef]
    greedy::timed extract_repaired {
        recoup::run_jobs [recoup::extract_jobs $run/inputs.tcl $out/result.odb $out/spef $run/log \
                              extract_repaired] 1
    }
}

# Report

proc greedy::write_report {run design counts leakage repair_figures} {
    variable stage_times
    set text "greedy baseline report\n\n"
    append text "Design $design, start [lindex [split [lindex [recoup::read_lines $run/start.txt] 0] \t] 1]\n\n"

    append text "Moves\n"
    append text [format "  %-8s %8s %8s   %s\n" kind tried kept "rejected by reason"]
    foreach kind {size remove} {
        set reasons {}
        foreach key [lsort [dict keys $counts rejected,$kind,*]] {
            lappend reasons "[lindex [split $key ,] 2] [dict get $counts $key]"
        }
        append text [format "  %-8s %8d %8d   %s\n" $kind [recoup::dict_get_or $counts tried,$kind 0] \
                         [recoup::dict_get_or $counts kept,$kind 0] [join $reasons ", "]]
    }
    set left {}
    foreach key [lsort [dict keys $counts left,*]] {
        lappend left "[string range $key 5 end] [dict get $counts $key]"
    }
    append text "  cells or sizes left alone: [join $left {, }]\n\n"

    append text "Standard-cell leakage at the typical corner, macros excluded (nW)\n"
    set start [dict get $leakage start]
    foreach {name label} {start "start" predicted "after the walk (predicted)"
                          replayed "after replay" repaired "after repair"} {
        set value [dict get $leakage $name]
        append text [format "  %-28s %12.1f  %6.2f%% less\n" $label $value \
                         [expr {$start > 0 ? 100.0 * ($start - $value) / $start : 0.0}]]
    }

    append text "\nRepair in the main mode (slack in ps)\n"
    foreach row $repair_figures {
        append text [format "  %-36s %s\n" {*}$row]
    }

    append text "\nTime per step (s)\n"
    set steps [dict merge $stage_times \
                   [dict create reroute [recoup::dict_get_or $::recoup::stage_times reroute 0.0] \
                        extract_replayed [recoup::dict_get_or $::recoup::stage_times extract 0.0]]]
    foreach {step label} {load "load and checks" extract "start extraction" time "scene sessions"
                          walk "walk" leakage "leakage sessions" reroute "replay reroute"
                          extract_replayed "replay extraction" write "replay netlist" repair_setup "electrical and setup repair"
                          repair_hold "hold repair and ECO route"
                          extract_repaired "repair extraction" total "total"} {
        if {[dict exists $steps $step]} {
            append text [format "  %-28s %8.0f\n" $label [dict get $steps $step]]
        }
    }
    recoup::write_file $run/report.txt $text
}

# Command

proc greedy::run {arguments} {
    variable error_file
    variable options_allowed
    variable stage_times
    set options [recoup::parse_options $arguments $options_allowed]
    foreach key {--inputs --out} {
        if {![dict exists $options $key]} {
            recoup::usage_error "usage: greedy.sh --inputs BLOCK.tcl --out DIR \[--threads N\]\
                \[--setup-margin PS\] \[--hold-margin PS\] \[--slew-margin PCT\] \[--cap-margin PCT\] \[--rc FILE\]"
        }
    }
    set threads [recoup::dict_get_or $options --threads 4]
    if {![string is integer -strict $threads] || $threads < 1} {
        recoup::usage_error "--threads takes a whole number of at least 1, not $threads"
    }
    dict set options --threads $threads
    foreach {key default} {--setup-margin 0 --hold-margin 0 --slew-margin 0 --cap-margin 0} {
        dict set options $key [greedy::number $options $key $default]
    }
    set run [file normalize [dict get $options --out]]
    if {[file exists $run] && (![file isdirectory $run] || [llength [glob -nocomplain -directory $run *]] > 0)} {
        recoup::usage_error "output folder $run must be empty or absent"
    }
    set error_file $run/error.txt
    file mkdir $run
    if {[dict exists $options --rc]} {
        set rc [file normalize [dict get $options --rc]]
        if {![file readable $rc]} {
            recoup::usage_error "missing or unreadable file $rc"
        }
        dict set options --rc $rc
    }
    set started [clock milliseconds]

    lassign [greedy::prepare $options $run] inputs settings
    set error_file ""
    set design [dict get $inputs design]

    # Walk
    set counts [greedy::walk $run $inputs]
    greedy::write_held $run

    # Replay of the list by recoup's own steps, then the stock repair
    greedy::timed leakage {
        recoup::run_jobs [list [recoup::leakage $run $run/work/start.odb "" start] \
                              [recoup::leakage $run $run/work/start.odb $run/changes.txt predicted]] 2
    }
    greedy::timed replay {
        recoup::reroute $run $run/changes.txt 0 "" $settings
    }
    greedy::timed write {
        greedy::write_replayed $run
    }
    greedy::repair $run $options
    greedy::timed leakage {
        recoup::run_jobs [list [recoup::leakage $run $run/replayed/result.odb "" replayed] \
                              [recoup::leakage $run $run/repaired/result.odb "" repaired]] 2
    }

    set leakage [dict create]
    foreach name {start predicted replayed repaired} {
        dict set leakage $name [greedy::leakage_total $run $name]
    }
    set repair_figures {}
    foreach file {setup.tsv hold.tsv} {
        foreach row [greedy::read_rows $run/repaired/$file] {
            lappend repair_figures $row
        }
    }
    dict set stage_times total [expr {([clock milliseconds] - $started) / 1000.0}]
    greedy::write_report $run $design $counts $leakage $repair_figures
    puts [join [recoup::read_lines $run/report.txt] \n]
    greedy::log "results in $run/replayed and $run/repaired, report $run/report.txt"
    return 0
}

proc greedy::main {arguments} {
    variable error_file
    set code [catch {greedy::run $arguments} result options]
    if {$code == 0} {
        return $result
    }
    greedy::close_sessions
    set errorcode [dict get $options -errorcode]
    if {$errorcode ni {RECOUP RECOUP_RUN}} {
        puts stderr [dict get $options -errorinfo]
    }
    puts stderr "greedy: error: $result"
    if {$error_file ne ""} {
        catch {recoup::write_file $error_file "greedy: error: $result\n"}
    }
    return [expr {$errorcode eq "RECOUP" ? 2 : 3}]
}

exit [greedy::main $argv]
