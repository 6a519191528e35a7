# ==============================================================================
# floorplan.tcl  Top level die, partitions, RAM rows, pins and power grid
# ==============================================================================
source $::env(FLOW_DIR)/common/scan.tcl

set stage_dir $::env(STAGE_DIR)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/libraries.tcl
read_verilog $stage_dir/1_synth.v
link_design cdf_top
# The constraints' flow branch frees scan_en and holds receive inputs from the pin
set ::flow_constraints 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
scan_swap_flops $::env(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------
# Two rows of four partitions with the band of the top's logic between them.
# The band holds a row of RAMs under each partition row, 42 um tall with
# 2 um of clearance, and the switch strip of 62 um between the RAM rows.
# The band is 150 um tall, not the 110 um that the cells need. M1 to M5 are
# blocked over the partitions, so the top's M2 to M4 wiring runs in the
# band, the channels and the edge strips, about 40% of the die at 110 um.
# There, run 24's global route used 37.6% of the die's M2 and 44.4% of
# its M3, which nearly fills those layers where they are open, and it
# routed clock and data nets out through the channels and along the edge
# strips at up to ten times their span.
# A strip along the north and south edges holds the SerDes port buffers
# between their pins and the partitions. It is 8.1 um tall, because the rows
# within the partitions' 1.08 um keep-out are cut and 2.7 um left none.
proc snap {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}
proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set site_width  0.054
set row_height  0.270
set port        [$db findMaster cdf_port]
set port_width  [expr {[$port getWidth] / double($dbu)}]
set port_height [expr {[$port getHeight] / double($dbu)}]
set channel     10.0
set edge_x      5.4
set edge_y      8.1
set band        150.0
set clearance   2.0
set ram_gap     1.08
set margin      0.54

# The partitions stand on a grid of 0.432 um, the least common multiple of
# the site (0.054 um) and the M3 and M5 track pitches (0.036 and 0.048 um),
# so that their pins, on their own M5 tracks, lie on the top's tracks. With
# the partitions at x = 5.4 um, half an M5 pitch off, the global route of
# top run 21 found no access point on rx0_clk of any partition (DRT-0073).
set macro_grid  0.432
set edge_x      [snap $edge_x $macro_grid]
set pitch       [snap [expr {$port_width + $channel}] $macro_grid]
set die_width   [snap [expr {2 * $edge_x + 3 * $pitch + $port_width}] $site_width]
set die_height  [snap [expr {2 * $edge_y + 2 * $port_height + $band}] $row_height]
utl::report [format "Die: partition %.3f x %.3f um, die %.3f x %.3f um, band %.1f um" \
    $port_width $port_height $die_width $die_height $band]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site      $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# Ports 0 to 3 face north in R0 and ports 4 to 7 face south in MX, west to
# east, so that every outer edge faces its SerDes bank.
set north_y [snap [expr {$die_height - $edge_y - $port_height}] $row_height]
set south_y [snap $edge_y $row_height]
for {set column 0} {$column < 4} {incr column} {
    set x [snap [expr {$edge_x + $column * $pitch}] $macro_grid]
    foreach index [list $column [expr {$column + 4}]] orient {R0 MX} y [list $north_y $south_y] {
        set inst [$block findInst u_port$index]
        if {$inst eq "NULL"} { error "floorplan: no instance u_port$index" }
        $inst setOrient $orient
        $inst setLocation [um $x] [um $y]
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# RAM rows
# ------------------------------------------------------------------------------
# In each column the port's table RAM and its tower's merge RAM stand back to
# back at the column's centre, against the partition's inner edge. Their pins
# are on the macro's west edge in R0, so the table RAM faces west toward the
# lookup under the ingress pins and the merge RAM faces east toward the merge
# logic under the egress pins.
proc find_ram {pattern} {
    set found [list]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] RAMs match $pattern" }
    return [lindex $found 0]
}

# The RAMs' pins are 24 nm squares on M4, on their own macro's M4 tracks
# (0.012 um plus multiples of 0.048 um from its edge), in places one pitch
# apart. At y = 110.54, 174.7 and 183.1 um they lay 0.42 or 0.58 of a pitch
# off the top's M4 tracks, and run 22's detailed route stopped on RAM pins
# that it could not reach (DRT-0255); with the RAMs of a copy of its
# global route moved by 20 nm onto the tracks, the same pass went past
# those boxes. Each RAM's y is therefore moved, away from its partition, to
# the nearest value that puts its pins on the top's tracks: a multiple of
# the pitch, or, flipped in y (MX, R180), the pitch's multiple less the
# macro's height plus 24 nm. Returns database units.
proc ram_track_y {y height flipped north} {
    set pitch 48
    set residue [expr {$flipped ? (24 - $height) % $pitch : 0}]
    set steps [expr {($y - $residue) / double($pitch)}]
    set steps [expr {$north ? int(floor($steps)) : int(ceil($steps))}]
    return [expr {$residue + $steps * $pitch}]
}

set band_top    [expr {$north_y}]
set band_bottom [expr {$south_y + $port_height}]
for {set index 0} {$index < 8} {incr index} {
    set partition [[$block findInst u_port$index] getBBox]
    set centre    [expr {([$partition xMin] + [$partition xMax]) / 2.0 / $dbu}]
    set table     [find_ram "g_port*\[$index\]*.u_lookup.u_table_ram.u_macro"]
    set merge     [find_ram "g_tower*\[$index\]*.u_merge_buffer.u_merge_ram.u_macro"]
    set north     [expr {$index < 4}]
    foreach ram [list $table $merge] side {west east} {
        set master [$ram getMaster]
        set width  [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$side eq "west"} {
            set x [expr {$centre - $ram_gap / 2 - $width}]
            set orient [expr {$north ? "R0" : "MX"}]
        } else {
            set x [expr {$centre + $ram_gap / 2}]
            set orient [expr {$north ? "MY" : "R180"}]
        }
        set y [expr {$north ? $band_top - $clearance - $height : $band_bottom + $clearance}]
        $ram setOrient $orient
        $ram setLocation [um [snap $x $site_width]] [ram_track_y [um $y] [um $height] \
            [expr {$orient in {MX R180}}] $north]
        $ram setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# 2 um around every RAM keeps its M4 pin edge open to the router, and
# 1.08 um around every partition keeps cells off its pins' edge.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set halo [expr {[$master getName] eq "cdf_port" ? 1.08 : $clearance}]
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
        [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]
}
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME)

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# The core grid's M5 and M6 straps are kept off the partitions, which carry
# their own supply straps on M6. With partition run 22b's abstract, whose
# obstructions leave other gaps between its M5 and M6 wires, the grid
# generator's channel repair recursed over those gaps for more than 25
# minutes (RepairChannelStraps::repairGridChannels) where run 21's had
# taken seconds. Whole keep-outs on M5 and M6 over the partitions, taken
# off again after the grid, remove the fragments of core straps over them
# and with them the repair. The 2,128 vias from the M7 straps to the
# partitions' supply pins are the same either way.
set pdn_keepouts [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cdf_port"} continue
    set box [$inst getBBox]
    foreach name {M5 M6} {
        lappend pdn_keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
source $::env(FLOW_DIR)/cdf_top/pdn.tcl
foreach obstruction $pdn_keepouts { odb::dbObstruction_destroy $obstruction }

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/cdf_top/pins.tcl

# ------------------------------------------------------------------------------
# Core clock mux
# ------------------------------------------------------------------------------
# The mux stands at the core_clk pin, at the first site of the row that the
# pin's centre lies on, fixed before placement. Placement left it free until
# run 29a, which put it 72 um south of the pin, between core_clk and
# scan_clk's old place at the band's lower edge.
source $::env(FLOW_DIR)/cdf_top/clock_mux.tcl
top_place_core_mux

# ------------------------------------------------------------------------------
# Routing over the partitions
# ------------------------------------------------------------------------------
# The partitions route up to M6. M1 to M5 are blocked over them, and M5
# stays open for 1 um inside their edges, where the top reaches their pins.
# M6 is left to the abstract's own shapes (a fifth of the layer, and the
# supply straps), because it is the only horizontal signal layer above M5:
# with it blocked, 9,225 of run 17's 10,004 congestion markers lay over the
# partitions, and a three-iteration global route of the same tree database
# fell from 13,187 to 1,085 overflow with it open.
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cdf_port"} continue
    set box [$inst getBBox]
    foreach name {M1 M2 M3 M4 M5} {
        set inset [expr {$name eq "M5" ? [um 1.0] : 0}]
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [$box xMin] [expr {[$box yMin] + $inset}] [$box xMax] [expr {[$box yMax] - $inset}]
    }
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
write_db $stage_dir/2_floorplan.odb
file copy -force $::env(SDC_FILE) $stage_dir/2_floorplan.sdc
