# ---------------------------------------------------------------
# check_mark_slack.tcl  Slack of the low-latency decision stage
# ---------------------------------------------------------------
# The specification's Revision B section asks revision A to keep the
# sojourn and the random value of the low-latency decision in one pipeline
# stage with at least 30% slack, so that the ramp fits there later. That
# stage starts at the mark unit's sojourn registers (u_mark.sojourn*) and
# ends at its decision registers. This check reports the worst setup slack
# of every path that starts at those registers, as a share of the core_clk
# period, on the final database with its extracted SPEF, at the one corner
# loaded (CORNERS), in the functional mode with clocks propagated.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CWP_CHECK_ODB)
read_spef $::env(CWP_CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CWP_FLOW_DIR)/cwp_func.sdc
set_propagated_clock [all_clocks]

set min_pct $::env(CWP_MARK_SLACK_PCT)
set starts [get_cells -quiet {u_mark.sojourn*}]
if {[llength $starts] == 0} {
    puts "FAIL: no register matches u_mark.sojourn*"
    exit 1
}
set paths [find_timing_paths -from $starts -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
    puts "FAIL: no timed path starts at u_mark.sojourn*"
    exit 1
}
set path   [lindex $paths 0]
set slack  [get_property $path slack]
set period [get_property [get_clocks core_clk] period]
set pct    [expr {100.0 * $slack / $period}]
puts [format "mark_slack: %d start registers, worst slack %.1f of a %.1f period (%.1f%%) at %s, corner %s" \
          [llength $starts] $slack $period $pct [get_full_name [get_property $path endpoint]] $::env(CORNERS)]
report_checks -path_delay max -from $starts -fields {fanout cap slew} -digits 1
if {$pct < $min_pct} {
    puts [format "FAIL: the decision stage has %.1f%% slack, under %s%%" $pct $min_pct]
    exit 1
}
puts "mark_slack: PASS"
