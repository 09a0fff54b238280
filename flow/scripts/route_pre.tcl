# ---------------------------------------------------------------
# route_pre.tcl  Supplies of dont_touch cells before routing
# ---------------------------------------------------------------
# global_connect skips dont_touch cells (ODB-0383), so a spare or tie cell
# that was held before its supplies were joined would stay unpowered. Each
# such cell is released for the connection and held again.

set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    error "route_pre: $floating supply pins on no net"
}
puts "route_pre: supplies joined on [llength $held] dont_touch cells"
