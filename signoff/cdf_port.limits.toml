# ==============================================================================
# cdf_port.limits.toml  Specification limits of the port partition
# ==============================================================================
kind  = "block"
kit   = "asap7"
cells = 44000                      # twice the 22,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% rail budget

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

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
name           = "rx*_clk"
modes          = ["func"]
period_ns      = 6.3993            # 156.25 MHz + 100 ppm
uncertainty_ns = [0.010, 0.192]

[[timing.clock]]
name           = "tx_clk"
modes          = ["func"]
period_ns      = 3.2
uncertainty_ns = [0.010, 0.096]

# ------------------------------------------------------------------------------
# Clocks: scan shift mode
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]
