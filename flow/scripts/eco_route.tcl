# ---------------------------------------------------------------
# eco_route.tcl  Slew, setup and hold repair after routing
# ---------------------------------------------------------------
# Detailed routing changes the wires that global routing estimated, so the
# last violations are repaired here against extracted parasitics: one round
# of eco_rounds.sh. Nets whose cells were added, resized or moved, or whose
# pins changed, lose their wires and are routed again (route_touched.tcl);
# every other wire stays as it is. The parasitics come from
# eco_extract.tcl's SPEF: an extraction in this session would drop the
# router's patch wires from the database that it writes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CWP_ECO_IN)] 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Every net of the database has the SPEF's parasitics. A net that the
# repair adds or changes has none in the SPEF: with the SPEF alone it is
# timed as a bare pin load (run 16's revision B read +9.6 ps after the
# repair, and sign-off -98.8 ps). The placement estimate goes in first, so
# that the repair estimates each net that it changes from its placement
# while every other net keeps its extracted parasitics (a probe on run 16's
# revision B read the same slack with and without the estimate beneath).
proc read_parasitics {} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(CWP_ECO_SPEF)
    }
}

proc slack_summary {label} {
    puts [format "eco_route %s: setup %.2f ps, hold %.2f ps, setup TNS %.1f ps, slew violations %d" $label \
              [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
              [expr {[sta::total_negative_slack_cmd max] * 1e12}] [sta::max_slew_violation_count]]
}

# ---------------------------------------------------------------
# Before
# ---------------------------------------------------------------
read_parasitics
slack_summary before

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Each net's pins, so that a net whose connections the repair changes
# (a buffer taken out merges two nets) is routed again too
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

# ---------------------------------------------------------------
# Repair, only where the extracted timing misses
# ---------------------------------------------------------------
# A database that meets slew, setup and hold against its extracted
# parasitics is written out unchanged, so that no wire is touched without a
# reason.
set setup_before [sta::worst_slack_cmd max]
set hold_before  [sta::worst_slack_cmd min]
set slew_before  [sta::max_slew_violation_count]
if {$setup_before >= 0 && $hold_before >= 0 && $slew_before == 0} {
    puts "eco_route: slew, setup and hold met after extraction, no repair"
    orfs_write_db $::env(CWP_ECO_OUT)
    exit
}

# With detailed routing capped (config.mk, Detailed routing), a repair
# would route every remaining violation again: the slack is reported and
# the database written unchanged.
if {[info exists ::env(CWP_DRT_END_ITER)] && $::env(CWP_DRT_END_ITER) ne ""} {
    puts "eco_route: repair not run: detailed routing is capped at iteration $::env(CWP_DRT_END_ITER)"
    orfs_write_db $::env(CWP_ECO_OUT)
    exit
}

# The hold margin is small here: the flow's stands for the change that
# extraction brings, which has now happened, and at 15 ps it would give a
# delay cell to thousands of scan links that meet hold. The setup margin
# covers the placement estimate of the repair's own nets, which the next
# round's extraction replaces (eco_rounds.sh).
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
# The HB delay cells are for hold: as wire buffers they cost a path 120 ps
# (run 16's revision B: HB1xp67 on u_mark.sojourn_random[15], the worst
# path at sign-off), so slew and setup repair go without them.
global_route -start_incremental
set_dont_use [get_lib_cells HB*]
if {$slew_before > 0} {
    repair_design -slew_margin 5
}
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 2

# Only new and resized cells move in legalisation: the others are locked
# around it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $::env(CWP_FLOW_DIR)/scripts/padding.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets that touch a new, resized or moved cell are routed again
set changed_cells 0
set dirty [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
set removed_cells 0
dict for {name entry} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed_cells
    }
}
foreach net [dict values $dirty] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_route: $changed_cells cells added, resized or moved, $removed_cells removed, [dict size $dirty] nets to route again"

global_route -end_incremental
# With CWP_ECO_ROUTE_TOUCHED = 1 (config.mk, Detailed routing; both
# revisions) only the touched nets are routed, in a session of its own that
# writes the database (route_touched.tcl); the slack after the repair is
# read by the finishing stage's reports and by sign-off. With 0 the block
# is routed again in full, as revision A's flow did from run 07 to run 15.
if {[dict size $dirty] > 0 && [info exists ::env(CWP_ECO_ROUTE_TOUCHED)] && $::env(CWP_ECO_ROUTE_TOUCHED)} {
    source $::env(CWP_FLOW_DIR)/scripts/route_touched.tcl
    set markers [cwp::route_touched_apart [dict values $dirty] $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
                     $::env(RESULTS_DIR)/5_2_eco_route $::env(CWP_ECO_OUT)]
    puts "eco_route: $markers router violations left on the touched nets"
    exit
}
if {[dict size $dirty] > 0 || $removed_cells > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
}

# ---------------------------------------------------------------
# After
# ---------------------------------------------------------------
# The database is written before the extraction that reports the result.
orfs_write_db $::env(CWP_ECO_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_after.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_after.spef
}
slack_summary after
