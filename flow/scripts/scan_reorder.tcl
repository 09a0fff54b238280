# ---------------------------------------------------------------
# scan_reorder.tcl  Chains reordered by clock net once the tree is built
# ---------------------------------------------------------------
# Stitched by location alone, neighbours in a chain sat on different clock
# nets for 14,800 of 20,700 links, and clock gates' branches arrive up to
# 180 ps apart, so that 15,800 of the 17,300 hold cells of run 04 sat on
# scan links. Each chain keeps its flops; within it the flops of one clock
# net now follow each other, the nets in serpentine order of their centres
# and the flops of a net in serpentine order. Chain 15 keeps its cfg_clk
# flops and lockup latch in front. A chain still never ends on a
# synchroniser's first stage. The chain table is written again.

source $::env(CWP_FLOW_DIR)/scripts/scan_trace.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stripe [expr {int(10.0 * $dbu)}]

proc link_length {flops} {
    set total 0
    set previous ""
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$previous ne ""} {
            set total [expr {$total + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }
    return $total
}

proc serpentine {x y stripe} {
    set column [expr {int($x) / $stripe}]
    return [list $column [expr {$column % 2 ? -int($y) : int($y)}]]
}

# A flop whose data comes from an asynchronous port or from a flop of
# another clock is a synchroniser's first stage.
proc first_stage {inst} {
    set root [cwp::clock_root [$inst findITerm CLK]]
    lassign [cwp::data_source [$inst findITerm D]] kind source
    return [expr {($kind eq "port" && $source in $::env(CWP_ASYNC_PORTS)) ||
                  ($kind eq "flop" && [cwp::clock_root [$source findITerm CLK]] ni [list $root ""])}]
}

set table [open $::env(RESULTS_DIR)/cwp_scan_chains.tsv w]
puts $table "chain\tlength\tfirst\tlast\tlockup"
set link_buffers {}
set links_before 0
set links_after 0
set length_before 0
set length_after 0
foreach chain [cwp::trace_chains $block] {
    lassign $chain index elements end
    if {$end ne "scan_out\[$index\]"} {
        error "scan_reorder: chain $index ends with '$end'"
    }

    # the part ahead of the lockup latch stays as it is
    set lockup ""
    set head {}
    set body $elements
    foreach element $elements {
        if {[string match DLL* [[$element getMaster] getName]]} {
            set lockup $element
        }
    }
    if {$lockup ne ""} {
        set position [lsearch -exact $elements $lockup]
        set head [lrange $elements 0 $position]
        set body [lrange $elements [expr {$position + 1}] end]
    }

    # every link of the body runs from QN of one flop to SI of the next,
    # directly or through buffers that placement's repair added; those
    # buffers are noted, and removed below once the links are rewired
    set previous ""
    foreach flop $body {
        if {![cwp::is_scan_flop $flop]} {
            error "scan_reorder: chain $index holds [$flop getName] after its lockup"
        }
        if {$previous ne "" && [[$flop findITerm SI] getNet] ne [[$previous findITerm QN] getNet]} {
            lassign [cwp::data_source [$flop findITerm SI]] kind source
            if {$kind ne "flop" || $source ne $previous} {
                error "scan_reorder: the link into [$flop getName] does not come from [$previous getName]"
            }
            lassign [cwp::driver [[$flop findITerm SI] getNet]] kind driver
            lappend link_buffers [$driver getInst]
        }
        set previous $flop
    }

    # The first and last flops stay: repair buffered the links from the
    # scan input and to the scan output for their places, and a buffer
    # towards the output can drive functional loads as well.
    set first_flop [lindex $body 0]
    set last_flop [lindex $body end]
    if {[first_stage $last_flop]} {
        error "scan_reorder: chain $index ends on a synchroniser's first stage"
    }

    # the flops between, grouped by clock net, the groups in serpentine
    # order of their centres
    set groups [dict create]
    set previous_net ""
    foreach flop $body {
        set net [[$flop findITerm CLK] getNet]
        if {$previous_net ne "" && $net ne $previous_net} {
            incr links_before
        }
        set previous_net $net
    }
    foreach flop [lrange $body 1 end-1] {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set keyed {}
    dict for {name flops} $groups {
        set sum_x 0
        set sum_y 0
        set members {}
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend members [list {*}[serpentine $x $y $stripe] [$flop getName] $flop]
        }
        set count [llength $flops]
        set ordered {}
        foreach member [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $members]]] {
            lappend ordered [lindex $member 3]
        }
        lappend keyed [list {*}[serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}] $stripe] \
                           $name $ordered]
    }
    set order [list $first_flop]
    foreach group [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend order {*}[lindex $group 3]
    }
    lappend order $last_flop
    incr length_before [link_length $body]
    incr length_after [link_length $order]

    # rewire QN to SI along the chain
    foreach flop [lrange $body 1 end] {
        [$flop findITerm SI] disconnect
    }
    set link [[$first_flop findITerm QN] getNet]
    foreach flop [lrange $order 1 end] {
        [$flop findITerm SI] connect $link
        set link [[$flop findITerm QN] getNet]
    }
    set previous_net ""
    foreach flop $order {
        set net [[$flop findITerm CLK] getNet]
        if {$previous_net ne "" && $net ne $previous_net} {
            incr links_after
        }
        set previous_net $net
    }

    set count [llength $order]
    set first [expr {$lockup eq "" ? [lindex $order 0] : [lindex $head 0]}]
    if {$lockup ne ""} {
        incr count [expr {[llength $head] - 1}]
    }
    puts $table [format "%d\t%d\t%s\t%s\t%s" $index $count [$first getName] \
        [[lindex $order end] getName] [expr {$lockup eq "" ? "-" : [$lockup getName]}]]
}
close $table

# buffers that carried a scan link and now drive nothing go, and so do the
# buffers ahead of them that are left driving nothing
proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set removed 0
set pending [lsort -unique $link_buffers]
while {[llength $pending] > 0} {
    set next {}
    foreach buffer $pending {
        set out [[$buffer findITerm Y] getNet]
        if {$out ne "NULL" && [sink_count $out] > 0} continue
        set in [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        incr removed
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        if {$in ne "NULL" && [sink_count $in] == 0} {
            lassign [cwp::driver $in] kind driver
            if {$kind eq "pin" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                lappend next [$driver getInst]
            }
        }
    }
    set pending [lsort -unique $next]
}

# the chains are traced again: each must run from its input to its output
set elements_total 0
foreach chain [cwp::trace_chains $block] {
    lassign $chain index elements end
    if {$end ne "scan_out\[$index\]"} {
        error "scan_reorder: after reordering, chain $index ends with '$end'"
    }
    incr elements_total [llength $elements]
}
puts [format "scan_reorder: %d chain elements; links between clock nets %d before, %d after; link length %.0f um before, %.0f um after; %d link buffers removed" \
          $elements_total $links_before $links_after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $removed]
