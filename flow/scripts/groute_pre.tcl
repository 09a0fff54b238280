# ---------------------------------------------------------------
# groute_pre.tcl  Global-route capacity by layer
# ---------------------------------------------------------------
# With the platform's 0.25 on every layer, global routing of run 04 used
# M2 at 47% and M3 at 43% of their capacity against 15% on M5 and M6, and
# detailed routing then spent about an hour an iteration on M2 end-of-line
# and M3 spacing violations (3,171 left after its third iteration, run 05).
# Less capacity on M2 and M3 leaves them to pin access and moves the global
# routes up. Set here, before global routing only, so that placement keeps
# the platform's figures.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Padding for the legalisation after global route's repair
source $::env(CWP_FLOW_DIR)/scripts/padding.tcl
