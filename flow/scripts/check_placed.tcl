# ---------------------------------------------------------------
# check_placed.tcl  Legal placement, supplies and Vt mix
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CWP_CHECK_ODB)
set block [ord::get_db_block]
set failures 0

# placement
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    puts "FAIL: $unplaced instances are not placed"
    incr failures
}
if {[catch {check_placement -verbose} message]} {
    puts "FAIL: check_placement: $message"
    incr failures
}

# supplies
if {[catch {source $::env(CWP_FLOW_DIR)/scripts/check_supply.tcl} message]} {
    puts "FAIL: $message"
    incr failures
}

# Vt mix over the standard cells, taps and fill aside
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt_pct [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
puts [format "Vt mix: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
          [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_pct]
if {$slvt_pct > $::env(CWP_SLVT_MAX_PCT)} {
    puts [format "FAIL: SLVT is %.1f%% of the cells, above %s%%" $slvt_pct $::env(CWP_SLVT_MAX_PCT)]
    incr failures
}

if {$failures > 0} {
    puts "CHECK PLACED FAIL: $failures findings"
    exit 1
}
puts "CHECK PLACED PASS"
