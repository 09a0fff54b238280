# ---------------------------------------------------------------
# scan_chains.tcl  Scan chains traced with their inversions
# ---------------------------------------------------------------

namespace eval scan {

    # Scan ends that a net reaches through buffers and inverters: a list of
    # {kind instance inversions}, where kind is si, latch or port.
    proc links {net inversions} {
        set found {}
        if {$net eq "NULL"} {
            return $found
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list si $inst $inversions]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst $inversions]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend found {*}[links [[$inst findITerm Y] getNet] $inversions]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend found {*}[links [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            }
        }
        return $found
    }

    # One chain from its scan input: a dict with elements (instances in
    # shift order), flops, latches, inversions and end (the scan output
    # reached, or what stopped the trace).
    proc trace {block index} {
        set port [$block findBTerm "scan_in\[$index\]"]
        set result [dict create elements {} flops 0 latches 0 inversions 0 end "no scan input"]
        if {$port eq "NULL"} {
            return $result
        }
        set found [links [$port getNet] 0]
        set seen [dict create]
        while {1} {
            if {[llength $found] != 1} {
                dict set result end "[llength $found] scan links after [llength [dict get $result elements]] elements"
                break
            }
            lassign [lindex $found 0] kind object inversions
            dict incr result inversions $inversions
            if {$kind eq "port"} {
                dict set result end $object
                break
            }
            if {[dict exists $seen [$object getName]]} {
                dict set result end "loop at [$object getName]"
                break
            }
            dict set seen [$object getName] 1
            dict lappend result elements $object
            if {$kind eq "si"} {
                dict incr result flops
                dict incr result inversions
                set output QN
            } else {
                dict incr result latches
                set output Q
            }
            set found [links [[$object findITerm $output] getNet] 0]
        }
        return $result
    }
}
