# ---------------------------------------------------------------
# spare_cells.tcl  Revision B's spare cells beside the marking logic
# ---------------------------------------------------------------
# Revision B's ramp (a compare of the sojourn against an 8-bit threshold,
# a shift and a maximum with p_coupled) is made as an ECO on the routed
# database. The spares stand in a block around the centre of the marking
# unit's registers (u_mark), so that the ECO rewires them in place.
#
# Inputs are tied low; outputs are open. The gates are set dont_touch so
# that repair leaves them alone. The flops are left free, since a
# dont_touch flop stops the tree builder: their clock pins join core_clk
# before the tree is built, so that the ECO finds them clocked.
# Run before clock_tree_synthesis; the flow's detailed placement after the
# tree legalises them.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# master and count
set spares {
    DFFHQNx1_ASAP7_75t_L 16
    NAND2x1_ASAP7_75t_L  24
    NOR2x1_ASAP7_75t_L   24
    INVx2_ASAP7_75t_L    16
    XOR2x1_ASAP7_75t_L   12
    XNOR2x1_ASAP7_75t_L  12
    AOI22x1_ASAP7_75t_L   8
    OAI22x1_ASAP7_75t_L   8
    AO22x1_ASAP7_75t_L    8
    FAx1_ASAP7_75t_L      8
    BUFx4_ASAP7_75t_L     8
}
set cells_per_tie 8

# ---------------------------------------------------------------
# Centre of the marking unit
# ---------------------------------------------------------------
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^u_mark[./]} [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
if {$count == 0} {
    error "spare_cells: no register of u_mark found"
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

# ---------------------------------------------------------------
# Clock net of the spare flops
# ---------------------------------------------------------------
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spare_cells: core_clk has no net"
}
set clock_net [$clock_port getNet]

# ---------------------------------------------------------------
# Cells on a grid around the centre
# ---------------------------------------------------------------
set total 0
foreach {master_name number} $spares {
    incr total $number
}
set columns  [expr {int(ceil(sqrt($total)))}]
set pitch_x  [expr {int(2.16 * $dbu)}]
set pitch_y  [expr {int(0.54 * $dbu)}]
set origin_x [expr {$centre_x - $columns * $pitch_x / 2}]
set origin_y [expr {$centre_y - $columns * $pitch_y / 2}]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

set index 0
set tie_net NULL
set held {}
foreach {master_name number} $spares {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare_cells: no master $master_name"
    }
    for {set n 0} {$n < $number} {incr n} {
        set x [expr {$origin_x + ($index % $columns) * $pitch_x}]
        set y [expr {$origin_y + ($index / $columns) * $pitch_y}]
        if {$index % $cells_per_tie == 0} {
            set tie [odb::dbInst_create $block $tie_master "spare_tie_[expr {$index / $cells_per_tie}]"]
            set tie_net [odb::dbNet_create $block "spare_tie_net_[expr {$index / $cells_per_tie}]"]
            [$tie findITerm L] connect $tie_net
            $tie setLocation [expr {$x - $pitch_x / 2}] $y
            $tie setPlacementStatus PLACED
            lappend held $tie
        }
        set inst [odb::dbInst_create $block $master [format "spare_%03d" $index]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} {
            lappend held $inst
        }
        incr index
    }
}
# Supplies first: global_connect skips cells that are dont_touch
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
puts [format "spare_cells: %d spare cells around (%.1f, %.1f) um, beside %d registers of u_mark" \
          $index [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $count]
