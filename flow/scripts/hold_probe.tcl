# ---------------------------------------------------------------
# hold_probe.tcl  Hold slack before repair, by input kind
# ---------------------------------------------------------------
# Run with the flow's environment on a copy of the tree's database (the
# ORFS run target, RUN_SCRIPT): the delay cells that hold repair added are
# taken out, each output net joined back to its input, and every register,
# clock gate and SRAM input is counted by its hold slack.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]

# Delay cells out
source $::env(CWP_FLOW_DIR)/scripts/probe_join.tcl
set removed 0
foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    probe_join_across $inst A Y
    incr removed
}
puts "hold_probe: $removed delay cells taken out"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slack by input kind
set limits {-30 -20 -10 -5 0 5 10 15 20 25 30 40 1e9}
foreach kind {SI D other} {
    foreach limit $limits {
        set count($kind,$limit) 0
    }
}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFH|fakeram|ICG)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in {CLK clk SE}} continue
        set pin [get_pins -quiet [$inst getName]/$pin_name]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
        set kind [expr {$pin_name in {SI D} ? $pin_name : "other"}]
        foreach limit $limits {
            if {$slack < $limit} {
                incr count($kind,$limit)
                break
            }
        }
    }
}
foreach kind {SI D other} {
    set line "hold_probe $kind"
    foreach limit $limits {
        append line " <$limit:$count($kind,$limit)"
    }
    puts $line
}
