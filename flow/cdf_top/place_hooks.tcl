# ==============================================================================
# place_hooks.tcl  Top placement steps around global placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# Run 19's global route needed 37 extra iterations to clear the band's M2
# and M3, and detoured timing-critical nets of fanout 3 to 10 to about
# 61 fF, which read -1,282 ps of setup before repair. The top's movable
# cells fill about 40% of the core that the partitions, RAMs and taps leave
# free (16,692 of about 41,280 um2 in the placement of top run 21), so a
# target density of 0.60 still packs them; the placer also inflates cells
# where its congestion estimate is high and weights the nets of the worst
# paths.
set ::place_global_args {-density 0.60 -routability_driven -timing_driven}

# ------------------------------------------------------------------------------
# SerDes port buffers
# ------------------------------------------------------------------------------
# Each SerDes port faces its partition pin across the strip at the die edge.
# Global placement put many of their buffers in the side strips, and their
# nets then crossed the partitions, where M2 to M6 are blocked. Each buffer
# is moved into the strip between its port and its partition pin, and the
# legalizer then spreads them along the strip's rows.
proc place_after_global {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set row_height [expr {round(0.27 * $dbu)}]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^p[0-7]_(rx[01]_data|tx[01]_data)} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set pin [$bterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {[$pin yMin] < ([$die yMin] + [$die yMax]) / 2} {
                set y [$core yMin]
            } else {
                set y [expr {[$core yMax] - $row_height}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    utl::report "Moved $moved SerDes port buffers to the edge strips"
}
