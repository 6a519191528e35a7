# ==============================================================================
# vt_swaps.tcl  Threshold swaps for setup and hold
# ==============================================================================
# An ASAP7 cell's SLVT, LVT and RVT masters share their footprint and pin
# shapes, so a swap moves no cell and no wire. Setup takes a faster flavor
# on the worst path of each endpoint below zero, where the hold through the
# cell keeps its margin; hold takes a slower flavor on the data path of each
# endpoint short of the margin, from the capture end back to the launching
# register, where the setup slack through the cell stays above its own
# margin.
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
            utl::report [format "Swaps: %s hold %.1f ps, no further threshold swap on its path" $name $hold]
        }
    }
    utl::report "Swaps: [llength $names] hold endpoints below $margin ps, $swaps threshold swaps, $short still short"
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
    if {$worst eq ""} { error "swaps: no constrained setup path" }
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
    utl::report "Swaps: [llength $names] setup endpoints below 0 ps, $swaps threshold swaps"
}
