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
    global_route_after_repair
}

# ------------------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------------------
# Each router pass of a repair that adds cells sweeps the whole top (about
# 50 minutes at 11 threads on run 30), so the top repairs its routed
# database by threshold swaps alone (ECO_REPAIR = 0): an ASAP7 cell's SLVT,
# LVT and RVT masters share their footprint and pin shapes, so a swap moves
# no cell and no wire, and the stage routes nothing (eco.tcl keeps the wires
# of a cell whose new master has the same shapes). Setup takes a faster
# flavor on the worst path of each endpoint below zero, where the hold
# through the cell keeps its margin; hold takes a slower flavor on the data
# path of each endpoint short of the margin, from the capture end back to
# the launching register, where the setup slack through the cell stays
# above its own margin.
set ::eco_vt_slower {SL L L R}
set ::eco_vt_setup_margin 5.0

# {base flavor} of an ASAP7 master name, or {} for a cell without flavors
proc eco_vt_split {name} {
    if {[regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $name -> base flavor]} { return [list $base $flavor] }
    return {}
}

# The worst setup slack at the outputs of instance NAME, in ps; "" where
# none is constrained
proc eco_vt_output_setup {name} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Cells of the worst hold path into PIN at either corner: endpoint first,
# through the launching register
proc eco_vt_path_cells {pin} {
    set cells [list]
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {![llength $ends]} { return $cells }
    foreach point [[[lindex $ends 0] path] pins] {
        if {[get_property $point is_port]} break
        if {[get_property $point direction] ne "output"} continue
        set name [get_full_name [get_cells -of_objects $point]]
        if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
        if {[llength [get_pins -quiet $name/CLK]]} break
    }
    return $cells
}

# Hold is read at both corners. The first version read the fast corner
# alone, and the sign-off run on top run 31c found three endpoints 4.6 ps
# short at SS (a tower's merge buffer entry counts into its sequencer's job
# register, through one SLVT AO221), where the capture clock passes two
# more clock gates than the launch clock and its delay grows more from FF
# to SS than the data path's.
proc eco_vt_hold {margin} {
    # Names first: a later timing query frees the path objects.
    set names [list]
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[get_property [$end pin] is_port]} continue
        lappend names [get_full_name [$end pin]]
    }
    set swaps 0
    set short 0
    foreach name $names {
        for {set round 0} {$round < 12} {incr round} {
            set pin  [get_pins $name]
            set hold [get_property $pin slack_min]
            if {$hold eq "" || $hold >= $margin} break
            set swapped 0
            foreach cell [eco_vt_path_cells $pin] {
                set master [get_property [get_cells $cell] ref_name]
                set split  [eco_vt_split $master]
                if {![llength $split]} continue
                lassign $split base flavor
                if {![dict exists $::eco_vt_slower $flavor]} continue
                set target $base[dict get $::eco_vt_slower $flavor]
                if {![llength [get_lib_cells -quiet */$target]]} continue
                set setup [eco_vt_output_setup $cell]
                if {$setup ne "" && $setup < $::eco_vt_setup_margin} continue
                replace_cell $cell $target
                set setup_after [eco_vt_output_setup $cell]
                set hold_after  [get_property $pin slack_min]
                if {($setup_after ne "" && $setup_after < $::eco_vt_setup_margin) || $hold_after <= $hold} {
                    replace_cell $cell $master
                    continue
                }
                incr swaps
                set swapped 1
                break
            }
            if {!$swapped} break
        }
        set hold [get_property [get_pins $name] slack_min]
        if {$hold ne "" && $hold < $margin} {
            incr short
            utl::report [format "ECO: %s hold %.1f ps, no further threshold swap on its path" $name $hold]
        }
    }
    utl::report "ECO: [llength $names] hold endpoints below $margin ps, $swaps threshold swaps, $short still short"
}

# The worst hold slack at the outputs of instance NAME, in ps; "" where
# none is constrained
proc eco_vt_output_hold {name} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Cells of the worst slow setup path into PIN, endpoint first, through the
# launching register
proc eco_vt_setup_path_cells {pin} {
    set cells [list]
    set ends [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1]
    if {![llength $ends]} { return $cells }
    foreach point [[[lindex $ends 0] path] pins] {
        if {[get_property $point is_port]} break
        if {[get_property $point direction] ne "output"} continue
        set name [get_full_name [get_cells -of_objects $point]]
        if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
        if {[llength [get_pins -quiet $name/CLK]]} break
    }
    return $cells
}

# The worst setup slack over every path group, in ps. The timer's own
# worst_slack is kept up to date incrementally and went stale after swaps:
# on run 30's route it read -816.8 ps after three setup swaps, while no path
# end was below +0.8 ps, and it read +0.8 ps once every arrival was
# recomputed (sta::arrivals_invalid). The path ends are read instead.
proc eco_worst_setup {} {
    set worst ""
    foreach end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "eco: no constrained setup path" }
    return $worst
}

# Setup: a faster flavor on the worst path of each endpoint below zero,
# where the hold through the cell keeps the hold margin. The resizer's own
# threshold move (repair_timing -sequence vt_swap) stopped the session in
# the global router's callback on run 30's route, ahead of any routing
# set-up; replace_cell did not.
set ::eco_vt_faster {R L L SL}
proc eco_vt_setup {margin} {
    set names [list]
    foreach end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 10000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[get_property [$end pin] is_port]} continue
        lappend names [get_full_name [$end pin]]
    }
    set swaps 0
    foreach name $names {
        for {set round 0} {$round < 16} {incr round} {
            set pin   [get_pins $name]
            set setup [get_property $pin slack_max]
            if {$setup eq "" || $setup >= 0} break
            set swapped 0
            set worst [eco_worst_setup]
            foreach cell [eco_vt_setup_path_cells $pin] {
                set master [get_property [get_cells $cell] ref_name]
                set split  [eco_vt_split $master]
                if {![llength $split]} continue
                lassign $split base flavor
                if {![dict exists $::eco_vt_faster $flavor]} continue
                set target $base[dict get $::eco_vt_faster $flavor]
                if {![llength [get_lib_cells -quiet */$target]]} continue
                replace_cell $cell $target
                set hold_after  [eco_vt_output_hold $cell]
                set setup_after [get_property $pin slack_max]
                # A swap that helps this endpoint may hurt another.
                if {($hold_after ne "" && $hold_after < $margin) || $setup_after <= $setup
                    || [eco_worst_setup] < min($worst, $setup_after)} {
                    replace_cell $cell $master
                    continue
                }
                incr swaps
                set swapped 1
                break
            }
            if {!$swapped} break
        }
    }
    utl::report "ECO: [llength $names] setup endpoints below 0 ps, $swaps threshold swaps"
}

proc eco_swaps {} {
    if {$::env(ECO_REPAIR)} return
    set before [eco_worst_setup]
    eco_vt_setup $::env(ECO_HOLD_MARGIN)
    set after [eco_worst_setup]
    utl::report [format "ECO: setup %.1f ps before the threshold swaps, %.1f ps after" $before $after]
    if {$after < $before} { error "eco: the setup swaps left setup at $after ps, worse than $before ps" }
    eco_vt_hold $::env(ECO_HOLD_MARGIN)
}
