# ==============================================================================
# pins.tcl  Port partition pin placement from the data flow
# ==============================================================================
# The outer (north) edge faces the SerDes bank, with receive on the west half
# and transmit on the east half. The inner (south) edge faces the band, with
# the ingress stream under the receive path and the egress stream under the
# transmit path. Every pin is on M5, on a free track between the M5 straps.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_top   [expr {[$die dy] / double($dbu)}]
set pin_layer M5
set pin_size  {0.024 0.400}

# ------------------------------------------------------------------------------
# Free tracks
# ------------------------------------------------------------------------------
# A track is taken when a supply wire on the pin layer lies within a pin's
# half width and one spacing of it.
set layer     [[ord::get_db_tech] findLayer $pin_layer]
set keep_away [expr {[$layer getSpacing] + [$layer getWidth]}]
set blocked   [list]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer} continue
            lappend blocked [list [expr {[$box xMin] - $keep_away}] [expr {[$box xMax] + $keep_away}]]
        }
    }
}

set grid [$block findTrackGrid $layer]
set free_tracks [list]
foreach x [$grid getGridX] {
    set taken 0
    foreach span $blocked {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set taken 1; break }
    }
    if {!$taken} { lappend free_tracks $x }
}

# ------------------------------------------------------------------------------
# Port lists and spreading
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

# Spreads the pins evenly over the free tracks between two fractions of the
# die width, west to east, on the north or south edge.
proc place_group {edge from to pins} {
    upvar #0 free_tracks free_tracks dbu dbu die_width die_width die_top die_top pin_layer pin_layer pin_size pin_size
    set low  [expr {$from * $die_width * $dbu}]
    set high [expr {$to * $die_width * $dbu}]
    set tracks [lmap x $free_tracks { expr {$x >= $low && $x <= $high ? $x : [continue]} }]
    set count [llength $pins]
    if {[llength $tracks] < $count} {
        error "pins: [llength $tracks] free tracks for $count pins on the $edge edge from $from to $to"
    }
    set half [expr {[lindex $pin_size 1] / 2.0}]
    set y [expr {$edge eq "north" ? $die_top - $half : $half}]
    set step [expr {double([llength $tracks]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name [lindex $pins $index] -layer $pin_layer \
            -location [list [expr {$x / double($dbu)}] $y] -pin_size $pin_size -force_to_die_boundary
    }
}

# ------------------------------------------------------------------------------
# Outer edge
# ------------------------------------------------------------------------------
foreach lane {0 1} from {0.02 0.26} to {0.24 0.48} {
    set data [port_bits rx${lane}_data]
    place_group north $from $to [concat [lrange $data 0 32] rx${lane}_clk rx${lane}_rst_n [lrange $data 33 end]]
}
place_group north 0.52 0.98 [concat [port_bits tx0_data] tx_clk tx_rst_n [port_bits tx1_data]]

# ------------------------------------------------------------------------------
# Inner edge
# ------------------------------------------------------------------------------
# ing_valid stands in the middle of its word, the timing-critical pin of
# the group. ing_kind repeats ing_data[31:30] from the same flops, so each
# kind pin stands beside its data pin.
set ing_data [port_bits ing_data]
set ing_kind [port_bits ing_kind]
place_group south 0.03 0.35 [concat [lrange $ing_data 0 15] ing_valid [lrange $ing_data 16 29] \
    [lindex $ing_data 30] [lindex $ing_kind 0] [lindex $ing_data 31] [lindex $ing_kind 1]]
set scan_pins [list scan_mode scan_en]
foreach scan_in [port_bits scan_in] scan_out [port_bits scan_out] { lappend scan_pins $scan_in $scan_out }
place_group south 0.36 0.46 $scan_pins
place_group south 0.47 0.53 {core_rst_n core_clk}
place_group south 0.54 0.78 [concat cfg_req cfg_we [port_bits cfg_addr] [port_bits cfg_wdata] cfg_ack [port_bits cfg_rdata]]
place_group south 0.80 0.97 [concat egr_ready egr_valid [port_bits egr_kind] [port_bits egr_data]]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] has no pin" }
}
