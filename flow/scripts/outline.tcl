# ---------------------------------------------------------------
# outline.tcl  Core outline from cell area, utilisation and aspect
# ---------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set site  "NULL"
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# macro and cell area of the netlist
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Height is rounded up to an even number of rows, so that both rails repeat
# at the core edges; the width is twice the height.
set planned_area [expr {$macro_area + $::env(CWP_CELL_AREA_UM2)}]
set pair_height  [expr {2 * $row_height}]
set height [expr {sqrt($planned_area / (2.0 * $::env(CWP_UTILISATION)))}]
set height [expr {ceil($height / $pair_height - 1e-6) * $pair_height}]
set width  [expr {2.0 * $height}]

# The die adds a margin that holds the outer rails' vias, twice as wide on
# the east and west edges as on the north and south, so the die is 2:1 too.
set margin [expr {double($::env(CWP_DIE_MARGIN_UM))}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$width + 4 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr {2 * $margin}] $margin [expr {$width + 2 * $margin}] [expr {$height + $margin}]]

puts [format "Outline: %.3f x %.3f um (macros %.0f um2, planned cells %.0f um2, netlist cells %.0f um2)" \
          $width $height $macro_area $::env(CWP_CELL_AREA_UM2) $cell_area]
