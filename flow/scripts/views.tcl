# ---------------------------------------------------------------
# views.tcl  Hand-off views of the final database, one corner
# ---------------------------------------------------------------
# Each corner is written in a session of its own: with several corners
# loaded, the fast view takes the slow corner's clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CWP_VIEWS_ODB)

set corner $::env(CORNERS)
set views  $::env(CWP_VIEWS_DIR)

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/cwp_$corner.spef
read_spef $views/cwp_$corner.spef

# ---------------------------------------------------------------
# Constraints and views
# ---------------------------------------------------------------
set ::clock_tree_built 1
if {$::env(CWP_VIEWS_WRITE) eq "timing"} {
    read_sdc flow/cwp_views.sdc
    write_timing_model -library_name cwp_$corner $views/cwp_$corner.lib
} else {
    read_sdc flow/cwp_func.sdc
    write_sdc -no_timestamp $views/cwp.sdc
    write_verilog -remove_cells [find_physical_only_masters] $views/cwp.v
    write_abstract_lef -bloat_occupied_layers $views/cwp.lef
}

report_worst_slack -max
report_worst_slack -min
