# ---------------------------------------------------------------
# macros.tcl  SRAM pairs in two bands, placed by instance name
# ---------------------------------------------------------------

source $::env(CWP_FLOW_DIR)/scripts/geometry.tcl

# band  pair  left (R0)                 right (MY)
set layout {
    north 0 u_qstate.g_bank[0]  u_qstate.g_bank[1]
    north 1 u_dcache.g_bank[0]  u_dcache.g_bank[1]
    north 2 u_dcache.g_bank[2]  u_dcache.g_bank[3]
    north 3 u_ring.g_ring[0]    u_ring.g_ring[1]
    north 4 u_ring.g_ring[2]    u_ring.g_ring[3]
    south 0 u_qstate.g_bank[2]  u_qstate.g_bank[3]
    south 1 u_dcache.g_bank[4]  u_dcache.g_bank[5]
    south 2 u_dcache.g_bank[6]  u_dcache.g_bank[7]
    south 3 u_ring.g_ring[4]    u_ring.g_ring[5]
    south 4 u_ring.g_ring[6]    u_ring.g_ring[7]
}

# SRAM instances by master, keyed by their name without escapes
set srams [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        dict set srams [string map {\\ ""} [$inst getName]] $inst
    }
}
if {[dict size $srams] != 20} {
    error "macros: found [dict size $srams] fakeram_256x64 instances, expected 20"
}

# place_macro moves a macro by up to half an M4 pitch to put its pins on
# track, so each band starts one pitch inside the core edge.
set track [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
set inset [dict create north [expr {-$track}] south $track]

set placed 0
foreach {band pair left right} $layout {
    set x [lindex [dict get $cwp_geometry pair_x] $pair]
    set y [expr {[lindex [dict get $cwp_geometry ${band}_band] 0] + [dict get $inset $band]}]
    set width [dict get $cwp_geometry macro_width]
    foreach {prefix orient offset} [list $left R0 0.0 $right MY $width] {
        set name $prefix.u_sram.u_macro
        if {![dict exists $srams $name]} {
            error "macros: no SRAM instance $name"
        }
        set inst [dict get $srams $name]
        place_macro -macro_name [$inst getName] -location [list [expr {$x + $offset}] $y] -orientation $orient
        incr placed
    }
}
puts "Placed $placed SRAMs in two bands of five pairs"
