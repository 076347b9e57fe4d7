# The recoup command: checks, passes, reroute, settling and the result

namespace eval recoup {
    variable version 1.0
    variable root [file dirname [file dirname [file normalize [info script]]]]
    variable stage_times {}
}

proc recoup::usage_error {message} {
    return -code error -errorcode RECOUP $message
}

# A failure of the run itself rather than of its inputs
proc recoup::abort {message} {
    return -code error -errorcode RECOUP_RUN $message
}

proc recoup::log {message} {
    puts "recoup: $message"
    flush stdout
}

# Sessions

proc recoup::openroad_command {script} {
    return [list openroad -no_init -no_splash -exit $script]
}

# Starts a session in the background and returns a job, a dict with the log
# and the file that will hold its exit status.
proc recoup::start_job {name command environment log} {
    set status $log.status
    file delete $status
    set exports ""
    dict for {key value} $environment {
        append exports "export $key=[recoup::shell_quote $value]; "
    }
    # A session that crashes can hang in its signal handler, so every job
    # has a time limit well above the longest stage of a full-size run.
    set command [list timeout -k 60 14400 {*}$command]
    set script "$exports[join [lmap word $command {recoup::shell_quote $word}] " "]\
                >[recoup::shell_quote $log] 2>&1; echo \$? >[recoup::shell_quote $status.tmp];\
                mv [recoup::shell_quote $status.tmp] [recoup::shell_quote $status]"
    set pid [exec sh -c $script &]
    return [dict create name $name log $log status $status pid $pid started [clock milliseconds]]
}

proc recoup::shell_quote {text} {
    return "'[string map {' '\\''} $text]'"
}

proc recoup::job_done {job} {
    return [file exists [dict get $job status]]
}

proc recoup::job_status {job} {
    set handle [open [dict get $job status]]
    set status [string trim [read $handle]]
    close $handle
    if {$status eq ""} {
        return 1
    }
    return $status
}

proc recoup::wait_job {job} {
    while {![recoup::job_done $job]} {
        after 500
    }
    return [recoup::job_status $job]
}

# Last "recoup: error:" line of a session log, or its last line
proc recoup::job_message {job} {
    set text ""
    if {[file readable [dict get $job log]]} {
        set handle [open [dict get $job log]]
        set text [read $handle]
        close $handle
    }
    set last ""
    foreach line [split $text \n] {
        if {[regexp {recoup(-engine)?: error: (.*)$} $line -> -> message]} {
            set last $message
        }
    }
    if {$last eq "" && [file exists [dict get $job status]] && [recoup::job_status $job] == 124} {
        set last "[dict get $job name] timed out (log [dict get $job log])"
    }
    if {$last eq ""} {
        set lines [lsearch -all -inline -not [split [string trim $text] \n] {}]
        set last "[dict get $job name] failed: [lindex $lines end] (log [dict get $job log])"
    }
    return $last
}

# Runs jobs, at most width at a time. Every job is {name command environment log}.
proc recoup::run_jobs {jobs width} {
    set waiting $jobs
    set running {}
    set failed {}
    while {[llength $waiting] > 0 || [llength $running] > 0} {
        while {[llength $running] < $width && [llength $waiting] > 0} {
            lappend running [recoup::start_job {*}[lindex $waiting 0]]
            set waiting [lrange $waiting 1 end]
        }
        set still {}
        foreach job $running {
            if {![recoup::job_done $job]} {
                lappend still $job
                continue
            }
            set spent [expr {([clock milliseconds] - [dict get $job started]) / 1000.0}]
            recoup::log [format "%s finished in %.0f s" [dict get $job name] $spent]
            if {[recoup::job_status $job] != 0} {
                lappend failed $job
            }
        }
        set running $still
        if {[llength $running] > 0} {
            after 500
        }
    }
    if {[llength $failed] > 0} {
        set job [lindex $failed 0]
        if {[recoup::job_status $job] == 2} {
            recoup::fail [recoup::job_message $job]
        }
        recoup::abort [recoup::job_message $job]
    }
}

proc recoup::timed {stage body} {
    variable stage_times
    set started [clock milliseconds]
    uplevel 1 $body
    set spent [expr {([clock milliseconds] - $started) / 1000.0}]
    dict set stage_times $stage [expr {[recoup::dict_get_or $stage_times $stage 0.0] + $spent}]
    recoup::log [format "stage %s took %.0f s" $stage $spent]
}

# Files

proc recoup::read_lines {path} {
    set handle [open $path]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    return $lines
}

proc recoup::write_file {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Rows of a snapshot file as lists, after checking its header line
proc recoup::tsv_rows {path} {
    set lines [recoup::read_lines $path]
    if {[lindex $lines 0] ne "# recoup snapshot 1 [file tail $path]"} {
        recoup::abort "$path: bad header line"
    }
    set rows {}
    foreach line [lrange $lines 2 end] {
        lappend rows [split $line \t]
    }
    return $rows
}

proc recoup::write_inputs {path inputs} {
    set text "design [list [dict get $inputs design]]\n"
    foreach key {odb def netlist site} {
        if {[dict get $inputs $key] ne ""} {
            append text "$key [list [dict get $inputs $key]]\n"
        }
    }
    foreach key {lef target_lef dont_use dont_touch keep_placement} {
        if {[llength [dict get $inputs $key]] > 0} {
            append text "$key [join [lmap item [dict get $inputs $key] {list $item}] " "]\n"
        }
    }
    dict for {mode files} [dict get $inputs modes] {
        append text "mode [list $mode] [join [lmap item $files {list $item}] " "]\n"
    }
    dict for {corner info} [dict get $inputs corners] {
        append text "corner [list $corner] [dict get $info role]\
                     [join [lmap item [dict get $info lib] {list $item}] " "]\n"
    }
    foreach key {rcx spef} {
        dict for {corner file} [dict get $inputs $key] {
            append text "$key [list $corner] [list $file]\n"
        }
    }
    foreach entry [dict get $inputs layer_rc] {
        append text "layer_rc $entry\n"
    }
    dict for {corner files} [dict get $inputs target_lib] {
        append text "target_lib [list $corner] [join [lmap item $files {list $item}] " "]\n"
    }
    recoup::write_file $path $text
}

proc recoup::write_settings {path settings} {
    set text "# settings as read\n"
    dict for {name value} $settings {
        append text [format "%-20s %s\n" $name $value]
    }
    recoup::write_file $path $text
}

# Load stage

proc recoup::compare_netlists {database_dump netlist_dump} {
    set database [dict create]
    set instances [dict create]
    set optional [dict create]
    foreach line [recoup::read_lines $database_dump] {
        lassign [split $line \t] instance master pin net physical_only
        dict set database $instance/$pin [list $master $net]
        dict set instances $instance $master
        if {$physical_only eq "1"} {
            dict set optional $instance 1
        }
    }
    set seen [dict create]
    foreach line [recoup::read_lines $netlist_dump] {
        lassign [split $line \t] instance master pin net
        if {![dict exists $instances $instance]} {
            recoup::fail "netlist does not match the database: instance $instance is not in the database"
        }
        if {[dict get $instances $instance] ne $master} {
            recoup::fail "netlist does not match the database: $instance is $master in the netlist,\
                          [dict get $instances $instance] in the database"
        }
        dict set seen $instance 1
        set other -
        if {[dict exists $database $instance/$pin]} {
            set other [lindex [dict get $database $instance/$pin] 1]
        }
        if {$other ne $net} {
            recoup::fail "netlist does not match the database: $instance/$pin is on $net in the netlist,\
                          on $other in the database"
        }
        dict unset database $instance/$pin
    }
    dict for {key value} $database {
        lassign $value master net
        set instance [string range $key 0 [string last / $key]-1]
        if {![dict exists $seen $instance]} {
            # Antenna diodes, taps and the like may be left out, as the stock flow's netlist does
            if {[dict exists $optional $instance]} {
                continue
            }
            recoup::fail "netlist does not match the database: instance $instance is not in the netlist"
        }
        if {$net ne "-"} {
            recoup::fail "netlist does not match the database: $key is on $net in the database,\
                          unconnected in the netlist"
        }
    }
}

proc recoup::check_owner_spef {inputs settings extracted} {
    dict for {corner file} [dict get $inputs spef] {
        if {![file exists $extracted/$corner.spef]} {
            recoup::fail "SPEF for corner $corner has no extraction to compare with (no rcx for $corner)"
        }
        set ours [recoup::spef_totals [recoup::spef_index $extracted/$corner.spef]]
        set theirs [recoup::spef_totals [recoup::spef_index $file]]
        set tolerance [dict get $settings spef_tolerance_pct]
        set count 0
        set first ""
        dict for {net cap} $ours {
            if {[dict exists $theirs $net]} {
                set other [dict get $theirs $net]
                set bad [expr {abs($other - $cap) > $tolerance / 100.0 * max($cap, 1e-6)}]
            } else {
                set bad 1
            }
            if {$bad} {
                incr count
                if {$first eq ""} {
                    set first $net
                }
            }
        }
        set total [dict size $ours]
        if {$total > 0 && 100.0 * $count / $total > [dict get $settings spef_mismatch_pct]} {
            recoup::fail "SPEF does not belong to the database: $file has $count of $total nets\
                          off by more than $tolerance% (first $first)"
        }
        recoup::log "owner SPEF $file: $count of $total nets differ by more than $tolerance%"
    }
}

proc recoup::extract_jobs {inputs_file odb out log_dir name} {
    variable root
    file mkdir $out
    set script $root/tcl/extract.tcl
    set environment [dict create RECOUP_INPUTS $inputs_file RECOUP_ODB $odb RECOUP_OUT $out]
    return [list [list $name [recoup::openroad_command $script] $environment $log_dir/$name.log]]
}

proc recoup::load_stage {inputs_file inputs settings stage} {
    variable root
    file mkdir $stage/log $stage/work
    set slow [recoup::corner_of_role $inputs slow]
    set libs [concat [dict get $inputs corners $slow lib] \
                  [recoup::dict_get_or $inputs [list target_lib $slow] {}]]
    set jobs [list \
        [list load [recoup::openroad_command $root/tcl/load.tcl] \
             [dict create RECOUP_INPUTS $inputs_file RECOUP_OUT $stage] $stage/log/load.log] \
        [list netlist [list sta -no_init -no_splash -exit $root/tcl/netlist.tcl] \
             [dict create RECOUP_LIBS [lsort -unique $libs] RECOUP_NETLIST [dict get $inputs netlist] \
                  RECOUP_DESIGN [dict get $inputs design] RECOUP_OUT $stage/work/netlist_v.txt] \
             $stage/log/netlist.log]]
    recoup::run_jobs $jobs 2
    recoup::compare_netlists $stage/work/netlist_db.txt $stage/work/netlist_v.txt
}

# Snapshots

proc recoup::snapshot {run snap changes database spef_dir settings} {
    variable root
    set inputs [recoup::read_inputs $run/inputs.tcl]
    set scenes [recoup::scenes $inputs]
    set first_mode [lindex $scenes 0 0]
    set jobs {}
    file mkdir $snap $run/log
    set tag [string map {/ _} [string range $snap [string length $run/] end]]
    foreach scene $scenes {
        lassign $scene mode corner role
        set environment [dict create RECOUP_RUN $run RECOUP_SCENE $scene RECOUP_SNAP $snap \
            RECOUP_SPEF_DIR $spef_dir RECOUP_DB $database \
            RECOUP_NETLIST [expr {$mode eq $first_mode && $role eq "slow"}] \
            RECOUP_CLOCK_NETS [expr {$role eq "slow"}] RECOUP_WIRES [expr {$mode eq $first_mode}]]
        if {$changes ne ""} {
            dict set environment RECOUP_CHANGES $changes
        }
        lappend jobs [list "scene $mode $corner ($tag)" [recoup::openroad_command $root/tcl/scene.tcl] \
                          $environment $run/log/scene_${tag}_${mode}_$corner.log]
    }
    recoup::run_jobs $jobs [expr {int([dict get $settings scene_jobs])}]
    recoup::merge_snapshot $snap $inputs
}

# Every input net is a clock net or driven by one of the given cells
proc recoup::fed_by_clock {nets clock_nets drivers cells} {
    foreach net $nets {
        if {![dict exists $clock_nets $net]
            && ![dict exists $cells [recoup::dict_get_or $drivers [list $net] -]]} {
            return 0
        }
    }
    return 1
}

# Adds the clock class and flags from every mode and both corners' wire
# capacitance to the files of the shared session.
proc recoup::merge_snapshot {snap inputs} {
    set clock_nets [dict create]
    foreach file [glob -nocomplain $snap/parts/clock_*.txt] {
        foreach net [recoup::read_lines $file] {
            dict set clock_nets $net 1
        }
    }
    set wires [dict create]
    foreach role {slow fast} {
        foreach row [recoup::tsv_rows $snap/parts/wire_$role.tsv] {
            dict set wires $role,[lindex $row 0] [lindex $row 1]
        }
    }
    set clock_drivers [dict create]
    set input_nets [dict create]
    set output_nets [dict create]
    set loads [dict create]
    set drivers [dict create]
    foreach row [recoup::tsv_rows $snap/pins.tsv] {
        lassign $row pin instance lib_pin direction net
        if {$instance eq "-"} {
            if {$direction eq "out" && $net ne "-"} {
                dict lappend loads $net -
            }
            continue
        }
        if {$direction eq "in"} {
            dict lappend input_nets $instance $net
            if {$net ne "-"} {
                dict lappend loads $net $instance
            }
            continue
        }
        dict lappend output_nets $instance $net
        if {$net ne "-"} {
            dict set drivers $net $instance
        }
        if {[dict exists $clock_nets $net]} {
            dict set clock_drivers $instance 1
        }
    }

    # Dummy loads of the clock tree count as clock network, found by their
    # connections rather than their names. Their input capacitance sets the
    # latency of the sinks beside them, which the engine does not model.
    # The timer lists no net behind a dummy load as a clock net, so a chain of
    # them is grown from the clock nets first and then cut back wherever a
    # cell feeds anything else.
    set classes [dict create]
    foreach row [recoup::tsv_rows $snap/parts/cells.tsv] {
        dict set classes [lindex $row 0] [lindex $row 4]
    }
    set dummy [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        dict for {instance nets} $input_nets {
            if {[dict exists $dummy $instance] || [recoup::dict_get_or $classes [list $instance] -]
                ni {comb buffer inverter port_buffer}} {
                continue
            }
            if {[recoup::fed_by_clock $nets $clock_nets $drivers $dummy]} {
                dict set dummy $instance 1
                set changed 1
            }
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach instance [dict keys $dummy] {
            set keep [recoup::fed_by_clock [dict get $input_nets $instance] $clock_nets $drivers $dummy]
            foreach net [recoup::dict_get_or $output_nets [list $instance] {}] {
                foreach load [recoup::dict_get_or $loads [list $net] {}] {
                    if {![dict exists $dummy $load]} {
                        set keep 0
                    }
                }
            }
            if {!$keep} {
                dict unset dummy $instance
                set changed 1
            }
        }
    }

    set cells [recoup::tsv_open $snap/cells.tsv {instance master status dont_touch class}]
    foreach row [recoup::tsv_rows $snap/parts/cells.tsv] {
        lassign $row instance master status dont_touch class
        if {([dict exists $clock_drivers $instance]
             && $class in {comb buffer inverter port_buffer flop latch})
            || [dict exists $dummy $instance]} {
            set class clock
        }
        puts $cells [join [list $instance $master $status $dont_touch $class] \t]
    }
    recoup::tsv_close $cells $snap/cells.tsv

    set nets [recoup::tsv_open $snap/nets.tsv {net driver dont_touch clock wire_cap_slow wire_cap_fast fanout}]
    foreach row [recoup::tsv_rows $snap/parts/nets.tsv] {
        lassign $row net driver dont_touch fanout
        set clock [dict exists $clock_nets $net]
        set slow [recoup::dict_get_or $wires [list slow,$net] -]
        set fast [recoup::dict_get_or $wires [list fast,$net] -]
        puts $nets [join [list $net $driver $dont_touch $clock $slow $fast $fanout] \t]
    }
    recoup::tsv_close $nets $snap/nets.tsv
}

# Noise probe sample: nets around removal and resize candidates

proc recoup::probe_sample {run settings} {
    set snap $run/snap/0
    set held_nets [dict create]
    foreach row [recoup::tsv_rows $snap/nets.tsv] {
        lassign $row net driver dont_touch clock
        if {$dont_touch || $clock} {
            dict set held_nets $net 1
        }
    }
    set candidates [dict create]
    foreach row [recoup::tsv_rows $snap/cells.tsv] {
        lassign $row instance master status dont_touch class
        if {!$dont_touch && $status eq "PLACED" && $class in {buffer inverter comb}} {
            dict set candidates $instance {}
        }
    }
    foreach row [recoup::tsv_rows $snap/pins.tsv] {
        lassign $row pin instance lib_pin direction net
        if {[dict exists $candidates $instance] && $net ne "-"} {
            dict lappend candidates $instance $net
        }
    }

    # Drop candidates touching a held net, then take a seeded random sample
    set pool {}
    dict for {instance nets} $candidates {
        set held 0
        foreach net $nets {
            if {[dict exists $held_nets $net]} {
                set held 1
            }
        }
        if {!$held} {
            lappend pool $nets
        }
    }
    expr {srand(1)}
    set pool [lmap nets $pool {list [expr {rand()}] $nets}]
    set chosen [dict create]
    set limit [expr {int([dict get $settings probe_nets])}]
    foreach entry [lsort -real -index 0 $pool] {
        foreach net [lindex $entry 1] {
            if {[dict size $chosen] >= $limit} {
                break
            }
            dict set chosen $net 1
        }
    }
    set database_names [dict create]
    foreach row [recoup::tsv_rows $snap/parts/net_names.tsv] {
        dict set database_names {*}$row
    }
    set names [lmap net [lsort [dict keys $chosen]] {recoup::dict_get_or $database_names [list $net] $net}]
    file mkdir $run/probe
    recoup::write_file $run/probe/nets.txt [join $names \n]\n
    return [dict size $chosen]
}

# Engine

proc recoup::engine_path {} {
    variable root
    global env
    if {[info exists env(RECOUP_ENGINE)] && $env(RECOUP_ENGINE) ne ""} {
        return $env(RECOUP_ENGINE)
    }
    foreach candidate [list $root/build/engine/recoup-engine [auto_execok recoup-engine]] {
        if {$candidate ne "" && [file executable $candidate]} {
            return $candidate
        }
    }
    recoup::abort "recoup-engine not found (build it, or set RECOUP_ENGINE)"
}

proc recoup::engine {run command index} {
    set job [recoup::start_job "engine $command $index" [list [recoup::engine_path] $command $run $index] \
                 {} $run/log/engine_${command}_$index.log]
    set status [recoup::wait_job $job]
    if {$status ni {0 1 3} || ($command eq "plan" && $status != 0)} {
        recoup::abort "engine $command $index: [recoup::job_message $job]"
    }
    return $status
}

# Changes relative to a rerouted database

proc recoup::change_map {path} {
    set map [dict create]
    foreach change [dict get [recoup::load_change_list $path] changes] {
        dict set map [lindex $change 2] [lrange $change 1 end]
    }
    return $map
}

# Equal change lists, whatever their order
proc recoup::same_changes {first second} {
    set first [recoup::change_map $first]
    set second [recoup::change_map $second]
    return [expr {[lsort -stride 2 -index 0 $first] eq [lsort -stride 2 -index 0 $second]}]
}

# Returns the swaps that take the database written with the base list to the
# wanted list, or "reroute" when a change moves a pin.
proc recoup::in_place_delta {base_list wanted_list run} {
    set footprints [dict create]
    set masters [dict create]
    foreach row [recoup::tsv_rows $run/masters.tsv] {
        dict set footprints [lindex $row 0] [lindex $row 4]
    }
    set base [recoup::change_map $base_list]
    set wanted [recoup::change_map $wanted_list]
    set delta {}
    foreach instance [lsort -unique [concat [dict keys $base] [dict keys $wanted]]] {
        set before [recoup::dict_get_or $base [list $instance] {}]
        set after [recoup::dict_get_or $wanted [list $instance] {}]
        if {$before eq $after} {
            continue
        }
        if {[lindex $before 0] eq "remove" || [lindex $after 0] eq "remove"} {
            return reroute
        }
        set start_master [expr {$before ne "" ? [lindex $before 2] : [lindex $after 2]}]
        set current [expr {$before ne "" ? [lindex $before 3] : $start_master}]
        set target [expr {$after ne "" ? [lindex $after 3] : $start_master}]
        if {[recoup::dict_get_or $footprints [list $current] a] ne [recoup::dict_get_or $footprints [list $target] b]} {
            return reroute
        }
        lappend delta [list 0 swap $instance $current $target]
    }
    return $delta
}

# Reroute, extraction and settle snapshot

proc recoup::reroute {run changes index base settings} {
    variable root
    set out $run/reroute/$index
    file mkdir $out
    set environment [dict create RECOUP_INPUTS $run/inputs.tcl RECOUP_CHANGES $changes RECOUP_OUT $out \
                         RECOUP_THREADS [expr {int([dict get $settings threads])}]]
    if {$base ne ""} {
        dict set environment RECOUP_BASE_ODB $base
    }
    recoup::timed reroute {
        recoup::run_jobs [list [list "reroute $index" [recoup::openroad_command $root/tcl/replay.tcl] \
                                    $environment $run/log/reroute_$index.log]] 1
    }
    file copy -force $changes $out/changes.txt
    foreach file {result.odb result.def nets.txt antenna.tsv} {
        if {![file exists $out/$file]} {
            recoup::abort "reroute $index wrote no $file"
        }
    }
    recoup::timed extract {
        recoup::run_jobs [recoup::extract_jobs $run/inputs.tcl $out/result.odb $out/spef \
                              $run/log "extract_$index"] 1
    }
    return $out
}

proc recoup::settle_snapshot {run round reroute_dir base_list wanted_list settings} {
    set dir $run/settle/$round
    file mkdir $dir
    set delta [recoup::in_place_delta $base_list $wanted_list $run]
    set changes ""
    if {[llength $delta] > 0} {
        lassign [split [lindex [recoup::read_lines $run/start.txt] 0] \t] design checksum
        set changes $dir/in_place.txt
        recoup::write_changes $changes $design $checksum $delta
    }
    recoup::timed time {
        recoup::snapshot $run $dir/snap $changes $reroute_dir/result.odb $reroute_dir/spef $settings
    }
    file copy -force $reroute_dir/antenna.tsv $dir/snap/antenna.tsv
    return $changes
}

# Result

proc recoup::write_result {run database changes final_list} {
    variable root
    set out $run/result
    file mkdir $out
    set environment [dict create RECOUP_RUN $run RECOUP_DB $database RECOUP_OUT $out]
    if {$changes ne ""} {
        dict set environment RECOUP_CHANGES $changes
    }
    recoup::run_jobs [list [list write [recoup::openroad_command $root/tcl/write.tcl] $environment \
                                $run/log/write.log]] 1
    file copy -force $final_list $out/changes.txt
}

proc recoup::leakage {run database changes name} {
    variable root
    set environment [dict create RECOUP_RUN $run RECOUP_DB $database RECOUP_OUT $run/work/leakage_$name.tsv]
    if {$changes ne ""} {
        dict set environment RECOUP_CHANGES $changes
    }
    return [list "leakage $name" [recoup::openroad_command $root/tcl/power.tcl] $environment \
                $run/log/leakage_$name.log]
}

# Commands

proc recoup::parse_options {arguments allowed} {
    set options [dict create]
    foreach {key value} $arguments {
        if {$key ni $allowed} {
            recoup::usage_error "unknown option $key (expected [join $allowed {, }])"
        }
        if {$value eq ""} {
            recoup::usage_error "option $key needs a value"
        }
        dict set options $key $value
    }
    return $options
}

proc recoup::main {arguments} {
    set command [lindex $arguments 0]
    set code [catch {
        switch -- $command {
            run { recoup::run_command [lrange $arguments 1 end] }
            check { recoup::check_command [lrange $arguments 1 end] }
            replay { recoup::replay_command [lrange $arguments 1 end] }
            --version { recoup::version_command [lrange $arguments 1 end] }
            default {
                recoup::usage_error "usage: recoup run|check|replay ..., or recoup --version (got \"$command\")"
            }
        }
    } result options]
    if {$code == 0} {
        return $result
    }
    set input_error [expr {[dict get $options -errorcode] eq "RECOUP"}]
    if {[dict get $options -errorcode] ni {RECOUP RECOUP_RUN}} {
        puts stderr [dict get $options -errorinfo]
    }
    puts stderr "recoup: error: $result"
    if {[info exists ::recoup::error_file] && $::recoup::error_file ne ""} {
        catch {recoup::write_file $::recoup::error_file "recoup: error: $result\n"}
    }
    return [expr {$input_error ? 2 : 3}]
}

proc recoup::version_command {arguments} {
    variable version
    if {[llength $arguments] > 0} {
        recoup::usage_error "--version takes no arguments"
    }
    puts "recoup $version"
    return 0
}

proc recoup::stage_folder {} {
    global env
    set base /tmp
    if {[info exists env(TMPDIR)] && [file isdirectory $env(TMPDIR)]} {
        set base $env(TMPDIR)
    }
    set folder $base/recoup-[pid]-[clock milliseconds]
    file mkdir $folder
    return $folder
}

proc recoup::check_command {arguments} {
    set options [recoup::parse_options $arguments {--inputs --settings}]
    if {![dict exists $options --inputs]} {
        recoup::usage_error "check needs --inputs"
    }
    set settings [recoup::read_settings [recoup::dict_get_or $options --settings \
                                              $::recoup::root/etc/recoup.settings]]
    set inputs_file [file normalize [dict get $options --inputs]]
    set inputs [recoup::read_inputs $inputs_file]
    set stage [recoup::stage_folder]
    set code [catch {
        recoup::timed load {
            recoup::load_stage $inputs_file $inputs $settings $stage
        }
        if {[dict size [dict get $inputs spef]] > 0} {
            recoup::timed extract {
                recoup::run_jobs [recoup::extract_jobs $inputs_file [recoup::start_database $inputs $stage] \
                                      $stage/extract $stage/log extract_start] 1
            }
            recoup::check_owner_spef $inputs $settings $stage/extract
        }
    } result options]
    file delete -force $stage
    if {$code} {
        return -options $options $result
    }
    recoup::log "inputs of [dict get $inputs design] are good"
    return 0
}

proc recoup::start_database {inputs stage} {
    if {[dict get $inputs odb] ne ""} {
        return [dict get $inputs odb]
    }
    return $stage/work/start.odb
}

proc recoup::replay_command {arguments} {
    variable root
    set options [recoup::parse_options $arguments {--inputs --changes --out --threads}]
    foreach key {--inputs --changes --out} {
        if {![dict exists $options $key]} {
            recoup::usage_error "replay needs $key"
        }
    }
    set threads [recoup::dict_get_or $options --threads ""]
    if {$threads ne "" && (![string is integer -strict $threads] || $threads < 1)} {
        recoup::usage_error "--threads takes a whole number of at least 1, not $threads"
    }
    set out [file normalize [dict get $options --out]]
    set inputs_file [file normalize [dict get $options --inputs]]
    recoup::read_inputs $inputs_file
    set changes [file normalize [dict get $options --changes]]
    if {![file readable $changes]} {
        recoup::usage_error "change list $changes cannot be read"
    }

    # The session log goes to a staging folder, and a replay refused for bad
    # input has its own log removed, so that nothing is left in the output.
    set existed [file exists $out]
    set stage [recoup::stage_folder]
    set environment [dict create RECOUP_INPUTS $inputs_file \
                         RECOUP_CHANGES $changes RECOUP_OUT $out]
    if {$threads ne ""} {
        dict set environment RECOUP_THREADS $threads
    }
    set job [recoup::start_job replay [recoup::openroad_command $root/tcl/replay.tcl] $environment \
                 $stage/replay.log]
    set status [recoup::wait_job $job]
    set message [recoup::job_message $job]
    file delete -force $stage
    if {$status != 0} {
        if {$status == 2 || [string match "change list*" $message]} {
            file delete -force $out/replay.log
            if {!$existed && [llength [glob -nocomplain -directory $out *]] == 0} {
                file delete $out
            }
            recoup::usage_error $message
        }
        recoup::abort $message
    }
    return 0
}

proc recoup::run_command {arguments} {
    variable root
    variable stage_times
    set options [recoup::parse_options $arguments {--inputs --settings --out}]
    foreach key {--inputs --out} {
        if {![dict exists $options $key]} {
            recoup::usage_error "run needs $key"
        }
    }
    set run [file normalize [dict get $options --out]]
    if {[file exists $run] && (![file isdirectory $run] || [llength [glob -nocomplain -directory $run *]] > 0)} {
        recoup::usage_error "run folder $run must be empty or absent"
    }
    set ::recoup::error_file $run/error.txt
    file mkdir $run
    set started [clock milliseconds]

    # Inputs and checks, all in a staging folder so that a bad input leaves
    # nothing but error.txt behind
    set settings_file [recoup::dict_get_or $options --settings $root/etc/recoup.settings]
    set settings [recoup::read_settings $settings_file]
    set inputs_file [file normalize [dict get $options --inputs]]
    set inputs [recoup::read_inputs $inputs_file]
    set stage [recoup::stage_folder]
    set code [catch {
        recoup::timed load {
            recoup::load_stage $inputs_file $inputs $settings $stage
        }
        recoup::timed extract {
            recoup::run_jobs [recoup::extract_jobs $inputs_file [recoup::start_database $inputs $stage] \
                                  $stage/extract $stage/log extract_start] 1
        }
        recoup::check_owner_spef $inputs $settings $stage/extract
    } result options]
    if {$code} {
        file delete -force $stage
        return -options $options $result
    }
    set ::recoup::error_file ""

    # Run folder
    file mkdir $run/log $run/work $run/spef
    recoup::write_inputs $run/inputs.tcl $inputs
    recoup::write_settings $run/settings $settings
    foreach file {start.txt libs.tsv masters.tsv} {
        file copy $stage/$file $run/$file
    }
    file mkdir $run/snap/0
    file copy $stage/antenna.tsv $run/snap/0/antenna.tsv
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
    lassign [split [lindex [recoup::read_lines $run/start.txt] 0] \t] design checksum

    # Start snapshot
    recoup::timed time {
        recoup::snapshot $run $run/snap/0 "" $run/work/start.odb $run/spef $settings
    }

    # Noise probe beside the first pass
    if {![file exists $root/tcl/probe.tcl]} {
        recoup::abort "noise probe script $root/tcl/probe.tcl is missing"
    }
    set sampled [recoup::probe_sample $run $settings]
    recoup::log "noise probe on $sampled nets"
    set probe [recoup::start_job probe [recoup::openroad_command $root/tcl/probe.tcl] \
                   [dict create RECOUP_INPUTS $run/inputs.tcl RECOUP_RUN $run \
                        RECOUP_THREADS [expr {int([dict get $settings threads])}]] \
                   $run/log/probe.log]

    # Passes. The last plan must see the probe's guards, so a change list
    # that settles early while the probe still runs gets one more pass.
    set passes [expr {int([dict get $settings max_passes])}]
    set last_list ""
    set converged 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        if {$probe ne "" && [recoup::job_done $probe]} {
            if {[recoup::job_status $probe] != 0} {
                recoup::abort "noise probe: [recoup::job_message $probe]"
            }
            set probe ""
        }
        if {$probe ne "" && ($pass == $passes - 1 || $converged)} {
            recoup::timed probe_wait {
                if {[recoup::wait_job $probe] != 0} {
                    recoup::abort "noise probe: [recoup::job_message $probe]"
                }
            }
            set probe ""
        }
        set probe_seen [expr {$probe eq ""}]
        recoup::timed plan {
            recoup::engine $run plan $pass
        }
        set list $run/pass/$pass/changes.txt
        if {![file exists $list]} {
            recoup::abort "engine plan $pass wrote no change list"
        }
        set converged [expr {$last_list ne "" && [recoup::same_changes $list $last_list]}]
        set last_list $list
        if {$pass == $passes - 1 || ($converged && $probe_seen)} {
            break
        }
        recoup::timed check {
            recoup::snapshot $run $run/snap/[expr {$pass + 1}] $list $run/work/start.odb $run/spef $settings
        }
    }
    if {$probe ne "" && [recoup::wait_job $probe] != 0} {
        recoup::abort "noise probe: [recoup::job_message $probe]"
    }

    # Reroute and settling. A round passes only when the engine leaves its
    # list as timed: repairs it makes in place, even with nothing predicted
    # to fail after them, are timed in one more round before they can be
    # written.
    set max_reroutes [expr {max(1, int([dict get $settings max_reroutes]))}]
    set reroutes 0
    set reroute_dir [recoup::reroute $run $last_list $reroutes "" $settings]
    incr reroutes
    set base_list $last_list
    set wanted $last_list
    set round 0
    set good ""
    set versions {}
    set final_status 1
    while {1} {
        set in_place [recoup::settle_snapshot $run $round $reroute_dir $base_list $wanted $settings]
        recoup::timed settle {
            set status [recoup::engine $run settle $round]
        }
        set next $run/settle/$round/changes.txt
        if {![file exists $next]} {
            recoup::abort "engine settle $round wrote no change list"
        }
        set unchanged [recoup::same_changes $next $wanted]
        set version [dict create database $reroute_dir/result.odb in_place $in_place list $wanted \
                         round $round reroute [file tail $reroute_dir] status $status unchanged $unchanged]
        lappend versions $version
        if {$status == 0 && $unchanged} {
            set good $version
            set final_status 0
            break
        }
        if {$round >= $max_reroutes + 2} {
            recoup::log "settle round $round was the last one allowed"
            break
        }
        set delta [recoup::in_place_delta $base_list $next $run]
        if {$delta eq "reroute"} {
            if {$reroutes >= $max_reroutes} {
                recoup::log "settle round $round asks for a reroute, none left"
                break
            }
            set reroute_dir [recoup::reroute $run $next $reroutes $reroute_dir/result.odb $settings]
            incr reroutes
            set base_list $next
        } elseif {$unchanged} {
            break
        }
        set wanted $next
        incr round
    }

    # The loop stops at the first version that passes, so when none did the
    # best version that met every bar is the start.
    if {$good eq ""} {
        recoup::log "no settled version met every bar, writing the start"
        set empty $run/work/empty_changes.txt
        recoup::write_changes $empty $design $checksum {}
        set good [dict create database $run/work/start.odb in_place "" list $empty round - reroute -]
    }
    recoup::timed write {
        recoup::write_result $run [dict get $good database] [dict get $good in_place] [dict get $good list]
        recoup::run_jobs [list [recoup::leakage $run $run/work/start.odb "" start] \
                              [recoup::leakage $run [dict get $good database] [dict get $good in_place] result]] \
            [expr {int([dict get $settings scene_jobs])}]
    }
    dict set stage_times total [expr {([clock milliseconds] - $started) / 1000.0}]
    recoup::write_report $run $good $versions $reroutes $stage_times $final_status
    recoup::log "result in $run/result, exit status $final_status"
    return $final_status
}
