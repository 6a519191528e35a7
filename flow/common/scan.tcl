# ==============================================================================
# scan.tcl  Scan flop swap and chain stitching
# ==============================================================================

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Places a new port buffer at its pin, clamped into the core.
proc scan_port_buffer {port master name} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set core   [$block getCoreArea]
    set box    [[lindex [$port getBPins] 0] getBBox]
    set size   [$buffer getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$size getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$size getHeight], [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Removes a net that nothing reads, with the cells that only drove it.
proc scan_remove_dead_logic {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} return
        set driver [$term getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    foreach term [$driver getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} return
    }
    set inputs [list]
    foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { scan_remove_dead_logic $input }
}

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------
# Replaces every DFFHQN by the SDFH of the same drive and threshold, with SE
# on scan_en and SI on the first scan input of its clock's chains until the
# chains are stitched. The clock comes from the functional constraints, which
# must be read. Synchronizer first stages keep their plain flop, so that their
# output reaches only the second stage.
proc scan_swap_flops {chains_of_clock} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [scan_port_net scan_en]

    set chain_of_flop [dict create]
    dict for {clock chains} $chains_of_clock {
        foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
            dict set chain_of_flop [sta::sta_to_db_inst $cell] [lindex $chains 0]
        }
    }

    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
        set name [$inst getName]
        if {[string match "*meta_q*" $name]} {
            incr kept
            continue
        }
        if {![dict exists $chain_of_flop $inst]} { error "scan: $name is clocked by no clock with a chain" }
        set chain [dict get $chain_of_flop $inst]
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} { error "scan: no SDFHx${drive}_ASAP7_75t_$vt in the libraries" }

        set nets [dict create]
        foreach term {D CLK QN} { dict set nets $term [[$inst findITerm $term] getNet] }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {term net} $nets { [$scan_inst findITerm $term] connect $net }
        [$scan_inst findITerm SE] connect $scan_enable
        [$scan_inst findITerm SI] connect [scan_port_net "scan_in\[$chain\]"]
        odb::dbIntProperty_create $scan_inst scan_chain $chain
        incr swapped
    }
    utl::report "Scan: $swapped flops swapped, $kept synchronizer first stages kept"
}

# ------------------------------------------------------------------------------
# Chain stitching
# ------------------------------------------------------------------------------
# Orders the flops of each clock's chains by location, in bands taken from
# the bottom up and alternately west and east, cuts that order into equal
# chains and links QN to SI. Every chain starts and ends at a port buffer
# placed at its pin, and its last QN replaces the constant that drove the
# scan output.
proc scan_stitch_chains {chains_of_clock band_height buffer_master} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach inst [$block getInsts] {
        set property [odb::dbIntProperty_find $inst scan_chain]
        if {$property eq "NULL"} continue
        lassign [$inst getLocation] x y
        set band [expr {int($y / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        dict lappend groups [$property getValue] [list $band $key $inst]
    }

    dict for {clock chains} $chains_of_clock {
        set first [lindex $chains 0]
        if {![dict exists $groups $first]} { error "scan: no flops for the chains of $clock" }
        set ordered [lsort -integer -index 1 [dict get $groups $first]]
        set ordered [lsort -integer -index 0 $ordered]
        set common_input [[[lindex $ordered 0 2] findITerm SI] getNet]
        set size [expr {int(ceil([llength $ordered] / double([llength $chains])))}]

        foreach chain $chains {
            set members [lrange $ordered 0 [expr {$size - 1}]]
            set ordered [lrange $ordered $size end]
            if {![llength $members]} { error "scan: chain $chain of $clock has no flops" }

            # Chain input
            set port [$block findBTerm "scan_in\[$chain\]"]
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            set buffer [scan_port_buffer $port $buffer_master "input_scan_in_$chain"]
            [$buffer findITerm A] connect [scan_port_net "scan_in\[$chain\]"]
            [$buffer findITerm Y] connect $previous

            foreach member $members {
                set inst [lindex $member 2]
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $previous
                [odb::dbIntProperty_find $inst scan_chain] setValue $chain
                set previous [[$inst findITerm QN] getNet]
            }

            # Chain output
            set port [$block findBTerm "scan_out\[$chain\]"]
            set old [$port getNet]
            $port disconnect
            scan_remove_dead_logic $old
            set output [odb::dbNet_create $block "scan_out_$chain"]
            set buffer [scan_port_buffer $port $buffer_master "output_scan_out_$chain"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $output
            $port connect $output
            utl::report "Scan: chain $chain of $clock has [llength $members] flops"
        }

        # The port buffer that fed every SI until now
        scan_remove_dead_logic $common_input
    }
}
