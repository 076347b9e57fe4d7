# Change lists: writing them and applying them to a loaded block

proc recoup::write_changes {path design checksum changes} {
    set handle [open $path.tmp w]
    puts $handle "# recoup change list 1"
    puts $handle "# start $design $checksum"
    foreach change $changes {
        puts $handle [join [lrange $change 1 end] " "]
    }
    close $handle
    file rename -force $path.tmp $path
}

proc recoup::signal_iterms {instance direction} {
    set result {}
    foreach iterm [$instance getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq $direction} {
            lappend result $iterm
        }
    }
    return $result
}

# Applies the changes to the loaded block. Removals return the RC merges that
# the caller must annotate, as {kept_net gone_net buffer input_pin output_pin}.
proc recoup::apply_changes {change_list} {
    set path [dict get $change_list path]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set merges {}
    foreach change [dict get $change_list changes] {
        lassign $change number kind name old new
        set where "$path, line $number"
        set instance [recoup::find_instance $block $name]
        if {$instance eq "NULL"} {
            recoup::fail "$where: no instance $name"
        }
        set master [[$instance getMaster] getName]
        if {$master ne $old} {
            recoup::fail "$where: $name is $master, not $old"
        }

        if {$kind in {swap size}} {
            set target [$db findMaster $new]
            if {$target eq "NULL"} {
                recoup::fail "$where: master $new is not in the database or target libraries"
            }
            if {![$instance swapMaster $target]} {
                recoup::fail "$where: cannot swap $name to $new"
            }
            continue
        }

        set inputs [recoup::signal_iterms $instance INPUT]
        set outputs [recoup::signal_iterms $instance OUTPUT]
        if {[llength $inputs] != 1 || [llength $outputs] != 1} {
            recoup::fail "$where: $name is not a buffer"
        }
        set input [lindex $inputs 0]
        set output [lindex $outputs 0]
        set kept [$input getNet]
        set gone [$output getNet]
        if {$kept eq "NULL" || $gone eq "NULL"} {
            recoup::fail "$where: $name has an unconnected pin"
        }
        if {[llength [$gone getBTerms]] > 0} {
            recoup::fail "$where: $name drives a port"
        }
        set kept_name [recoup::plain_name [$kept getName]]
        set gone_name [recoup::plain_name [$gone getName]]
        set input_pin [[$input getMTerm] getName]
        set output_pin [[$output getMTerm] getName]

        $input disconnect
        $output disconnect
        foreach iterm [$gone getITerms] {
            $iterm disconnect
            $iterm connect $kept
        }
        odb::dbInst_destroy $instance
        odb::dbNet_destroy $gone
        lappend merges [list $kept_name $gone_name $name $input_pin $output_pin]
    }
    return $merges
}

# Joins the extracted RC networks of every removal and annotates the merged
# nets, so that loads moved onto a kept net are timed through both wires
# instead of being left without parasitics.
proc recoup::annotate_merges {spef_index merges work_spef} {
    if {[llength $merges] == 0} {
        return 0
    }
    set tokens [recoup::spef_net_tokens $spef_index]
    set instance_tokens [dict create]
    dict for {token name} [dict get $spef_index names] {
        dict set instance_tokens [recoup::plain_name $name] $token
    }

    set current [dict create]
    set merged_nets {}
    foreach merge $merges {
        lassign $merge kept_name gone_name buffer input_pin output_pin
        set nets {}
        foreach name [list $kept_name $gone_name] {
            if {[dict exists $current $name]} {
                lappend nets [dict get $current $name]
            } elseif {[dict exists $tokens $name]} {
                lappend nets [recoup::spef_read_net $spef_index [dict get $tokens $name]]
            } else {
                recoup::fail "net $name has no parasitics in [dict get $spef_index path]"
            }
        }
        set buffer_token $buffer
        if {[dict exists $instance_tokens $buffer]} {
            set buffer_token [dict get $instance_tokens $buffer]
        }
        dict set current $kept_name [recoup::spef_merge {*}$nets $buffer_token $input_pin $output_pin]
        dict unset current $gone_name
        lappend merged_nets $kept_name
    }

    set written {}
    foreach name [lsort -unique $merged_nets] {
        if {[dict exists $current $name]} {
            lappend written [dict get $current $name]
        }
    }
    recoup::spef_write_nets $spef_index $work_spef $written
    read_spef $work_spef
    return [llength $written]
}
