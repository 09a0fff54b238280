// ---------------------------------------------------------------
// cwp.vlt  Verilator lint waivers
// ---------------------------------------------------------------
`verilator_config

// Scan inputs are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/cwp.sv" -match "*scan_in*"

// Shared sizes that only some units use
lint_off -rule UNUSEDPARAM -file "*rtl/cwp_pkg.sv"

// One model file holds the clock-gate cell
lint_off -rule DECLFILENAME -file "*tb/models/icg_cell.sv"
