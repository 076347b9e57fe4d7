# SPEF index, per-net totals and merging of two nets' RC networks

# Names in a SPEF escape every special character with a backslash, the
# database escapes fewer of them, so both sides are compared with every
# backslash dropped.
proc recoup::plain_name {name} {
    return [string map {\\ {}} $name]
}

# One grep pass gives the name map, the ports and the byte offset of every
# D_NET, which is far quicker than reading the whole file in Tcl.
proc recoup::spef_index {path} {
    if {![file readable $path]} {
        recoup::fail "missing or unreadable file $path"
    }
    set grep grep
    if {[string match *.gz $path]} {
        set grep zgrep
    }
    set pattern {^\*([0-9]+ |D_NET |NAME_MAP|PORTS|C_UNIT |R_UNIT |DESIGN )}
    if {[catch {exec $grep -a -n -b -E $pattern $path} lines]} {
        recoup::fail "cannot read SPEF $path: [lindex [split $lines \n] 0]"
    }

    set index [dict create path $path names {} ports {} nets {} cap_scale 1000.0 res_scale 0.001 \
                   design ""]
    set names [dict create]
    set nets [dict create]
    set ports {}
    set section header
    foreach line [split $lines \n] {
        if {![regexp {^(\d+):(\d+):(.*)$} $line -> number offset text]} {
            continue
        }
        switch -glob -- $text {
            {\*NAME_MAP*} { set section names }
            {\*PORTS*} { set section ports }
            {\*DESIGN *} { dict set index design [string trim [lindex $text 1] \"] }
            {\*C_UNIT *} {
                lassign $text -> value unit
                set scale [dict get {PF 1000.0 FF 1.0 NF 1e6 UF 1e9 F 1e15} [string toupper $unit]]
                dict set index cap_scale [expr {$value * $scale}]
            }
            {\*R_UNIT *} {
                lassign $text -> value unit
                set scales {OHM 0.001 KOHM 1.0 MOHM 1000.0}
                if {![dict exists $scales [string toupper $unit]]} {
                    recoup::fail "SPEF $path: unsupported R_UNIT $unit"
                }
                dict set index res_scale [expr {$value * [dict get $scales [string toupper $unit]]}]
            }
            {\*D_NET *} {
                set section nets
                lassign $text -> name total
                dict set nets $name [list $offset $total]
            }
            default {
                if {$section eq "names"} {
                    set space [string first " " $text]
                    dict set names [string range $text 0 [expr {$space - 1}]] \
                        [string trim [string range $text [expr {$space + 1}] end]]
                } elseif {$section eq "ports"} {
                    lappend ports $text
                }
            }
        }
    }
    dict set index names $names
    dict set index ports $ports
    dict set index nets $nets
    return $index
}

proc recoup::spef_name {index token} {
    if {[dict exists $index names $token]} {
        return [recoup::plain_name [dict get $index names $token]]
    }
    return [recoup::plain_name $token]
}

# Total capacitance of every net in fF, keyed by plain net name
proc recoup::spef_totals {index} {
    set scale [dict get $index cap_scale]
    set totals [dict create]
    dict for {token entry} [dict get $index nets] {
        dict set totals [recoup::spef_name $index $token] [expr {[lindex $entry 1] * $scale}]
    }
    return $totals
}

# Net token (name map key or name) for every plain net name
proc recoup::spef_net_tokens {index} {
    set tokens [dict create]
    foreach token [dict keys [dict get $index nets]] {
        dict set tokens [recoup::spef_name $index $token] $token
    }
    return $tokens
}

# Reads one D_NET into a dict: token, total, conn, cap and res lines. A caller
# reading many nets passes its own open handle.
proc recoup::spef_read_net {index token {handle ""}} {
    lassign [dict get $index nets $token] offset total
    set own [expr {$handle eq ""}]
    if {$own} {
        set handle [open [dict get $index path]]
    }
    seek $handle $offset
    gets $handle
    set net [dict create token $token total $total conn {} cap {} res {}]
    set section ""
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        switch -glob -- $line {
            {\*END*} { break }
            {\*CONN*} { set section conn }
            {\*CAP*} { set section cap }
            {\*RES*} { set section res }
            {\*INDUC*} { set section skip }
            "" {}
            default {
                if {$section in {conn cap res}} {
                    dict lappend net $section $line
                }
            }
        }
    }
    if {$own} {
        close $handle
    }
    return $net
}

# Resistance of the wire from the driver to each load pin of one net, in kohm,
# keyed by plain pin name. A loop in the network takes its shorter side.
proc recoup::spef_path_resistances {index net} {
    set scale [dict get $index res_scale]
    set driver ""
    set loads {}
    foreach line [dict get $net conn] {
        lassign $line type node direction
        if {($type eq "*I" && $direction eq "O") || ($type eq "*P" && $direction eq "I")} {
            set driver $node
        } elseif {$type in {*I *P}} {
            lappend loads $node
        }
    }
    if {$driver eq ""} {
        return {}
    }

    set neighbours [dict create]
    foreach line [dict get $net res] {
        lassign $line -> from to value
        dict lappend neighbours $from [list $to $value]
        dict lappend neighbours $to [list $from $value]
    }
    set distance [dict create $driver 0.0]
    set queue [list $driver]
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set node [lindex $queue $next]
        if {![dict exists $neighbours $node]} {
            continue
        }
        set here [dict get $distance $node]
        foreach edge [dict get $neighbours $node] {
            lassign $edge other value
            set there [expr {$here + $value}]
            if {![dict exists $distance $other] || $there < [dict get $distance $other] - 1e-9} {
                dict set distance $other $there
                lappend queue $other
            }
        }
    }

    set result [dict create]
    foreach node $loads {
        if {![dict exists $distance $node]} {
            continue
        }
        set colon [string last : $node]
        if {$colon < 0} {
            set pin [recoup::spef_name $index $node]
        } else {
            set owner [recoup::spef_name $index [string range $node 0 [expr {$colon - 1}]]]
            set pin $owner/[string range $node [expr {$colon + 1}] end]
        }
        dict set result $pin [expr {[dict get $distance $node] * $scale}]
    }
    return $result
}

# Path resistances of the loads of the named nets, from the first file that
# holds each net (a scene's merged nets come before its extraction)
proc recoup::wire_resistances {spef_files nets} {
    set sources {}
    foreach path $spef_files {
        if {[file exists $path]} {
            set index [recoup::spef_index $path]
            lappend sources [list $index [recoup::spef_net_tokens $index] [open $path]]
        }
    }
    set result [dict create]
    foreach net $nets {
        foreach source $sources {
            lassign $source index tokens handle
            if {[dict exists $tokens $net]} {
                set parsed [recoup::spef_read_net $index [dict get $tokens $net] $handle]
                dict for {pin value} [recoup::spef_path_resistances $index $parsed] {
                    dict set result $pin $value
                }
                break
            }
        }
    }
    foreach source $sources {
        close [lindex $source 2]
    }
    return $result
}

proc recoup::spef_internal_max {net} {
    set token [dict get $net token]
    set highest 0
    foreach line [concat [dict get $net cap] [dict get $net res]] {
        foreach node [lrange $line 1 end-1] {
            if {[regexp {^(.*):(\d+)$} $node -> owner number] && $owner eq $token
                && $number > $highest} {
                set highest $number
            }
        }
    }
    return $highest
}

# Joins the buffer's input net (kept) and output net at the buffer's input and
# output nodes. The output net's internal nodes are renumbered above the
# kept net's so they stay distinct, and both buffer pins become one internal
# node, which leaves the two wire trees in series.
proc recoup::spef_merge {kept gone buffer input output} {
    set token [dict get $kept token]
    set shift [recoup::spef_internal_max $kept]
    set gone_token [dict get $gone token]
    set join "$token:[expr {$shift + [recoup::spef_internal_max $gone] + 1}]"

    set map [dict create "$buffer:$input" $join "$buffer:$output" $join]
    foreach line [concat [dict get $gone cap] [dict get $gone res]] {
        foreach node [lrange $line 1 end-1] {
            if {[regexp {^(.*):(\d+)$} $node -> owner number] && $owner eq $gone_token} {
                dict set map $node "$token:[expr {$number + $shift}]"
            }
        }
    }

    set conn {}
    foreach line [concat [dict get $kept conn] [dict get $gone conn]] {
        if {[lindex $line 1] ni [list "$buffer:$input" "$buffer:$output"]} {
            lappend conn $line
        }
    }
    set merged [dict create token $token \
        total [expr {[dict get $kept total] + [dict get $gone total]}] conn $conn cap {} res {}]
    foreach section {cap res} {
        set number 0
        foreach line [concat [dict get $kept $section] [dict get $gone $section]] {
            set fields [list [incr number]]
            foreach node [lrange $line 1 end-1] {
                lappend fields [expr {[dict exists $map $node] ? [dict get $map $node] : $node}]
            }
            lappend fields [lindex $line end]
            dict lappend merged $section [join $fields " "]
        }
    }
    return $merged
}

# Writes a SPEF holding only the given nets, with the original header and
# the name map entries and ports that they refer to.
proc recoup::spef_write_nets {index path nets} {
    set body ""
    set used [dict create]
    foreach net $nets {
        append body "\n*D_NET [dict get $net token] [dict get $net total]\n*CONN\n"
        foreach line [dict get $net conn] {
            append body $line \n
        }
        append body "*CAP\n"
        foreach line [dict get $net cap] {
            append body $line \n
        }
        append body "*RES\n"
        foreach line [dict get $net res] {
            append body $line \n
        }
        append body "*END\n"
    }
    foreach token [regexp -all -inline {\*\d+} $body] {
        dict set used $token 1
    }

    set source [open [dict get $index path]]
    set header ""
    while {[gets $source line] >= 0} {
        if {[string match {\*NAME_MAP*} $line] || [string match {\*PORTS*} $line]
            || [string match {\*D_NET*} $line]} {
            break
        }
        append header $line \n
    }
    close $source

    set handle [open $path w]
    puts -nonewline $handle $header
    puts $handle "*NAME_MAP"
    dict for {token name} [dict get $index names] {
        if {[dict exists $used $token]} {
            puts $handle "$token $name"
        }
    }
    set ports {}
    foreach line [dict get $index ports] {
        if {[dict exists $used [lindex $line 0]]} {
            lappend ports $line
        }
    }
    if {[llength $ports] > 0} {
        puts $handle "\n*PORTS"
        puts $handle [join $ports \n]
    }
    puts -nonewline $handle $body
    close $handle
}
