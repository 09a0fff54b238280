# ---------------------------------------------------------------
# route_touched.tcl  Detailed routing of the touched nets only
# ---------------------------------------------------------------
# On a routed database, detailed_route passes over every region of the
# block, however few nets an ECO touched (run 14's revision B: half of its
# first iteration in 1 h 15 min on two threads, about 40 GB).
# cwp::route_touched holds every other routed signal net as special wiring
# while the router runs, so that the router sees its wires as fixed shapes
# and routes only the touched nets (and the held nets with wires on M1 and
# M2 over the cells that the ECO placed or connected), then gives the held
# nets their regular wiring back.
#
# A held net's shapes: segments and vias from its wire's paths, and the
# router's patch rectangles, which the path iterator does not return, from
# a DEF of the same database (def_patches.py).
#
# Run 16 routed with it in both revisions' ECO steps (revision A: 40 nets,
# 0 markers at sign-off; revision B: 1,322 and 3,811 nets, 0 router
# markers, but 48 at sign-off, beside patches of held nets whose names
# carry a bus index, whose patches a Tcl list reading had dropped; fixed
# after run 16 in cwp::read_patches).
# Held wires are detached from their nets while the router runs and
# attached after, since its write-back destroys the wire of every net whose
# wiring is not FIXED, special nets' included.

namespace eval cwp {}

# The router, run in the session that made the edits, crashed once it had
# routed (signal 11 in dbITerm::setAccessPoint, writing its access points
# back, with the edit session's callbacks still on the block). So the
# editing session writes its database and the list of touched nets, and a
# session of its own (route_touched_run.tcl) loads them, routes and writes
# the result to db_out. The editing session must not write db_out itself.
proc cwp::route_touched_apart {nets drc_report work_dir db_out {window_cells {}}} {
    file mkdir $work_dir
    set pre $work_dir/route_touched_pre.odb
    set list $work_dir/route_touched_nets.txt
    set fh [open $list w]
    foreach net $nets {
        puts $fh [$net getName]
    }
    close $fh
    set cell_list $work_dir/route_touched_cells.txt
    set fh [open $cell_list w]
    foreach inst $window_cells {
        puts $fh [$inst getName]
    }
    close $fh
    set ::env(CWP_TOUCHED_CELLS)  $cell_list
    write_db $pre
    set ::env(CWP_TOUCHED_IN)     $pre
    set ::env(CWP_TOUCHED_NETS)   $list
    set ::env(CWP_TOUCHED_DRC)    $drc_report
    set ::env(CWP_TOUCHED_WORK)   $work_dir
    set ::env(CWP_TOUCHED_OUT)    $db_out
    set ::env(CWP_TOUCHED_RESULT) $work_dir/route_touched_result.txt
    file delete $::env(CWP_TOUCHED_RESULT) $db_out
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads [thread_count] \
        $::env(CWP_FLOW_DIR)/scripts/route_touched_run.tcl >@ stdout 2>@ stderr
    if {![file exists $db_out] || ![file exists $::env(CWP_TOUCHED_RESULT)]} {
        error "route_touched: the routing session wrote no database"
    }
    set fh [open $::env(CWP_TOUCHED_RESULT)]
    set markers [string trim [read $fh]]
    close $fh
    file delete $pre
    return $markers
}

# Patch rectangles by net name, from def_patches.py's output. Each line is
# split on spaces, not read as a Tcl list: a list reading drops the
# backslashes of an escaped name (u_sram.read_data\[45\]), which then
# matched no net, and every net with a bus index in its name was held
# without its patches (run 16's revision B: 48 spacing markers beside such
# patches, which the router could not see). Every patch must name a net of
# the block.
proc cwp::read_patches {block patch_file} {
    set patches [dict create]
    set fh [open $patch_file]
    while {[gets $fh line] >= 0} {
        set fields [split $line " "]
        if {[llength $fields] != 6} {
            close $fh
            error "route_touched: unparsed patch line: $line"
        }
        lassign $fields name layer x1 y1 x2 y2
        if {[$block findNet $name] eq "NULL"} {
            close $fh
            error "route_touched: a patch names no net of the block: $name"
        }
        dict lappend patches $name [list $layer $x1 $y1 $x2 $y2]
    }
    close $fh
    return $patches
}

proc cwp::route_touched {nets drc_report work_dir {window_cells {}}} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach net $nets {
        dict set touched [$net getName] $net
    }
    file mkdir $work_dir
    set t0 [clock seconds]

    # Patch rectangles of every net, from a DEF of this database
    set def_file $work_dir/route_touched.def
    set patch_file $work_dir/route_touched_patches.txt
    write_def $def_file
    exec python3 $::env(CWP_FLOW_DIR)/scripts/def_patches.py $def_file $patch_file >@ stdout
    file delete $def_file
    set patches [cwp::read_patches $block $patch_file]
    set patch_count 0
    dict for {name rects} $patches {
        incr patch_count [llength $rects]
    }
    set held_patches 0

    # Windows around the cells that the ECO placed or connected anew
    # (window_cells; by default every cell that a touched net reaches): a
    # held net with a shape in one would block the new pin access (run 14's
    # revision B: three M2 shorts between new cells' nets and held wires
    # over them).
    # Such nets are released, routed with the touched ones. Windows are
    # kept in buckets of 2 um.
    set dbu [$block getDbUnitsPerMicron]
    set bucket [expr {2 * $dbu}]
    set margin [expr {$dbu / 2}]
    set windows [dict create]
    if {[llength $window_cells] == 0} {
        foreach net [dict values $touched] {
            foreach iterm [$net getITerms] {
                lappend window_cells [$iterm getInst]
            }
        }
    }
    foreach inst [lsort -unique $window_cells] {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $margin}]
        set y1 [expr {[$box yMin] - $margin}]
        set x2 [expr {[$box xMax] + $margin}]
        set y2 [expr {[$box yMax] + $margin}]
        for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
            for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
                dict lappend windows $bx,$by [list $x1 $y1 $x2 $y2]
            }
        }
    }
    set released 0

    # The database's access points from earlier routing go. The router
    # loads them, recomputes those of a cell class that a new cell or a
    # released net brings, and in writing back clears that class's old ones
    # while the cells on held nets still point at them (run 15's tries:
    # signal 11 in dbITerm::setAccessPoint, or DRT-0300 where the pointer
    # was empty). With none loaded, it computes them all afresh.
    set classes [dict create]
    set most_index 0
    foreach inst [$block getInsts] {
        dict set classes [[$inst getMaster] getName] [$inst getMaster]
        set most_index [expr {max($most_index, [$inst getPinAccessIdx])}]
    }
    foreach master [dict values $classes] {
        for {set index 0} {$index <= $most_index} {incr index} {
            $master clearPinAccess $index
        }
    }
    puts "route_touched: access points of [dict size $classes] cell masters cleared (indices 0 to $most_index)"

    set tech [[ord::get_db] getTech]
    set itr  [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set ps   [odb::dbWirePathShape]
    set held [dict create]
    set detached [dict create]
    set held_boxes 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $touched $name]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set boxes {}
        set in_window 0
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $ps]} {
                set shape [$ps cget -shape]
                set x1 [$shape xMin]
                set y1 [$shape yMin]
                set x2 [$shape xMax]
                set y2 [$shape yMax]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend boxes [list via $via {*}[$shape getViaXY]]
                    set low [expr {[[$via getBottomLayer] getRoutingLevel] <= 1}]
                } else {
                    set layer [$shape getTechLayer]
                    lappend boxes [list wire $layer $x1 $y1 $x2 $y2]
                    set low [expr {[$layer getRoutingLevel] <= 2}]
                }
                if {$low && !$in_window} {
                    for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket && !$in_window} {incr bx} {
                        for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket && !$in_window} {incr by} {
                            if {![dict exists $windows $bx,$by]} continue
                            foreach window [dict get $windows $bx,$by] {
                                lassign $window wx1 wy1 wx2 wy2
                                if {$x1 < $wx2 && $x2 > $wx1 && $y1 < $wy2 && $y2 > $wy1} {
                                    set in_window 1
                                    break
                                }
                            }
                        }
                    }
                }
            }
        }
        if {$in_window} {
            odb::dbWire_destroy $wire
            dict set touched $name $net
            incr released
            continue
        }
        # The router's write-back destroys the wire of every net whose
        # wiring is not FIXED, special nets' too: the held wire is detached
        # from its net while the router runs, and attached again after.
        $wire detach
        dict set detached $name $wire
        set swire [odb::dbSWire_create $net ROUTED]
        foreach box $boxes {
            if {[lindex $box 0] eq "via"} {
                lassign $box kind via x y
                odb::dbSBox_create $swire $via $x $y COREWIRE
            } else {
                # A shape type other than NONE keeps the router from
                # extending the rectangle's ends by half its width.
                lassign $box kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
            }
            incr held_boxes
        }
        if {[dict exists $patches $name]} {
            foreach patch [dict get $patches $name] {
                lassign $patch layer_name x1 y1 x2 y2
                set layer [$tech findLayer $layer_name]
                if {$layer eq "NULL"} {
                    error "route_touched: no layer $layer_name for a patch of $name"
                }
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
                incr held_boxes
                incr held_patches
            }
        }
        # The router takes a special net with guides for one to route
        # (DRT-0218)
        $net clearGuides
        $net setSpecial
        dict set held $name $net
    }
    puts [format "route_touched: %d nets held as special wiring (%d shapes, %d of the %d patch rectangles), %d to route (%d of them released from the windows), %d s" \
              [dict size $held] $held_boxes $held_patches $patch_count [dict size $touched] $released [expr {[clock seconds] - $t0}]]

    # Guides for the nets to route, now the only regular nets with pins.
    # A final database keeps no guides, so the released nets have none.
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion -verbose

    # With nets held as special wiring, the router stops after it has
    # written the wiring, on writing its access points back (DRT-0300,
    # "Preferred access point is not found": the held nets' pins get
    # none). That stop is taken here; the touched nets' wiring is checked
    # below, and sign-off's routing and drc groups judge the result.
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(CWP_ECO_DRT_ITERATIONS) \
                    -verbose 1} message]} {
        if {![string match "*DRT-0300*" $message]} {
            error $message
        }
        puts "route_touched: the router stopped on writing its access points (DRT-0300)"
    }
    set markers 0
    set fh [open $drc_report]
    foreach line [split [read $fh] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $fh

    # The held nets get their regular wiring back
    foreach net [dict values $held] {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "route_touched: held net [$net getName] got a wire from the router"
        }
        [dict get $detached [$net getName]] attach $net
    }
    set unrouted {}
    foreach net [dict values $touched] {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted] > 0} {
        error "route_touched: [llength $unrouted] touched nets have no wire: [lrange $unrouted 0 9]"
    }
    puts [format "route_touched: %d held nets restored, %d nets routed, %d router violations left, %d s in all" \
              [dict size $held] [dict size $touched] $markers [expr {[clock seconds] - $t0}]]
    return $markers
}
