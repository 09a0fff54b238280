# ---------------------------------------------------------------
# cwp_shift.sdc  Scan shift mode of cwp
# ---------------------------------------------------------------

set ::cwp_sdc_mode shift
source flow/cwp.sdc
