# ==============================================================================
# grt_nets.tcl  Routed length against pin span on the worst paths of a
#               global route
# ==============================================================================
# Run like a late stage (RUN_SCRIPT), with STAGE_DIR at a level's build. It
# reads 5_1_grt.odb with its routes, times it with the global route's
# parasitics and, for every net on the worst setup and hold paths (clock
# paths included), writes the net's fanout, the half perimeter of its pins,
# its routed length and their ratio to GRT_NETS_FILE. A ratio far above 1 on
# a net of few pins is a detour. It writes nothing back to the build.
source $::env(FLOW_DIR)/common/stage.tcl

stage_load 5_1_grt.odb 1
if {![grt::have_routes]} { error "grt_nets: 5_1_grt.odb holds no global routes" }
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_span {net} {
    global dbu
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

# Nets of the worst paths, read from the path reports' net lines
set nets [dict create]
foreach {delay corner} {max slow min fast} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -scenes $corner -group_path_count $::env(GRT_NETS_PATHS) \
        -endpoint_path_count 1 -unique_paths_to_endpoint -format full_clock_expanded -fields {net}
    set text [sta::redirect_string_end]
    foreach {match name} [regexp -all -inline -line {^\s+\d+\s+\d*\.?\d*\s*(\S+) \(net\)$} $text] {
        dict set nets $name $delay
    }
    foreach {match name} [regexp -all -inline -line {^\s+(\S+) \(net\)$} $text] {
        dict set nets $name $delay
    }
}
if {![dict size $nets]} { error "grt_nets: no net read from the path reports" }

# The router's lengths, one CSV row a net
set csv $::env(GRT_NETS_FILE).lengths.csv
report_wire_length -net [dict keys $nets] -file $csv -global_route
set handle [open $csv]
set rows [split [string trim [read $handle]] \n]
close $handle
# Rows read "grt: NET LENGTH PINS" under the header "tool net total_wl #pins"
if {![string match "tool net total_wl*" [lindex $rows 0]]} { error "grt_nets: unknown header in $csv: [lindex $rows 0]" }
set lengths [dict create]
foreach row [lrange $rows 1 end] {
    set fields [regexp -all -inline {[^\s,]+} $row]
    if {[lindex $fields 0] ne "grt:" || [llength $fields] < 3} { error "grt_nets: unparsed row in $csv: $row" }
    dict set lengths [lindex $fields 1] [lindex $fields 2]
}

set out [open $::env(GRT_NETS_FILE) w]
puts $out "net,paths,fanout,span_um,routed_um,ratio"
foreach name [dict keys $nets] {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || ![dict exists $lengths $name]} continue
    set span [net_span $db_net]
    set routed [dict get $lengths $name]
    set fanout [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}]
    puts $out [format "%s,%s,%d,%.1f,%.1f,%.2f" $name [dict get $nets $name] $fanout $span $routed \
        [expr {$span > 0 ? $routed / $span : 0}]]
}
close $out
utl::report "grt_nets: [dict size $nets] nets on the worst paths, [dict size $lengths] with a routed length"
