# ---------------------------------------------------------------
# scan_chains.tcl  Scan chains traced with their inversions
# ---------------------------------------------------------------

namespace eval scan {

    # Whether the other input of a two-input AND gate comes from the
    # scan_mode port through buffers only; the shift bench holds scan_mode
    # at 1, so that the gate then passes PIN.
    proc held_by_scan_mode {inst pin} {
        set other [expr {$pin eq "A" ? "B" : "A"}]
        set iterm [$inst findITerm $other]
        if {$iterm eq "NULL"} {
            return 0
        }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_mode"} {
                    return 1
                }
            }
            set driver "NULL"
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq "NULL" ||
                ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                return 0
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        return 0
    }

    # Scan ends that a net reaches through buffers, inverters and AND gates
    # opened by scan_mode: a list of {kind instance inversions}, where kind is
    # si, latch or port.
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
            } elseif {[regexp {^AND2} $master] && [held_by_scan_mode $inst $pin]} {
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
