# ==============================================================================
# global_route_hooks.tcl  Configuration hold and scan enable fanout
# ==============================================================================

# ------------------------------------------------------------------------------
# Configuration inputs
# ------------------------------------------------------------------------------
# The configuration capture registers stand behind u_regs.u_capture_gate and
# are clocked after the core mean, so in shift their inputs need more hold
# delay than the functional mode shows. The flow holds these inputs 50 ps
# early (func.sdc), but in run 22 the hold repair stopped 17 ps short of its
# margin at cfg_addr[1] (RSZ-0064) with two HB4xp67 cells in each path, and
# sign-off read shift hold at FF 3.1 ps short at cfg_we, although those
# paths kept 78 to 87 ps of setup at SS once routed. Each capture register
# still short of the hold margin here gets HB1xp67 cells at its D pin, about
# 13 ps each at FF and 27 ps at SS, as many as cover the shortfall and as
# its setup slack allows with 10 ps left.
set ::config_hold_cell     HB1xp67_ASAP7_75t_R
set ::config_hold_cell_ff  12.0
set ::config_hold_cell_ss  30.0

proc global_route_after_repair {} {
    set margin $::env(HOLD_SLACK_MARGIN)

    # Every endpoint is listed before the first insertion, because an
    # insertion leaves the timer's paths stale: reading the next path of the
    # list then crashed the stage (signal 11 in sta::Path::vertex).
    set names [dict create]
    foreach port [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}] {
        foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint] {
            set pin [$path pin]
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            if {![string match "SDF*" [get_property $cell ref_name]]} continue
            dict set names [get_full_name $pin] 1
        }
    }

    set inserted 0
    foreach name [dict keys $names] {
        set pin   [get_pins $name]
        set hold  [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= $margin} continue
        set wanted  [expr {int(ceil(($margin - $hold) / $::config_hold_cell_ff))}]
        set allowed [expr {int(floor(($setup - 10.0) / $::config_hold_cell_ss))}]
        set count   [expr {min($wanted, $allowed)}]
        utl::report [format "Configuration hold: %s hold %.1f ps, setup %.1f ps, %d cells" \
            $name $hold $setup [expr {max($count, 0)}]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $::config_hold_cell -load_pins [get_pins $name] -buffer_name config_hold
            incr inserted
        }
    }
    utl::report "Configuration hold: $inserted delay cells"
}

# ------------------------------------------------------------------------------
# Scan enable fanout
# ------------------------------------------------------------------------------
# The global route reads the scan enable nets of the elastic buffer entries
# far below their extracted slew. On run 36, net432 (94 SE loads behind one
# RVT BUFx24) read 196 ps here and 323.8 ps at FF once routed and
# extracted, against Liberty's 320 ps, while nets of 71 and 85 such loads
# stayed under it. Each net that drives only SE pins, more than 64 of them,
# has the half of its loads farther from its driver moved to a new buffer
# of the same master at their centre. Scan enable has no functional timing
# and 3 ns of budget in shift.
set ::scan_enable_fanout 64

proc global_route_before {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set split 0
    foreach net [get_nets *] {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] <= $::scan_enable_fanout} continue
        if {[llength [lsearch -all -inline -not [lmap pin $loads {get_property $pin lib_pin_name}] SE]]} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        lassign [[sta::sta_to_db_inst $cell] getLocation] driver_x driver_y
        set placed [list]
        foreach pin $loads {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend placed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
        }
        set far [lrange [lsort -real -decreasing -index 0 $placed] 0 [expr {[llength $placed] / 2 - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach load $far {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]]
        insert_buffer -buffer_cell [get_property $cell ref_name] -load_pins [lmap load $far {lindex $load 3}] \
            -buffer_name scan_enable_split -net_name scan_enable_split -location $location
        utl::report "Scan enable: [get_full_name $net] split, [llength $far] of [llength $loads] SE loads on a new buffer"
        incr split
    }
    utl::report "Scan enable: $split nets split"
}
