# ---------------------------------------------------------------
# padding.tcl  Legalisation padding for every cell and for named masters
# ---------------------------------------------------------------
# Sourced before each detailed_placement of the flow's stages and the ECO
# steps. The padding lives in the placer, not in the database, so each
# OpenROAD session sets it again. CWP_PAD_MASTERS lists master patterns
# with the sites kept free on each side of them; a master's padding takes
# precedence over the global one.

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

if {[info exists ::env(CWP_PAD_MASTERS)] && [string trim $::env(CWP_PAD_MASTERS)] ne ""} {
    if {[llength $::env(CWP_PAD_MASTERS)] % 2 != 0} {
        error "padding: CWP_PAD_MASTERS needs pairs of master pattern and sites"
    }
    foreach {pattern sites} $::env(CWP_PAD_MASTERS) {
        set masters {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[string match $pattern [$master getName]]} {
                    lappend masters [$master getName]
                }
            }
        }
        if {[llength $masters] == 0} {
            error "padding: no master matches $pattern"
        }
        set_placement_padding -masters $masters -left $sites -right $sites
        puts "padding: $sites sites each side of [llength $masters] masters matching $pattern"
    }
}
