# ==============================================================================
# global_route_hooks.tcl  Hold delay at registers that capture input ports
# ==============================================================================

# ------------------------------------------------------------------------------
# Input ports
# ------------------------------------------------------------------------------
# Inputs are held against the mean core_clk arrival, and the registers that
# capture the broadcast are clocked after it at the fast corner. In run 28
# the hold repair after global route stopped (RSZ-0064) with four of them,
# u_reg_bridge.bcast_event bits 11, 7, 8 and 9, at -17.6 to -0.8 ps, each
# behind one HB4xp67 and with 51 to 98 ps of setup at slow. Each register
# that an input port reaches with less than the hold margin gets HB1xp67
# cells at its D pin, about 9 ps each at FF and 29 ps at SS there, as many
# as cover the shortfall and as its setup slack allows with 10 ps left.
# Run on run 28's global route database in a query session, it put 5 cells
# at those four registers, whose hold then read +0.9 to +12.5 ps and setup
# +17.7 to +40.5 ps with the global route's parasitics.
set ::input_hold_cell     HB1xp67_ASAP7_75t_R
set ::input_hold_cell_ff  9.0
set ::input_hold_cell_ss  30.0

proc global_route_after_repair {} {
    set margin $::env(HOLD_SLACK_MARGIN)
    # Names and slacks first: a later timing query frees the path objects.
    set short [list]
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [$path pin]
        if {[get_property $pin is_port]} continue
        if {![get_property [get_property $path startpoint] is_port]} continue
        lappend short [get_full_name $pin]
    }
    set inserted 0
    foreach name $short {
        set pin   [get_pins $name]
        set hold  [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "" || $setup eq "" || $hold >= $margin} continue
        set wanted  [expr {int(ceil(($margin - $hold) / $::input_hold_cell_ff))}]
        set allowed [expr {int(floor(($setup - 10.0) / $::input_hold_cell_ss))}]
        set count   [expr {max(min($wanted, $allowed), 0)}]
        utl::report [format "Input hold: %s hold %.1f ps, setup %.1f ps, %d cells" $name $hold $setup $count]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $::input_hold_cell -load_pins [get_pins $name] -buffer_name input_hold
            incr inserted
        }
    }
    utl::report "Input hold: [llength $short] endpoints below the margin, $inserted delay cells"
}
