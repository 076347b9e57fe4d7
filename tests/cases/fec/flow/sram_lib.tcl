# Run-time copies of the SRAM's Liberty views with a usable output load limit: tclsh sram_lib.tcl OUT_DIR VIEW...

# The kit's views give A_DOUT a max_capacitance of "6.4e-14" in a library whose unit is the pF, which
# reads as 64 aF. The resizer then stops at placement (RSZ-0169). The figure is taken as 64 fF.
lassign $argv out
file mkdir $out
foreach view [lrange $argv 1 end] {
    set copy [file join $out [file tail $view]]
    set file [open $view]
    set text [read $file]
    close $file
    set count [regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text]
    if {$count != 1} {
        puts stderr "sram_lib: expected one A_DOUT load limit in $view, found $count"
        exit 1
    }
    # A copy is written only when its content changes, since make reads its date
    if {[file exists $copy]} {
        set file [open $copy]
        set old [read $file]
        close $file
        if {$old eq $text} continue
    }
    set file [open $copy.tmp w]
    puts -nonewline $file $text
    close $file
    file rename -force $copy.tmp $copy
}
