# ==============================================================================
# cts_hooks.tcl  Port registers moved towards the core clock's mean arrival
# ==============================================================================
# The port budgets count from the registers' mean clock arrival, and the
# specification allows a port register 5% of the period from it. The tree
# builder balances the gated branches above their gates and leaves a few
# port registers one buffer level deeper than the rest: in run 16
# u_regs.cfg_ack was 51.8 ps late at the slow corner against 41.6 ps.
#
# After the tree, each late core_clk port register is moved up its own
# branch, through the clock buffers and never past a clock gate, to the net
# whose driver is reached closest to the mean at every corner that the stage
# times. Its gating is unchanged, because every net of the walk lies below
# the same gate. Early registers are reported and left: none was early in
# run 16. The corners differ: in run 18, whose choice read the slow corner
# only, u_regs.request_q went from 31 ps late at slow to 45 ps late at fast,
# because its new net lies behind a chain of LVT delay buffers, which speed
# up more at the fast corner than the gated branches.

# Data ports whose paths count; scan and reset ports carry no port budget in
# the functional mode.
proc port_data_ports {direction} {
    set ports [expr {$direction eq "in" ? [all_inputs -no_clocks] : [all_outputs]}]
    return [lsearch -all -inline -not -regexp [lmap port $ports {get_name $port}] {^(scan_|.*rst_n$)}]
}

# Clock pins of the registers that a data port reaches or that reach one,
# from the timed paths of the clock
proc port_register_pins {clock} {
    set names [dict create]
    set inputs [get_ports [port_data_ports in]]
    set outputs [get_ports [port_data_ports out]]
    set pins [list]
    foreach end [find_timing_paths -from $inputs -to [get_clocks $clock] -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [$end pin]
    }
    foreach end [find_timing_paths -from [get_clocks $clock] -to $outputs -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        # The path's pins run from its end back to the clock's source
        foreach pin [lreverse [[$end path] pins]] {
            if {[get_property $pin is_register_clock]} {
                lappend pins $pin
                break
            }
        }
    }
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
            dict set names [get_full_name $clock_pin] 1
        }
    }
    return [dict keys $names]
}

# Rising arrival at a pin for each corner, in ps, midway between the early
# and the late path, as the signoff command takes it
proc corner_arrivals {pin_name} {
    set found [dict create]
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} continue
            dict set found $corner $side [sta::time_sta_ui [$path arrival]]
        }
        $paths finish
    }
    set arrivals [dict create]
    dict for {corner sides} $found {
        if {[dict exists $sides min] && [dict exists $sides max]} {
            dict set arrivals $corner [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
        }
    }
    return $arrivals
}

# Mean arrival for each corner over every register clock pin of the clock
proc register_mean_arrivals {clock} {
    set sums [dict create]
    set counts [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
        dict for {corner time} [corner_arrivals [get_full_name $pin]] {
            dict incr counts $corner
            dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
        }
    }
    set means [dict create]
    dict for {corner sum} $sums { dict set means $corner [expr {$sum / [dict get $counts $corner]}] }
    return $means
}

# Largest distance from the mean over the corners, signed as the register
# lies late (+) or early (-)
proc worst_offset {arrivals means} {
    set worst 0.0
    dict for {corner mean} $means {
        if {![dict exists $arrivals $corner]} continue
        set offset [expr {[dict get $arrivals $corner] - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}

# Nets above a register's clock pin, through buffers only: a list of
# {dbNet arrivals-at-driver-output}, nearest first
proc branch_nets {iterm} {
    set found [list]
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set master [[$driver getInst] getMaster]
        set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        lappend found [list $net [corner_arrivals $name]]
        if {![string match BUF* [$master getName]]} break
        set input ""
        foreach candidate [[$driver getInst] getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set input $candidate }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return $found
}

# Moves the late port registers of a clock, so that each stays within the
# window (ps) of the mean at every corner. The caller has set the parasitics.
proc port_registers_to_mean {clock window} {
    sta::worst_slack_cmd max
    set means [register_mean_arrivals $clock]
    set moved 0
    foreach pin [port_register_pins $clock] {
        set offset [worst_offset [corner_arrivals $pin] $means]
        if {$offset < -$window} {
            utl::report [format "Port register %s early by %.1f ps, left" $pin [expr {-$offset}]]
            continue
        }
        if {$offset <= $window} continue
        # The timer's names escape brackets differently from the database's
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        # The nearest net above the register's own whose driver output lies
        # within the window at every corner, or else the one closest to the
        # mean, so that the register climbs no further than it must
        set best ""
        set best_distance 1e9
        foreach entry [lrange [branch_nets $iterm] 1 end] {
            lassign $entry net arrivals
            if {![dict size $arrivals]} continue
            set distance [expr {abs([worst_offset $arrivals $means])}]
            if {$distance <= $window} {
                set best $net
                break
            }
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::report [format "Port register %s late by %.1f ps, no net above it" $pin $offset]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
        utl::report [format "Port register %s late by %.1f ps, moved to %s" $pin $offset [$best getName]]
    }
    sta::worst_slack_cmd max
    foreach pin [port_register_pins $clock] {
        set offset [worst_offset [corner_arrivals $pin] $means]
        if {abs($offset) > $window} {
            utl::report [format "Port register %s still %.1f ps from the mean" $pin $offset]
        }
    }
    dict for {corner mean} $means {
        utl::report [format "Mean core_clk arrival at %s: %.1f ps" $corner $mean]
    }
    utl::report "Port registers moved: $moved"
}

# After the tree, with the placement's wire estimate. The routed partition
# is measured again in the repair on the routed database (eco_hooks.tcl).
proc cts_after_tree {} {
    estimate_parasitics -placement
    port_registers_to_mean core_clk 25.0
}
