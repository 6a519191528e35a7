# ==============================================================================
# global_route.tcl  Global routing, repair on routed parasitics, antennas
# ==============================================================================
# Hook points (flow/<level>/global_route_hooks.tcl): global_route_before,
# global_route_after_repair, global_route_after.
source $::env(FLOW_DIR)/common/stage.tcl
stage_hooks global_route

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
stage_load 4_cts.odb 1
set reports $::env(STAGE_DIR)/reports

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_LAYER_ADJUSTMENT)
stage_hook global_route_before

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# A level may let the route end with overflow (GRT_ALLOW_CONGESTION = 1), so
# that the stage still writes its database and the congestion report names
# what is left, instead of stopping after all its iterations (GRT-0116).
pin_access
set congestion [expr {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route {*}$congestion -congestion_report_file $reports/5_1_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
stage_report 5_1_before_repair

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
stage_repair_hold
stage_hook global_route_after_repair
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# ASAP7's LEF has no antenna rules, so the check is expected to stay clean.
repair_antennas -iterations 5
check_antennas -report_file $reports/5_1_antennas.txt
check_placement -verbose
stage_hook global_route_after

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
global_connect
stage_write 5_1_grt
estimate_parasitics -global_routing
stage_report 5_1_grt
