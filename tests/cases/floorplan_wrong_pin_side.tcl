# ---------------------------------------------------------------
# floorplan_wrong_pin_side.tcl  Bad case: dl_valid on the east edge
# ---------------------------------------------------------------

read_db $::env(CWP_CASE_IN)
set block [ord::get_db_block]
set die   [$block getDieArea]
set bpin  [lindex [[$block findBTerm dl_valid] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y [$box yMin]

odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
write_db $::env(CWP_CASE_OUT)
