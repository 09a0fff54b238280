# ---------------------------------------------------------------
# route_touched_run.tcl  The routing session of cwp::route_touched_apart
# ---------------------------------------------------------------
# Reads the editing session's database and list of touched nets, routes
# those nets with every other net held (route_touched.tcl) and writes the
# database and the number of router violations left.
source $::env(CWP_FLOW_DIR)/scripts/route_touched.tcl
read_db $::env(CWP_TOUCHED_IN)
set block [ord::get_db_block]
set nets {}
set fh [open $::env(CWP_TOUCHED_NETS)]
while {[gets $fh name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route_touched_run: no net $name"
    }
    lappend nets $net
}
close $fh
set cells {}
set fh [open $::env(CWP_TOUCHED_CELLS)]
while {[gets $fh name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "route_touched_run: no cell $name"
    }
    lappend cells $inst
}
close $fh
set markers [cwp::route_touched $nets $::env(CWP_TOUCHED_DRC) $::env(CWP_TOUCHED_WORK) $cells]
write_db $::env(CWP_TOUCHED_OUT)
set fh [open $::env(CWP_TOUCHED_RESULT) w]
puts $fh $markers
close $fh
