# ==============================================================================
# floorplan.tcl  Floorplan targets and routing layers of a final database
# ==============================================================================
# The placement check holds the outline, utilization, channels, pins, macros
# and chains. What it cannot see before routing is added here: the layers
# that the routed signal nets use.

set report [open $::env(CHECK_RESULT) w]

if {[catch {source $::env(CHECK_FLOORPLAN_SCRIPT)} message]} {
    puts $report "placement_check\tFAIL\t$message"
} else {
    puts $report "placement_check\tPASS"
}
if {![info exists results]} { error "floorplan: the placement check wrote no results" }
foreach line $results { puts $report "target\t$line" }

# ------------------------------------------------------------------------------
# Routed signal nets
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set length [dict create]
set routed 0
set unrouted 0
set high_nets [list]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    incr routed
    set high 0
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $shape]} {
            set segment [$shape cget -shape]
            if {[$segment isVia]} continue
            set layer [$shape cget -layer]
            dict incr length [$layer getName] [$segment getLength]
            if {[$layer getRoutingLevel] > $top_level} { set high 1 }
        }
    }
    if {$high} { lappend high_nets [$net getName] }
}

set dbu [$block getDbUnitsPerMicron]
foreach layer [lsort -dictionary [dict keys $length]] {
    puts $report [format "layer\t%s\t%.1f" $layer [expr {[dict get $length $layer] / double($dbu)}]]
}
puts $report "routed_nets\t$routed\t$unrouted"
puts $report "top_layer\t$top_layer"
puts $report "high_nets\t[llength $high_nets]\t[lrange $high_nets 0 9]"
puts $report "done"
close $report
