# ==============================================================================
# clock_mux.tcl  The core clock's scan mux at its pin
# ==============================================================================
# The architecture's core clock enters on the west edge and passes its scan
# mux there. The mux takes the first free site of the row under the pin's
# centre and is fixed (FIRM), so that placement and the tree leave it there.
proc top_place_core_mux {} {
    set block [ord::get_db_block]
    set mux   [$block findInst u_core_clock_mux.u_mux]
    if {$mux eq "NULL" || $mux eq ""} { error "floorplan: no core clock mux u_core_clock_mux.u_mux" }
    set bterm [$block findBTerm core_clk]
    if {$bterm eq "NULL" || $bterm eq ""} { error "floorplan: no port core_clk" }
    set box [$bterm getBBox]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set chosen ""
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {$y < [$area yMin] || $y >= [$area yMax]} continue
        if {$chosen eq "" || [$area xMin] < [[$chosen getBBox] xMin]} { set chosen $row }
    }
    if {$chosen eq ""} { error "floorplan: no row under core_clk at y [expr {$y / double([$block getDbUnitsPerMicron])}] um" }
    set area [$chosen getBBox]
    # Past the row's end cap, whose width is one tap cell
    set site  [[$chosen getSite] getWidth]
    set x     [expr {[$area xMin] + 4 * $site}]
    $mux setOrient [$chosen getOrient]
    $mux setLocation $x [$area yMin]
    $mux setPlacementStatus FIRM
    set dbu [$block getDbUnitsPerMicron]
    utl::report [format "Floorplan: core clock mux at (%.3f, %.3f) um, row %s" \
        [expr {$x / double($dbu)}] [expr {[$area yMin] / double($dbu)}] [$chosen getName]]
}
