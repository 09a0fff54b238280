# ---------------------------------------------------------------
# eco_extract.tcl  Parasitics and slack of the routed database
# ---------------------------------------------------------------
# extract_parasitics drops the router's patch wires from the database in
# memory (run 07: every patch was lost from the ECO step's output), so the
# extraction runs in a session of its own that writes no database. It
# writes the SPEF that eco_route.tcl reads, and the slack before repair.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CWP_ECO_IN)] 5_1_grt.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CWP_ECO_SPEF)

# The SPEF is read for each corner: read once, it left the fast corner's
# hold a few ps off sign-off's.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CWP_ECO_SPEF)
}
# Slew counts as setup and hold do: run 19's revision B ended its rounds
# on an extraction that printed setup and hold only, and sign-off found one
# pin over the slew limit (spare_051/A, 0.3274 ns at SS) that no round was
# told of. The pins over the limit are listed below the summary.
set slew_violations [sta::max_slew_violation_count]
puts [format "eco_extract: setup %.2f ps, hold %.2f ps, setup TNS %.1f ps, slew violations %d" \
          [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
          [expr {[sta::total_negative_slack_cmd max] * 1e12}] $slew_violations]
if {$slew_violations > 0} {
    report_check_types -max_slew -violators
}
