# ---------------------------------------------------------------
# eco_vt.tcl  Setup repair on the routed database by Vt swap alone
# ---------------------------------------------------------------
# While detailed routing is capped (config.mk, Detailed routing), the ECO
# step cannot resize or buffer, since routing again would take up every
# remaining violation. A cell of another Vt flavour has the same outline and
# pins, so swapping it touches no wire. Against the ECO step's SPEF, read
# for each corner, every LVT or RVT logic cell on a path that misses setup
# takes its SLVT twin, round after round, until setup is met or nothing is
# left to swap. The swaps are kept only if hold stays met at every corner;
# otherwise all are undone. The SLVT share stays under CWP_SLVT_MAX_PCT.
# Sourced from final_pre.tcl, on the filled database before the final report
# writes 6_final.odb, its DEF and netlist.

namespace eval eco_vt {
    proc slvt_twin {master_name} {
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base vt]} {
            return ""
        }
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        return [expr {$twin eq "NULL" ? "" : $twin}]
    }

    proc summary {label} {
        puts [format "eco_vt %s: setup %.2f ps, hold %.2f ps, setup TNS %.1f ps" $label \
                  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
                  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    }

    proc run {spef max_rounds slvt_max_pct} {
        set block [ord::get_db_block]
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
        set_propagated_clock [all_clocks]
        summary before
        if {[sta::worst_slack_cmd max] >= 0} {
            puts "eco_vt: setup met, no swap"
            return
        }
        set hold_before [sta::worst_slack_cmd min]

        set logic 0
        set slvt 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            incr logic
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
        set limit [expr {int($logic * $slvt_max_pct / 100.0)}]

        set swapped {}
        for {set round 1} {$round <= $max_rounds} {incr round} {
            set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
            if {[llength $ends] == 0} break
            set count 0
            foreach path_end $ends {
                foreach point [get_property $path_end points] {
                    set pin [get_property $point pin]
                    set cells [get_cells -quiet -of_objects $pin]
                    if {[llength $cells] != 1} continue
                    set inst_name [get_full_name $cells]
                    set inst [$block findInst $inst_name]
                    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
                    if {[string match clk* $inst_name] || [string match *clkbuf* $inst_name]} continue
                    set twin [slvt_twin [[$inst getMaster] getName]]
                    if {$twin eq "" || $slvt >= $limit} continue
                    lappend swapped [list $inst [$inst getMaster]]
                    $inst swapMaster $twin
                    incr slvt
                    incr count
                }
            }
            puts "eco_vt round $round: [llength $ends] endpoints under 0, $count cells to SLVT"
            if {$count == 0} break
        }

        summary after
        set hold_after [sta::worst_slack_cmd min]
        if {$hold_after < 0 && $hold_after < $hold_before} {
            foreach entry [lreverse $swapped] {
                lassign $entry inst master
                $inst swapMaster $master
            }
            puts "eco_vt: hold would miss, [llength $swapped] swaps undone"
            summary undone
            return
        }
        puts [format "eco_vt: %d cells swapped to SLVT, SLVT %d of %d logic cells (%.1f%%)" \
                  [llength $swapped] $slvt $logic [expr {100.0 * $slvt / $logic}]]
    }
}
