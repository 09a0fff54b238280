# ---------------------------------------------------------------
# vt_mix_slvt_heavy.tcl  Bad case: SLVT raised to 40% of cells
# ---------------------------------------------------------------
# RVT cells become their SLVT twins, which share the footprint and pins,
# until SLVT holds 40% of the cells that the Vt mix counts.

read_db $::env(CWP_CASE_IN)
set db    [ord::get_db]
set block [ord::get_db_block]

set counted {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} continue
    lappend counted $inst
    if {$vt eq "SL"} {
        incr slvt
    }
}
set target [expr {int(ceil(0.40 * [llength $counted]))}]

set swapped 0
foreach inst $counted {
    if {$slvt >= $target} break
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} continue
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} continue
    $inst swapMaster $twin_master
    incr slvt
    incr swapped
}
if {$slvt < $target} {
    error "vt_mix_slvt_heavy: only $slvt of [llength $counted] cells could be SLVT"
}

write_db $::env(CWP_CASE_OUT)
puts "vt_mix_slvt_heavy: $swapped RVT cells swapped, SLVT $slvt of [llength $counted]"
