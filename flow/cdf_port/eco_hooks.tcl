# ==============================================================================
# eco_hooks.tcl  Port registers measured again on the routed partition
# ==============================================================================
# The clock tree stage moves late core_clk port registers with the
# placement's wire estimate (cts_hooks.tcl). Here they are measured with the
# extracted parasitics of the detailed route, and any still more than 30 ps
# from the mean at a corner (the specification allows 41.6 ps) is moved up
# its branch again. Its two nets are then routed again with the repair's.
source $::env(FLOW_DIR)/cdf_port/cts_hooks.tcl

proc eco_before_repair {} {
    port_registers_to_mean core_clk 30.0
}
