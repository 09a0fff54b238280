# ---------------------------------------------------------------
# resize_post.tcl  Repair of the nets behind the held test port
# ---------------------------------------------------------------
# The flow's SDC holds scan_mode by case analysis, and the resizer passes
# over a driver that the timer holds constant, so the nets behind the port
# keep their placed length unrepaired. Sign-off's electrical group judges
# their slew all the same: in run 08 and run 09 the inverter of scan_mode
# drove the reset gates of cfg_reset and core_reset 160 um apart, at 414 to
# 419 ps of slew against the limit of 320 ps (global route report). The
# hold is lifted for one more pass of the placement's repair; repair leaves
# the nets that it has already met as they are.

set held [get_ports scan_mode]
if {[llength $held] != 1} {
    error "resize_post: no scan_mode port"
}
unset_case_analysis $held
repair_design_helper
