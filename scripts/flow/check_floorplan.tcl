# ==============================================================================
# check_floorplan.tcl  Floorplan, pin, macro, scan and layer targets
# ==============================================================================
# Holds a placed level to the specification's floorplan and scan targets and
# writes one line a target to CHECK_REPORT. Any miss fails the session.

read_db $::env(CHECK_DB)

set design   $::env(DESIGN_NAME)
set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set results  [list]
set failures 0

proc record {target ok text} {
    upvar #0 results results failures failures
    lappend results [format "%-4s %-22s %s" [expr {$ok ? "ok" : "MISS"}] $target $text]
    if {!$ok} { incr failures }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------
set site_width      0.054
set row_height      0.270
set utilization_max 0.58
set aspect          1.5
set growth          1.15
set channel_max     12.0
set top_layer       [dict get {cdf_port M6 cdf_top M7} $design]
set supply_top      [dict get {cdf_port M6 cdf_top M9} $design]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Before legalization a cell may overhang the core, so only its centre counts.
set legalized  [expr {$::env(PLACE_STOP) ne "global"}]
set cell_area  0.0
set macro_area 0.0
set flops      [list]
set scan_flops [list]
set outside    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    # Filler and decap cells fill the rows after routing, and the flow
    # places no others: a final database counts as placed. On run 28's
    # final databases they took the partition to 100% and the top to 86.2%.
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    if {$legalized} {
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            incr outside
        }
    } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} { incr outside }
    }
    set name [$master getName]
    if {[string match "DFF*" $name] || [string match "SDF*" $name]} { lappend flops $inst }
    if {[string match "SDF*" $name]} { lappend scan_flops $inst }
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
if {$design eq "cdf_port"} {
    set area_property [odb::dbDoubleProperty_find $block outline_area]
    if {$area_property eq "NULL"} {
        record outline 0 "the floorplan recorded no outline area"
    } else {
        set area   [$area_property getValue]
        set width  [expr {round(sqrt($area / ($utilization_max * $aspect)) / $site_width) * $site_width}]
        set height [expr {round($width * $aspect / $row_height) * $row_height}]
        record outline [expr {abs($width - $core_width) < $site_width / 2 && abs($height - $core_height) < $row_height / 2}] \
            [format "core %.3f x %.3f um, rule gives %.3f x %.3f um from A = %.1f um2" $core_width $core_height $width $height $area]
    }
    record aspect [expr {abs($core_height / $core_width - $aspect) <= $row_height / $core_width}] \
        [format "height over width %.4f, target %.2f" [expr {$core_height / $core_width}] $aspect]
    record utilization [expr {$utilization <= $utilization_max + 0.005}] \
        [format "%.1f%% of the core, at most %.0f%% before routing" [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
} else {
    # The specification sets no density for the top. Cells over the core
    # that the macros leave free are held to 70%, the flow's own bound for
    # routing.
    set free [expr {$core_area - $macro_area}]
    set density [expr {$cell_area / $free}]
    record utilization [expr {$density <= 0.70}] \
        [format "cells %.0f um2, %.1f%% of the %.0f um2 that macros leave free, at most 70%%" $cell_area [expr {100 * $density}] $free]
}
record keep_out [expr {$outside == 0}] "$outside cells outside the core, whose margin keeps the pins clear"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Returns the edge that a port's pin lies on and the pin's centre.
proc pin_place {bterm} {
    upvar #0 die die
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { return [list none 0 0 ""] }
    set box [[lindex $bpins 0] getBBox]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge inside
    if {[$box yMax] == [$die yMax]} { set edge north }
    if {[$box yMin] == [$die yMin]} { set edge south }
    if {[$box xMin] == [$die xMin]} { set edge west }
    if {[$box xMax] == [$die xMax]} { set edge east }
    return [list $edge $x $y $layer]
}

set misplaced [list]
set high_pins [list]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_place $bterm] edge x y layer
    if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        lappend high_pins $name
    }
    if {$design eq "cdf_port"} {
        if {[regexp {^(rx[01]_|tx[01]_data|tx_clk|tx_rst_n)} $name]} {
            set want north
        } else {
            set want south
        }
        set half ""
        if {[regexp {^(rx[01]_|ing_)} $name]} { set half west }
        if {[regexp {^(tx[01]_data|tx_clk|tx_rst_n|egr_)} $name]} { set half east }
        set ok [expr {$edge eq $want}]
        if {$half eq "west" && $x > $middle} { set ok 0 }
        if {$half eq "east" && $x < $middle} { set ok 0 }
        if {!$ok} { lappend misplaced "$name ($edge)" }
    } else {
        set want east
        if {[regexp {^p([0-7])_} $name -> port]} { set want [expr {$port < 4 ? "north" : "south"}] }
        if {[regexp {^(bcast_|mon_|core_clk|core_rst_n)} $name]} { set want west }
        if {$edge ne $want} { lappend misplaced "$name ($edge, wanted $want)" }
    }
}
record pin_sides [expr {![llength $misplaced]}] \
    "[llength $misplaced] pins off their side[expr {[llength $misplaced] ? ": [lrange $misplaced 0 7]" : ""}]"
record pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] pins above $top_layer"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
proc find_macro {pattern} {
    set found [list]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# A macro's pins face west in R0 and MX and east in MY and R180.
proc pin_side {inst} {
    return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

if {$design eq "cdf_port"} {
    set macros [find_macro *]
    record macros [expr {![llength $macros]}] "[llength $macros] macros, none planned"
} else {
    set partitions [lsort -dictionary [lmap inst [find_macro u_port*] { $inst getName }]]
    record partitions [expr {[llength $partitions] == 8}] "[llength $partitions] partitions placed"
    set rows [dict create]
    foreach port {0 1 2 3 4 5 6 7} {
        set inst [$block findInst u_port$port]
        if {$inst eq "NULL"} continue
        set row [expr {$port < 4 ? "north" : "south"}]
        set want [expr {$port < 4 ? "R0" : "MX"}]
        record orient_u_port$port [expr {[$inst getOrient] eq $want}] "[$inst getOrient], wanted $want"
        dict lappend rows $row $inst
    }
    dict for {row members} $rows {
        set widest 0.0
        set level ""
        set aligned 1
        for {set index 0} {$index < [llength $members]} {incr index} {
            set box [[lindex $members $index] getBBox]
            if {$level eq ""} { set level [$box yMin] }
            if {[$box yMin] != $level} { set aligned 0 }
            if {$index == 0} continue
            set gap [microns [expr {[$box xMin] - [[[lindex $members [expr {$index - 1}]] getBBox] xMax]}]]
            if {$gap > $widest || $gap < 0} { set widest $gap }
        }
        record channels_$row [expr {$aligned && $widest <= $channel_max && $widest >= 0}] \
            [format "widest channel %.2f um, at most %.0f, row aligned %s" $widest $channel_max [expr {$aligned ? "yes" : "no"}]]
    }

    # Each column's RAMs against the partition's inner edge, pins facing out
    foreach port {0 1 2 3 4 5 6 7} {
        set partition [$block findInst u_port$port]
        set table     [lindex [find_macro "g_port*\[$port\]*.u_lookup.u_table_ram.u_macro"] 0]
        set merge     [lindex [find_macro "g_tower*\[$port\]*.u_merge_buffer.u_merge_ram.u_macro"] 0]
        if {$partition eq "NULL" || $table eq "" || $merge eq ""} {
            record rams_$port 0 "partition or RAM of column $port not found"
            continue
        }
        set column [$partition getBBox]
        set ok 1
        set notes [list]
        foreach ram [list $table $merge] want {west east} {
            set box [$ram getBBox]
            if {[$box xMin] < [$column xMin] || [$box xMax] > [$column xMax]} { set ok 0; lappend notes "[$ram getName] leaves the column" }
            set distance [microns [expr {$port < 4 ? [$column yMin] - [$box yMax] : [$box yMin] - [$column yMax]}]]
            if {$distance < 0 || $distance > 4.0} { set ok 0; lappend notes [format "%.2f um from the inner edge" $distance] }
            if {[pin_side $ram] ne $want} { set ok 0; lappend notes "[$ram getOrient] faces [pin_side $ram]" }
        }
        if {[[$table getBBox] xMax] > [[$merge getBBox] xMin]} { set ok 0; lappend notes "table RAM not west of merge RAM" }
        record rams_$port $ok [expr {$ok ? "table [$table getOrient] and merge [$merge getOrient] against the inner edge" : [join $notes "; "]}]
    }

    # Halos stay free of standard cells
    set intruders 0
    foreach ram [find_macro g_*] {
        set box [$ram getBBox]
        set halo [expr {round(2.0 * $dbu)}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "UNPLACED"} continue
            set other [$inst getBBox]
            if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo &&
                [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} { incr intruders }
        }
    }
    record ram_halos [expr {$intruders == 0}] "$intruders cells within 2 um of a RAM"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Only synchronizer first stages and asynchronously reset flops, which have
# no scan twin, stay plain.
set plain [list]
foreach inst $flops {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match "SDF*" $master]} continue
    if {[string match "*meta_q*" $name] || [string match "DFFASR*" $master]} continue
    lappend plain $name
}
set share [expr {[llength $flops] ? 100.0 * [llength $scan_flops] / [llength $flops] : 0.0}]
record scan_flops [expr {![llength $plain] && [llength $scan_flops] > 0}] \
    [format "%d of %d flops are scan flops (%.1f%%), %d others plain%s" [llength $scan_flops] [llength $flops] $share \
        [llength $plain] [expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]]

# The SI pins and output ports that a net reaches, directly or through
# buffers, inverters and delay cells that repair or port buffering put in.
proc chain_loads {net} {
    set found [list]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst]; continue }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}

# Walks a chain from its scan input to its output, one SI a step.
proc follow_chain {start} {
    set net [[[ord::get_db_block] findBTerm $start] getNet]
    set visited [list]
    while {$net ne "NULL" && [llength $visited] < 200000} {
        set loads [chain_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -regexp -index 1 $loads {^scan_out}]
        if {[llength $flops] == 1 && ![llength $ports]} {
            set inst [lindex $flops 0 1]
            lappend visited $inst
            set net [[$inst findITerm QN] getNet]
            continue
        }
        if {[llength $ports] == 1 && ![llength $flops]} { return [list [lindex $ports 0 1] $visited] }
        return [list "" $visited]
    }
    return [list "" $visited]
}

set chain_ports [list]
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { lappend chain_ports $index }
}
set chain_ports [lsort -integer $chain_ports]
if {$design eq "cdf_top"} { set chain_ports [lmap index $chain_ports { expr {$index >= 32 ? $index : [continue]} }] }
set on_chains [dict create]
set broken [list]
foreach index $chain_ports {
    lassign [follow_chain "scan_in\[$index\]"] end members
    foreach inst $members {
        dict incr on_chains [$inst getName]
        set property [odb::dbIntProperty_find $inst scan_chain]
        if {$property ne "NULL" && [$property getValue] != $index} { lappend broken "[$inst getName] on chain $index" }
        if {[string match "*meta_q*" [$inst getName]]} { lappend broken "chain $index passes [$inst getName]" }
    }
    if {$end ne "scan_out\[$index\]"} { lappend broken "chain $index ends at '$end' after [llength $members] flops" }
    lappend results [format "     chain %-17s %d flops" $index [llength $members]]
}
set missing [expr {[llength $scan_flops] - [dict size $on_chains]}]
dict for {name count} $on_chains { if {$count > 1} { lappend broken "$name on $count chains" } }
record scan_chains [expr {![llength $broken] && $missing == 0}] \
    "[llength $chain_ports] chains, $missing scan flops on none[expr {[llength $broken] ? ", [lrange $broken 0 3]" : ""}]"

# ------------------------------------------------------------------------------
# Threshold voltage
# ------------------------------------------------------------------------------
# SLVT is at most 32% of the cells, and the partition, which holds all the
# receive and transmit logic, uses none.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} continue
    incr cells
    if {$flavour eq "SL"} { incr slvt }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set slvt_limit [dict get {cdf_port 0.0 cdf_top 32.0} $design]
record slvt [expr {$slvt_share <= $slvt_limit}] [format "%d of %d cells SLVT (%.1f%%), at most %.0f%%" $slvt $cells $slvt_share $slvt_limit]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set max_layer $::env(MAX_ROUTING_LAYER)
record routing_layers [expr {$max_layer eq $top_layer}] "MAX_ROUTING_LAYER $max_layer, target $top_layer"
set stray [list]
set supply_pins [list]
set limit [[$tech findLayer $supply_top] getRoutingLevel]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} { lappend stray [$layer getName] }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
        }
    }
}
set stray [lsort -unique $stray]
set supply_pins [lsort -unique $supply_pins]
set pins_ok [expr {$design eq "cdf_top" || $supply_pins eq $supply_top}]
record supply_layers [expr {![llength $stray] && $pins_ok}] \
    "supply wires up to $supply_top[expr {[llength $stray] ? ", also on $stray" : ""}], supply pins on [expr {[llength $supply_pins] ? $supply_pins : "none"}]"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set handle [open $::env(CHECK_REPORT) w]
puts $handle "Floorplan and scan check of $design ([file tail $::env(CHECK_DB)])"
puts $handle [join $results "\n"]
close $handle
puts [join $results "\n"]
if {$failures} { error "check_floorplan: $failures targets missed" }
utl::report "check_floorplan: every target met"
