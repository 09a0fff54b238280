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

[[allow]]
what   = "latch"
names  = ["scan_lockup_15"]
reason = "lockup latch of chain 15, between its cfg_clk and core_clk flops"

# ---------------------------------------------------------------
# Unused inputs
# ---------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["dl_desc[61]", "dl_desc[62]", "dl_desc[63]"]
reason = "reserved descriptor bits, ignored by the block"

# ---------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.u_cfg.request", "u_csr.u_core.acknowledge", "u_qstate.clear_done"]
reason = "register-port request, its acknowledge and the clear-pass status, each a level held through a four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.u_cfg.request_write", "u_csr.u_cfg.request_address", "u_csr.u_cfg.request_wdata"]
reason = "command held on cfg_clk while the request is up, captured on core_clk through a clock gate that the synchronised request opens"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.u_core.result_rdata", "u_csr.u_core.result_error"]
reason = "result held on core_clk while the acknowledge is up, loaded into the cfg_clk response registers on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1"]
modes  = ["func"]
reason = "asynchronous core reset, into its two-flop synchroniser on core_clk"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset.stage1"]
modes  = ["func"]
reason = "asynchronous register-port reset, into its two-flop synchroniser on cfg_clk"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"
# The steady-state window, ahead of the drain and the BIND writes
from_ns  = "window_from_ns"
to_ns    = "window_to_ns"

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
