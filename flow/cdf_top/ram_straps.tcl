# ==============================================================================
# ram_straps.tcl  Extra M5 supply straps over the top's RAMs
# ==============================================================================
# The core grid's M5 straps stand 5.4 um apart, so one VDD and one VSS strap
# cross each 8.36 um wide RAM, and each of the RAM's M4 supply rails reaches
# the grid through one via. In the sign-off run on top run 29a the merge
# RAMs read the worst drop of the die, 2.14% at g_tower[3]'s against the
# top's 2%, where the logic around them read about 1.1%. This proc puts a
# further VDD and VSS strap pair half a pitch to either side of each
# crossing pair, wherever it lies over the RAM's rails, with a via to each
# rail of its net below and to each M6 strap of its net above. The vias are
# those that the grid generator made for the same crossings.
#
# Called after pdngen (pdn.tcl) and again before the global route, for
# databases whose grid was built without it. A strap is added only where
# M5 is free, so a second call adds nothing.

proc ram_straps_via {net bottom} {
    # The grid's via from $bottom up, on $net
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
            if {[[$via getBottomLayer] getName] eq $bottom} { return $via }
        }
    }
    error "RAM straps: no via from $bottom on [$net getName] in the grid"
}

proc ram_straps_place_via {swire via x y} {
    # A via centred on (x, y), whatever the via's own origin
    set box [odb::dbSBox_create $swire $via $x $y STRIPE]
    set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
    if {$dx != 0 || $dy != 0} {
        odb::dbSBox_destroy $box
        set box [odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE]
    }
    return $box
}

proc ram_straps_placed {inst x0 y0 x1 y1} {
    # A master's rectangle where the instance puts it
    set box [$inst getBBox]
    set w [[$inst getMaster] getWidth]
    set h [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0   { set xs [list $x0 $x1];                       set ys [list $y0 $y1] }
        MY   { set xs [list [expr {$w - $x1}] [expr {$w - $x0}]]; set ys [list $y0 $y1] }
        MX   { set xs [list $x0 $x1];                       set ys [list [expr {$h - $y1}] [expr {$h - $y0}]] }
        R180 { set xs [list [expr {$w - $x1}] [expr {$w - $x0}]]; set ys [list [expr {$h - $y1}] [expr {$h - $y0}]] }
        default { error "RAM straps: [$inst getName] stands at [$inst getOrient]" }
    }
    return [list [expr {[$box xMin] + [lindex $xs 0]}] [expr {[$box yMin] + [lindex $ys 0]}] \
                 [expr {[$box xMin] + [lindex $xs 1]}] [expr {[$box yMin] + [lindex $ys 1]}]]
}

proc top_ram_straps {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set m4    [$tech findLayer M4]
    set m5    [$tech findLayer M5]
    set m6    [$tech findLayer M6]
    set half  [expr {round(2.7 * $dbu)}]
    set space [expr {round(0.072 * $dbu)}]
    set masters {fakeregfile_128x64 fakeram7_256x32}

    # M5 and M6 shapes of the grid, by net
    set shapes [dict create]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq ""} { error "RAM straps: no net $name" }
        dict set nets $name $net
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M5 M6}} continue
                dict lappend shapes $layer [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach name {VDD VSS} {
        set net [dict get $nets $name]
        dict set v45 $name [ram_straps_via $net M4]
        dict set v56 $name [ram_straps_via $net M5]
    }

    set swires [dict create]
    set added_straps 0
    set added_vias 0
    set rams 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        incr rams
        set bbox [$inst getBBox]
        # The RAM's M4 supply rails, placed
        set rails [dict create VDD {} VSS {}]
        foreach mterm [[$inst getMaster] getMTerms] {
            set name [$mterm getName]
            if {$name ni {VDD VSS}} continue
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] ne "M4"} continue
                    dict lappend rails $name [ram_straps_placed $inst \
                        [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                }
            }
        }
        if {[llength [dict get $rails VDD]] == 0 || [llength [dict get $rails VSS]] == 0} {
            error "RAM straps: [$inst getName] has no M4 supply rails"
        }
        # The rails' common span in x, less a margin for the via
        set left  [tcl::mathfunc::max {*}[lmap r [concat {*}[dict values $rails]] {lindex $r 0}]]
        set right [tcl::mathfunc::min {*}[lmap r [concat {*}[dict values $rails]] {lindex $r 2}]]
        set left  [expr {$left + $space}]
        set right [expr {$right - $space}]

        # Straps of the grid that cross this RAM's rails
        set crossing [list]
        foreach shape [dict get $shapes M5] {
            lassign $shape name x0 y0 x1 y1
            # Grid straps may stop short of the RAM's top edge (the core
            # grid ends below the partitions)
            if {$x0 >= $left && $x1 <= $right && $y0 <= [$bbox yMin] && $y1 > [$bbox yMin]} {
                lappend crossing $shape
            }
        }
        if {[llength $crossing] == 0} { error "RAM straps: no grid strap crosses [$inst getName]" }
        foreach shape $crossing {
            lassign $shape name x0 y0 x1 y1
            foreach step [list -$half $half] {
                set bottom [$bbox yMin]
                set top    [expr {min($y1, [$bbox yMax])}]
                set a [expr {$x0 + $step}]
                set b [expr {$x1 + $step}]
                if {$a < $left || $b > $right} continue
                # Only where M5 is free over the RAM, with the grid's spacing
                set free 1
                foreach other [dict get $shapes M5] {
                    lassign $other - ox0 oy0 ox1 oy1
                    if {$ox1 + $space > $a && $ox0 - $space < $b && $oy1 > $bottom && $oy0 < $top} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                if {![dict exists $swires $name]} {
                    dict set swires $name [odb::dbSWire_create [dict get $nets $name] ROUTED]
                }
                set swire [dict get $swires $name]
                odb::dbSBox_create $swire $m5 $a $bottom $b $top STRIPE
                dict lappend shapes M5 [list $name $a $bottom $b $top]
                incr added_straps
                set cx [expr {($a + $b) / 2}]
                foreach rail [dict get $rails $name] {
                    lassign $rail rx0 ry0 rx1 ry1
                    if {$rx0 > $a || $rx1 < $b || $ry0 < $bottom || $ry1 > $top} continue
                    ram_straps_place_via $swire [dict get $v45 $name] $cx [expr {($ry0 + $ry1) / 2}]
                    incr added_vias
                }
                foreach strap [dict get $shapes M6] {
                    lassign $strap sname sx0 sy0 sx1 sy1
                    if {$sname ne $name || $sx0 > $a || $sx1 < $b} continue
                    if {$sy0 < $bottom || $sy1 > $top} continue
                    ram_straps_place_via $swire [dict get $v56 $name] $cx [expr {($sy0 + $sy1) / 2}]
                    incr added_vias
                }
            }
        }
    }
    if {$rams == 0} { error "RAM straps: no RAM in the design" }
    utl::report "RAM straps: $added_straps M5 straps and $added_vias vias added over $rams RAMs"
}
