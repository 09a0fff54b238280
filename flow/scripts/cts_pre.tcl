# ---------------------------------------------------------------
# cts_pre.tcl  Clock wires on M5, SRAM clock pins off the tree
# ---------------------------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, which clocks
# them far from their flops. Their clock pins are taken off the net here,
# and each gets a buffer of its own at the leaf level of the register tree
# once that is built (cts_post.tcl).

set_wire_rc -clock -layer M5

# Padding for the legalisations after the tree and its repair
source $::env(CWP_FLOW_DIR)/scripts/padding.tcl

set ::cwp_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "cts_pre: [$inst getName] has no clock"
    }
    lappend ::cwp_sram_clocks [list $inst [$net getName]]
    $iterm disconnect
}
puts "cts_pre: [llength $::cwp_sram_clocks] SRAM clock pins held off the tree"

# Revision B's spare cells, placed before the tree so that their flops join it
source $::env(CWP_FLOW_DIR)/scripts/spare_cells.tcl
