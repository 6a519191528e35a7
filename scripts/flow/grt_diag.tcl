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

pin_access
global_route -allow_congestion -congestion_iterations $::env(DIAG_ITERATIONS) \
    -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
diag_report global_route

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
