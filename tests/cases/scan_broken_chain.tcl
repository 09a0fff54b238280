# ---------------------------------------------------------------
# scan_broken_chain.tcl  Bad case: one chain's middle SI tied low
# ---------------------------------------------------------------
# The database is changed in this session only, and the netlist written
# from it. The shift simulation must then fail on that chain alone.

source [file join [file dirname [info script]] .. scan scan_chains.tcl]

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set chain $::env(SCAN_CASE_CHAIN)

set elements [dict get [scan::trace $block $chain] elements]
set flops {}
foreach element $elements {
    if {[string match SDFH* [[$element getMaster] getName]]} {
        lappend flops $element
    }
}
if {[llength $flops] < 3} {
    error "scan_broken_chain: chain $chain has [llength $flops] flops"
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
set si [$victim findITerm SI]
$si disconnect
$si connect $low

write_verilog $::env(SCAN_NETLIST)
puts "scan_broken_chain: SI of [$victim getName], flop [expr {[llength $flops] / 2 + 1}] of [llength $flops] in chain $chain, tied low"
