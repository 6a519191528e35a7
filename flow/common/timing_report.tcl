# ==============================================================================
# timing_report.tcl  Placement timing summary at the slow corner
# ==============================================================================
set report_file $::env(STAGE_DIR)/reports/3_place_timing.txt

# ------------------------------------------------------------------------------
# Setup slack by capture clock
# ------------------------------------------------------------------------------
set worst [dict create]
set total [dict create]
set count [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set worst $name ""
    dict set total $name 0.0
    dict set count $name 0
}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path_end $ends {
    set clock [$path_end target_clk]
    if {$clock eq "NULL" || $clock eq ""} continue
    set name  [get_name $clock]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $name] || [dict get $worst $name] eq "" || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
    }
    if {$slack < 0} {
        dict set total $name [expr {[dict get $total $name] + $slack}]
        dict incr count $name
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set out [open $report_file w]
puts $out "$::env(DESIGN_NAME) after placement: slow corner ($::env(CORNER) libraries), ideal clocks,"
puts $out "placement parasitics, 5% derates and the SDC's uncertainty. Times in ps."
puts $out ""
puts $out [format "%-12s %10s %12s %10s" Clock WNS TNS Failing]
dict for {name slack} $worst {
    if {$slack eq ""} {
        puts $out [format "%-12s %10s %12s %10s" $name "no path" - -]
        continue
    }
    puts $out [format "%-12s %10.1f %12.1f %10d" $name $slack [dict get $total $name] [dict get $count $name]]
}
puts $out ""
puts $out [format "Hold WNS, all clocks: %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

# Detailed paths are appended by report_checks through a redirect. A
# section whose objects match nothing says so.
proc append_paths {file title args} {
    set handle [open $file a]
    puts $handle "\n$title\n[string repeat - [string length $title]]"
    foreach {option value} $args {
        if {[string match "-*" $option] && $option in {-from -through -to} && ![llength $value]} {
            puts $handle "No object matches the $option list."
            close $handle
            return
        }
    }
    close $handle
    sta::redirect_file_append_begin $file
    report_checks {*}$args -format full -fields {fanout cap slew} -digits 1
    sta::redirect_file_end
}

append_paths $report_file "Worst setup path of each group" -path_delay max -group_path_count 1
if {$::env(DESIGN_NAME) eq "cdf_top"} {
    # The seven edges from a partition's cluster output to the merge RAM
    # write, each as its worst path. Synthesis keeps register names but not
    # those of gates, so the allocation loop is taken from the request
    # registers back into the source queues and allocators.
    proc inputs_of {pattern} {
        return [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"]
    }
    set lookups   [get_cells -quiet *u_lookup*]
    set queues    [get_cells -quiet *u_source_queue*]
    set crossbar  [get_cells -quiet *u_crossbar*]
    set towers    [get_cells -quiet *u_merge_buffer*]
    set requests  [get_cells -quiet *u_source_queue.request*]
    set loop_ends [concat $queues [get_cells -quiet *u_allocator*]]
    append_paths $report_file "Edge 1: partition output to ingress capture" \
        -path_delay max -from [get_pins -quiet u_port*/ing_*] -to $lookups
    append_paths $report_file "Edge 2: lookup to table RAM address" \
        -path_delay max -from $lookups -to [inputs_of *u_table_ram.u_macro]
    append_paths $report_file "Edge 3: table RAM to source queue" \
        -path_delay max -from [get_cells -quiet *u_table_ram.u_macro] -to $queues
    append_paths $report_file "Edge 4: allocation loop, request registers through the grants" \
        -path_delay max -from $requests -to $loop_ends
    append_paths $report_file "Edge 5: source queue to crossbar output register" \
        -path_delay max -from $queues -to $crossbar
    append_paths $report_file "Edge 6: crossbar to the tower's repeater register" \
        -path_delay max -from $crossbar -to $towers
    append_paths $report_file "Edge 7: into the merge RAM write" \
        -path_delay max -to [inputs_of *u_merge_ram.u_macro]
}
utl::report "Timing summary in $report_file"
