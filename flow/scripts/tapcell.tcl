# ---------------------------------------------------------------
# tapcell.tcl  Row cutting around the SRAMs, end caps and taps
# ---------------------------------------------------------------
# The pin edges of the pairs face the channels, so the horizontal keep-out is
# the pin-edge halo; the band edges need only a narrow one. Every row
# segment ends in a tap, so the short rows beside the SRAMs are tapped too.

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(CWP_PIN_HALO_UM) \
    -halo_width_y $::env(CWP_BAND_HALO_UM)
