# Netlist side of the netlist check, run in OpenSTA without the database

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

if {[catch {
    foreach lib $env(RECOUP_LIBS) {
        read_liberty $lib
    }
    read_verilog $env(RECOUP_NETLIST)
    link_design $env(RECOUP_DESIGN)
} message]} {
    puts stderr "recoup: error: netlist $env(RECOUP_NETLIST): $message"
    exit 2
}

set handle [open $env(RECOUP_OUT) w]
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    set name [plain_name [get_full_name $instance]]
    set cell [get_name [$instance cell]]
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_pwr_gnd]} {
            continue
        }
        set net [$pin net]
        set net_name [expr {$net eq "NULL" || $net eq "" ? "-" : [plain_name [get_full_name $net]]}]
        puts $handle "$name\t$cell\t[$pin port_name]\t$net_name"
    }
    $pins finish
}
$iterator finish
close $handle
exit 0
