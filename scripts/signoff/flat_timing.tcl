# ==============================================================================
# flat_timing.tcl  Setup and hold slack by capture clock
# ==============================================================================
# Writes one line a clock and check: worst slack, total negative slack and
# failing endpoints in ps. Bounded crossings, which capture on no clock of
# their own, are counted under their capture clock like any other path.

foreach check {setup hold} delay {max min} {
    foreach clock $clocks {
        set ends [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            record $check $clock none 0.0 0
            continue
        }
        set worst ""
        foreach path_end $ends {
            set slack [ps [$path_end slack]]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }

        set total 0.0
        set failing 0
        if {$worst < 0} {
            foreach path_end [find_timing_paths -path_delay $delay -to [get_clocks $clock] -slack_max 0.0 \
                                  -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
                incr failing
            }
        }
        record $check $clock $worst [format "%.1f" $total] $failing
    }
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
set report $::env(CHECK_RESULT).paths
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
sta::redirect_file_end
