# ---------------------------------------------------------------
# cwp_func.sdc  Functional mode of cwp
# ---------------------------------------------------------------

set ::cwp_sdc_mode func
source flow/cwp.sdc
