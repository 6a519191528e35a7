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
# Scan
# ------------------------------------------------------------------------------
# The floorplan swaps every flop but the synchronizer first stages for a scan
# flop and the placement stitches the chains, so the final netlist has SE and
# SI pins and scan port wiring that the RTL lacks.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["egr_kind",
          "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
          "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "egr_kind repeats egr_data[31:30], and no register is wider than 16 bits"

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
name     = "egr_valid"                 # from the tower's output register beside the inner edge
input_ns = [0.0, 0.25]

[[timing.port]]
name     = "egr_kind*"
input_ns = [0.0, 0.25]

[[timing.port]]
name     = "egr_data*"
input_ns = [0.0, 0.25]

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
