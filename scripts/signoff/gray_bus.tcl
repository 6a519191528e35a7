# ==============================================================================
# gray_bus.tcl  Datapath and arrival of every Gray pointer bit
# ==============================================================================
# Each pointer synchronizer is one bus. Its bits are traced back from the
# first stages rather than found by name, because synthesis keeps the top
# bit of a pointer under its binary register's name.

set stages [get_cells -hierarchical -quiet *_pointer_sync.meta_q*]
record stages [llength $stages]

foreach stage $stages {
    set name [get_full_name $stage]
    if {![regexp {^(.*_pointer_sync)\.meta_q\[([0-9]+)\]} $name -> bus bit]} {
        record unparsed $name
        continue
    }

    # Register sources of the first stage
    set inputs [list]
    foreach pin [get_pins -quiet -of_objects $stage -filter "direction == input"] {
        if {![get_property $pin is_clock]} { lappend inputs $pin }
    }
    if {![llength $inputs]} {
        record untraced $bus $bit "no data input"
        continue
    }
    set sources [list]
    set others [list]
    foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only -trace_arcs all] {
        if {[get_full_name $cell] eq $name} continue
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]]} {
            lappend sources $cell
        } else {
            lappend others [get_full_name $cell]
        }
    }
    if {[llength $sources] != 1 || [llength $others]} {
        set found [lmap cell $sources {get_full_name $cell}]
        record untraced $bus $bit "[llength $sources] register sources ([join $found {, }]), [llength $others] others"
        continue
    }
    set source [lindex $sources 0]
    set source_name [get_full_name $source]

    # Datapath and arrival at the first stage, both late. The session bounds
    # every first stage with -ignore_clock_latency, so the data arrival of
    # the path end is the datapath alone, and a path outside that bound fails.
    set ends [find_timing_paths -from $source -to $inputs -path_delay max -group_path_count 1 \
                  -endpoint_path_count 1 -unconstrained]
    if {![llength $ends]} {
        record untraced $bus $bit "no path from $source_name"
        continue
    }
    set path_end [lindex $ends 0]
    if {![$path_end is_path_delay]} {
        record untraced $bus $bit "path from $source_name has no datapath bound"
        continue
    }
    set datapath [sta::time_sta_ui [$path_end data_arrival_time]]
    set arrival [sta::time_sta_ui [[$path_end path] arrival]]
    record bit $bus $bit $source_name [format "%.1f" $datapath] [format "%.1f" $arrival]
}
