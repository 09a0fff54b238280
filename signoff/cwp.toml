# ---------------------------------------------------------------
# cwp.toml  Sign-off configuration of the cwp block
# ---------------------------------------------------------------
include = "signoff/cwp.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/cwp/results/asap7/cwp/base/1_2_yosys.v"
odb   = "build/cwp/results/asap7/cwp/base/6_final.odb"
gds   = "build/cwp/results/asap7/cwp/base/6_final.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/cwp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/cwp_shift.sdc"]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latch are added in the layout"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"

# ---------------------------------------------------------------
# Ports without an interface budget
# ---------------------------------------------------------------
# Clock and reset pins, scan ports in the functional mode and functional
# ports in the shift mode carry no budget of the specification. Their
# drivers and loads are held to the outside's.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3
