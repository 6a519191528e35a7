# ==============================================================================
# views.tcl  Abstract, timing and netlist views of a routed block
# ==============================================================================
# One corner a session, because with several corners loaded every view gets
# the slow corner's clock to output.

set stage_dir $::env(STAGE_DIR)
set design    $::env(DESIGN_NAME)
set corner    $::env(VIEW_CORNER)
set source    [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
set views     [expr {$source eq "6_final" ? "$stage_dir/views" : "$stage_dir/views_$source"}]
set libraries [dict get [list \
    slow    $::env(WC_NLDM_LIB_FILES) \
    typical $::env(TC_NLDM_LIB_FILES) \
    fast    $::env(BC_NLDM_LIB_FILES)] $corner]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# The top also reads its RAMs' single view and the partition's view of the
# same corner, which libraries.tcl, written for the slow corner, does not.
if {$design eq "cdf_top"} {
    set libraries [concat $libraries $::env(ADDITIONAL_LIBS)]
    set port_views $::env(PORT_VIEWS)
    set ::env(PORT_VIEWS) $stage_dir/views_port_$corner
    file mkdir $::env(PORT_VIEWS)
    file copy -force $port_views/cdf_port.lef $::env(PORT_VIEWS)/cdf_port.lef
    file copy -force $port_views/cdf_port_$corner.lib $::env(PORT_VIEWS)/cdf_port_slow.lib
}
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $stage_dir/$source.odb

# Without the driving cell, which write_timing_model would add to every arc
set ::block_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The platform's extraction rules hold one RC corner, so every view reads the
# final SPEF. Early views, which let the top start before the partition is
# routed, take the global route's estimate instead.
if {$source eq "6_final"} {
    read_spef $stage_dir/6_final.spef
} else {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Boundary transitions
# ------------------------------------------------------------------------------
# write_timing_model gives every arc one value, taken at the transitions set
# here. Setup is taken with the data inputs at 200 ps, above all but 6 of
# the 600 core clock inputs of top run 31c at slow (up to 216 ps), and hold
# with none. With none set, the hold cell at each register port input read
# 45 ps faster than behind the top's 130 ps. The clock pins keep no
# transition, because the clock-to-output tables, which serve setup and
# hold alike, are taken at it: 70 ps made the outputs 15 ps later at fast
# and their hold at the top that much better than flat timing reads.
set data_transition 200.0
set clock_names [list]
foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] { lappend clock_names [get_full_name $clock_source] }
}
set data_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in $clock_names ? [continue] : $port}
}]
set_input_transition -max $data_transition $data_inputs
set_input_transition -min 0.0              $data_inputs

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
source $::env(FLOW_DIR)/common/view_derates.tcl
view_derates $views/${design}_$corner.lib $data_inputs
if {$source eq "6_final"} {
    file copy -force $stage_dir/6_final.spef $views/${design}_$corner.spef
}
# The top's tree stands each partition for its registers' mean core_clk
# arrival at slow, and reads it from here.
if {$design eq "cdf_port" && $corner eq "slow"} {
    source $::env(FLOW_DIR)/cdf_port/cts_hooks.tcl
    set means [register_mean_arrivals core_clk]
    if {[dict size $means] != 1} { error "views: no core_clk register arrival at $corner" }
    set latency [lindex [dict values $means] 0]
    set channel [open $views/${design}_clock.txt w]
    puts $channel [format "core_clk_mean_slow_ps %.1f" $latency]
    close $channel
    utl::report [format "Mean core_clk register arrival at %s: %.1f ps" $corner $latency]
}
if {$corner eq "slow"} {
    # The block's own shapes are its obstructions, because with one rectangle
    # over each occupied layer the top's router found no access to its pins.
    write_abstract_lef $views/$design.lef
    # The bloat can cover a pin with its own wire's obstruction, which left
    # the top no access point on one pin of run 18's abstract (DRT-0073).
    utl::report [exec python3 [file dirname $::env(FLOW_DIR)]/scripts/flow/abstract_pins.py \
        $::env(TECH_LEF) $views/$design.lef]
    if {$source eq "6_final"} { file copy -force $stage_dir/6_final.v $views/$design.v }
    foreach mode {func shift} {
        file copy -force [file dirname $::env(SDC_FILE)]/$mode.sdc $views/${design}_$mode.sdc
    }
}
