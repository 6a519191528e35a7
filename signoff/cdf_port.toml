# ==============================================================================
# cdf_port.toml  Sign-off configuration of the port partition
# ==============================================================================
include = "signoff/cdf_port.limits.toml"
design  = "designs/cdf_port.json"

[files]
synth = "build/flow/cdf_port/1_synth.v"
odb   = "build/flow/cdf_port/6_final.odb"
gds   = "build/flow/cdf_port/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cdf_port/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdf_port/shift.sdc"]
