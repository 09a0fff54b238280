# ---------------------------------------------------------------
# pins.tcl  Pin placement by edge, bus and bit
# ---------------------------------------------------------------
# West and east pins are on M4, north and south pins on M5 between the M5
# supply straps. Each group fills its span in order, lowest bit first, from
# south to north or from west to east. The order is written to
# cwp_pins.tsv in the results for the hand-off.

source $::env(CWP_FLOW_DIR)/scripts/geometry.tcl
source $::env(CWP_FLOW_DIR)/scripts/grid_plan.tcl

set block [ord::get_db_block]
set die_width  [dict get $cwp_geometry die_width]
set die_height [dict get $cwp_geometry die_height]
set channels    [dict get $cwp_geometry channels]
set south_top    [lindex [dict get $cwp_geometry south_band] 1]
set north_bottom [lindex [dict get $cwp_geometry north_band] 0]

set pin_width  0.024
set pin_length 0.120
set track_pitch 0.048
set track_offset 0.012
set edge_margin 1.0

# Spans: west and east by y, north and south by x.
set payload_span [list [expr {$south_top + 2.0}] [expr {$north_bottom - 2.0}]]
set link_span    [list [expr {$north_bottom - 1.0}] [expr {$die_height - $edge_margin}]]
# north and south groups keep clear of the pin-edge halos of the channel
proc inside {span} {
    set clearance [expr {$::env(CWP_PIN_HALO_UM) + 1.0}]
    return [list [expr {[lindex $span 0] + $clearance}] [expr {[lindex $span 1] - $clearance}]]
}
set csr_span      [inside [lindex $channels 0]]
set ts_span       [inside [lindex $channels 1]]
set scan_in_span  [inside [lindex $channels 0]]
set scan_out_span [inside [lindex $channels 3]]
set clock_center [expr {([lindex $channels 2 0] + [lindex $channels 2 1]) / 2.0}]
set clock_span   [list [expr {$clock_center - 1.0}] [expr {$clock_center + 1.0}]]

# edge   span            groups in order along the edge
set plan [list \
    west  $payload_span  {pb_req_valid pb_req_addr pb_req_words pb_rvalid pb_rdata} \
    west  $link_span     {dl_valid dl_ready dl_queue dl_desc dl_pop_valid dl_pop_queue dl_pop_drop dl_resync} \
    east  $payload_span  {phy_rd_req phy_rd_chan phy_rd_valid phy_rd_first phy_rd_profile phy_rd_ffp phy_rd_data} \
    north $csr_span      {cfg_clk cfg_rst_n csr_req csr_write csr_addr csr_wdata csr_ack csr_error csr_rdata} \
    north $ts_span       {ts_time} \
    south $scan_in_span  {scan_en scan_mode scan_in} \
    south $clock_span    {core_clk core_rst_n} \
    south $scan_out_span {scan_out}]

# ports by base name, bits in ascending order
set ports [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend ports $base [list $bit $bterm]
    } else {
        dict lappend ports $name [list 0 $bterm]
    }
}

proc track_slots {low high vertical} {
    upvar 1 track_pitch pitch track_offset offset core_x core_x
    set slots {}
    set first [expr {int(ceil(($low - $offset) / $pitch))}]
    set last  [expr {int(floor(($high - $offset) / $pitch))}]
    for {set track $first} {$track <= $last} {incr track} {
        set position [expr {$offset + $track * $pitch}]
        if {$vertical && ![m5_track_free [expr {$position - $core_x}]]} continue
        lappend slots $position
    }
    return $slots
}

set order_file [open $::env(RESULTS_DIR)/cwp_pins.tsv w]
puts $order_file "edge\torder\tpin\tlayer\tx_um\ty_um"
set placed 0
set edge_order [dict create west 0 east 0 north 0 south 0]
foreach {edge span groups} $plan {
    set pins {}
    foreach group $groups {
        if {![dict exists $ports $group]} {
            error "pins: no port named $group"
        }
        foreach entry [lsort -integer -index 0 [dict get $ports $group]] {
            lappend pins [lindex $entry 1]
        }
        dict unset ports $group
    }
    set vertical [expr {$edge in {north south}}]
    set slots [track_slots {*}$span $vertical]
    if {[llength $slots] < [llength $pins]} {
        error "pins: $edge span $span has [llength $slots] tracks for [llength $pins] pins"
    }
    set step [expr {double([llength $slots]) / [llength $pins]}]
    set index 0
    foreach bterm $pins {
        set position [lindex $slots [expr {int(($index + 0.5) * $step)}]]
        switch $edge {
            west  { set layer M4; set x [expr {$pin_length / 2}];                 set y $position }
            east  { set layer M4; set x [expr {$die_width - $pin_length / 2}];    set y $position }
            south { set layer M5; set x $position; set y [expr {$pin_length / 2}] }
            north { set layer M5; set x $position; set y [expr {$die_height - $pin_length / 2}] }
        }
        if {$vertical} {
            set size [list $pin_width $pin_length]
        } else {
            set size [list $pin_length $pin_width]
        }
        place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size $size
        dict incr edge_order $edge
        puts $order_file [format "%s\t%d\t%s\t%s\t%.3f\t%.3f" $edge [dict get $edge_order $edge] [$bterm getName] $layer $x $y]
        incr index
        incr placed
    }
}
close $order_file

if {[dict size $ports] > 0} {
    error "pins: ports without a side: [dict keys $ports]"
}
puts "Placed $placed pins"
