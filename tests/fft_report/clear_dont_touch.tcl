# Copy of a database with the dont-touch of one instance cleared

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set name $::env(INSTANCE)
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "clear_dont_touch: no instance $name"
}
if {![$inst isDoNotTouch]} {
    error "clear_dont_touch: $name has no dont-touch to clear"
}
$inst setDoNotTouch 0
if {[$inst isDoNotTouch]} {
    error "clear_dont_touch: $name kept its dont-touch"
}
write_db $::env(OUT_ODB)
puts "clear_dont_touch: $name cleared in $::env(OUT_ODB)"
