# ==============================================================================
# eco_hooks.tcl  Tie cells, port registers and slew on the routed top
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

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Port budgets count from the mean core_clk arrival at the top's registers,
# and the specification allows a port register 5% of the period (41.6 ps)
# from it, each register taken midway between its early and late arrival.
# The sign-off run on top run 28 read bcast_event[11] 28.2 ps after the
# mean at SS and 18.6 ps at FF. The top's branches differ in how many of the
# tree's balancing buffers they hold, so a register above or below the mean
# at one corner may lie on the other side at the other, and a move up its
# own branch, as in the partition (flow/cdf_port/cts_hooks.tcl), may not
# serve both. Here each core_clk port register more than the window from
# the mean at a corner moves to the nearby leaf net of the same clock gate
# whose registers lie closest to the mean at both corners, where that
# brings it nearer. The gate is the first cell above the leaf that is not a
# buffer, so the register's clock and gating are unchanged. Run on run 29's
# global route database with its parasitics, the step found 45 port
# registers, the farthest 22.7 ps from the mean, and moved none.
source $::env(FLOW_DIR)/cdf_port/cts_hooks.tcl

# The first cell above NET, through buffers, that is not one
proc top_clock_gate {net} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set input $candidate }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc top_port_registers_to_mean {clock window radius} {
    sta::worst_slack_cmd max
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    # Every register of the clock outside the blocks: its leaf net, place
    # and arrivals; the mean of the arrivals at each corner
    set leaves [dict create]
    set sums [dict create]
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set arrivals [corner_arrivals [get_full_name $pin]]
        if {[dict size $arrivals] < 2} continue
        incr count
        dict for {corner time} $arrivals { dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}] }
        set net [$iterm getNet]
        set key [$net getName]
        if {![dict exists $leaves $key]} {
            lassign [[$iterm getInst] getLocation] x y
            dict set leaves $key [list $net $x $y $arrivals [top_clock_gate $net]]
        }
    }
    if {!$count} { error "eco: no $clock register outside the blocks" }
    set means [dict map {corner sum} $sums { expr {$sum / $count} }]
    dict for {corner mean} $means { utl::report [format "Mean %s arrival at %s: %.1f ps over %d registers" $clock $corner $mean $count] }

    set moved 0
    foreach name [port_register_pins $clock] {
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set offset [worst_offset [corner_arrivals $name] $means]
        if {abs($offset) <= $window} continue
        set own [$iterm getNet]
        set gate [top_clock_gate $own]
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_offset $offset
        dict for {key leaf} $leaves {
            lassign $leaf net lx ly arrivals leaf_gate
            if {$key eq [$own getName] || $leaf_gate ne $gate || $gate eq ""} continue
            if {(abs($lx - $x) + abs($ly - $y)) > $radius * $dbu} continue
            set candidate [worst_offset $arrivals $means]
            if {abs($candidate) < abs($best_offset)} {
                set best $net
                set best_offset $candidate
            }
        }
        if {$best eq "" || abs($best_offset) > abs($offset) - 5.0} {
            utl::report [format "Port register %s %.1f ps from the mean, no better leaf within %.0f um" $name $offset $radius]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
        utl::report [format "Port register %s %.1f ps from the mean, moved to %s (its registers %.1f ps)" \
            $name $offset [$best getName] $best_offset]
    }
    sta::worst_slack_cmd max
    set registers 0
    set worst 0.0
    set worst_name ""
    foreach name [port_register_pins $clock] {
        if {[[[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster] isBlock]} continue
        incr registers
        set offset [worst_offset [corner_arrivals $name] $means]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
        }
        if {abs($offset) > $window} {
            utl::report [format "Port register %s still %.1f ps from the mean" $name $offset]
        }
    }
    utl::report [format "Port registers: %d, %d moved, farthest %s at %.1f ps from the mean" \
        $registers $moved $worst_name $worst]
}

proc eco_before_repair {} {
    top_tie_fanout
    top_port_registers_to_mean core_clk 30.0 60.0
    repair_design -slew_margin 5 -cap_margin 5
}

# ------------------------------------------------------------------------------
# Input hold
# ------------------------------------------------------------------------------
# The repair's delay chains use HB4xp67, whose 85 ps at SS the broadcast
# registers' setup cannot take: run 29's repair left bcast_event bits 10,
# 11, 8, 7 and 9 short of its 5 ps margin by 9.3 to 0.7 ps, with 58 to 80
# ps of setup. The global route's step puts the smaller HB1xp67 cells there
# (about 9 ps at FF and 30 ps at SS), as its setup allows.
proc eco_after_repair {} {
    if {!$::env(ECO_REPAIR)} return
    top_input_hold
}

# ------------------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------------------
# Each router pass of a repair that adds cells sweeps the whole top (about
# 50 minutes at 11 threads on run 30), so the top repairs its routed
# database by threshold swaps alone (ECO_REPAIR = 0, vt_swaps.tcl), and the
# stage routes nothing (eco.tcl keeps the wires of a cell whose new master
# has the same shapes).

proc eco_swaps {} {
    if {$::env(ECO_REPAIR)} return
    set before [eco_worst_setup]
    eco_vt_setup $::env(ECO_HOLD_MARGIN)
    set after [eco_worst_setup]
    utl::report [format "ECO: setup %.1f ps before the threshold swaps, %.1f ps after" $before $after]
    if {$after < $before} { error "eco: the setup swaps left setup at $after ps, worse than $before ps" }
    eco_vt_hold $::env(ECO_HOLD_MARGIN)
}
