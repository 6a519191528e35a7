# ==============================================================================
# detail_route.tcl  Detailed routing and antenna check
# ==============================================================================
# Hook points (flow/<level>/detail_route_hooks.tcl): detail_route_before,
# detail_route_after.
source $::env(FLOW_DIR)/common/stage.tcl
stage_hooks detail_route

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# The router needs no propagated timing, whose SDC read takes minutes at the top.
stage_load 5_1_grt.odb 0
set reports $::env(STAGE_DIR)/reports
if {![grt::have_routes]} { error "detail_route: 5_1_grt.odb holds no global routes" }
stage_hook detail_route_before

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# A level may end the router's passes early (DROUTE_END_ITER), leaving
# what is still open in the DRC report.
set end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route \
    -output_drc      $reports/5_2_route_drc.rpt \
    -droute_end_iter $end_iter \
    -verbose         1

check_antennas -report_file $reports/5_2_antennas.txt
stage_hook detail_route_after
if {![design_is_routed]} { error "detail_route: nets are left unrouted" }

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
stage_write 5_2_route
