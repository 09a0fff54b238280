# ---------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin, scan and layer targets
# ---------------------------------------------------------------
# Reads CWP_CHECK_ODB (the database to judge), CWP_CHECK_SYNTH_ODB (the
# synthesised netlist, for the utilisation) and CWP_CHECK_STAGE (floorplan
# or placed), with the flow's settings in the environment. Every finding is
# printed, and any finding fails the check. Scan chains are judged from the
# placed stage on, since they are stitched after global placement.

source $::env(CWP_FLOW_DIR)/scripts/scan_trace.tcl

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}
proc note {text} {
    puts "note: $text"
}

foreach name {CWP_CHECK_ODB CWP_CHECK_SYNTH_ODB CWP_CHECK_STAGE} {
    if {![info exists ::env($name)]} {
        error "check_floorplan: $name is not set"
    }
}
set stage $::env(CWP_CHECK_STAGE)
if {$stage ni {floorplan placed}} {
    error "check_floorplan: unknown stage $stage"
}

# ---------------------------------------------------------------
# Utilisation of the synthesised netlist
# ---------------------------------------------------------------
proc area_um2 {master dbu} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CWP_CHECK_SYNTH_ODB)
set synth_block [[$synth_db getChip] getBlock]
set synth_dbu [$synth_block getDbUnitsPerMicron]
set synth_area 0.0
set macro_area 0.0
foreach inst [$synth_block getInsts] {
    set area [area_um2 [$inst getMaster] $synth_dbu]
    set synth_area [expr {$synth_area + $area}]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    }
}

read_db $::env(CWP_CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 2.0) > 0.01} {
    fail [format "core aspect is %.3f, not 2:1" $aspect]
}
set die_aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($die_aspect - 2.0) > 0.01} {
    fail [format "die aspect is %.3f, not 2:1" $die_aspect]
}
if {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
    fail "the core reaches outside the die"
}

# The outline is sized from the planned cell area at freeze. A later RTL
# change moves the netlist's utilisation, which must then still leave the
# placer its density target beside the macros.
set core_area [expr {$core_width * $core_height}]
set target $::env(CWP_UTILISATION)
set tolerance $::env(CWP_UTIL_TOLERANCE)
set planned [expr {($macro_area + $::env(CWP_CELL_AREA_UM2)) / $core_area}]
if {abs($planned - $target) > $tolerance} {
    fail [format "the outline gives %.1f%% utilisation of the planned area, outside %.0f%% +/- %.0f points" \
              [expr {100 * $planned}] [expr {100 * $target}] [expr {100 * $tolerance}]]
}
set utilisation [expr {$synth_area / $core_area}]
if {abs($utilisation - $target) > $tolerance} {
    note [format "utilisation of the synthesised netlist is %.1f%%, outside %.0f%% +/- %.0f points of the frozen outline" \
              [expr {100 * $utilisation}] [expr {100 * $target}] [expr {100 * $tolerance}]]
}
set cell_density [expr {($synth_area - $macro_area) / ($core_area - $macro_area)}]
if {$cell_density >= $::env(PLACE_DENSITY)} {
    fail [format "standard cells fill %.1f%% of the core beside the macros, not below the placement density %.0f%%" \
              [expr {100 * $cell_density}] [expr {100 * $::env(PLACE_DENSITY)}]]
}
puts [format "outline %.3f x %.3f um, utilisation %.1f%% planned, %.1f%% synthesised (macros included), cells %.1f%% beside the macros" \
          $core_width $core_height [expr {100 * $planned}] [expr {100 * $utilisation}] [expr {100 * $cell_density}]]

# ---------------------------------------------------------------
# Macros: bands, pairs, orientation, halos
# ---------------------------------------------------------------
# band  pair  left (R0)            right (MY)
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

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ ""} [$inst getName]] $inst
    }
}
if {[dict size $macros] != 20} {
    fail "[dict size $macros] macros, expected 20"
}

set grid [$tech getManufacturingGrid]
set flush [expr {int(0.1 * $dbu)}]
set pair_edges [dict create]
foreach {band pair left right} $layout {
    set boxes {}
    foreach {prefix orient} [list $left R0 $right MY] {
        set name $prefix.u_sram.u_macro
        if {![dict exists $macros $name]} {
            fail "no macro $name"
            continue
        }
        set inst [dict get $macros $name]
        set box [$inst getBBox]
        lappend boxes $box
        if {[$inst getOrient] ne $orient} {
            fail "$name is [$inst getOrient], not $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            fail "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            fail "$name lies outside the core"
        }
        if {$band eq "north" && [$core yMax] - [$box yMax] > $flush} {
            fail "$name is not flush with the north core edge"
        }
        if {$band eq "south" && [$box yMin] - [$core yMin] > $flush} {
            fail "$name is not flush with the south core edge"
        }
    }
    if {[llength $boxes] == 2} {
        lassign $boxes left_box right_box
        if {abs([$right_box xMin] - [$left_box xMax]) > $flush} {
            fail "pair $pair of the $band band is not back to back"
        }
        dict set pair_edges $band $pair [list [um [$left_box xMin]] [um [$right_box xMax]]]
    }
}

# pairs run west to east in the order of the table
foreach band {north south} {
    if {![dict exists $pair_edges $band]} continue
    set previous -1.0
    foreach pair [lsort -integer [dict keys [dict get $pair_edges $band]]] {
        lassign [dict get $pair_edges $band $pair] west east
        if {$west <= $previous} {
            fail "pair $pair of the $band band is out of order"
        }
        set previous $east
    }
}

# overlaps between macros
set boxes [dict values $macros]
for {set i 0} {$i < [llength $boxes]} {incr i} {
    set a [[lindex $boxes $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        set b [[lindex $boxes $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $boxes $i] getName] overlaps [[lindex $boxes $j] getName]"
        }
    }
}

# Keep-outs: no row and no cell within the pin-edge halo beside a macro, or
# within the band halo above or below it.
set halo_x [expr {int(($::env(CWP_PIN_HALO_UM) - 0.01) * $dbu)}]
set halo_y [expr {int(($::env(CWP_BAND_HALO_UM) - 0.01) * $dbu)}]
set keepouts {}
dict for {name inst} $macros {
    set box [$inst getBBox]
    lappend keepouts [list $name [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc in_keepout {box} {
    global keepouts
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            return $name
        }
    }
    return ""
}
set row_hits 0
foreach row [$block getRows] {
    if {[in_keepout [$row getBBox]] ne ""} {
        incr row_hits
    }
}
if {$row_hits > 0} {
    fail "$row_hits rows reach into a macro keep-out"
}
set cell_hits 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[in_keepout [$inst getBBox]] ne ""} {
        incr cell_hits
        if {$cell_hits <= 5} {
            fail "[$inst getName] lies in the keep-out of [in_keepout [$inst getBBox]]"
        }
    }
}
if {$cell_hits > 5} {
    fail "[expr {$cell_hits - 5}] more cells lie in macro keep-outs"
}

# ---------------------------------------------------------------
# Pins: sides by prefix, order by bus and bit
# ---------------------------------------------------------------
# prefix or name        side
set sides {
    dl_*        west
    pb_*        west
    phy_*       east
    ts_*        north
    csr_*       north
    cfg_clk     north
    cfg_rst_n   north
    scan_*      south
    core_clk    south
    core_rst_n  south
}

set buses [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            set side $wanted
            break
        }
    }
    if {$side eq ""} {
        fail "pin $name has no side in the table"
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        fail "pin $name has [llength $bpins] shapes"
        continue
    }
    set bpin [lindex $bpins 0]
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        fail "pin $name is not placed"
        continue
    }
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > 7} {
        fail "pin $name is on [$layer getName], above M7"
    }
    set found ""
    if {[$box xMin] == [$die xMin]} { set found west }
    if {[$box xMax] == [$die xMax]} { set found east }
    if {[$box yMin] == [$die yMin]} { set found south }
    if {[$box yMax] == [$die yMax]} { set found north }
    if {$found ne $side} {
        fail "pin $name is on the [expr {$found eq "" ? "inside" : "$found edge"}], not the $side edge"
    }
    set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit $along]
    }
    if {$name in {core_clk core_rst_n} && [dict exists $pair_edges south 2] && [dict exists $pair_edges south 3]} {
        set x [um $along]
        if {$x <= [lindex [dict get $pair_edges south 2] 1] || $x >= [lindex [dict get $pair_edges south 3] 0]} {
            fail [format "pin %s at x %.2f um is not in the channel between the descriptor and ring pairs" $name $x]
        }
    }
}
dict for {base bits} $buses {
    set previous ""
    foreach entry [lsort -integer -index 0 $bits] {
        set along [lindex $entry 1]
        if {$previous ne "" && $along <= $previous} {
            fail "bus $base is not in bit order along its edge"
            break
        }
        set previous $along
    }
}

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------
foreach {name limit} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4 MAX_CLK_ROUTING_LAYER M7} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        if {$name in {MIN_ROUTING_LAYER MAX_ROUTING_LAYER}} {
            fail "$name is not set"
        }
        continue
    }
    set layer [$tech findLayer $::env($name)]
    if {$layer eq "NULL"} {
        fail "$name names no layer: $::env($name)"
    } elseif {[$layer getRoutingLevel] > 7} {
        fail "$name is $::env($name), above M7"
    }
}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    # The wire's encoding is read opcode by opcode: each segment, point and
    # patch lies on the decoder's current layer.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                        $odb::dbWireDecoder_RECT]} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                fail "net [$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}
if {$wired == 0} {
    note "no signal wires yet; only pins and settings are held to M7"
}

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
set plain 0
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        incr plain
    }
    if {[cwp::is_scan_flop $inst]} {
        dict set scan_flops [$inst getName] $inst
    }
}
if {$plain > 0} {
    fail "$plain DFFHQN flops were not swapped for scan flops"
}

if {$stage eq "floorplan"} {
    note "scan chains are not judged at the floorplan; they are stitched after global placement"
} else {
    set chain_count $::env(CWP_SCAN_CHAINS)
    set chains [cwp::trace_chains $block]
    if {[llength $chains] != $chain_count} {
        fail "[llength $chains] scan inputs, expected $chain_count"
    }
    set lengths {}
    set chained [dict create]
    foreach chain $chains {
        lassign $chain index elements end
        if {$end ne "scan_out\[$index\]"} {
            fail "chain $index ends at '$end', not scan_out\[$index\]"
        }
        set flops {}
        set latches {}
        foreach element $elements {
            if {[cwp::is_scan_flop $element]} {
                lappend flops $element
                dict set chained [$element getName] 1
            } else {
                lappend latches $element
            }
        }
        lappend lengths [llength $flops]
        if {[llength $flops] == 0} continue

        # chain 15: cfg_clk flops, one lockup latch, core_clk flops
        set domains {}
        foreach flop $flops {
            lappend domains [cwp::clock_root [$flop findITerm CLK]]
        }
        if {$index == $chain_count - 1} {
            set switch [lsearch -exact $domains core_clk]
            set cfg_count [llength [lsearch -all -exact $domains cfg_clk]]
            if {[lindex $domains 0] ne "cfg_clk" || $switch < 0 || $switch != $cfg_count ||
                [lsearch -exact [lrange $domains $switch end] cfg_clk] >= 0} {
                fail "chain $index does not run from cfg_clk flops into core_clk flops"
            }
            if {[llength $latches] != 1} {
                fail "chain $index has [llength $latches] lockup latches, expected 1"
            } else {
                set latch [lindex $latches 0]
                set position [lsearch -exact $elements $latch]
                if {$position != $switch} {
                    fail "the lockup latch of chain $index is not between its cfg_clk and core_clk flops"
                }
                if {[cwp::clock_root [$latch findITerm CLK]] ne "cfg_clk"} {
                    fail "the lockup latch of chain $index is not clocked by cfg_clk"
                }
            }
        } else {
            if {[llength $latches] > 0} {
                fail "chain $index has a latch"
            }
            if {[lsearch -exact $domains cfg_clk] >= 0} {
                fail "chain $index holds cfg_clk flops"
            }
        }

        # the last flop is no synchroniser's first stage
        set last [lindex $flops end]
        set root [cwp::clock_root [$last findITerm CLK]]
        lassign [cwp::data_source [$last findITerm D]] kind source
        if {($kind eq "port" && $source in $::env(CWP_ASYNC_PORTS)) ||
            ($kind eq "flop" && [cwp::clock_root [$source findITerm CLK]] ni [list $root ""])} {
            fail "chain $index ends on [$last getName], a synchroniser's first stage"
        }
    }
    if {[llength $lengths] > 0} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest  [tcl::mathfunc::max {*}$lengths]
        if {$longest - $shortest > 1} {
            fail "chain lengths run from $shortest to $longest flops"
        }
        puts "scan: [llength $lengths] chains of $shortest to $longest flops"
    }
    set loose [expr {[dict size $scan_flops] - [dict size $chained]}]
    if {$loose > 0} {
        fail "$loose scan flops are in no chain"
    }
}

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------
if {[llength $failures] > 0} {
    puts "CHECK FLOORPLAN FAIL: [llength $failures] findings"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
