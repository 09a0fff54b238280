# ---------------------------------------------------------------
# route_patches.tcl  cwp::read_patches on def_patches.py's output
# ---------------------------------------------------------------
# tclsh tests/cases/route_patches.tcl PATCHES [bad]
# A stand-in block knows the nets n\[0\] and n1 of def_patches_good.def.
# Each name must come back as the block spells it, backslashes kept; with
# 'bad', a patch of a net that the block lacks must stop the reader.
source [file join [file dirname [info script]] .. .. flow scripts route_touched.tcl]

proc stand_in_block {method name} {
    if {$method ne "findNet"} {
        error "stand_in_block: no method $method"
    }
    if {$name eq {n\[0\]} || $name eq "n1"} {
        return net
    }
    return NULL
}

lassign $argv patch_file mode
set patches [cwp::read_patches stand_in_block $patch_file]
set want [dict create {n\[0\]} {{M3 248148 26393 248166 26402} {M2 38506 86814 38529 86832}} \
              n1 {{M2 5 15 15 25}}]
foreach name [dict keys $want] {
    if {![dict exists $patches $name] || [dict get $patches $name] ne [dict get $want $name]} {
        puts "ROUTE PATCHES FAIL: $name read as [expr {[dict exists $patches $name] ? [dict get $patches $name] : {nothing}}]"
        exit 1
    }
}
if {[dict size $patches] != [dict size $want]} {
    puts "ROUTE PATCHES FAIL: nets [dict keys $patches]"
    exit 1
}
if {$mode eq "bad"} {
    set fh [open $patch_file a]
    puts $fh "n2 M2 0 0 1 1"
    close $fh
    cwp::read_patches stand_in_block $patch_file
}
puts "ROUTE PATCHES PASS"
