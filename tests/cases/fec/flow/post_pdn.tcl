# Supplies of the dont-touch cells, then the message arrays

# global_connect skips dont-touch instances, and odb refuses to connect their pins while the flag is set.
# The flag is lifted for the moment that their supply pins are joined by hand.
set block [ord::get_db_block]
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {![dict exists $supplies $kind] || [$iterm getNet] ne "NULL"} continue
        $inst setDoNotTouch 0
        $iterm connect [dict get $supplies $kind]
        $inst setDoNotTouch 1
    }
}

source [file join [file dirname [info script]] arrays.tcl]
