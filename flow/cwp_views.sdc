# ---------------------------------------------------------------
# cwp_views.sdc  Functional mode for the timing views
# ---------------------------------------------------------------
# write_timing_model counts an input's driving cell into every arc of the
# view, so the views are characterised from undriven inputs and the top
# sets its own drivers. The shared file is read with set_driving_cell
# turned into a no-op.

set ::cwp_sdc_mode func
rename set_driving_cell cwp_set_driving_cell
proc set_driving_cell {args} {}
source flow/cwp.sdc
rename set_driving_cell {}
rename cwp_set_driving_cell set_driving_cell
