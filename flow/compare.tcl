#!/usr/bin/env tclsh
# Bars of a recoup result against its start and null run

proc usage {} {
    puts stderr "usage: compare.tcl JUDGE_DIR --leakage-pct N \[--baseline FIGURES_DIR\] \[--agreement-ps N\]"
    exit 2
}

if {[llength $argv] < 3} {
    usage
}
set judge [lindex $argv 0]
set leakage_pct ""
set baseline ""
set agreement_ps 1.0
foreach {option value} [lrange $argv 1 end] {
    switch -- $option {
        --leakage-pct { set leakage_pct $value }
        --baseline { set baseline $value }
        --agreement-ps { set agreement_ps $value }
        default { usage }
    }
}
if {![string is double -strict $leakage_pct]} {
    usage
}

set rows {}
set failed 0

proc bar {name where start result limit ok {note ""}} {
    if {!$ok} {
        incr ::failed
    }
    lappend ::rows [list $name $where $start $result $limit [expr {$ok ? "PASS" : "FAIL"}] $note]
}

# A problem reading the inputs is a failed row of its own, never a pass.
proc problem {name where text} {
    bar $name $where - - - 0 $text
}

# Figures files

proc is_number {text} {
    regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $text
}

proc read_figures {path} {
    set data [dict create figure {} setup {} hold {} slew {} cap {} fanout {} clock_net {} scene {}]
    if {![file readable $path]} {
        error "missing $path"
    }
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne "# recoup figures 1"} {
        error "$path: not a figures file"
    }
    if {[lindex $lines 1] ne "kind\tname\tvalue\tdetail"} {
        error "$path: wrong column line"
    }
    if {[lindex $lines end] ne "# end"} {
        error "$path: cut short (no end line)"
    }
    set number 2
    foreach line [lrange $lines 2 end-1] {
        incr number
        set fields [split $line \t]
        lassign $fields kind name value detail
        if {[llength $fields] != 4 || ![dict exists $data $kind]} {
            error "$path, line $number: unparsed line: $line"
        }
        if {$kind ni {scene clock_net} && ![is_number $value]} {
            error "$path, line $number: not a number: $line"
        }
        if {$kind in {slew cap fanout} && ![is_number $detail]} {
            error "$path, line $number: not a number: $line"
        }
        dict set data $kind $name $value
    }
    foreach key {mode corner role} {
        if {![dict exists $data scene $key]} {
            error "$path: no scene $key"
        }
    }
    return $data
}

proc figure {data name} {
    if {![dict exists $data figure $name]} {
        error "no figure $name"
    }
    return [dict get $data figure $name]
}

set runs {start result null}
set scenes {}
foreach path [lsort [glob -nocomplain -directory [file join $judge start figures] */*/figures.tsv]] {
    lappend scenes [join [lrange [file split $path] end-2 end-1] /]
}
if {[llength $scenes] == 0} {
    problem inputs start "no figures under [file join $judge start figures]"
}
set figures [dict create]
foreach run $runs {
    foreach scene $scenes {
        set path [file join $judge $run figures $scene figures.tsv]
        if {[catch {dict set figures $run $scene [read_figures $path]} message]} {
            problem inputs $run/$scene $message
        }
    }
}

proc have {run scene} {
    dict exists $::figures $run $scene
}

proc role_of {scene} {
    dict get $::figures start $scene scene role
}

# Leakage

set typical 0
foreach scene $scenes {
    if {![have start $scene] || [role_of $scene] ne "typical"} {
        continue
    }
    incr typical
    if {![have result $scene]} {
        continue
    }
    if {[catch {
        set before [figure [dict get $figures start $scene] leakage_nw]
        set after [figure [dict get $figures result $scene] leakage_nw]
    } message]} {
        problem leakage $scene $message
        continue
    }
    if {$before <= 0} {
        problem leakage $scene "start leakage is $before nW"
        continue
    }
    set saved [expr {100.0 * ($before - $after) / $before}]
    bar leakage $scene $before $after "at least $leakage_pct% less" \
        [expr {$saved >= $leakage_pct}] [format "%.2f%% less" $saved]
    if {$baseline ne ""} {
        set path [file join $baseline $scene figures.tsv]
        if {[catch {figure [read_figures $path] leakage_nw} greedy]} {
            problem leakage_baseline $scene $greedy
        } else {
            bar leakage_baseline $scene $greedy $after "below the baseline" [expr {$after < $greedy}]
        }
    }
}
if {$typical == 0 && [llength $scenes] > 0} {
    problem leakage - "no scene at a typical corner"
}

# Setup TNS and failing count at the slow corner

set slow 0
foreach scene $scenes {
    if {![have start $scene] || [role_of $scene] ne "slow"} {
        continue
    }
    incr slow
    if {![have result $scene]} {
        continue
    }
    set start [dict get $figures start $scene]
    set result [dict get $figures result $scene]
    if {[catch {
        set tns_before [figure $start setup_tns_ps]
        set tns_after [figure $result setup_tns_ps]
        set count_before [figure $start setup_failing]
        set count_after [figure $result setup_failing]
    } message]} {
        problem setup_tns $scene $message
        continue
    }
    bar setup_tns $scene $tns_before $tns_after "at least $tns_before" [expr {$tns_after >= $tns_before}]
    bar setup_failing $scene $count_before $count_after "at most $count_before" \
        [expr {$count_after <= $count_before}]
}
if {$slow == 0 && [llength $scenes] > 0} {
    problem setup_tns - "no scene at a slow corner"
}

# New setup failures beyond the null run's noise

foreach scene $scenes {
    if {![have start $scene] || [role_of $scene] ni {slow fast}} {
        continue
    }
    if {![have result $scene] || ![have null $scene]} {
        continue
    }
    set start [dict get $figures start $scene setup]
    set null [dict get $figures null $scene setup]
    set result [dict get $figures result $scene setup]
    set noise 0.0
    set unmatched {}
    dict for {pin slack} $start {
        if {$slack < 0} {
            continue
        }
        if {![dict exists $null $pin]} {
            lappend unmatched $pin
            continue
        }
        set noise [expr {max($noise, $slack - [dict get $null $pin])}]
    }
    if {[llength $unmatched] > 0} {
        problem new_setup $scene "[llength $unmatched] endpoints met at start are not timed in the null run\
            (first [lindex $unmatched 0])"
        continue
    }
    set new {}
    set worst ""
    dict for {pin slack} $start {
        if {$slack < 0} {
            continue
        }
        if {![dict exists $result $pin]} {
            lappend new "$pin untimed"
            continue
        }
        set after [dict get $result $pin]
        if {$after < -$noise} {
            lappend new "$pin $after"
        }
        if {$worst eq "" || $after < $worst} {
            set worst $after
        }
    }
    set noise [format %.3f $noise]
    set met [llength [lmap slack [dict values $start] {expr {$slack >= 0 ? 1 : [continue]}}]]
    bar new_setup $scene $met [llength $new] "none below -$noise ps" \
        [expr {[llength $new] == 0}] [expr {[llength $new] ? "first [lindex $new 0]" : "worst met-at-start $worst ps"}]
}

# Hold in every scene

foreach scene $scenes {
    if {![have result $scene]} {
        continue
    }
    set result [dict get $figures result $scene]
    if {[catch {
        set count [figure $result hold_failing]
        set wns [figure $result hold_wns_ps]
    } message]} {
        problem hold $scene $message
        continue
    }
    set pins [dict keys [dict get $result hold]]
    if {[llength $pins] != $count} {
        problem hold $scene "$count failing but [llength $pins] endpoints listed"
        continue
    }
    set note [expr {$count ? "first [lindex $pins 0]" : ""}]
    bar hold $scene - $wns "no negative slack" [expr {$count == 0}] $note
}

# Electrical violations, a subset of the start's and the null run's

foreach scene $scenes {
    if {![have result $scene] || ![have start $scene] || ![have null $scene]} {
        continue
    }
    set new {}
    set total 0
    foreach kind {slew cap fanout} {
        if {[catch {
            set count [figure [dict get $figures result $scene] ${kind}_violations]
        } message]} {
            problem electrical $scene $message
            continue
        }
        set listed [dict get $figures result $scene $kind]
        if {[dict size $listed] != $count} {
            problem electrical $scene "$count $kind violations but [dict size $listed] pins listed"
            continue
        }
        incr total $count
        foreach pin [dict keys $listed] {
            if {![dict exists $figures start $scene $kind $pin] && ![dict exists $figures null $scene $kind $pin]} {
                lappend new "$kind $pin"
            }
        }
    }
    set before 0
    foreach kind {slew cap fanout} {
        incr before [dict size [dict get $figures start $scene $kind]]
    }
    bar electrical $scene $before $total "no new violation" [expr {[llength $new] == 0}] \
        [expr {[llength $new] ? "[llength $new] new, first [lindex $new 0]" : ""}]
}

# Signoff results against the start

proc read_signoff {path} {
    if {![file readable $path]} {
        error "missing $path"
    }
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne "# recoup signoff 1"} {
        error "$path: not a signoff table"
    }
    if {[lindex $lines end] ne "# end"} {
        error "$path: cut short (no end line)"
    }
    set checks [dict create]
    foreach line [lrange $lines 1 end-1] {
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            error "$path: unparsed line: $line"
        }
        lassign $fields check item status text
        dict set checks $check $item [list $status $text]
    }
    return $checks
}

set reports [dict create]
foreach run $runs {
    if {[catch {dict set reports $run [read_signoff [file join $judge $run signoff.tsv]]} message]} {
        problem signoff $run $message
    }
}

# The row "*" is the check's own status, named only when no item says more.
proc failing {items} {
    set found {}
    dict for {item entry} $items {
        if {$item ne "*" && [lindex $entry 0] in {fail error}} {
            lappend found $item
        }
    }
    if {[llength $found] == 0 && [dict exists $items *] && [lindex [dict get $items *] 0] in {fail error}} {
        lappend found *
    }
    return $found
}

if {[dict exists $reports start] && [dict exists $reports result]} {
    set before [dict get $reports start]
    set after [dict get $reports result]
    foreach {check group} {placement placement routing routing equiv logic frozen logic
                            structure logic crossings logic} {
        if {![dict exists $after $check]} {
            problem $group $check "signoff's report of the result has no $check check"
            continue
        }
        set items [dict get $after $check]
        set bad [failing $items]
        set states [lsort -unique [lmap {item entry} $items {lindex $entry 0}]]
        if {$check in {equiv frozen}} {
            # Both compare the result with the start, so the start's own row means nothing here.
            set ok [expr {[llength $bad] == 0 && "pass" in $states}]
            set note [expr {[llength $bad] ? "[lindex $bad 0]: [lindex [dict get $items [lindex $bad 0]] 1]" : ""}]
            if {!$ok && $note eq ""} {
                set note "nothing judged ([join $states ,])"
            }
            bar $group $check - [join $states ,] "passes" $ok $note
            continue
        }
        set known [expr {[dict exists $before $check] ? [failing [dict get $before $check]] : {}}]
        set new {}
        foreach item $bad {
            if {$item ni $known} {
                lappend new $item
            }
        }
        set note [expr {[llength $new] ? "[lindex $new 0]: [lindex [dict get $items [lindex $new 0]] 1]" : ""}]
        bar $group $check [llength $known] [llength $bad] "no failure the start lacks" \
            [expr {[llength $new] == 0}] $note
    }

    # A rule that failed at the start too may still have gained markers.
    set name router_violations
    if {![dict exists $before figure $name] || ![dict exists $after figure $name]} {
        problem routing markers "signoff gives no $name"
    } else {
        set count_before [lindex [dict get $before figure $name] 1]
        set count_after [lindex [dict get $after figure $name] 1]
        bar routing markers $count_before $count_after "at most $count_before" \
            [expr {$count_after <= $count_before}]
    }
}

# Clock and dont-touch wires

set path [file join $judge wires.tsv]
if {[catch {
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne "# recoup wires 1" || [lindex $lines 1] ne "net\tkind\tstatus\tdetail"} {
        error "$path: not a wire comparison"
    }
    if {[lindex $lines end] ne "# end"} {
        error "$path: cut short (no end line)"
    }
    set counts [dict create clock 0 dont_touch 0]
    set changed [dict create clock {} dont_touch {}]
    foreach line [lrange $lines 2 end-1] {
        set fields [split $line \t]
        lassign $fields net kind status detail
        if {[llength $fields] != 4 || $kind ni {clock dont_touch} || $status ni {same differs}} {
            error "$path: unparsed line: $line"
        }
        dict incr counts $kind
        if {$status eq "differs"} {
            dict lappend changed $kind "$net ($detail)"
        }
    }
} message]} {
    problem wires - $message
} else {
    foreach kind {clock dont_touch} {
        set count [dict get $counts $kind]
        set bad [dict get $changed $kind]
        if {$kind eq "clock" && $count == 0} {
            problem wires clock "no clock net was compared"
            continue
        }
        bar wires $kind $count [llength $bad] "identical" [expr {[llength $bad] == 0}] \
            [expr {[llength $bad] ? "first [lindex $bad 0]" : ""}]
    }
}

# Our timing against signoff's

foreach run $runs {
    foreach scene $scenes {
        if {![dict exists $reports $run] || ![have $run $scene]} {
            continue
        }
        lassign [split $scene /] mode corner
        set name "setup_slack_${mode}_${corner}_ns"
        if {![dict exists $reports $run figure $name]} {
            problem agreement $run/$scene "signoff gives no $name"
            continue
        }
        set theirs [format %.3f [expr {1000.0 * [lindex [dict get $reports $run figure $name] 1]}]]
        if {[catch {figure [dict get $figures $run $scene] setup_worst_ps} ours]} {
            problem agreement $run/$scene $ours
            continue
        }
        bar agreement $run/$scene $theirs $ours "within $agreement_ps ps" \
            [expr {abs($ours - $theirs) <= $agreement_ps}] "worst setup slack, signoff's and ours"
    }
}

# Table

set header {bar where start result limit verdict note}
set widths {}
for {set index 0} {$index < [llength $header] - 1} {incr index} {
    set width [string length [lindex $header $index]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $index]])}]
    }
    lappend widths $width
}
foreach row [linsert $rows 0 $header] {
    set line ""
    foreach value $row width [concat $widths 0] {
        append line [format "%-*s  " $width $value]
    }
    puts [string trimright $line]
}

set handle [open [file join $judge bars.tsv] w]
puts $handle [join $header \t]
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle

puts ""
puts "[expr {[llength $rows] - $failed}] bars passed, $failed failed"
exit [expr {$failed > 0}]
