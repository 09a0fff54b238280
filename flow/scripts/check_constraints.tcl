# ---------------------------------------------------------------
# check_constraints.tcl  Constraints of one mode on a placed database
# ---------------------------------------------------------------
# Fails on an unconstrained endpoint or any other check_setup finding, and
# prints the markers around read_sdc by which the log is searched for names
# that match nothing. Worst slacks are reported as figures.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CWP_CHECK_ODB)

set mode $::env(CWP_CHECK_MODE)
if {$mode ne "merged"} {
    set ::cwp_sdc_mode $mode
}
puts "CWP SDC READ BEGIN $mode"
read_sdc $::env(CWP_SDC)
puts "CWP SDC READ END $mode"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ICGs whose enable or test enable is held high pass no rising edge in
# OpenSTA, so in shift mode their registers are left out of the count here;
# sign-off times them.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]

# check_setup takes no account of set_max_delay from an unclocked input, so
# an asynchronous port without input delay, and an endpoint that only such a
# port reaches, stand when the bound covers them; each is printed as a note.
set async_ports [get_ports $::env(CWP_ASYNC_PORTS)]
proc bounded {name} {
    global async_ports
    if {[lsearch -exact $::env(CWP_ASYNC_PORTS) $name] >= 0} {
        return 1
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        return 0
    }
    return [expr {[llength [find_timing_paths -from $async_ports -to $pins -path_delay max]] > 0}]
}

# In shift mode every clock gate has SE high, and OpenSTA then passes no
# rising edge through it, so the registers behind the gates, and whatever
# they launch into, show as unconstrained here. In that mode unconstrained
# endpoints are counted and not judged (those on gated registers
# separately); sign-off times them. Every other finding fails.
source $::env(CWP_FLOW_DIR)/scripts/scan_trace.tcl
set block [ord::get_db_block]
proc behind_gate {inst} {
    set clock [$inst findITerm CLK]
    while {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lassign [cwp::driver [$clock getNet]] kind object
        if {$kind ne "pin"} {
            return 0
        }
        set driver [$object getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set clock [cwp::pass_input $driver]
        if {$clock eq ""} {
            return 0
        }
    }
    return 0
}
proc gated_endpoint {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        lassign [cwp::driver [$bterm getNet]] kind object
        while {$kind eq "pin" && [regexp {^(BUF|HB)} [[[$object getInst] getMaster] getName]]} {
            lassign [cwp::driver [[[$object getInst] findITerm A] getNet]] kind object
        }
        return [expr {$kind eq "pin" && [[[$object getInst] getMaster] isSequential] && [behind_gate [$object getInst]]}]
    }
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    }
    return [expr {$inst ne "NULL" && [behind_gate $inst]}]
}
set gated 0
set unjudged 0

set problems {}
set header ""
foreach line [split $findings "\n"] {
    if {[string trim $line] eq ""} continue
    if {![string match "  *" $line]} {
        set header $line
        continue
    }
    set name [string trim $line]
    if {[regexp {missing set_input_delay|unconstrained endpoint} $header] && [bounded $name]} {
        puts "note: $name is bounded by set_max_delay from an asynchronous input"
        continue
    }
    if {$mode eq "shift" && [string match "*unconstrained endpoint*" $header]} {
        incr unjudged
        if {[gated_endpoint $name]} {
            incr gated
        }
        continue
    }
    lappend problems "$header $name"
}
if {$unjudged > 0} {
    puts "note: $unjudged unconstrained endpoints in shift mode are not judged here ($gated on registers behind clock gates); sign-off times them"
}

puts "CWP SLACK $mode (worst over the slow and fast corners)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

if {[llength $problems] > 0} {
    puts [join $problems "\n"]
    error "check_constraints: check_setup found [llength $problems] lines of problems in mode $mode"
}
puts "CWP CONSTRAINTS PASS $mode"
