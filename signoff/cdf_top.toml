# ==============================================================================
# cdf_top.toml  Sign-off configuration of the switch core top level
# ==============================================================================
include = "signoff/cdf_top.limits.toml"
design  = "designs/cdf_top.json"

# The top's and the partition's builds, the flow's own unless -D points
# elsewhere
[vars]
top_build  = "build/flow/cdf_top"
port_build = "build/flow/cdf_port"

[files]
synth = "$top_build/1_synth.v"
odb   = "$top_build/6_final.odb"
gds   = "$top_build/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cdf_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdf_top/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The specification's budgets bind in functional mode. Clocks, resets and
# scan ports, and every port in shift mode, take the default below, which
# states the drivers and loads of the chip's neighbouring blocks.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "scan_in*"                  # 3 ns of the 10 ns shift cycle on the tester's side
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 3.0]

# In shift mode each functional port keeps its budget against scan_clk. The
# register port's 12 ns exceed the shift period, so it takes the tester's 3 ns.
[[timing.port]]
name     = "p*_rx*_data*"
modes    = ["shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name      = "p*_tx*_data*"
modes     = ["shift"]
output_ns = [0.0, 1.3]

[[timing.port]]
name     = "bcast_data*"
modes    = ["shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name      = "mon_data*"
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = "reg_*"
modes    = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "cdf_port"
lef  = "$port_build/views/cdf_port.lef"
gds  = "$port_build/6_final.gds"
lib  = { slow = "$port_build/views/cdf_port_slow.lib", typical = "$port_build/views/cdf_port_typical.lib", fast = "$port_build/views/cdf_port_fast.lib" }
