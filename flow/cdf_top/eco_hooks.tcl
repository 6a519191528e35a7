# ==============================================================================
# eco_hooks.tcl  Tie cells, port registers, slew and shift hold on the routed top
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
# Shift hold on the routed database
# ------------------------------------------------------------------------------
# The flow's repair times the functional mode only. The global route holds
# the shift mode's ports and chain heads on the placement's wire estimate
# (global_route_hooks.tcl, shift_hold), and the sign-off run on top run 37t
# still read hold misses in shift at the register bridge's inputs: -7.5 ps
# at SS from scan_in[43] to u_reg_bridge.host_addr_q[0]/SI, and -2.6 ps at
# TT and -6.9 ps at FF from bcast_data to u_reg_bridge.bcast_event D pins,
# paths of RVT cells only, where no threshold swap can add delay. Here a
# session of its own reads the routed database before the swaps with the
# shift constraints and the stage's extracted parasitics at both corners,
# and lists every output port short of the margin, every register data or
# SI pin that an input port reaches short of it, and every other SI pin
# below zero. Each such pin gets HB1xp67 cells (8.5 ps at FF and 28.5 ps at
# SS each with the early derate, 9.5 and 31.5 ps late) at its own pin, an
# output port at the port, as many as bring it to the margin and as the
# pin's functional setup slack allows with 10 ps left; the stage then routes
# the changed nets. The threshold swaps that come before only slow cells
# where hold is short, so the list read before them errs on the safe side.
set ::eco_shift_cell   HB1xp67_ASAP7_75t_R
set ::eco_shift_early  {fast 8.5 slow 28.5}
set ::eco_shift_late   {fast 9.5 slow 31.5}
set ::eco_shift_margin 10.0
# More cells than this at one pin, or more pins than the second figure,
# would be a sign of a wrong reading, and stop the stage.
set ::eco_shift_most   8
set ::eco_shift_pins   100

# The query session: DATABASE with the shift constraints and SPEF at each
# corner; one line to LIST for each pin short of the margin (kind, name,
# slack at fast and slow), and a last line "end"
proc eco_shift_query {database spef list} {
    source $::env(FLOW_DIR)/common/stage.tcl
    stage_read_libraries
    read_db $database
    set ::clock_tree_built 1
    read_sdc [file dirname $::env(SDC_FILE)]/shift.sdc
    source $::env(SET_RC_TCL)
    stage_wire_rc
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set short [dict create]
    foreach scene {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::eco_shift_margin \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin   [$path pin]
            set name  [get_full_name $pin]
            set slack [sta::time_sta_ui [$path slack]]
            set start [get_property $path startpoint]
            set from_input [expr {[get_property $start is_port] && [get_property $start direction] eq "input"}]
            if {[get_property $pin is_port]} {
                if {[get_property $pin direction] ne "output"} continue
                set kind port
            } elseif {[string match */SI $name] && ($from_input || $slack < 0.0)} {
                set kind pin
            } elseif {[string match */D $name] && $from_input} {
                set kind pin
            } else {
                continue
            }
            if {![dict exists $short $name]} {
                dict set short $name [dict create kind $kind fast $::eco_shift_margin slow $::eco_shift_margin]
            }
            dict set short $name $scene $slack
        }
    }
    set handle [open $list w]
    dict for {name fields} $short {
        puts $handle [list [dict get $fields kind] $name [dict get $fields fast] [dict get $fields slow]]
    }
    puts $handle end
    close $handle
}

proc eco_shift_hold {} {
    set list $::env(STAGE_DIR)/reports/5_3_eco_shift_ends.txt
    file delete $list
    set ::env(ECO_SHIFT_QUERY) [list $::env(STAGE_DIR)/5_2_route.odb $::spef $list]
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
        $::env(FLOW_DIR)/cdf_top/eco_hooks.tcl >@ stdout 2>@ stderr
    unset ::env(ECO_SHIFT_QUERY)
    if {![file exists $list]} { error "eco: the shift query wrote no $list" }
    set handle [open $list]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines end] ne "end"} { error "eco: $list is incomplete" }
    set lines [lrange $lines 0 end-1]
    if {[llength $lines] > $::eco_shift_pins} {
        error "eco: [llength $lines] pins short of shift hold, more than $::eco_shift_pins"
    }
    set block [ord::get_db_block]
    set inserted 0
    foreach line $lines {
        lassign $line kind name slack_fast slack_slow
        set needed 0
        foreach scene {fast slow} slack [list $slack_fast $slack_slow] {
            set stage [dict get $::eco_shift_early $scene]
            set needed [expr {max($needed, int(ceil(($::eco_shift_margin - $slack) / $stage)))}]
        }
        if {$needed > $::eco_shift_most} {
            error [format "eco: %s needs %d cells for shift hold (%.1f ps fast, %.1f ps slow)" $name $needed $slack_fast $slack_slow]
        }
        if {$kind eq "port"} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: no port $name" }
            set net   [$bterm getNet]
            set setup ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set setup [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
                }
            }
        } else {
            set setup [get_property [get_pins $name] slack_max]
        }
        if {![string is double -strict $setup] || $setup > 1e6} {
            set allowed $needed
            set setup_text "no functional setup path"
        } else {
            set allowed [expr {max(int(floor(($setup - 10.0) / [dict get $::eco_shift_late slow])), 0)}]
            set setup_text [format "functional setup %.1f ps" $setup]
        }
        set count [expr {min($needed, $allowed)}]
        utl::report [format "Shift hold: %s at %.1f ps fast, %.1f ps slow, %s: %d cells of %d needed" \
            $name $slack_fast $slack_slow $setup_text $count $needed]
        if {$count <= 0} continue
        if {$kind eq "port"} {
            set load [shift_port_cell $bterm $::eco_shift_cell eco_shift_port]
            incr inserted
            incr count -1
        } else {
            set load [get_pins $name]
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $::eco_shift_cell -load_pins $load -buffer_name eco_shift -net_name eco_shift_net
            incr inserted
        }
    }
    utl::report "Shift hold: [llength $lines] pins short of $::eco_shift_margin ps in shift, $inserted cells"
}

proc eco_edits {} {
    eco_shift_hold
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

# Run alone, the file is the shift query's session.
if {[info exists ::env(ECO_SHIFT_QUERY)] && ![info exists ::eco_shift_query_done]} {
    set ::eco_shift_query_done 1
    eco_shift_query {*}$::env(ECO_SHIFT_QUERY)
    exit
}
