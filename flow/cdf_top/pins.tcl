# ==============================================================================
# pins.tcl  Top level pin placement from the data flow
# ==============================================================================
# Each SerDes pin stands on the die edge over the partition pin that it
# feeds, on the nearest M5 track that the top's straps leave free. Broadcast, monitoring and the core clock
# enter the band from the west, the register port and scan from the east.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set pin_length 0.400

# ------------------------------------------------------------------------------
# SerDes pins over the partitions' outer edges
# ------------------------------------------------------------------------------
set layer     [[ord::get_db_tech] findLayer M5]
set keep_away [expr {[$layer getSpacing] + [$layer getWidth]}]
set blocked   [list]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            lappend blocked [list [expr {[$box xMin] - $keep_away}] [expr {[$box xMax] + $keep_away}]]
        }
    }
}
set free_tracks [list]
foreach x [[$block findTrackGrid $layer] getGridX] {
    set taken 0
    foreach span $blocked {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set taken 1; break }
    }
    if {!$taken} { lappend free_tracks $x }
}

# The free track nearest to a position, each used once on an edge.
proc nearest_track {x edge} {
    upvar #0 free_tracks free_tracks used used
    set best ""
    foreach track $free_tracks {
        if {[info exists used($edge,$track)]} continue
        if {$best eq "" || abs($track - $x) < abs($best - $x)} { set best $track }
        if {$track > $x && $best ne ""} break
    }
    set used($edge,$best) 1
    return $best
}

for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_port$index]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(rx[01]_|tx[01]_data|tx_clk$|tx_rst_n$)} $name]} continue
        set port "p${index}_$name"
        if {[$block findBTerm $port] eq "NULL"} { error "pins: no port $port" }
        set box [$iterm getBBox]
        set edge [expr {$index < 4 ? "north" : "south"}]
        set x [expr {[nearest_track [expr {([$box xMin] + [$box xMax]) / 2}] $edge] / double($dbu)}]
        set y [expr {$index < 4 ? [$die yMax] / double($dbu) - $pin_length / 2 : $pin_length / 2}]
        place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    }
}

# ------------------------------------------------------------------------------
# West and east edges
# ------------------------------------------------------------------------------
# The bits of a bus port, lowest first.
proc port_bits {name} {
    set bits [list]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} { lappend bits [list $index [$bterm getName]] }
    }
    if {![llength $bits]} { error "pins: no port $name" }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Spreads the pins evenly over the M4 tracks between two heights, bottom up.
proc place_side {edge low high pins} {
    upvar #0 block block dbu dbu die die pin_length pin_length
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set tracks [lmap y [$grid getGridY] { expr {$y >= $low * $dbu && $y <= $high * $dbu ? $y : [continue]} }]
    set count [llength $pins]
    if {[llength $tracks] < $count} { error "pins: [llength $tracks] tracks for $count pins on the $edge edge" }
    set x [expr {$edge eq "west" ? $pin_length / 2 : [$die xMax] / double($dbu) - $pin_length / 2}]
    set step [expr {double([llength $tracks]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set y [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name [lindex $pins $index] -layer M4 \
            -location [list $x [expr {$y / double($dbu)}]] -pin_size [list $pin_length 0.024] -force_to_die_boundary
    }
}

set lower  [expr {[[[$block findInst u_port4] getBBox] yMax] / double($dbu)}]
set upper  [expr {[[[$block findInst u_port0] getBBox] yMin] / double($dbu)}]
set centre [expr {($lower + $upper) / 2}]

place_side west [expr {$lower + 4}] [expr {$centre - 2}] [port_bits mon_data]
place_side west [expr {$centre - 1}] [expr {$centre + 1}] {core_rst_n core_clk}
place_side west [expr {$centre + 2}] [expr {$upper - 4}] [port_bits bcast_data]

set scan_pins [list scan_clk scan_mode scan_en]
foreach scan_in [port_bits scan_in] scan_out [port_bits scan_out] { lappend scan_pins $scan_in $scan_out }
# scan_clk last, at the band's centre line, from where it crosses the band
# to the core clock's mux at the west pin. First, at the band's lower edge,
# it reached the mux in run 29a through four buffers along the die's south
# edge, 235 ps at FF, which the 5% derates count in full against the input
# ports' hold in shift (runs/top_route.rst, section 15.1).
place_side east [expr {$lower + 2}] [expr {$centre - 1}] [lreverse $scan_pins]
place_side east [expr {$centre + 1}] [expr {$upper - 2}] \
    [concat reg_clk reg_rst_n reg_req reg_we [port_bits reg_addr] [port_bits reg_wdata] reg_ack [port_bits reg_rdata]]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] has no pin" }
}
