# ==============================================================================
# cts_hooks.tcl  Core clock gates, balancing below them, port registers
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Every core_clk gate gets the faster LVT cell of CTS_GATE_CELL before the
# tree is built. The deepest registers (the transmit FIFO rows, behind
# u_gather_gate and a row gate) then arrive about 27 ps earlier at the slow
# corner, and every other branch is balanced to them. The receive and
# transmit gates keep their RVT cell.
proc cts_before_tree {} {
    set master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
        if {[lsearch -exact $clocks core_clk] < 0} continue
        $inst swapMaster $master
        incr swapped
    }
    utl::report "Core clock gates on $::env(CTS_GATE_CELL): $swapped"
}

# ------------------------------------------------------------------------------
# Balancing below the gates
# ------------------------------------------------------------------------------
# The builder's own balancing (CTS-0033) puts its delay buffers where the
# branches join, ahead of the gates: in run 22b 42 of its 50 BUFx12 delay
# buffers on core_clk ran free in idle. It also gives the gates a tree of
# their own, one buffer level deeper at each gate level. It is switched off
# (-no_insertion_delay), and each branch that arrives early is delayed here
# at the output of its own gate. Only the ungated registers of a root keep
# their delay ahead of them, on small buffers.
proc level_is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc level_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc level_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc level_loads {net} {
    set loads [list]
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc level_pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Register clock pins below a net, through buffers and further gates
proc level_registers {net} {
    set pins [list]
    foreach iterm [level_loads $net] {
        set inst [$iterm getInst]
        if {[level_is_buffer $inst] || [level_is_gate $inst]} {
            set pins [concat $pins [level_registers [level_output $inst]]]
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

proc level_has_gate {net} {
    foreach iterm [level_loads $net] {
        set inst [$iterm getInst]
        if {[level_is_gate $inst]} { return 1 }
        if {[level_is_buffer $inst] && [level_has_gate [level_output $inst]]} { return 1 }
    }
    return 0
}

# Branches below a net down to the next gates, each {kind head registers}:
# a gate, a buffer whose subtree holds registers only, or a register on a
# net that also leads to gates
proc level_units {net} {
    set units [list]
    foreach iterm [level_loads $net] {
        set inst [$iterm getInst]
        if {[level_is_gate $inst]} {
            lappend units [list gate $iterm [level_registers [level_output $inst]]]
        } elseif {[level_is_buffer $inst] && [level_has_gate [level_output $inst]]} {
            set units [concat $units [level_units [level_output $inst]]]
        } elseif {[level_is_buffer $inst]} {
            lappend units [list registers $iterm [level_registers [level_output $inst]]]
        } else {
            lappend units [list registers $iterm [list $iterm]]
        }
    }
    return $units
}

# Gate outputs below a net, deepest gate first
proc level_gate_nets {net} {
    set found [list]
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lassign $current current depth
        foreach unit [level_units $current] {
            lassign $unit kind head
            if {$kind ne "gate"} continue
            set output [level_output [$head getInst]]
            lappend found [list $output [expr {$depth + 1}]]
            lappend pending [list $output [expr {$depth + 1}]]
        }
    }
    return [lmap entry [lsort -integer -decreasing -index 1 $found] { lindex $entry 0 }]
}

# Mean arrival of a branch's registers at a corner, in ps
proc level_demand {registers corner} {
    set sum 0.0
    set count 0
    foreach iterm $registers {
        set arrivals [corner_arrivals [level_pin_name $iterm]]
        if {![dict exists $arrivals $corner]} continue
        set sum [expr {$sum + [dict get $arrivals $corner]}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

proc level_location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A first buffer that takes the loads, then delay buffers ahead of it
proc level_chain {pins stages location first} {
    set head [insert_buffer -buffer_cell $first -load_pins $pins \
        -buffer_name clkdly -location $location]
    for {set index 1} {$index < $stages} {incr index} {
        set input [get_pins -of_objects $head -filter "direction == input"]
        set head [insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $input \
            -buffer_name clkdly -location $location]
    }
    return $stages
}

# Brings every branch below a net to its latest one. A gate's chain goes
# between the gate and its whole load, so that it stops with the gate.
# Branches that share a net and a stage count share a chain, whose first
# buffer is a delay buffer where it drives one tree buffer alone.
proc level_net {net corner stage} {
    set units [level_units $net]
    if {[llength $units] < 2} { return 0 }
    set demands [list]
    foreach unit $units {
        lassign $unit kind head registers
        set demand [level_demand $registers $corner]
        if {$demand ne ""} { lappend demands [list $kind $head $demand] }
    }
    if {[llength $demands] < 2} { return 0 }
    set target [tcl::mathfunc::max {*}[lmap entry $demands { lindex $entry 2 }]]

    set groups [dict create]
    set count 0
    foreach entry $demands {
        lassign $entry kind head demand
        set stages [expr {int(floor(($target - $demand) / $stage))}]
        if {$stages < 1} continue
        set inst [$head getInst]
        if {$kind eq "gate"} {
            set loads [lmap iterm [level_loads [level_output $inst]] { get_pins [level_pin_name $iterm] }]
            incr count [level_chain $loads $stages [level_location $inst] $::env(CTS_LEAF_BUFFER)]
        } else {
            dict lappend groups [list [[$head getNet] getName] $stages] $head
        }
    }
    dict for {key heads} $groups {
        set pins [lmap iterm $heads { get_pins [level_pin_name $iterm] }]
        set first [lindex $heads 0]
        set cell $::env(CTS_LEAF_BUFFER)
        if {[llength $heads] == 1 && [level_is_buffer [$first getInst]]} { set cell $::env(CTS_DELAY_BUFFER) }
        incr count [level_chain $pins [lindex $key 1] [level_location [$first getInst]] $cell]
    }
    return $count
}

# Gates right below a clock net move up to the net of its root buffer. The
# builder without its latency balancing hangs each gate on a leaf of the
# register tree, which put the receive write gates about 70 ps later than
# the builder's own gate tree did.
proc level_raise_gates {clock} {
    set port [[ord::get_db_block] findNet $clock]
    set roots [level_loads $port]
    if {[llength $roots] != 1 || ![level_is_buffer [[lindex $roots 0] getInst]]} {
        utl::report "Clock balance: $clock has no single root buffer, gates left"
        return
    }
    set top [level_output [[lindex $roots 0] getInst]]
    foreach unit [level_units $port] {
        lassign $unit kind head
        if {$kind ne "gate" || [$head getNet] eq $top} continue
        $head disconnect
        $head connect $top
        utl::report "Clock balance: [[$head getInst] getName] moved to [$top getName]"
    }
}

# Each net gets two passes: the first counts stages from a delay a little
# above a real one, so that no chain overshoots, and the second measures
# again and lengthens the chains still short.
proc level_below_gates {clock corner stage} {
    set root [[ord::get_db_block] findNet $clock]
    set total 0
    foreach net [concat [level_gate_nets $root] [list $root]] {
        foreach pass {1 2} scale {1.25 1.0} {
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set count [level_net $net $corner [expr {$stage * $scale}]]
            if {$count} { utl::report "Clock balance: [$net getName], pass $pass, $count buffers" }
            incr total $count
        }
    }
    estimate_parasitics -placement
    utl::report "Clock balance: $total buffers below $clock"
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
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
    foreach clock {rx0_clk rx1_clk} { level_raise_gates $clock }
    foreach clock {core_clk rx0_clk rx1_clk} { level_below_gates $clock slow $::env(CTS_DELAY_STAGE) }
    port_registers_to_mean core_clk 25.0
}
