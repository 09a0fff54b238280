# ---------------------------------------------------------------
# cts_post.tcl  SRAMs on the register tree, scan order, constraints, repair
# ---------------------------------------------------------------

set block [ord::get_db_block]

# ---------------------------------------------------------------
# SRAM clock buffers at the register leaf level
# ---------------------------------------------------------------
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from
# the net that feeds the nearest register leaf buffer, so that it is
# clocked like the flops of that leaf. Hung on a leaf net directly, the
# pin was reached over a long wire with 220 ps of slew.
# The search for leaves passes the tree builder's buffers (clkbuf, and the
# delaybuf chains of latency balancing); its dummy loads drive nothing.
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
            if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
                set clocks_registers 1
            } elseif {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
        if {$clocks_registers} {
            lappend found $net
        }
    }
    return $found
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set clearance [expr {int(($::env(CWP_PIN_HALO_UM) + 0.5) * $dbu)}]
set index 0
foreach entry $::cwp_sram_clocks {
    lassign $entry inst net_name
    set pin_box [[$inst findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set best ""
    set best_distance ""
    foreach leaf [leaf_nets [$block findNet $net_name]] {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [$iterm getInst]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts_post: no register leaf for [$inst getName]"
    }
    set parent [[$best findITerm A] getNet]

    # buffer outside the pin edge, legalised below
    set macro_box [$inst getBBox]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$macro_box xMin] - $clearance - [$buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $clearance}]
    }
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts_post: %s clocked by %s from %s, beside %s" [$inst getName] [$buffer getName] \
              [$parent getName] [$best getName]]
    incr index
}

# ---------------------------------------------------------------
# Clock pins out of a buffer's reach
# ---------------------------------------------------------------
# The tree builder hangs a group of outlying sinks on the nearest leaf of
# its H-tree, however far that is. In run 14, seven flops of each of three
# ring buffers sat 60 to 97 um (Manhattan) from their leaf buffer, and one
# clock gate of cfg_clk 132 um from its driver: those 20 clock pins had 60
# to 89 ps of slew at TT, against the specification's 60 ps, while every
# pin within 60 um met it. A clock net whose clock pins lie farther than
# CWP_CLOCK_REACH_UM from its driver is mended here, before hold repair
# and legalisation:
#   - a tree buffer that drives only clock pins, all out of reach, moves
#     to their centre, with the tree's dummy loads on its net, if that
#     brings them all within reach;
#   - otherwise the pins out of reach get a buffer of the tree's own type
#     at their centre, fed from the same net.
proc clock_pin {iterm} {
    if {![$iterm isInputSignal]} {
        return 0
    }
    regexp {^(SDFH|DFFH|ICG|fakeram)} [[[$iterm getInst] getMaster] getName]
}
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}
proc farthest {pins x y} {
    set most 0
    foreach iterm $pins {
        lassign [iterm_xy $iterm] px py
        set most [expr {max($most, abs($px - $x) + abs($py - $y))}]
    }
    return $most
}
proc centre {pins} {
    set sx 0
    set sy 0
    foreach iterm $pins {
        lassign [iterm_xy $iterm] px py
        incr sx $px
        incr sy $py
    }
    list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]
}

set reach [expr {int($::env(CWP_CLOCK_REACH_UM) * $dbu)}]
set reach_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set pins {}
    set dummies {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[clock_pin $iterm]} {
            lappend pins $iterm
        } elseif {[string match clkload* [[$iterm getInst] getName]]} {
            lappend dummies [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr others
        }
    }
    if {$driver eq "" || [llength $pins] == 0} continue
    lassign [iterm_xy $driver] dx dy
    set far {}
    foreach iterm $pins {
        lassign [iterm_xy $iterm] px py
        if {abs($px - $dx) + abs($py - $dy) > $reach} {
            lappend far $iterm
        }
    }
    if {[llength $far] == 0} continue
    set driver_inst [$driver getInst]
    set before [expr {[farthest $pins $dx $dy] / double($dbu)}]

    lassign [centre $far] cx cy
    if {[llength $far] == [llength $pins] && $others == 0 && [regexp {^(clkbuf|delaybuf)} [$driver_inst getName]]
        && [farthest $pins $cx $cy] <= $reach} {
        set width [[$driver_inst getMaster] getWidth]
        set height [[$driver_inst getMaster] getHeight]
        $driver_inst setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
        foreach dummy $dummies {
            $dummy setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
        }
        puts [format "cts_post: %s moved to its %d clock pins (farthest %.1f um before, %.1f um after)" \
                  [$driver_inst getName] [llength $pins] $before [expr {[farthest $pins $cx $cy] / double($dbu)}]]
        continue
    }

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_reach_$reach_index"]
    set reach_net [odb::dbNet_create $block "clknet_reach_$reach_index"]
    $reach_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $reach_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $reach_net
    }
    $buffer setLocation [expr {$cx - [$buffer_master getWidth] / 2}] [expr {$cy - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts_post: %s drives %d of the %d clock pins of %s (farthest %.1f um from %s)" \
              [$buffer getName] [llength $far] [llength $pins] [$net getName] $before [$driver_inst getName]]
    incr reach_index
}

# ---------------------------------------------------------------
# Gated registers and early branches (clock_balance.tcl)
# ---------------------------------------------------------------
source $::env(CWP_FLOW_DIR)/scripts/clock_balance.tcl

# ---------------------------------------------------------------
# Scan chains by clock net, ahead of hold repair
# ---------------------------------------------------------------
source $::env(CWP_FLOW_DIR)/scripts/scan_reorder.tcl

# ---------------------------------------------------------------
# Constraints against the built tree, then repair
# ---------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which exists
# only now; SDC_FILE is unset at this stage, so the flow passes CWP_SDC.
set ::clock_tree_built 1
read_sdc $::env(CWP_SDC)
set_propagated_clock [all_clocks]

# scan_en is constant in both sign-off modes. The merged mode of the flow
# leaves it free so that shift paths get hold repair, but its own setup
# paths (into every scan flop's SE and, under the crossing's set_max_delay,
# into cfg_clk flops) are timed by no mode of sign-off. After placement
# they held most of the merged mode's TNS (-9.4 ns, against -1.1 ns in the
# functional mode), so they are left out of setup repair in the flow only.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
