# Port buffers beside the synchronizers

# buffer_ports, which runs next, leaves out a port whose net reaches a dont-touch cell, because odb will
# not reconnect that cell's pin. Here that means the resets, which meet the synchronizer flops. Their
# flags are lifted for this step and set again once global placement is done. The clock mux keeps its
# flag, since buffer removal runs in this step too.
global held_for_ports
set held_for_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] && [string match sg13g2_dfrbp* [[$inst getMaster] getName]]
            && [lsearch -exact $held_for_ports [$inst getName]] < 0} {
            lappend held_for_ports [$inst getName]
            $inst setDoNotTouch 0
        }
    }
}
puts "pre_gpl: dont-touch lifted on [llength $held_for_ports] synchronizer flops for port buffering"
