# ==============================================================================
# gate_enables.tcl  Setup slack of every clock gate's enable after the tree
# ==============================================================================
# Run like a late stage (RUN_SCRIPT), with STAGE_DIR at a level's build and
# GATE_DATABASE naming the database (default 4_cts.odb). For each clock gate
# it writes one line to GATE_REPORT: the gate, its enable slack at the slow
# corner, the clock latency at the gate, the enable path's logic depth and
# its startpoint.
source $::env(FLOW_DIR)/common/stage.tcl

set database [expr {[info exists ::env(GATE_DATABASE)] ? $::env(GATE_DATABASE) : "4_cts.odb"}]
stage_load $database 1
estimate_parasitics -placement

set rows {}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set enable [get_pins $name/ENA]
    set ends [find_timing_paths -to $enable -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        lappend rows [list $name "" "" "" "unconstrained"]
        continue
    }
    set end [lindex $ends 0]
    # The path's pins run from its end back to the clock source
    set depth 0
    set launch ""
    foreach pin [[$end path] pins] {
        if {[get_property $pin is_register_clock]} {
            set launch $pin
            break
        }
        if {[get_property $pin direction] eq "output"} { incr depth }
    }
    set slack [sta::time_sta_ui [$end slack]]
    set target_clock [sta::time_sta_ui [$end target_clk_delay]]
    set start [get_full_name [expr {$launch eq "" ? [lindex [[$end path] pins] end] : $launch}]]
    lappend rows [list $name $slack $target_clock $depth $start]
}

set out [open $::env(GATE_REPORT) w]
puts $out [format "%-70s %8s %8s %5s  %s" Gate Slack GateClk Depth Startpoint]
foreach row [lsort -real -index 1 [lsearch -all -inline -not -index 1 $rows ""]] {
    lassign $row name slack target depth start
    puts $out [format "%-70s %8.1f %8.1f %5d  %s" $name $slack $target $depth $start]
}
foreach row [lsearch -all -inline -index 1 $rows ""] {
    puts $out [format "%-70s %8s  %s" [lindex $row 0] - [lindex $row 4]]
}
close $out
utl::report "Gate enables in $::env(GATE_REPORT)"
