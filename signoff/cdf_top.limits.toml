# ==============================================================================
# cdf_top.limits.toml  Specification limits of the switch core top level
# ==============================================================================
kind  = "block"
kit   = "asap7"
cells = 36000                      # twice the 18,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                  # top share of the 3% rail budget

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0  # merge buffer
macro_mw.fakeram7_256x32    = 2.0  # module-to-tower table

[timing]
max_delay_ns = 0.8                 # Gray pointer datapath; no crossing is bounded looser

# ------------------------------------------------------------------------------
# Clocks: functional mode
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.8317            # 30 x 40.079 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "p*_rx*_clk"
modes          = ["func"]
period_ns      = 6.3993            # 156.25 MHz + 100 ppm
uncertainty_ns = [0.010, 0.192]

[[timing.clock]]
name           = "p*_tx_clk"
modes          = ["func"]
period_ns      = 3.2
uncertainty_ns = [0.010, 0.096]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.010, 0.750]

# ------------------------------------------------------------------------------
# Clocks: scan shift mode
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ------------------------------------------------------------------------------
# Port budgets: functional mode
# ------------------------------------------------------------------------------
[[timing.port]]
name     = "p*_rx*_data*"          # SerDes receive, on each lane's rx_clk
modes    = ["func"]
input_ns = [0.0, 2.6]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "p*_tx*_data*"         # SerDes transmit, on the port's tx_clk
modes     = ["func"]
output_ns = [0.0, 1.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "bcast_data*"           # event-ID and bunch-crossing broadcast
modes    = ["func"]
input_ns = [0.0, 0.42]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "mon_data*"            # monitoring bus
modes     = ["func"]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "reg_req"
modes    = ["func"]
input_ns = [0.0, 12.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "reg_we"
modes    = ["func"]
input_ns = [0.0, 12.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "reg_addr*"
modes    = ["func"]
input_ns = [0.0, 12.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "reg_wdata*"
modes    = ["func"]
input_ns = [0.0, 12.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "reg_ack"
modes     = ["func"]
output_ns = [0.0, 12.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "reg_rdata*"
modes     = ["func"]
output_ns = [0.0, 12.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------------------
# Throughput, from the testbench's FIGURE lines
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_port_in_per_kcycle"    # words taken in per port per 1,000 core cycles, least port
min    = 515

[[goal]]
figure = "bench_tower_out_per_kcycle"  # words emitted per tower per 1,000 core cycles, saturated
min    = 990
