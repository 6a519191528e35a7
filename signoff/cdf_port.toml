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

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The partition's share of the top's budgets, as derived in its constraints.
# Each port keeps its budget in both modes.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "rx*_data*"                 # 2.6 ns at the chip pin, 0.1 ns on the top's route
input_ns = [0.0, 2.7]

[[timing.port]]
name      = "tx*_data*"                # 1.3 ns at the chip pin, 0.1 ns on the top's route
output_ns = [0.0, 1.4]

[[timing.port]]
name     = "egr_valid"                 # from top registers up to half the die away
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "egr_kind*"
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "egr_data*"
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "cfg_req"
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "cfg_we"
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "cfg_addr*"
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "cfg_wdata*"
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "ing_*"                    # to the top's ingress capture
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "egr_ready"
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "cfg_ack"
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "cfg_rdata*"
output_ns = [0.0, 0.55]

[[timing.port]]
name     = "scan_in*"                  # chains to and from the neighbouring levels
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 3.0]

# ------------------------------------------------------------------------------
# Macros of the top, for the bench that tests the partition where it stands
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
