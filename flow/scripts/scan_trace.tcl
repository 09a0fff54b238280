# ---------------------------------------------------------------
# scan_trace.tcl  Clock roots, data sources and chain links by odb
# ---------------------------------------------------------------

namespace eval cwp {
    variable roots [dict create]

    # Buffers, inverters and clock gates pass a clock; the first input is
    # the one that carries it.
    proc pass_input {inst} {
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [$inst findITerm CLK]
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [$inst findITerm A]
        }
        return ""
    }

    proc driver {net} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [list pin $iterm]
            }
        }
        return [list none ""]
    }

    # The top input port that clocks a pin, or "" for a generated clock.
    proc clock_root {iterm} {
        variable roots
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set key [$net getName]
        if {[dict exists $roots $key]} {
            return [dict get $roots $key]
        }
        lassign [driver $net] kind object
        set root ""
        if {$kind eq "port"} {
            set root $object
        } elseif {$kind eq "pin"} {
            set input [pass_input [$object getInst]]
            if {$input ne ""} {
                set root [clock_root $input]
            }
        }
        dict set roots $key $root
        return $root
    }

    # Where a data pin's value starts, through buffers and inverters only:
    # {port NAME}, {flop INST} or {logic ""}.
    proc data_source {iterm} {
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            lassign [driver $net] kind object
            if {$kind eq "port"} {
                return [list port $object]
            }
            if {$kind ne "pin"} {
                return [list logic ""]
            }
            set inst [$object getInst]
            if {[[$inst getMaster] isSequential]} {
                return [list flop $inst]
            }
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                return [list logic ""]
            }
            set net [[$inst findITerm A] getNet]
        }
        return [list logic ""]
    }

    proc is_scan_flop {inst} {
        return [string match SDFH* [[$inst getMaster] getName]]
    }

    # The scan links a net reaches through buffers, lockup latches and the
    # scan_mode gates at the outputs: a list of {si INST}, {latch INST} and
    # {port NAME}.
    proc scan_links {net} {
        set found {}
        if {$net eq "NULL"} {
            return $found
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list si $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|HB)} $master] ||
                      ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
                lappend found {*}[scan_links [[$inst findITerm Y] getNet]]
            }
        }
        return $found
    }

    # Chains from each scan input: a list of {port {element ...} end}, where
    # an element is a flop or a latch instance and end is the scan output
    # reached, or an error text.
    proc trace_chains {block} {
        set chains {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![regexp {^scan_in\[([0-9]+)\]$} $name -> index]} continue
            set elements {}
            set end "no scan output reached"
            set links [scan_links [$bterm getNet]]
            set seen [dict create]
            while {1} {
                if {[llength $links] != 1} {
                    set end "[llength $links] scan links after [llength $elements] elements"
                    break
                }
                lassign [lindex $links 0] kind object
                if {$kind eq "port"} {
                    set end $object
                    break
                }
                if {[dict exists $seen [$object getName]]} {
                    set end "loop at [$object getName]"
                    break
                }
                dict set seen [$object getName] 1
                lappend elements $object
                set output [expr {$kind eq "si" ? "QN" : "Q"}]
                set links [scan_links [[$object findITerm $output] getNet]]
            }
            lappend chains [list $index $elements $end]
        }
        return [lsort -integer -index 0 $chains]
    }
}
