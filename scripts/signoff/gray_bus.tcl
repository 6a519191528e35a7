# ==============================================================================
# gray_bus.tcl  Datapath and arrival of every Gray pointer bit
# ==============================================================================
# Writes one line a bit: the bus (its register name without the bit index),
# the first synchronizer stage it reaches, the datapath delay from the
# source clock pin and the arrival at the synchronizer, both late, in ps.

set sources [get_cells -hierarchical -quiet *_gray_q*]
record gray_registers [llength $sources]
set stages [get_pins -quiet -of_objects [get_cells -hierarchical -quiet *meta_q*] -filter "direction == input"]

foreach source $sources {
    set name [get_full_name $source]
    if {![regexp {^(.*_gray_q)\[([0-9]+)\]} $name -> bus bit]} {
        record unparsed $name
        continue
    }
    set clock_pin [get_pins -quiet -of_objects $source -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} {
        record unparsed $name
        continue
    }
    set launch [get_property $clock_pin arrival_max_rise]

    set ends [find_timing_paths -from $source -to $stages -path_delay max -group_path_count 1000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    set reached 0
    foreach path_end $ends {
        set end_name [get_full_name [lindex [[$path_end path] pins] 0]]
        if {![string match "*meta_q*" $end_name]} continue
        set arrival [sta::time_sta_ui [[$path_end path] arrival]]
        record bit $bus $bit $end_name [format "%.1f" [expr {$arrival - $launch}]] [format "%.1f" $arrival]
        incr reached
    }
    if {!$reached} { record unsynchronized $name }
}
