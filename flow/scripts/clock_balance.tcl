# ---------------------------------------------------------------
# clock_balance.tcl  Small gated nets unbuffered, early branches delayed
# ---------------------------------------------------------------
# Sourced by cts_post.tcl once the tree, the SRAM buffers and the reach
# buffers are in, before the constraints are read against the built tree
# and before hold repair. Arrival is the late one at SS on wires estimated
# from placement, as the tree builder estimated them.
#
# 1. Gates with few registers drive them directly. The tree builder gives
#    every gated net a tree of its own, at least a root and a leaf buffer,
#    even for the 512 BIND entry gates with three registers each: two
#    buffer levels behind a gate that can drive three clock pins itself.
#    Their buffers and dummy loads are removed, and the registers hang on
#    the gate's output, when the gate has at most CWP_CLOCK_DIRECT_MAX
#    registers and nothing but tree buffers and dummy loads behind it.
# 2. Early branches are delayed. Each pass times the registers of each
#    clock and takes, for every tree cell and gate, the earliest and latest
#    register behind it. From the top of the tree down, the first cell
#    whose earliest register lies more than CWP_CLOCK_WINDOW_PS before the
#    clock's latest, and whose registers can all be delayed without passing
#    that latest, gets CWP_CLOCK_DELAY_CELL cells ahead of its input; the
#    cells below it wait for the next pass. Up to eight passes, timed again
#    after each, with the delay per cell measured on the pass before.
#
# Nothing here makes a register later than the clock's latest: the
# insertion delay is the tree builder's, less what step 1 takes off.

set balance_block [ord::get_db_block]
set balance_clocks {core_clk cfg_clk}
set balance_window [expr {double($::env(CWP_CLOCK_WINDOW_PS))}]
set balance_direct_max $::env(CWP_CLOCK_DIRECT_MAX)
set balance_master [[ord::get_db] findMaster $::env(CWP_CLOCK_DELAY_CELL)]
if {$balance_master eq "NULL"} {
    error "clock_balance: no master $::env(CWP_CLOCK_DELAY_CELL)"
}

proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc balance_register {inst} {
    regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]
}
proc balance_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}
# buffers of the tree (the builder's, its repair's and the flow's) and the
# builder's dummy loads
proc balance_tree_cell {inst} {
    expr {[regexp {^BUF} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]}
}
proc balance_input {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    return $input
}

# Registers and tree cells behind a gate, and the count of other loads
proc balance_behind {gate} {
    set registers {}
    set tree {}
    set other 0
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        return [list {} {} 0]
    }
    set pending [list $gated]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[balance_register $inst]} {
                lappend registers $iterm
            } elseif {[balance_tree_cell $inst]} {
                lappend tree $inst
                set next [$inst findITerm Y]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                    lappend pending [$next getNet]
                }
            } else {
                incr other
            }
        }
    }
    return [list $registers $tree $other]
}

proc balance_arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival eq ""} {
        error "clock_balance: $pin_name has no clock arrival"
    }
    return $arrival
}

proc balance_clock_of {pin_name} {
    set clocks [get_property [get_pins $pin_name] clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [get_name [lindex $clocks 0]]
}

# ---------------------------------------------------------------
# 1. Gates with few registers drive them directly
# ---------------------------------------------------------------
set direct_gates 0
set direct_removed 0
foreach gate [$balance_block getInsts] {
    if {![balance_gate $gate]} continue
    lassign [balance_behind $gate] registers tree other
    if {$other > 0 || [llength $tree] == 0 || [llength $registers] > $balance_direct_max} continue
    set gated [[$gate findITerm GCLK] getNet]
    set nets {}
    foreach inst $tree {
        set next [$inst findITerm Y]
        if {$next ne "NULL" && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
        }
    }
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $gated
    }
    foreach inst $tree {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    incr direct_gates
    incr direct_removed [llength $tree]
}
puts "clock_balance: $direct_gates gates drive their registers directly, $direct_removed tree cells removed behind them"

set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# 2. Early branches delayed
# ---------------------------------------------------------------
proc balance_node {inst} {
    expr {[balance_tree_cell $inst] || [balance_gate $inst]}
}

set balance_index 0
set balance_added 0
set balance_delay 20.0
set delayed {}
for {set pass 1} {$pass <= 9} {incr pass} {
    estimate_parasitics -placement
    # node -> {minimum maximum children clock}, clock -> {earliest latest}
    set span [dict create]
    set bounds [dict create]
    set roots [dict create]
    foreach inst [$balance_block getInsts] {
        if {![balance_register $inst] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set clock [balance_clock_of [$inst getName]/CLK]
        if {[lsearch -exact $balance_clocks $clock] < 0} continue
        set arrival [balance_arrival [$inst getName]/CLK]
        if {[dict exists $bounds $clock]} {
            lassign [dict get $bounds $clock] first last
            dict set bounds $clock [list [expr {min($first, $arrival)}] [expr {max($last, $arrival)}]]
        } else {
            dict set bounds $clock [list $arrival $arrival]
        }
        set driver [balance_driver $net]
        set child ""
        while {$driver ne "" && [balance_node [$driver getInst]]} {
            set node [$driver getInst]
            set name [$node getName]
            if {[dict exists $span $name]} {
                lassign [dict get $span $name] minimum maximum children
                dict set span $name [list [expr {min($minimum, $arrival)}] [expr {max($maximum, $arrival)}] \
                                         $children $clock]
            } else {
                dict set span $name [list $arrival $arrival {} $clock]
            }
            if {$child ne ""} {
                set entry [dict get $span $name]
                if {[lsearch -exact [lindex $entry 2] $child] < 0} {
                    dict set span $name [lreplace $entry 2 2 [concat [lindex $entry 2] [list $child]]]
                }
            }
            set child $name
            set up [[balance_input $node] getNet]
            if {$up eq "NULL"} break
            set driver [balance_driver $up]
        }
        if {$child ne ""} {
            dict set roots $child $clock
        }
    }
    # delay per cell, from the branches delayed in the pass before
    set gained 0.0
    set counted 0
    foreach {name before cells} $delayed {
        if {[dict exists $span $name]} {
            set gained [expr {$gained + [lindex [dict get $span $name] 0] - $before}]
            incr counted $cells
        }
    }
    if {$counted > 0 && $gained > 0} {
        set balance_delay [expr {$gained / $counted}]
        puts [format "clock_balance: pass %d, %.1f ps per delay cell" $pass $balance_delay]
    }
    set delayed {}

    set open 0
    dict for {clock figure} $bounds {
        lassign $figure first last
        puts [format "clock_balance: pass %d, %s registers %.1f to %.1f ps, skew %.1f ps" \
                  $pass $clock $first $last [expr {$last - $first}]]
        if {$last - $first > $balance_window} {
            incr open
        }
    }
    # the ninth pass only times the eighth's cells
    if {$open == 0 || $pass == 9} break

    set moved 0
    set pending [dict keys $roots]
    while {[llength $pending] > 0} {
        set name [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lassign [dict get $span $name] minimum maximum children clock
        lassign [dict get $bounds $clock] first last
        if {$minimum >= $last - $balance_window} continue
        set wanted [expr {$last - 0.8 * $balance_window - $minimum}]
        set allowed [expr {$last - $maximum}]
        # a cell may delay by half as much again as the estimate: the count
        # never takes the branch past the latest register
        set cells [expr {int(min($wanted / $balance_delay + 0.5, $allowed / (1.5 * $balance_delay)))}]
        if {$cells < 1} {
            set pending [concat $pending $children]
            continue
        }
        set node [$balance_block findInst $name]
        set input [balance_input $node]
        set parent [$input getNet]
        lassign [$node getLocation] x y
        for {set i 0} {$i < $cells} {incr i} {
            set cell [odb::dbInst_create $balance_block $balance_master "clkbuf_balance_$balance_index"]
            set net [odb::dbNet_create $balance_block "clknet_balance_$balance_index"]
            $net setSigType CLOCK
            $input disconnect
            [$cell findITerm A] connect $parent
            [$cell findITerm Y] connect $net
            $input connect $net
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set parent $net
            incr balance_index
            incr balance_added
        }
        puts [format "clock_balance: %s, registers %.1f to %.1f ps, %d delay cells ahead" $name $minimum $maximum $cells]
        lappend delayed $name $minimum $cells
        incr moved
    }
    puts "clock_balance: pass $pass, $moved branches delayed, $balance_added delay cells in all"
    if {$moved == 0} break
}
