# ---------------------------------------------------------------
# supply_connect.tcl  Supply pins of cells added since the grid
# ---------------------------------------------------------------
# Buffers from repair and scan stitching come without supply connections;
# the grid's global connection rules are applied again before legalisation.

global_connect

# Padding for the legalisation that follows
source $::env(CWP_FLOW_DIR)/scripts/padding.tcl
