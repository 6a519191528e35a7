# ==============================================================================
# grt_diag.tcl  Diagnostic global route of a tree database, and what it costs
# ==============================================================================
# Run like a late stage (RUN_SCRIPT), with STAGE_DIR at a level's build. It
# reads 4_cts.odb, routes with DIAG_ITERATIONS congestion iterations (the
# overflow is allowed), and compares timing with the placement estimate and
# with the global route's parasitics: worst setup and hold paths, and the
# slew and capacitance violators, whose nets' routed lengths go to the log
# (GRT-0237 lines). It writes nothing back to the build.
source $::env(FLOW_DIR)/common/stage.tcl

stage_load 4_cts.odb 1
set out $::env(DIAG_DIR)
file mkdir $out

set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_LAYER_ADJUSTMENT)

proc diag_report {tag} {
    global out
    set fh [open $out/$tag.txt w]
    puts $fh "worst setup (slow): [sta::format_time [sta::worst_slack_cmd max] 1] ps"
    puts $fh "worst hold (fast):  [sta::format_time [sta::worst_slack_cmd min] 1] ps"
    close $fh
    report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pins} -digits 1 -format full_clock_expanded > $out/${tag}_setup.txt
    report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pins} -digits 1 -format full_clock_expanded > $out/${tag}_hold.txt
    report_check_types -max_slew -max_capacitance -violators > $out/${tag}_electrical.txt
}

estimate_parasitics -placement
diag_report placement

# Extra router options of the experiment (DIAG_GRT_ARGS), such as
# -critical_nets_percentage or -use_cugr
set grt_args [expr {[info exists ::env(DIAG_GRT_ARGS)] ? $::env(DIAG_GRT_ARGS) : ""}]
utl::report "Diagnostic global route: $::env(DIAG_ITERATIONS) iterations, options '$grt_args'"
pin_access
global_route -allow_congestion -congestion_iterations $::env(DIAG_ITERATIONS) \
    -congestion_report_file $out/congestion.rpt -verbose {*}$grt_args
estimate_parasitics -global_routing
diag_report global_route

# Each signal net's routed length beside its pins' half perimeter, so that
# detours can be counted (grt_detours.py reads both files)
report_wire_length -net [get_nets *] -file $out/wire_length.csv -global_route
set fh [open $out/hpwl.csv w]
puts $fh "net,fanout,hpwl_um"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    puts $fh "[$net getName],[expr {[llength $xs] - 1}],[format %.2f $hpwl]"
}
close $fh

# Routed length of the nets that break the slew and capacitance limits
set fh [open $out/violator_nets.txt w]
set nets {}
foreach line [split [read [set h [open $out/global_route_electrical.txt]]] \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
        set p [get_pins -quiet $pin]
        if {$p eq ""} { set p [get_ports -quiet $pin] }
        if {$p eq ""} { continue }
        set net [get_nets -quiet -of_objects $p]
        if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
}
close $h
puts $fh "[dict size $nets] nets"
close $fh
foreach net [dict keys $nets] {
    report_wire_length -net $net -global_route
}
