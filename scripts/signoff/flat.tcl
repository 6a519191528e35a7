# ==============================================================================
# flat.tcl  Flat timing session of the top and its partitions
# ==============================================================================
# One corner and one mode a session. The design's own figures go to
# CHECK_RESULT, then each measurement script of CHECK_TASKS is sourced in
# turn and writes its figures to CHECK_RESULT with its name appended.

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set result [open $::env(CHECK_RESULT).partial w]

proc record {args} {
    puts $::result [join $args "\t"]
}

proc ps {seconds} {
    return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach library $::env(CHECK_LIBERTY) { read_liberty $library }
read_verilog $::env(CHECK_PORT_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design cdf_top

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cdf_port" *] {get_full_name $cell}]]
if {![llength $partitions]} { error "flat: the top holds no cdf_port instance" }
record partitions {*}$partitions

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
read_spef $::env(CHECK_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(CHECK_PORT_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# The top's constraints see a partition as a block, so its own crossings
# are repeated here for every copy, with the top's clock names.
if {$mode eq "func"} {
    foreach partition $partitions {
        if {![regexp {^u_port([0-7])$} $partition -> port]} { error "flat: unexpected partition name $partition" }
        set pointer_stages [get_cells -quiet $partition/*_pointer_sync.meta_q*]
        if {[llength $pointer_stages]} {
            # Gray pointer datapath bound, as inside the partition
            set_max_delay 800.0 -ignore_clock_latency -to $pointer_stages
            # No hold check across a Gray pointer crossing
            set_false_path -hold -to $pointer_stages
        }
        foreach {launch capture} [list \
            p${port}_rx0_clk core_clk   core_clk p${port}_rx0_clk \
            p${port}_rx1_clk core_clk   core_clk p${port}_rx1_clk \
            p${port}_tx_clk  core_clk   core_clk p${port}_tx_clk] {
            # Bounded crossing between unrelated clocks
            set_max_delay 800.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
            # No hold check between unrelated clocks
            set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

# In shift mode the partition's own shift exceptions are repeated for every
# copy too: no hold check into a synchronizer's first stage, nor from the
# elastic buffer entries into head_data, whose scan flops scan_en holds on
# SI (the partition's shift constraints give the reasons). Without them,
# flat shift hold on top run 29a read -712.5 ps at the lane buffers' write
# pointer synchronizers, which the top's own pattern does not reach.
if {$mode eq "shift"} {
    foreach partition $partitions {
        set meta [get_cells -quiet $partition/*meta_q*]
        if {[llength $meta]} {
            # No hold check into a synchronizer's first stage in shift
            set_false_path -hold -to $meta
        }
        set entries [get_cells -quiet $partition/*u_buffer.g_entry*entry_q*]
        set heads [get_cells -quiet $partition/*u_buffer.head_data*]
        if {[llength $entries] && [llength $heads]} {
            # Elastic buffer entries into head_data, held on SI in shift
            set_false_path -hold -from $entries -to $heads
        }
    }
}

# Every driven net must carry parasitics, or the figures rest on none. A
# driver whose net has no load needs none: the extraction writes no net for
# it. On top run 28, 4,500 drivers were listed, and those read were all of
# that kind (892 such nets at the top's global route, synthesis's unused
# outputs among them).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat: no parasitic annotation report"
}
set loaded [list]
set idle 0
# The list of unannotated drivers ends where the partially unannotated
# ones begin.
set listed 0
foreach line [split [string trim $annotation] "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers} $name]} { set listed 1; continue }
    if {[string match "Found *" $name]} { set listed 0; continue }
    if {!$listed || $name eq ""} continue
    # A pin's net, or a top port's, which bears its name
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "flat: unannotated driver $name not found"
    }
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                                     + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
    if {$loads} { lappend loaded $name } else { incr idle }
}
if {[llength $loaded] + $idle != $unannotated} {
    error "flat: read [expr {[llength $loaded] + $idle}] unannotated drivers of the $unannotated reported"
}
record unannotated [llength $loaded]
record unannotated_idle $idle
foreach name [lrange $loaded 0 9] { record unannotated_driver $name }

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} { error "flat: the constraints create no clock" }
record clocks {*}$clocks

record done
close $result
file rename -force $::env(CHECK_RESULT).partial $::env(CHECK_RESULT)

# ------------------------------------------------------------------------------
# Measurements
# ------------------------------------------------------------------------------
# The measurement scripts run at this level and may reuse common names.
foreach measurement $::env(CHECK_TASKS) {
    set ::measurement_file $::env(CHECK_RESULT).[file rootname [file tail $measurement]]
    set result [open $::measurement_file.partial w]
    source $measurement
    record done
    close $result
    file rename -force $::measurement_file.partial $::measurement_file
}
