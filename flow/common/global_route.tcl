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

# The margins leave room for what extraction reads worse than the global
# route: in partition run 18, 52 to 58 scan enable pins of the elastic
# buffer entries that passed here reached 330 to 361.5 ps at sign-off,
# against the 320 ps limit.
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
# A level may leave the timing repair out here (GRT_TIMING_REPAIR = 0), or
# bound the setup repair (GRT_SETUP_REPAIR_ARGS): at the top, run 18b's
# repair from -594.2 ps at 1,224 endpoints had not finished its first
# report line after 25 minutes.
if {![info exists ::env(GRT_TIMING_REPAIR)] || $::env(GRT_TIMING_REPAIR)} {
    set setup_args [expr {[info exists ::env(GRT_SETUP_REPAIR_ARGS)] ? $::env(GRT_SETUP_REPAIR_ARGS) : ""}]
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$setup_args
    stage_repair_hold
    stage_hook global_route_after_repair
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
} else {
    utl::report "Global route: timing repair left out at this level (GRT_TIMING_REPAIR = 0)"
}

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
