# ---------------------------------------------------------------
# probe_join.tcl  Take a buffer out of a probe's copy of a database
# ---------------------------------------------------------------
# The buffer's output net is joined back to its input: every other pin on
# the output net moves to the input net, then the buffer and its output
# net are destroyed. Used by hold_probe.tcl and hold_cause.tcl.

proc probe_join_across {inst in_name out_name} {
    set input [[$inst findITerm $in_name] getNet]
    set output [[$inst findITerm $out_name] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend sinks $iterm
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
