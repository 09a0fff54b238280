# ---------------------------------------------------------------
# cts_post.tcl  SRAMs on the register tree, constraints, repair
# ---------------------------------------------------------------

set block [ord::get_db_block]

# ---------------------------------------------------------------
# SRAM clock pins to the nearest register leaf
# ---------------------------------------------------------------
# The leaves are the nets, below the SRAM's own clock net, whose buffer was
# added by the tree builder and which clock registers.
proc leaf_nets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set clocks_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                set clocks_registers 1
            } elseif {[regexp {^(clkbuf|clkload)} [$inst getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
        if {$clocks_registers} {
            lappend found $net
        }
    }
    return $found
}

foreach entry $::cwp_sram_clocks {
    lassign $entry inst net_name
    set net [$block findNet $net_name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance ""
    foreach leaf [leaf_nets $net] {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        set best $net
    }
    [$inst findITerm clk] connect $best
}
puts "cts_post: [llength $::cwp_sram_clocks] SRAM clock pins joined to register leaves"

# ---------------------------------------------------------------
# Constraints against the built tree, then repair
# ---------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which exists
# only now; SDC_FILE is unset at this stage, so the flow passes CWP_SDC.
set ::clock_tree_built 1
read_sdc $::env(CWP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
