# ---------------------------------------------------------------
# final_pre.tcl  Resistance of the M8 and M9 supply straps; Vt-swap ECO
# ---------------------------------------------------------------
# The platform gives M8 and M9 no resistance, and the grid analysis of the
# final report then stops (PSM-0021). The values are the extraction rules'.

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ---------------------------------------------------------------
# Setup misses left by the capped ECO step, by Vt swap alone
# ---------------------------------------------------------------
source $::env(CWP_FLOW_DIR)/scripts/eco_vt.tcl
eco_vt::run $::env(RESULTS_DIR)/5_2_eco.spef 5 $::env(CWP_SLVT_MAX_PCT)
