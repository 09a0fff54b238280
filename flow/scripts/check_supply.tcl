# ---------------------------------------------------------------
# check_supply.tcl  Every supply pin on its net, grid in one piece
# ---------------------------------------------------------------

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
if {$floating > 0} {
    error "check_supply: $floating supply pins are not on a supply net"
}

# Before placement only fixed instances can reach the rails.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set grid_args [expr {$unplaced > 0 ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    check_power_grid -net $net {*}$grid_args
}
puts "check_supply: every supply pin is connected and both grids are whole"
