# ==============================================================================
# cdf_top.toml  Sign-off configuration of the switch core top level
# ==============================================================================
include = "signoff/cdf_top.limits.toml"
design  = "designs/cdf_top.json"

[files]
synth = "build/flow/cdf_top/1_synth.v"
odb   = "build/flow/cdf_top/6_final.odb"
gds   = "build/flow/cdf_top/6_final.gds"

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
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "cdf_port"
lef  = "build/flow/cdf_port/views/cdf_port.lef"
gds  = "build/flow/cdf_port/6_final.gds"
lib  = { slow = "build/flow/cdf_port/views/cdf_port_slow.lib", typical = "build/flow/cdf_port/views/cdf_port_typical.lib", fast = "build/flow/cdf_port/views/cdf_port_fast.lib" }
