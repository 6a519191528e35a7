# ==============================================================================
# cts.tcl  Clock trees, propagated timing repair and legalization
# ==============================================================================
# Hook points (flow/<level>/cts_hooks.tcl): cts_before_tree, cts_after_tree,
# cts_after_repair.
source $::env(FLOW_DIR)/common/stage.tcl
stage_hooks cts

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
stage_load 3_place.odb 0
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
repair_clock_inverters
stage_hook cts_before_tree

clock_tree_synthesis {*}$::env(CTS_ARGS)
stage_hook cts_after_tree

# ------------------------------------------------------------------------------
# Propagated constraints
# ------------------------------------------------------------------------------
# The SDC is read again with the tree built, so that clocks propagate and the
# port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
detailed_placement
estimate_parasitics -placement
stage_report 4_1_tree

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
stage_repair_hold
stage_hook cts_after_repair

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
stage_write 4_cts
estimate_parasitics -placement
stage_report 4_cts
