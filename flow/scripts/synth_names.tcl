# ---------------------------------------------------------------
# synth_names.tcl  The flow's synthesis, with flip-flops named by register
# ---------------------------------------------------------------
# The flow's synthesis script calls 'renames -wire' after coarse synthesis,
# ahead of flip-flop mapping, but no such command exists, and every flop
# came out with a generated name (run 07: 15,144 registers of the RTL found
# no partner by name in the final netlist). This procedure stands in for it:
# each flip-flop cell takes the name of the wire that it drives, so that
# dfflibmap, the scan swap and the layout keep the register's name.

proc renames {args} {
    yosys rename -wire t:*DFF*
    puts "synth_names: flip-flops named after the registers they drive"
}

source $::env(SCRIPTS_DIR)/synth.tcl
