# Rule check of a written database in a fresh session, one marker a line

read_db $::env(CHECK_ODB)
drt::check_drc -box {0 0 0 0} -output_file $::env(CHECK_REPORT).rpt -marker_name fresh

set handle [open $::env(CHECK_REPORT).rpt]
set text [read $handle]
close $handle
set markers [regexp -all -inline {violation type: ([^\n]*)\n[^\n]*srcs:[^\n]*\n(?:[^\n]*comment:[^\n]*\n)?[^\n]*bbox = \(([^)]*)\) - \(([^)]*)\) on Layer (\S+)} $text]
set handle [open $::env(CHECK_REPORT) w]
foreach {match rule low high layer} $markers {
    puts $handle "[string trim $rule] $layer $low $high"
}
close $handle
puts "MARKERS [expr {[llength $markers] / 5}]"
