# ---------------------------------------------------------------
# geometry.tcl  Macro pairs and channels within the core outline
# ---------------------------------------------------------------
# Sets cwp_geometry, a dict of micron values read by the macro and pin
# scripts: die and core size, macro size, pair origins and channel spans, in
# die coordinates.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set macro_master [[ord::get_db] findMaster fakeram_256x64]

set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set pair_width   [expr {2 * $macro_width}]

# five pairs per band; what the two edge strips leave goes to four channels
set pairs 5
set channel [expr {($core_width - $::env(CWP_WEST_STRIP_UM) - $::env(CWP_EAST_STRIP_UM) - $pairs * $pair_width) / ($pairs - 1)}]
if {$channel < $::env(CWP_MIN_CHANNEL_UM)} {
    error [format "geometry: pair channels of %.2f um are narrower than %.2f um" $channel $::env(CWP_MIN_CHANNEL_UM)]
}

set pair_x {}
for {set pair 0} {$pair < $pairs} {incr pair} {
    lappend pair_x [expr {$core_x + $::env(CWP_WEST_STRIP_UM) + $pair * ($pair_width + $channel)}]
}

# channel k lies between pair k-1 and pair k
set channels {}
for {set pair 1} {$pair < $pairs} {incr pair} {
    set left [expr {[lindex $pair_x $pair] - $channel}]
    lappend channels [list $left [lindex $pair_x $pair]]
}

set cwp_geometry [dict create \
    die_width    [expr {double([$die xMax]) / $dbu}] \
    die_height   [expr {double([$die yMax]) / $dbu}] \
    core_width   $core_width \
    core_height  $core_height \
    macro_width  $macro_width \
    macro_height $macro_height \
    pair_width   $pair_width \
    channel      $channel \
    pair_x       $pair_x \
    channels     $channels \
    south_band   [list $core_y [expr {$core_y + $macro_height}]] \
    north_band   [list [expr {$core_y + $core_height - $macro_height}] [expr {$core_y + $core_height}]]]
