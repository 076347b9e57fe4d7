#!/usr/bin/env tclsh
# Stand-in for recoup-engine: plans a fixed change list and settles with a second one when given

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
        set status 0
        if {$index == 0 && [info exists env(RECOUP_STANDIN_SETTLE)]} {
            set handle [open $env(RECOUP_STANDIN_SETTLE)]
            set changes [lsearch -all -inline -not [split [read $handle] \n] {}]
            close $handle
            set status 3
        }
        set list [open $out/changes.txt w]
        puts $list "# recoup change list 1\n# start $design $checksum"
        puts $list [join $changes \n]
        close $list
        close [header $out/actions.tsv {instance action reason endpoint}]
        close [header $out/failing.tsv {scene pin check slack limit}]
        exit $status
    }
    default {
        puts stderr "recoup-engine: error: unknown command $command"
        exit 2
    }
}
exit 0
