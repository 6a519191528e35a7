# ==============================================================================
# cts_hooks.tcl  Top level RAM clock pins, sink balancing, clock report
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------
# Placement's repair also buffers long gated clock nets, so any buffer on a
# clock net counts as part of the tree.
proc clock_tree_buffer {cell} {
    return [string match BUF* [get_property $cell ref_name]]
}

proc clock_gate {cell} {
    return [string match ICG* [get_property $cell ref_name]]
}

proc clock_loads {net} {
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc output_net {cell} {
    return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# Nets of the tree below a net, its own included, down to the next gates
proc tree_nets {net} {
    set nets [list]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend nets $current
        foreach pin [clock_loads $current] {
            set cell [get_cells -of_objects $pin]
            if {[clock_tree_buffer $cell]} { lappend pending [output_net $cell] }
        }
    }
    return $nets
}

# Sinks of those nets: registers, RAMs, partition pins and further gates
proc tree_sinks {net} {
    set sinks [list]
    foreach current [tree_nets $net] {
        foreach pin [clock_loads $current] {
            if {![clock_tree_buffer [get_cells -of_objects $pin]]} { lappend sinks [list $current $pin] }
        }
    }
    return $sinks
}

# Register and RAM clock pins below a gate, through further gates
proc gated_sinks {gate} {
    set found [list]
    foreach entry [tree_sinks [output_net $gate]] {
        set pin [lindex $entry 1]
        set cell [get_cells -of_objects $pin]
        if {[clock_gate $cell]} {
            set found [concat $found [gated_sinks $cell]]
        } else {
            lappend found $pin
        }
    }
    return $found
}

# Gates below a net, each with its depth, deepest first
proc clock_gates_by_depth {net} {
    set found [list]
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lassign $current current depth
        foreach entry [tree_sinks $current] {
            set cell [get_cells -of_objects [lindex $entry 1]]
            if {![clock_gate $cell]} continue
            lappend found [list $cell [expr {$depth + 1}]]
            lappend pending [list [output_net $cell] [expr {$depth + 1}]]
        }
    }
    return [lsort -integer -decreasing -index 1 $found]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# {corner {clock seconds}} of the late rising arrivals at a clock pin
proc clock_arrivals {pin} {
    set found [dict create]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
        dict set found $corner $clock [$path arrival]
    }
    $paths finish
    return $found
}

proc sink_arrival {pin corner} {
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals $corner]} { return "" }
    return [lindex [dict values [dict get $arrivals $corner]] 0]
}

# Latency from a partition's clock pin to its registers: the mean core_clk
# register arrival at slow that the partition's views give
proc port_clock_latency {} {
    set file $::env(PORT_VIEWS)/cdf_port_clock.txt
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {core_clk_mean_slow_ps\s+([0-9.]+)} $text -> latency]} {
        error "no core_clk latency in $file"
    }
    return $latency
}

# The mean register arrival that a sink stands for. A partition adds its own
# tree's latency to its pin, and a gate stands for the registers below it.
proc sink_demand {pin corner} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "cdf_port"} {
        if {![info exists ::port_clock_latency]} {
            set ::port_clock_latency [port_clock_latency]
            utl::report "Partition clock latency: $::port_clock_latency ps"
        }
        set time [sink_arrival $pin $corner]
        return [expr {$time eq "" ? "" : $time + $::port_clock_latency * 1e-12}]
    }
    if {![clock_gate $cell]} { return [sink_arrival $pin $corner] }
    set times [list]
    foreach sink [gated_sinks $cell] {
        set time [sink_arrival $sink $corner]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return "" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ------------------------------------------------------------------------------
# Sink balancing
# ------------------------------------------------------------------------------
# The builder clocks each gate like a register, so every gate level adds its
# own delay (about 390, 580 and 700 ps at the slow corner below none, one
# and two gates). Below each gate, deepest first, and then below the root,
# every sink that arrives early is given a chain of buffers until it meets
# the latest sink of its net. Sinks of one leaf net that need the same
# number of stages share a chain.
proc balance_sinks {nets corner stage} {
    # Every demand is measured before the first chain goes in, since each
    # insertion makes the next arrival query time the tree again.
    set groups [dict create]
    foreach net $nets {
        set demands [list]
        foreach entry [tree_sinks $net] {
            lassign $entry leaf pin
            set demand [sink_demand $pin $corner]
            if {$demand ne ""} { lappend demands [list $leaf $pin $demand] }
        }
        if {![llength $demands]} continue
        set target [tcl::mathfunc::max {*}[lmap entry $demands { lindex $entry 2 }]]
        foreach entry $demands {
            lassign $entry leaf pin demand
            set stages [expr {int(floor(($target - $demand) / $stage))}]
            if {$stages < 1} continue
            dict lappend groups [list [get_full_name $leaf] $stages] $pin
        }
    }

    set count 0
    dict for {key pins} $groups {
        set stages [lindex $key 1]
        set head [insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -load_pins $pins -buffer_name clkdly]
        incr count
        for {set index 1} {$index < $stages} {incr index} {
            set input [get_pins -of_objects $head -filter "direction == input"]
            set head [insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $input -buffer_name clkdly]
            incr count
        }
    }
    return $count
}

# Each level gets two passes: the first builds the chains from a stage delay
# a little above the real one (a BUFx2 stage takes about 19 ps at the slow
# corner), so that no chain overshoots, and the second measures again and
# lengthens those still short.
proc balance_clock_tree {root corner} {
    set root [get_nets $root]
    set levels [dict create]
    foreach entry [clock_gates_by_depth $root] {
        lassign $entry gate depth
        dict lappend levels $depth [output_net $gate]
    }
    dict set levels 0 [list $root]

    set total 0
    foreach depth [lsort -integer -decreasing [dict keys $levels]] {
        set nets [dict get $levels $depth]
        foreach pass {1 2} stage {25e-12 20e-12} {
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set count [balance_sinks $nets $corner $stage]
            utl::report "Clock balance: gate depth $depth, [llength $nets] nets, pass $pass, $count buffers"
            incr total $count
        }
    }
    estimate_parasitics -placement
    utl::report "Clock balance: $total buffers in all"
}

# ------------------------------------------------------------------------------
# Scan order by clock leaf
# ------------------------------------------------------------------------------
# Placement stitches the chains by location, in bands of ten rows, before
# there is a tree. Neighbours in a band then hang on different leaves,
# often below different gates, and at the top's latency of about 830 ps the
# derates of the unshared branches dominate each link's hold: run 22's tree
# stage found 20,837 endpoints short of hold, and its 17,054 hold cells
# drove 15,112 scan inputs against 3,764 flop data inputs. Here each chain keeps its flops but takes them
# leaf by leaf, so that most links share their whole clock path. The leaves
# follow a nearest-neighbour walk over their centres from the chain's input,
# and the flops of each leaf a nearest-neighbour walk from the last one.
# Run 24 took the leaves in the tree's depth-first order instead, which
# made the same gain in hold but lengthened the route by 84 mm.

# Nearest-neighbour walk over {x y item} entries from a point; returns the
# items in order
proc nearest_walk {entries x y} {
    set order [list]
    while {[llength $entries]} {
        set best 0
        set best_distance ""
        set position 0
        foreach entry $entries {
            lassign $entry ex ey
            set distance [expr {abs($ex - $x) + abs($ey - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        lassign [lindex $entries $best] x y item
        set entries [lreplace $entries $best $best]
        lappend order $item
    }
    return $order
}

source $::env(FLOW_DIR)/common/scan.tcl

proc scan_restitch_by_leaf {chains_of_clock} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach inst [$block getInsts] {
        set property [odb::dbIntProperty_find $inst scan_chain]
        if {$property eq "NULL"} continue
        dict lappend members [$property getValue] $inst
    }

    set relinked 0
    dict for {clock chains} $chains_of_clock {
        foreach chain $chains {
            if {![dict exists $members $chain]} { error "scan_restitch_by_leaf: chain $chain has no flops" }
            set input_buffer  [$block findInst "input_scan_in_$chain"]
            set output_buffer [$block findInst "output_scan_out_$chain"]
            if {$input_buffer eq "NULL" || $output_buffer eq "NULL"} {
                error "scan_restitch_by_leaf: chain $chain has no port buffers"
            }
            set input [[$input_buffer findITerm Y] getNet]

            # Flops by the net at their clock pin
            set leaves [dict create]
            foreach inst [dict get $members $chain] {
                set leaf [[$inst findITerm CLK] getNet]
                if {$leaf eq "NULL"} { error "scan_restitch_by_leaf: [$inst getName] has no clock" }
                dict lappend leaves [$leaf getName] $inst
            }

            # Leaves by their centres, then flops within each
            set centres [list]
            dict for {leaf insts} $leaves {
                set sx 0.0
                set sy 0.0
                foreach inst $insts {
                    lassign [$inst getLocation] x y
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                }
                lappend centres [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}] $leaf]
            }
            lassign [$input_buffer getLocation] x y
            set order [list]
            foreach leaf [nearest_walk $centres $x $y] {
                set entries [lmap inst [dict get $leaves $leaf] { concat [$inst getLocation] [list $inst] }]
                foreach inst [nearest_walk $entries $x $y] {
                    lappend order $inst
                    lassign [$inst getLocation] x y
                }
            }
            if {[llength $order] != [llength [dict get $members $chain]]} {
                error "scan_restitch_by_leaf: chain $chain lost flops"
            }

            # Each SI on its new predecessor's QN net, the first on the
            # chain's input, and the output buffer on the last QN. A repair
            # buffer that only fed a scan input goes with its net.
            set previous $input
            foreach inst $order {
                set si [$inst findITerm SI]
                set old [$si getNet]
                if {$old ne $previous} {
                    $si disconnect
                    $si connect $previous
                    incr relinked
                    if {$old ne "NULL" && $old ne $input} {
                        set driver ""
                        foreach term [$old getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
                        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
                            scan_remove_dead_logic $old
                        }
                    }
                }
                set previous [[$inst findITerm QN] getNet]
            }
            set output_pin [$output_buffer findITerm A]
            $output_pin disconnect
            $output_pin connect $previous
            utl::report "Scan: chain $chain of $clock by leaf, [llength $order] flops on [dict size $leaves] leaves"
        }
    }
    utl::report "Scan: $relinked scan inputs relinked"
}

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------
proc sink_group {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "cdf_port"} { return partitions }
    if {$master in {fakeram7_256x32 fakeregfile_128x64}} { return rams }
    return registers
}

# Rising arrival at every register, RAM and partition clock pin, from the
# late paths at each corner, by clock and sink group
proc report_clock_arrivals {file title} {
    sta::worst_slack_cmd max
    set pins [sta::all_registers -clock_pins]
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == cdf_port"] -filter "direction == input"] {
        if {[get_property $pin is_clock]} { lappend pins $pin }
    }

    set times [dict create]
    foreach pin $pins {
        set group [sink_group $pin]
        dict for {corner clocks} [clock_arrivals $pin] {
            dict for {clock time} $clocks { dict lappend times [list $clock $corner $group] $time }
        }
    }

    set out [open $file a]
    puts $out "\n$title\n[string repeat - [string length $title]]"
    puts $out [format "%-12s %-6s %-11s %7s %9s %9s %9s %9s" Clock Corner Sinks Count Min Mean Max Spread]
    foreach key [lsort [dict keys $times]] {
        lassign $key clock corner group
        set values [dict get $times $key]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out [format "%-12s %-6s %-11s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner $group [llength $values] \
            [sta::time_sta_ui $low] [sta::time_sta_ui $mean] [sta::time_sta_ui $high] [sta::time_sta_ui [expr {$high - $low}]]]
    }
    close $out
}

# ------------------------------------------------------------------------------
# RAM clock pins
# ------------------------------------------------------------------------------
# Each RAM clock pin gets a leaf buffer of its own, placed beside the pin
# and fed from the nearest net of its tree that feeds further tree buffers,
# so that the RAM hangs as many stages down as the registers. The wire from
# the tree then carries only the buffer's input. With the buffer beside the
# driver, as before, the 25 fF pin sat at the end of the wire: run 30a's
# five RAMs 44 to 76 um from their drivers read 70 to 111 ps at TT once
# routed, against 60 ps. A gate's own output is taken only where its tree
# has no buffer, because the gate is an ICGx1 and every leaf below it takes
# its slew.
proc hang_ram_clock {pin name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$pin getAvgXY] found x y

    # Rank 1 feeds tree buffers, rank 2 is a leaf, rank 3 the gate's output
    set best [$block findNet $name]
    set best_rank 3
    set best_distance 0
    foreach net [tree_nets [get_nets $name]] {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        if {![clock_tree_buffer $cell]} continue
        set rank 2
        foreach load [clock_loads $net] {
            if {[clock_tree_buffer [get_cells -of_objects $load]]} {
                set rank 1
                break
            }
        }
        lassign [[sta::sta_to_db_inst $cell] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$rank < $best_rank || ($rank == $best_rank && $distance < $best_distance)} {
            set best [sta::sta_to_db_net $net]
            set best_rank $rank
            set best_distance $distance
        }
    }
    $pin connect $best

    # Just outside the macro edge that holds the pin
    set box [[$pin getInst] getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] / double($dbu) - 1.0}]
    } else {
        set buffer_x [expr {[$box xMax] / double($dbu) + 1.0}]
    }
    set load [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    if {[llength $load] != 1} { error "no STA pin for [[$pin getInst] getName]/[[$pin getMTerm] getName]" }
    insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -load_pins $load -buffer_name clkbuf_ram \
        -location [list $buffer_x [expr {$y / double($dbu)}]]
    utl::report [format "Clock tree: %s/%s by its own buffer from %s (rank %d), %.1f um away" \
        [[$pin getInst] getName] [[$pin getMTerm] getName] [$best getName] $best_rank [expr {$best_distance / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Leaf splitting
# ------------------------------------------------------------------------------
# The builder clusters up to 20 sinks within 50 um under one leaf buffer and
# leaves the buffer at its H-tree tap, which can stand 70 um from its
# cluster. Leaves of both kinds read up to 111.4 ps at TT once routed on run
# 30a (u_crossbar.gated_clk leaf 15: 20 registers over 50 by 25 um, driven
# from one end). A leaf whose sinks span more than leaf_span um (half
# perimeter) or number more than leaf_sinks is cut in halves across its
# longer side until every part fits. Each part gets a copy of the leaf
# buffer, fed from the same net, so that no stage is added, and every
# buffer of a leaf that was cut, or that stands more than leaf_reach um
# from a sink, is moved to the centre of its sinks. The wire from the tap
# then carries only the buffer's input. Only the trees below the gates are
# changed. The partitions hang on the root's tree and set the insertion of
# every gate level, and in run 32, which changed the root's leaves too,
# their pins arrived 38 ps later at slow, and the registers 50 ps later after
# balancing.
set ::leaf_span  30.0
set ::leaf_sinks 20
set ::leaf_reach 25.0

# Parts of a list of {iterm x y} sinks, in database units
proc leaf_parts {sinks span} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] < 2 || ([llength $sinks] <= $::leaf_sinks && $dx + $dy <= $span)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [leaf_parts [lrange $sorted $half end] $span]]
}

# A leaf here is a net of the tree that drives at least one register or
# gate and no RAM or partition; balancing chains on it count as sinks.
proc split_clock_leaves {root} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {int($::leaf_span * $dbu)}]
    set reach_limit [expr {$::leaf_reach * $dbu}]
    set nets [list]
    foreach entry [clock_gates_by_depth [get_nets $root]] {
        set nets [concat $nets [tree_nets [output_net [lindex $entry 0]]]]
    }

    set split 0
    set moved 0
    set added 0
    foreach net $nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        if {![clock_tree_buffer $cell]} continue
        set inst [sta::sta_to_db_inst $cell]
        lassign [$inst getLocation] driver_x driver_y

        set sinks [list]
        set registers 0
        set reach 0
        foreach load [clock_loads $net] {
            set load_cell [get_cells -of_objects $load]
            if {[sink_group $load] ne "registers"} {
                set registers 0
                break
            }
            if {![clock_tree_buffer $load_cell]} { incr registers }
            set term [sta::sta_to_db_pin $load]
            lassign [$term getAvgXY] found x y
            lappend sinks [list $term $x $y]
            set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
        if {!$registers} continue
        set parts [leaf_parts $sinks $span]
        if {[llength $parts] < 2 && $reach <= $reach_limit} continue

        set master [$inst getMaster]
        set input [[$inst findITerm A] getNet]
        set leaf [sta::sta_to_db_net $net]
        set index 0
        foreach part $parts {
            if {$index == 0} {
                set buffer $inst
            } else {
                set suffix $index
                while {[$block findInst "[$inst getName]_part$suffix"] ne "NULL"} { incr suffix }
                set buffer [odb::dbInst_create $block $master "[$inst getName]_part$suffix"]
                set part_net [odb::dbNet_create $block "[$leaf getName]_part$suffix"]
                $part_net setSigType CLOCK
                [$buffer findITerm A] connect $input
                [$buffer findITerm Y] connect $part_net
                foreach sink $part {
                    set term [lindex $sink 0]
                    $term disconnect
                    $term connect $part_net
                }
                incr added
            }
            set sx 0.0
            set sy 0.0
            foreach sink $part {
                set sx [expr {$sx + [lindex $sink 1]}]
                set sy [expr {$sy + [lindex $sink 2]}]
            }
            set cx [expr {int($sx / [llength $part] - [$master getWidth] / 2)}]
            set cy [expr {int($sy / [llength $part] - [$master getHeight] / 2)}]
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            incr index
        }
        if {[llength $parts] > 1} { incr split } else { incr moved }
    }
    utl::report "Clock tree: below $root, $split leaf nets split ($added buffers added) and $moved leaf buffers moved to their sinks"
}

# ------------------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------------------
# The builder puts RAMs and partitions on one macro tree, which clocks the
# RAMs well ahead of their registers. Each RAM clock pin is taken off before
# the tree and hung after it on its own net's tree (hang_ram_clock).
# ------------------------------------------------------------------------------
# Broadcast registers
# ------------------------------------------------------------------------------
# The registers that capture bcast_data were short of hold at FF in the
# whole sign-off run on top run 32b (-0.8 ps in the functional mode, -18.9
# ps in shift), on RVT paths with setup room at SS that no swap slows
# further. A clock that reaches them earlier costs about 1.6 times its FF
# hold gain in setup at SS, a delay cell about 3.3 times. Each moves from
# its leaf net to the net that drives the leaf buffer.
proc top_broadcast_leaf {} {
    set registers [dict create]
    foreach path [find_timing_paths -from [get_ports bcast_data*] -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [$path pin]
        if {[get_property $pin is_port]} continue
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    if {![dict size $registers]} { error "cts_after_tree: no register captures bcast_data" }
    set moved 0
    foreach name [dict keys $registers] {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "cts_after_tree: $name has no clock net" }
        set driver ""
        foreach iterm [[$clock getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            utl::report "Broadcast register $name: no leaf buffer above it, left"
            continue
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        $clock disconnect
        $clock connect $parent
        incr moved
    }
    utl::report "Broadcast registers: $moved of [dict size $registers] moved one buffer up their tree"
}

proc cts_before_tree {} {
    # The tree stage once moved the core clock mux from its pin to the die's
    # centre, and the 139 um of wire from the pin cost 120 ps at the slow
    # corner, so the muxes are fixed where placement put them.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "u_*_clock_mux.*" [$inst getName]]} { $inst setPlacementStatus FIRM }
    }

    set ::ram_clocks [list]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni {fakeram7_256x32 fakeregfile_128x64}} continue
        foreach pin [$inst getITerms] {
            if {![regexp {^[rw]?clk$} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
            lappend ::ram_clocks [list $pin [[$pin getNet] getName]]
            $pin disconnect
        }
    }
    utl::report "Clock tree: [llength $::ram_clocks] RAM clock pins taken off"
}

# Distance from the core clock mux to the tree's first buffers beyond which
# a strong buffer beside the mux drives the wire (um)
set ::core_root_reach 20.0

proc cts_after_tree {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # The core clock mux stands at its pin on the west edge, and the builder
    # puts its root buffer near the centre of the sinks: in run 19 the mux
    # drove about 140 um of wire (29 fF) to it, with 222 ps of slew at the
    # slow corner. A root-sized buffer beside the mux drives that wire.
    set mux [get_cells -quiet u_core_clock_mux.u_mux]
    if {[llength $mux] != 1} { error "cts_after_tree: no core clock mux u_core_clock_mux.u_mux" }
    lassign [[sta::sta_to_db_inst $mux] getLocation] mux_x mux_y
    set loads [clock_loads [output_net $mux]]
    set reach 0.0
    foreach load $loads {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
        set reach [expr {max($reach, (abs($load_x - $mux_x) + abs($load_y - $mux_y)) / double($dbu))}]
    }
    utl::report [format "Clock tree: core clock mux reaches %d loads, the farthest %.1f um away" [llength $loads] $reach]
    if {$reach > $::core_root_reach} {
        insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $loads -buffer_name clkbuf_core_mux \
            -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]
        utl::report "Clock tree: root driver beside the core clock mux"
    }
    foreach entry $::ram_clocks {
        lassign $entry pin name
        hang_ram_clock $pin $name
    }
    split_clock_leaves core_root_clk

    # The builder leaves a net with one sink alone, so each receive and
    # transmit mux drove its partition's clock pin (65 to 84 fF in the placed
    # views) with slews of 520 to 700 ps at the slow corner.
    foreach mux [get_cells -quiet u_p*_clock_mux.u_mux] {
        set loads [clock_loads [output_net $mux]]
        if {[llength $loads] == 1} {
            insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -load_pins $loads -buffer_name clkbuf_port
        }
    }

    set_propagated_clock [all_clocks]
    set ::clock_report $::env(STAGE_DIR)/reports/4_cts_clocks.txt
    file delete $::clock_report
    estimate_parasitics -placement
    report_clock_arrivals $::clock_report "Clock arrival after the tree (ps)"
    balance_clock_tree core_root_clk slow
    split_clock_leaves core_root_clk
    estimate_parasitics -placement
    report_clock_arrivals $::clock_report "Clock arrival after sink balancing (ps)"
    top_broadcast_leaf
    scan_restitch_by_leaf $::env(SCAN_CHAINS)
}

proc cts_after_repair {} {
    estimate_parasitics -placement
    report_clock_arrivals $::clock_report "Clock arrival after repair (ps)"
    foreach corner {slow fast} {
        stage_append $::clock_report "Clock skew at $corner" report_clock_skew -setup -scenes $corner -digits 1
    }
}
