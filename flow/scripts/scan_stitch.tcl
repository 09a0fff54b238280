# ---------------------------------------------------------------
# scan_stitch.tcl  Sixteen scan chains stitched by location
# ---------------------------------------------------------------
# Flops are ordered along a serpentine of vertical stripes and cut into
# chains whose lengths differ by one flop at most. Chain 15 takes every
# cfg_clk flop first, then a lockup latch, then core_clk flops from the west
# end. A chain that would end on a synchroniser's first stage ends on the
# flop before it instead. Ports get a buffer each, placed at the pin.

source $::env(CWP_FLOW_DIR)/scripts/scan_trace.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count $::env(CWP_SCAN_CHAINS)
set cfg_chain [expr {$chain_count - 1}]
set stripe [expr {int(10.0 * $dbu)}]
set vt [lindex [split $::env(TAP_CELL_NAME) _] end]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_$vt]
set gate_master   [$db findMaster AND2x2_ASAP7_75t_$vt]
set scan_mode_port [$block findBTerm scan_mode]
if {$scan_mode_port eq "NULL"} {
    error "scan_stitch: no scan_mode port"
}
set scan_mode_net [$scan_mode_port getNet]
if {$scan_mode_net eq "NULL"} {
    set scan_mode_net [odb::dbNet_create $block scan_mode]
    $scan_mode_port connect $scan_mode_net
}
# The gates take scan_mode from a buffer of their own, placed among the
# scan_out pins: the port's net is held constant by case analysis, so
# placement's repair leaves it alone, and with the sixteen gates on it run
# 08 read 435 to 443 ps of slew at their inputs at global route.
set gate_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_$vt] scan_mode_gate_buffer]
[$gate_buffer findITerm A] connect $scan_mode_net
set gate_enable_net [odb::dbNet_create $block scan_mode_gates]
[$gate_buffer findITerm Y] connect $gate_enable_net

# ---------------------------------------------------------------
# Flops by domain, in serpentine order
# ---------------------------------------------------------------
set domains [dict create core_clk {} cfg_clk {}]
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {![cwp::is_scan_flop $inst]} continue
    set root [cwp::clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $stripe}]
    set rank [expr {$column % 2 ? -$y : $y}]
    dict lappend domains $root [list $column $rank [$inst getName] $inst]

    lassign [cwp::data_source [$inst findITerm D]] kind source
    if {($kind eq "port" && $source in $::env(CWP_ASYNC_PORTS)) ||
        ($kind eq "flop" && [cwp::clock_root [$source findITerm CLK]] ni [list $root ""])} {
        dict set first_stages [$inst getName] 1
    }
}
dict for {root entries} $domains {
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $entries]]] {
        lappend ordered [lindex $entry 3]
    }
    dict set domains $root $ordered
}
set core_flops [dict get $domains core_clk]
set cfg_flops  [dict get $domains cfg_clk]

# ---------------------------------------------------------------
# Chain lengths and members
# ---------------------------------------------------------------
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
set short [expr {$total / $chain_count}]
set long_chains [expr {$total % $chain_count}]
if {[llength $cfg_flops] > $short} {
    error "scan_stitch: [llength $cfg_flops] cfg_clk flops do not fit in chain $cfg_chain of $short"
}

set chains [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$short + ($chain < $long_chains ? 1 : 0)}]
    dict set lengths $chain $length
}
set take [expr {[dict get $lengths $cfg_chain] - [llength $cfg_flops]}]
dict set chains $cfg_chain [concat $cfg_flops [lrange $core_flops 0 [expr {$take - 1}]]]
set cursor $take
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    set length [dict get $lengths $chain]
    dict set chains $chain [lrange $core_flops $cursor [expr {$cursor + $length - 1}]]
    incr cursor $length
}

# no chain ends on a synchroniser's first stage
dict for {chain flops} $chains {
    set last [expr {[llength $flops] - 1}]
    set position $last
    while {$position >= 0 && [dict exists $first_stages [[lindex $flops $position] getName]]} {
        incr position -1
    }
    if {$position < 0} {
        error "scan_stitch: chain $chain holds synchroniser first stages only"
    }
    if {$position != $last} {
        set tail [lindex $flops $position]
        set flops [lreplace $flops $position $position]
        lappend flops $tail
        dict set chains $chain $flops
    }
}

# ---------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$iterm getBlock] $name]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set report [open $::env(RESULTS_DIR)/cwp_scan_chains.tsv w]
puts $report "chain\tlength\tfirst\tlast\tlockup"
set ties {}
dict for {chain flops} [lsort -stride 2 -integer -index 0 $chains] {
    set port_in  [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]

    # input buffer at the pin
    set in_net [$port_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_in connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set link [odb::dbNet_create $block "scan_in_net_$chain"]
    [$buffer findITerm Y] connect $link
    lassign [pin_center $port_in] pin_x pin_y
    place_near $buffer $pin_x $pin_y

    set lockup ""
    set previous ""
    foreach flop $flops {
        if {$previous ne "" && $chain == $cfg_chain && $lockup eq "" &&
            [cwp::clock_root [$flop findITerm CLK]] eq "core_clk"} {
            set lockup [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            [$lockup findITerm D] connect $link
            [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set link [odb::dbNet_create $block "scan_lockup_net_$chain"]
            [$lockup findITerm Q] connect $link
            lassign [$flop getLocation] x y
            place_near $lockup $x $y
        }
        [$flop findITerm SI] connect $link
        set link [output_net [$flop findITerm QN] "scan_link_[$flop getId]"]
        set previous $flop
    }
    if {$chain == $cfg_chain && $lockup eq ""} {
        error "scan_stitch: chain $chain has no core_clk flop after its cfg_clk flops"
    }

    # output gate at the pin, in place of the tie-off: scan_mode AND chain
    set out_net [$port_out getNet]
    set tied [expr {$out_net ne "NULL" && [llength [$out_net getBTerms]] == 1}]
    if {$tied} {
        foreach iterm [$out_net getITerms] {
            if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tied 0
            }
        }
    }
    if {$tied} {
        foreach iterm [$out_net getITerms] {
            lappend ties [$iterm getInst]
            $iterm disconnect
        }
    } else {
        set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
        $port_out connect $out_net
    }
    # sign-off wants a buffer between a port and logic (run 08: the gates
    # drove the ports directly), so the gate feeds a buffer at the pin
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $link
    [$gate findITerm B] connect $gate_enable_net
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $out_net
    lassign [pin_center $port_out] pin_x pin_y
    place_near $gate $pin_x $pin_y
    place_near $buffer $pin_x $pin_y

    puts $report [format "%d\t%d\t%s\t%s\t%s" $chain [llength $flops] [[lindex $flops 0] getName] \
        [[lindex $flops end] getName] [expr {$lockup eq "" ? "-" : [$lockup getName]}]]
}
close $report

# the gates' buffer at the middle of the scan_out pins
set sum_x 0
set sum_y 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [pin_center [$block findBTerm "scan_out\[$chain\]"]] pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
}
place_near $gate_buffer [expr {$sum_x / $chain_count}] [expr {$sum_y / $chain_count}]

# tie cells left driving nothing
foreach inst [lsort -unique $ties] {
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

global_connect
puts [format "scan_stitch: %d flops in %d chains of %d to %d, %d cfg_clk flops lead chain %d" \
          $total $chain_count $short [expr {$short + ($long_chains > 0)}] [llength $cfg_flops] $cfg_chain]
