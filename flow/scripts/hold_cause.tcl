# ---------------------------------------------------------------
# hold_cause.tcl  Hold slack before repair, by the capture's clock branch
# ---------------------------------------------------------------
# Run with the flow's environment on a copy of the tree stage's database
# (the ORFS run target, RUN_SCRIPT). The hold buffers that cts_post.tcl's
# repair added (instances named hold*) are taken out, each output net
# joined back to its input. With CWP_PROBE_NO_BALANCE=1 the delay cells of
# clock_balance.tcl (clkbuf_balance_*) are taken out as well. Each
# core_clk register whose worst data input (scan enable aside) has less
# hold slack than HOLD_SLACK_MARGIN on estimated wires, as the repair saw
# it (CWP_SDC, clock wires on M5), is counted, with the sum of its
# shortfalls below the margin, by the register's clock branch:
#   direct   its clock net is driven by a clock gate (clock_balance.tcl's
#            first step, or a gate the builder left without buffers)
#   delayed  a clkbuf_balance cell lies between it and the clock port
#   gated    behind a clock gate, neither of the above
#   free     on no clock gate and behind no delay cell
# and the launch side of each counted input's worst path is grouped the
# same way. The counted inputs are then timed at each corner of CORNERS
# apart, with their shortfall there.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set margin [expr {double($::env(HOLD_SLACK_MARGIN))}]

source $::env(CWP_FLOW_DIR)/scripts/probe_join.tcl

set removed [dict create]
set balance_out [expr {[info exists ::env(CWP_PROBE_NO_BALANCE)] && $::env(CWP_PROBE_NO_BALANCE) eq "1"}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        dict incr removed "hold $master"
        probe_join_across $inst A Y
    } elseif {$balance_out && [string match clkbuf_balance_* $name]} {
        dict incr removed "balance $master"
        probe_join_across $inst A Y
    }
}
dict for {key count} $removed {
    puts "hold_cause: $count $key cells taken out"
}

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
# as cts_post.tcl reads it ahead of the repair
set ::clock_tree_built 1
read_sdc $::env(CWP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock branch of a register, from its CLK pin up to the port
proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set first 1
    set gated 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} break
        set name [$driver getName]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            if {$first} {
                return direct
            }
            set gated 1
            set next [$driver findITerm CLK]
        } elseif {[string match clkbuf_balance_* $name]} {
            return delayed
        } else {
            set next [$driver findITerm A]
        }
        set first 0
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return [expr {$gated ? "gated" : "free"}]
}

set kinds {direct delayed gated free}
foreach kind $kinds {
    set registers($kind) 0
    set failing($kind) 0
    set worst($kind) 1e9
    set deficit($kind) 0.0
    foreach launch [concat $kinds port other] {
        set pair($kind,$launch) 0
    }
}
set branch [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
    set kind [branch_of $inst]
    dict set branch [$inst getName] $kind
}
set launch_branch [dict create]
set by_pin [dict create]
set others 0
set corner_count [dict create]
set corner_deficit [dict create]
proc dict_get_or {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}
dict for {name kind} $branch {
    dict set launch_branch [get_full_name [get_cells $name]] $kind
}
dict for {name kind} $branch {
    incr registers($kind)
    set inst [$block findInst $name]
    set worst_pin_slack 1e9
    set worst_pin ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in {CLK SE}} continue
        set pin [get_pins -quiet $name/$pin_name]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
        if {$slack < $worst_pin_slack} {
            set worst_pin_slack $slack
            set worst_pin $pin
            set worst_pin_name $pin_name
        }
    }
    if {$worst_pin eq "" || $worst_pin_slack >= $margin} continue
    incr failing($kind)
    set deficit($kind) [expr {$deficit($kind) + $margin - $worst_pin_slack}]
    foreach corner $::env(CORNERS) {
        set corner_path [find_timing_paths -to $worst_pin -path_delay min -corner $corner -group_path_count 1]
        if {$corner_path eq ""} continue
        set corner_slack [get_property $corner_path slack]
        if {$corner_slack < $margin} {
            dict incr corner_count "$kind $corner"
            dict set corner_deficit "$kind $corner" \
                [expr {[dict_get_or $corner_deficit "$kind $corner" 0.0] + $margin - $corner_slack}]
        }
    }
    if {$worst_pin_slack < $worst($kind)} {
        set worst($kind) $worst_pin_slack
    }
    set path [find_timing_paths -to $worst_pin -path_delay min -group_path_count 1]
    set start [get_property $path startpoint]
    set start_cell [get_cells -quiet -of_objects $start]
    set start_name [get_full_name $start]
    if {$start_cell eq ""} {
        set launch port
    } elseif {[dict exists $launch_branch [get_full_name $start_cell]]} {
        set launch [dict get $launch_branch [get_full_name $start_cell]]
    } else {
        set launch other
        if {$others < 5} {
            puts "hold_cause: launched from $start_name"
        }
        incr others
    }
    incr pair($kind,$launch)
    dict incr by_pin "$kind $launch $worst_pin_name"
}
foreach kind $kinds {
    set line [format "hold_cause: capture %-7s registers %6d below %.0f ps %6d, %.0f ps below it in all" \
                  $kind $registers($kind) $margin $failing($kind) $deficit($kind)]
    if {$failing($kind) > 0} {
        append line [format " worst %.1f ps, launched from" $worst($kind)]
        foreach launch [concat $kinds port other] {
            append line " $launch $pair($kind,$launch)"
        }
    }
    puts $line
}
dict for {key count} $by_pin {
    puts "hold_cause: capture, launch, pin: $key $count"
}
dict for {key count} $corner_count {
    puts [format "hold_cause: capture, corner: %s %d below the margin, %.0f ps below it in all" \
              $key $count [dict get $corner_deficit $key]]
}
