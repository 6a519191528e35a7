# ==============================================================================
# eco_hooks.tcl  Tie cells and slew on the routed top
# ==============================================================================
# The tie step is the global route's (global_route_hooks.tcl).
source $::env(FLOW_DIR)/cdf_top/global_route_hooks.tcl

# ------------------------------------------------------------------------------
# Tie cells and slew
# ------------------------------------------------------------------------------
# The global route gives each load of a shared tie net its own tie cell.
# The step runs again here, and changes nothing unless a tie net is still
# shared; the repair then reroutes the new nets.
# Apart from the shared tie nets, the sign-off run on top run 28 read one
# slew miss at SS: a D pin of a tower's merge buffer, 326 ps against 320,
# where one BUFx2 drives a trailer bit to every tower. Slew repair with the
# extracted parasitics comes ahead of the timing repair, so that its
# buffers are timed.
proc eco_before_repair {} {
    top_tie_fanout
    repair_design -slew_margin 5 -cap_margin 5
}
