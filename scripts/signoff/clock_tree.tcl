# ==============================================================================
# clock_tree.tcl  Clock arrival at every register and RAM
# ==============================================================================
# Writes, for each clock and level (the top's own cells or one partition
# copy), the number of sinks and the earliest, mean and latest arrival of
# the rising edge in ps, late analysis, from the clock's source pin.

# RAM clock pins, which all_registers may leave out
set ram_pins [list]
foreach ram [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -quiet -of_objects $ram -filter "direction == input"] {
        if {[get_property $pin is_clock]} { lappend ram_pins $pin }
    }
}

foreach clock $clocks {
    set sinks [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach pin $ram_pins {
        if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} { dict set sinks [get_full_name $pin] $pin }
    }

    set groups [dict create]
    set unreached [list]
    dict for {name pin} $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            lappend unreached $name
            continue
        }
        set level top
        if {[regexp {^(u_port[0-7])/} $name -> partition]} { set level $partition }
        if {![dict exists $groups $level]} {
            dict set groups $level [list 0 $arrival $name $arrival $name 0.0]
        }
        lassign [dict get $groups $level] count earliest first latest last sum
        if {$arrival < $earliest} { set earliest $arrival; set first $name }
        if {$arrival > $latest} { set latest $arrival; set last $name }
        dict set groups $level [list [incr count] $earliest $first $latest $last [expr {$sum + $arrival}]]
    }

    foreach name [lrange $unreached 0 9] { record unreached $clock $name }
    record unreached_count $clock [llength $unreached]
    dict for {level values} $groups {
        lassign $values count earliest first latest last sum
        record sinks $clock $level $count [format "%.1f" $earliest] [format "%.1f" [expr {$sum / $count}]] \
            [format "%.1f" $latest] $first $last
    }
}
