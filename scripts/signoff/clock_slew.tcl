# ==============================================================================
# clock_slew.tcl  Slew at every pin of the clock network
# ==============================================================================
# CHECK_CLOCK_LIMIT is the SDC's clock-path transition limit in ps, or empty
# when the SDC sets none, in which case each pin is held to its Liberty
# limit as the timer reports it.

set limit $::env(CHECK_CLOCK_LIMIT)
# The clock network is every clock source and every leaf pin that a clock
# reaches as a clock, which the timer lists in the pin's clocks property.
set pins [list]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend pins $source }
}
foreach pin [get_pins -hierarchical -quiet * -filter "is_hierarchical == 0"] {
    if {[llength [get_property $pin clocks]]} { lappend pins $pin }
}
record clock_pins [llength $pins]

set worst 0.0
set worst_pin ""
set over [list]
foreach pin $pins {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $slew} { set slew $value }
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
}
record worst [format "%.1f" $worst] $worst_pin

# Liberty limits, from the timer's own slew check
if {$limit eq ""} {
    set clock_names [dict create]
    foreach pin $pins { dict set clock_names [get_full_name $pin] 1 }
    sta::redirect_string_begin
    report_check_types -max_slew -violators -format end
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name pin_limit slew slack]} continue
        if {[dict exists $clock_names $name]} { lappend over [list $name $slew $pin_limit] }
    }
}

record over_count [llength $over]
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] { record over {*}$item }
