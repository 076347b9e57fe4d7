#!/usr/bin/env tclsh
# Stand-in for recoup-engine: plans a fixed change list and settles by a script of rounds

set here [file dirname [file normalize [info script]]]
source $here/../../tcl/common.tcl

proc header {path columns} {
    set handle [open $path w]
    puts $handle "# recoup snapshot 1 [file tail $path]"
    puts $handle [join $columns \t]
    return $handle
}

lassign $argv command run index
set handle [open $run/start.txt]
lassign [split [gets $handle] \t] design checksum
close $handle
set handle [open $env(RECOUP_STANDIN_CHANGES)]
set changes [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle

switch -- $command {
    plan {
        set out $run/pass/$index
        file mkdir $out
        set list [open $out/changes.txt w]
        puts $list "# recoup change list 1\n# start $design $checksum"
        puts $list [join $changes \n]
        close $list

        set predict [header $out/predict.tsv {scene pin check slack}]
        foreach dir [glob -types d -directory $run/snap/$index scene_*] {
            set rows [open $dir/endpoints.tsv]
            gets $rows
            gets $rows
            while {[gets $rows line] >= 0} {
                lassign [split $line \t] pin check clock slack
                puts $predict "[string range [file tail $dir] 6 end]\t$pin\t$check\t$slack"
            }
            close $rows
        }
        close $predict

        set moves [header $out/moves.tsv {instance kind old_master new_master saved_nw slack_used_ps pass}]
        set candidates [header $out/candidates.tsv {instance master kind target action reason saved_nw}]
        foreach change $changes {
            lassign $change kind instance old new
            if {$kind eq "remove"} {
                set new -
            }
            puts $moves "$instance\t$kind\t$old\t$new\t0\t0\t$index"
            puts $candidates "$instance\t$old\t$kind\t$new\tapplied\tok\t0"
        }
        close $moves
        close $candidates

        set guards [header $out/guards.tsv {check first_pass_ps noise_ps prediction_ps guard_ps}]
        puts $guards "setup\t10\t0\t0\t10\nhold\t10\t0\t0\t10"
        close $guards
    }
    settle {
        set out $run/settle/$index
        file mkdir $out

        # The last list, as the engine finds it
        set last ""
        for {set round [expr {$index - 1}]} {$round >= 0} {incr round -1} {
            if {[file exists $run/settle/$round/changes.txt]} {
                set last $run/settle/$round/changes.txt
                break
            }
        }
        if {$last eq ""} {
            set last [lindex [lsort -dictionary [glob $run/pass/*/changes.txt]] end]
        }
        set handle [open $last]
        set changes [lsearch -all -inline -regexp -not [split [read $handle] \n] {^(#|$)}]
        close $handle
        set before $changes

        # Rounds of the script: ROUND STATUS LIST, where LIST "-" keeps the last list
        set status 0
        if {[info exists env(RECOUP_STANDIN_SETTLE)]} {
            set script $env(RECOUP_STANDIN_SETTLE)
            set handle [open $script]
            foreach line [split [read $handle] \n] {
                if {[string index $line 0] ne "#" && [llength $line] == 3 && [lindex $line 0] == $index} {
                    set status [lindex $line 1]
                    if {[lindex $line 2] ne "-"} {
                        set list_file [open [file join [file dirname $script] [lindex $line 2]]]
                        set changes [lsearch -all -inline -not [split [read $list_file] \n] {}]
                        close $list_file
                    }
                }
            }
            close $handle
        }

        set list [open $out/changes.txt w]
        puts $list "# recoup change list 1\n# start $design $checksum"
        if {[llength $changes] > 0} {
            puts $list [join $changes \n]
        }
        close $list
        set before [lmap change $before {join $change " "}]
        set changes [lmap change $changes {join $change " "}]

        # A failing round names the worst setup endpoints of its snapshot
        set worst {}
        foreach dir [glob -types d -directory $run/settle/$index/snap scene_*] {
            set rows [open $dir/endpoints.tsv]
            gets $rows
            gets $rows
            while {[gets $rows line] >= 0} {
                lassign [split $line \t] pin check clock slack
                if {$check eq "setup" && $slack ne "-"} {
                    lappend worst [list [string range [file tail $dir] 6 end] $pin $check $slack]
                }
            }
            close $rows
        }
        set failing [header $out/failing.tsv {scene pin check slack limit}]
        if {$status != 0} {
            foreach row [lrange [lsort -real -index 3 $worst] 0 1] {
                lassign $row scene pin check slack
                puts $failing [join [list $scene $pin $check $slack [expr {$slack + 10.0}]] \t]
            }
        }
        close $failing

        set actions [header $out/actions.tsv {instance action reason endpoint}]
        set endpoint [lindex [lsort -real -index 3 $worst] 0 1]
        foreach change $before {
            if {$change ni $changes} {
                puts $actions "[lindex $change 1]\tundone\tsetup\t$endpoint"
            }
        }
        foreach change $changes {
            if {$change ni $before} {
                puts $actions "[lindex $change 1]\trestored\tsetup\t$endpoint"
            }
        }
        close $actions
        exit $status
    }
    default {
        puts stderr "recoup-engine: error: unknown command $command"
        exit 2
    }
}
exit 0
