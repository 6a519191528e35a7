# ==============================================================================
# view_derates.tcl  Derated setup and hold values of a timing view
# ==============================================================================
# write_timing_model drops the SDC's derates while it measures, so the setup
# and hold values of a view lack the block's own 5% on the data path and on
# the capture clock. This raises each of them to what the same session's
# derated paths read from the pin: data delay less capture latency plus the
# library margin, the worst over the pin's endpoints. Without it, the setup
# values at the register port read 34 ps low at slow (top run 31c).
proc view_derates {liberty inputs} {

    # Derated values by pin, clock pin, check and data edge
    set values [dict create]
    foreach port $inputs {
        set pin [get_full_name $port]
        foreach edge {rise fall} {
            foreach {side check} {max setup min hold} {
                foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                                      -group_path_count 1 -endpoint_path_count 1] {
                    if {![$path_end is_check]} continue
                    set clock [$path_end target_clk]
                    set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
                    set clock_edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
                    set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
                    set latency [$path_end target_clk_delay]
                    set margin [$path_end margin]
                    if {$side eq "max"} {
                        set value [expr {$data - $latency + $margin}]
                    } else {
                        set value [expr {$latency - $data + $margin}]
                    }
                    set key [list $pin $clock_pin ${check}_$clock_edge ${edge}_constraint]
                    set value [sta::time_sta_ui $value]
                    if {![dict exists $values $key] || $value > [dict get $values $key]} {
                        dict set values $key $value
                    }
                }
            }
        }
    }

    # Liberty rewrite
    set handle [open $liberty]
    set lines [split [read $handle] "\n"]
    close $handle
    set pin ""
    set related ""
    set type ""
    set table ""
    set raised 0
    set output [list]
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*((rise|fall)_constraint)\(scalar\)} $line -> name]} {
            set table $name
        } elseif {$table ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head old tail]} {
            set key [list $pin $related $type $table]
            if {[dict exists $values $key] && [dict get $values $key] > $old} {
                set line [format "%s%.5f%s" $head [dict get $values $key] $tail]
                incr raised
            }
            set table ""
        }
        lappend output $line
    }

    set handle [open $liberty w]
    puts -nonewline $handle [join $output "\n"]
    close $handle
    utl::report "Views: $raised setup and hold values raised by the derates in [file tail $liberty]"
}
