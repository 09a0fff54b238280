# ---------------------------------------------------------------
# scan_swap.tcl  Scan flops in place of the mapped D flops
# ---------------------------------------------------------------
# Each DFFHQN becomes the SDFH of its drive and Vt with the same name and
# nets, and its scan enable joins scan_en. Scan inputs stay open until the
# chains are stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        if {[[$inst getMaster] isSequential]} {
            dict incr kept $master
        }
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFH${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH"
dict for {master count} $kept {
    puts "scan_swap: $count $master kept (no scan equivalent)"
}
