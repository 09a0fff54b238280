# ---------------------------------------------------------------
# ramp_eco.tcl  Revision B's ramp built into revision A's layout
# ---------------------------------------------------------------
# The gates come from the netlist that ramp_cones.tcl maps, each on an
# unused spare gate of its master beside u_mark where one is left and on a
# new cell otherwise. RAMP_MIN takes eight spare scan flops, which are
# clocked and stitched already. The step-threshold inputs of revision A's
# compare move to the ramp point. Macros, the power grid and the clock tree
# are left as they are.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CWP_FLOW_DIR)/scripts/scan_trace.tcl
load_design [file tail $::env(CWP_ECO_IN)] [file tail $::env(CWP_ECO_SDC)]

set db    [ord::get_db]
set block [ord::get_db_block]

set budget   $::env(CWP_ECO_BUDGET)
set routing  $::env(CWP_ECO_ROUTE)
set ramp_master SDFHx1_ASAP7_75t_L

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Every connection change goes through here, so that both nets are routed
# again
set dirty [dict create]

proc reconnect {iterm net} {
    global dirty
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set dirty [$old getId] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set dirty [$net getId] $net
}

# ---------------------------------------------------------------
# Revision A as found
# ---------------------------------------------------------------
# Cells are tracked by database id, since used spare flops take the
# register's name.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Fill goes before anything is placed: the finishing steps fill again
set fill_removed 0
if {[info exists ::env(FILL_CELLS)]} {
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        foreach pattern $::env(FILL_CELLS) {
            if {[string match $pattern* $master]} {
                dict unset cells_before [$inst getId]
                odb::dbInst_destroy $inst
                incr fill_removed
                break
            }
        }
    }
}

if {$routing ne "none"} {
    global_route -start_incremental
}

# Flip-flops by register name, the synthesis suffix taken off
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain [$inst getName]] -> register]} {
        dict set registers $register $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "ramp_eco: no flip-flop for register $name"
    }
    return [dict get $registers $name]
}

proc register_pin_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ramp_eco: $name has no net on $pin"
    }
    return $net
}

# ---------------------------------------------------------------
# Centre of the marking unit
# ---------------------------------------------------------------
set sum_x 0
set sum_y 0
set count 0
set mark_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^u_mark[./]} [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
    if {[cwp::is_scan_flop $inst] && [cwp::clock_root [$inst findITerm CLK]] eq "core_clk"} {
        lappend mark_flops $inst
    }
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

# ---------------------------------------------------------------
# Spare cells left unused
# ---------------------------------------------------------------
# A spare gate is unused while every input is on a spare tie net and its
# output is open, a spare scan flop while its D is on one. Spare flops
# without scan (earlier layouts) are never used.
proc on_spare_tie {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [string match spare_tie_net_* [$net getName]]}]
}

set spare_gates [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isSequential]} {
        if {[cwp::is_scan_flop $inst] && [on_spare_tie [$inst findITerm D]]} {
            lappend spare_flops $inst
        }
        continue
    }
    if {[string match TIE* [$master getName]]} continue
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![on_spare_tie $iterm]} {
            set unused 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set unused 0
        }
    }
    if {$unused} {
        dict lappend spare_gates [$master getName] $inst
    }
}
puts "ramp_eco: [llength $spare_flops] spare flops and [llength [concat {*}[dict values $spare_gates]]] spare gates unused"

# ---------------------------------------------------------------
# RAMP_MIN flip-flops
# ---------------------------------------------------------------
# Spare flops nearest the centre first. Without enough of them, new scan
# flops join the clock leaf and scan enable of the nearest marking
# register, and the shortest chains, so that the chains stay balanced.
set spare_flops [lsort -command {apply {{a b} {
    global centre_x centre_y
    expr {[distance $a $centre_x $centre_y] - [distance $b $centre_x $centre_y]}
}}} $spare_flops]

set ramp_flops {}
set new_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
    if {[llength $spare_flops] > 0} {
        set flop [lindex $spare_flops 0]
        set spare_flops [lrange $spare_flops 1 end]
    } else {
        set flop [odb::dbInst_create $block [$db findMaster $ramp_master] "ramp_min_new_$bit"]
        $flop setPlacementStatus PLACED
        set neighbour [lindex [lsort -command {apply {{a b} {
            global centre_x centre_y
            expr {[distance $a $centre_x $centre_y] - [distance $b $centre_x $centre_y]}
        }}} $mark_flops] $bit]
        $flop setLocation {*}[$neighbour getLocation]
        reconnect [$flop findITerm CLK] [[$neighbour findITerm CLK] getNet]
        reconnect [$flop findITerm SE] [[$neighbour findITerm SE] getNet]
        lappend new_flops $flop
    }
    lappend ramp_flops $flop
}

if {[llength $new_flops] > 0} {
    set chains [lsort -command {apply {{a b} {
        expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
    }}} [cwp::trace_chains $block]]
    foreach flop $new_flops chain [lrange $chains 0 [expr {[llength $new_flops] - 1}]] {
        lassign $chain chain_index elements end
        set best ""
        for {set position 1} {$position < [llength $elements]} {incr position} {
            set previous [lindex $elements [expr {$position - 1}]]
            if {![cwp::is_scan_flop $previous]} continue
            if {[cwp::clock_root [$previous findITerm CLK]] ne "core_clk"} continue
            set candidate [lindex $elements $position]
            if {$best eq "" || [distance $candidate $centre_x $centre_y] < [distance $best $centre_x $centre_y]} {
                set best $candidate
            }
        }
        if {$best eq ""} {
            error "ramp_eco: chain $chain_index has no place for a RAMP_MIN flop"
        }
        set scan_in [$best findITerm SI]
        reconnect [$flop findITerm SI] [$scan_in getNet]
        set link [odb::dbNet_create $block "ramp_scan_link_$chain_index"]
        reconnect [$flop findITerm QN] $link
        reconnect $scan_in $link
    }
}

# Each flop takes the register's name, so that the RTL comparison pairs it.
# Bits 5 and 6 reset to one.
set reset_value 0x60
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [lindex $ramp_flops $bit]
    set level [expr {($reset_value >> $bit) & 1}]
    $flop rename "u_csr.u_core.ramp_min\\\[$bit\\\]\$_SDFFE_PP${level}P_"
    if {[[$flop findITerm QN] getNet] eq "NULL"} {
        reconnect [$flop findITerm QN] [odb::dbNet_create $block "ramp_min_q_$bit"]
    }
}

# ---------------------------------------------------------------
# Nets at the edge of the new logic
# ---------------------------------------------------------------
# Inputs are flip-flop QN nets and revision A's read-data D nets. The
# command write data registers carry the name of lfsr_seed, the wire that
# they drive.
set inputs [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set inputs "ramp_min_n\[$bit\]" [[[lindex $ramp_flops $bit] findITerm QN] getNet]
    dict set inputs "command_wdata_n\[$bit\]" [register_pin_net "u_csr.u_core.lfsr_seed\[$bit\]" QN]
    dict set inputs "result_rdata_d_a\[$bit\]" [register_pin_net "u_csr.u_core.result_rdata\[$bit\]" D]
    dict set inputs "sojourn_random_n\[[expr {$bit + 8}]\]" [register_pin_net "u_mark.sojourn_random\[[expr {$bit + 8}]\]" QN]
}
for {set bit 0} {$bit < 10} {incr bit} {
    dict set inputs "command_address_n\[$bit\]" [register_pin_net "u_csr.u_core.command_address\[$bit\]" QN]
}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set inputs "state_n\[$bit\]" [register_pin_net "u_csr.u_core.state\[$bit\]" QN]
}
dict set inputs reset_q_n       [register_pin_net u_csr.u_core.reset_q QN]

# Revision A's read-data D nets, for the check of the cones
set cuts [open $::env(CWP_ECO_CUTS) w]
for {set bit 0} {$bit < 8} {incr bit} {
    puts $cuts [list [[dict get $inputs "result_rdata_d_a\[$bit\]"] getName] "u_csr.u_core.result_rdata.d_a\[$bit\]"]
}
close $cuts
dict set inputs command_write_n [register_pin_net u_csr.u_core.command_write QN]

# Outputs drive the D pins of RAMP_MIN and of the read data
set outputs [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
    dict lappend outputs "ramp_min_d\[$bit\]" [[lindex $ramp_flops $bit] findITerm D]
    dict lappend outputs "result_rdata_d\[$bit\]" [[register "u_csr.u_core.result_rdata\[$bit\]"] findITerm D]
}

# ---------------------------------------------------------------
# The compare's step-threshold inputs
# ---------------------------------------------------------------
# The decision registers' cone is traced back to flip-flops. Its pins on a
# step-threshold QN net, directly or through buffers, go to the inverted
# ramp point of the same bit, since revision A compares the sojourn with
# the threshold in exactly these gates.
set cone [dict create]
set targets [dict create]
set pending {}
foreach name {u_mark.decision_action[0] u_mark.decision_action[1] u_mark.mark_event u_mark.drop_event} {
    set flop [register $name]
    dict set targets [$flop getId] 1
    lappend pending [[$flop findITerm D] getNet]
}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set inst [driver_inst $net]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [dict exists $cone [$inst getId]]} continue
    dict set cone [$inst getId] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}

set compare_pins 0
set rewired {}
for {set bit 0} {$bit < 16} {incr bit} {
    set nets [list [register_pin_net "u_csr.u_core.step_thresh\[$bit\]" QN]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set buffered [[output_iterm $inst] getNet]
                if {$buffered ne "NULL"} {
                    lappend nets $buffered
                }
            } elseif {[dict exists $cone [$inst getId]]} {
                dict lappend outputs "ramp_point_n\[$bit\]" $iterm
                lappend rewired $inst
                incr compare_pins
            }
        }
    }
}
if {$compare_pins == 0} {
    error "ramp_eco: no compare pin of the decision registers is on a step-threshold net"
}

# A compare gate that also drives logic outside the cone directly (the
# register read-back shares the threshold's inverters with the compare)
# is split: a copy of it, on the same inputs, takes the outside loads, and
# the original is left to the cone. The copies count as added cells.
set split_cells {}
foreach inst [lsort -unique $rewired] {
    set outside {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $targets [$load getId]] || [dict exists $cone [$load getId]]} continue
        lappend outside $iterm
    }
    if {[llength $outside] == 0} continue
    set copy [odb::dbInst_create $block [$inst getMaster] "ramp_eco_keep_[llength $split_cells]"]
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            reconnect [$copy findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
        }
    }
    set kept [odb::dbNet_create $block "ramp_eco_keep_net_[llength $split_cells]"]
    reconnect [output_iterm $copy] $kept
    foreach iterm $outside {
        reconnect $iterm $kept
    }
    puts "ramp_eco: [$inst getName] split, [llength $outside] loads outside the cone moved to [$copy getName]"
    lappend split_cells $copy
}

# A compare gate that still feeds logic outside the cone, through other
# gates, would change that logic as well
set pending $rewired
set seen [dict create]
while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$inst getId]]} continue
    dict set seen [$inst getId] 1
    set net [[output_iterm $inst] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $targets [$load getId]]} continue
        if {![dict exists $cone [$load getId]]} {
            error "ramp_eco: compare gate [$inst getName] reaches [$load getName] outside the decision cone"
        }
        lappend pending $load
    }
}
puts "ramp_eco: [dict size $cone] cells in the decision cone, $compare_pins compare pins to the ramp point"

# ---------------------------------------------------------------
# New logic onto spare gates and new cells
# ---------------------------------------------------------------
set netlist_file [open $::env(CWP_ECO_NETLIST)]
set netlist [read $netlist_file]
close $netlist_file

# Concatenated assigns name one net twice: the later names are aliases
set aliases [dict create]
foreach {match lhs rhs} [regexp -all -inline {assign\s+(\S+)\s*=\s*([^;]+);} $netlist] {
    set sources [lmap part [split [string trim $rhs "{} \n"] ,] {plain [string trim $part]}]
    if {![regexp {^(.*)\[(\d+):(\d+)\]$} [plain $lhs] -> base high low]} {
        dict set aliases [plain $lhs] [lindex $sources 0]
        continue
    }
    set bit $high
    foreach source $sources {
        dict set aliases "$base\[$bit\]" $source
        incr bit -1
    }
}

proc wrapper_net {name} {
    global aliases inputs block wrapper_nets
    set name [plain [string trim $name]]
    if {[dict exists $aliases $name]} {
        set name [dict get $aliases $name]
    }
    if {[dict exists $inputs $name]} {
        return [dict get $inputs $name]
    }
    if {![dict exists $wrapper_nets $name]} {
        set net_name "ramp_eco_[regsub -all {[^A-Za-z0-9]+} $name _]"
        dict set wrapper_nets $name [odb::dbNet_create $block [string trimright $net_name _]]
    }
    return [dict get $wrapper_nets $name]
}

set wrapper_nets [dict create]
set from_spares 0
set new_gates 0
set new_cells $split_cells
set used_spares {}
foreach {match master_name cell_name pins} [regexp -all -inline {\n\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
    set spares [expr {[dict exists $spare_gates $master_name] ? [dict get $spare_gates $master_name] : {}}]
    if {[llength $spares] > 0} {
        set spares [lsort -command {apply {{a b} {
            global centre_x centre_y
            expr {[distance $a $centre_x $centre_y] - [distance $b $centre_x $centre_y]}
        }}} $spares]
        set inst [lindex $spares 0]
        lappend used_spares $inst
        dict set spare_gates $master_name [lrange $spares 1 end]
        $inst setDoNotTouch 0
        incr from_spares
    } else {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "ramp_eco: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master "ramp_eco_[string trim $cell_name _\\]"]
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
        incr new_gates
    }
    foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ramp_eco: $master_name has no pin $pin"
        }
        reconnect $iterm [wrapper_net $net_name]
    }
}

# Loads of the outputs: the flip-flop D pins and the compare pins
dict for {port iterms} $outputs {
    set net [wrapper_net $port]
    foreach iterm $iterms {
        reconnect $iterm $net
    }
}
puts "ramp_eco: $from_spares gates on spare cells, $new_gates new cells"

# Buffers left without a load by the compare's move are removed
set dead_removed 0
foreach net [dict values $dirty] {
    set inst [driver_inst $net]
    if {$inst eq "NULL" || ![is_buffer $inst]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input_net [$iterm getNet]
            }
        }
        dict unset cells_before [$inst getId]
        odb::dbInst_destroy $inst
        dict set dirty [$input_net getId] $input_net
        dict unset dirty [$net getId]
        odb::dbNet_destroy $net
        incr dead_removed
    }
}

global_connect

# ---------------------------------------------------------------
# Legalise the new cells, everything else locked
# ---------------------------------------------------------------
# Each new gate starts at the mean of the placed cells that it connects
# to, and a new flop beside the marking register whose clock leaf it joins.
set fresh [dict create]
foreach inst [concat $new_cells $new_flops] {
    dict set fresh [$inst getId] 1
}
foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[dict exists $fresh [$neighbour getId]] || ![$neighbour isPlaced]} continue
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getId]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $new_cells] + [llength $new_flops] > 0} {
    source $::env(CWP_FLOW_DIR)/scripts/padding.tcl
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------
# Count against the budget
# ---------------------------------------------------------------
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![dict exists $cells_before $id]} {
        incr added
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set dirty [$net getId] $net
            }
        }
        continue
    }
    lassign [dict get $cells_before $id] master x y
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
set touched [expr {$added + $resized + $moved}]
set report [open $::env(CWP_ECO_REPORT) w]
puts $report "cells_added    $added"
puts $report "cells_resized  $resized"
puts $report "cells_moved    $moved"
puts $report "cells_touched  $touched"
puts $report "budget         $budget"
puts $report "spare_gates    $from_spares"
puts $report "compare_pins   $compare_pins"
puts $report "fill_removed   $fill_removed"
puts $report "dead_removed   $dead_removed"
puts $report "nets_rerouted  [dict size $dirty]"
close $report
puts "ramp_eco: $added cells added, $resized resized, $moved moved ($touched of $budget), $fill_removed fill and $dead_removed dead buffers removed"
if {$touched > $budget} {
    error "ramp_eco: $touched cells added, resized or moved, over the budget of $budget"
}

# ---------------------------------------------------------------
# Chains after the change
# ---------------------------------------------------------------
set lengths {}
foreach chain [cwp::trace_chains $block] {
    lassign $chain chain_index elements end
    if {$end ne "scan_out\[$chain_index\]"} {
        error "ramp_eco: chain $chain_index ends with '$end'"
    }
    set flops 0
    foreach element $elements {
        if {[cwp::is_scan_flop $element]} {
            incr flops
        }
    }
    lappend lengths $flops
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "ramp_eco: [llength $lengths] chains of $shortest to $longest flops"
if {$longest - $shortest > 1} {
    error "ramp_eco: chains of $shortest to $longest flops are not balanced within one"
}

# ---------------------------------------------------------------
# Route the touched nets again
# ---------------------------------------------------------------
# Only the touched nets lose their wires; the rest of the routing stays.
foreach net [dict values $dirty] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {$routing ne "none"} {
    global_route -end_incremental
}
if {[info exists ::env(CWP_ECO_VERILOG)]} {
    write_verilog $::env(CWP_ECO_VERILOG)
}
# Sign-off's routing and drc groups judge what the router leaves. "full"
# is the router on the whole block, which keeps the other nets' wires but
# passes over every region (run 14: half of its first iteration in 1 h
# 15 min on two threads). "touched" is route_touched.tcl, which crashes on
# this OpenROAD (see there) and is kept for the next attempt.
if {$routing eq "full"} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_ramp_eco_drc.rpt -verbose 1
    orfs_write_db $::env(CWP_ECO_OUT)
} elseif {$routing eq "touched"} {
    source $::env(CWP_FLOW_DIR)/scripts/route_touched.tcl
    set markers [cwp::route_touched_apart [dict values $dirty] $::env(REPORTS_DIR)/5_2_ramp_eco_drc.rpt \
                     $::env(RESULTS_DIR)/5_2_ramp_route $::env(CWP_ECO_OUT) \
                     [concat $new_cells $new_flops $used_spares]]
    puts "ramp_eco: $markers router violations left on the touched nets"
} else {
    orfs_write_db $::env(CWP_ECO_OUT)
}
