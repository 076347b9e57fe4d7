# Development block with one more buffer in front of a two-buffer chain

set recoup_dir [file normalize [file dirname [info script]]/../../tcl]
source $recoup_dir/common.tcl
source $recoup_dir/reroute.tcl

set inputs [recoup::read_inputs $::env(RECOUP_INPUTS)]
recoup::read_corner_libs $inputs [recoup::corner_of_role $inputs typical]
recoup::read_block $inputs
set block [ord::get_db_block]
set db [ord::get_db]

# Find a buffer driven by a buffer
set chain {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    foreach iterm [$input getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]
            && [llength [$input getBTerms]] == 0 && [$input getSigType] ne "CLOCK"} {
            set chain [list $driver $inst]
            break
        }
    }
    if {$chain ne ""} {
        break
    }
}
if {$chain eq ""} {
    error "no buffer driven by a buffer"
}
lassign $chain middle last

recoup::eco_begin $block

# Insert the head of the chain
set head_input [[$middle findITerm A] getNet]
set head [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] chain_head]
set head_net [odb::dbNet_create $block chain_head_net]
$head setOrient [$middle getOrient]
$head setLocation {*}[$middle getLocation]
$head setPlacementStatus PLACED
[$middle findITerm A] disconnect
[$middle findITerm A] connect $head_net
[$head findITerm A] connect $head_input
[$head findITerm Y] connect $head_net

set moved [recoup::legalize $block [list chain_head]]
recoup::destroy_wires $block [list [$head_input getName] chain_head_net]
global_route -end_incremental
recoup::detailed_route_eco $block /dev/null {}
recoup::refill $block
global_connect
write_db $::env(CHAIN_ODB)

set handle [open $::env(CHAIN_ODB).names w]
puts $handle "chain_head BUFx2_ASAP7_75t_R [$middle getName] [[$middle getMaster] getName] [$last getName] [[$last getMaster] getName]"
puts $handle "router_violations [drt::detailed_route_num_drvs]"
close $handle
