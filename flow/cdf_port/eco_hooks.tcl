# ==============================================================================
# eco_hooks.tcl  Port registers and shift hold on the routed partition
# ==============================================================================

# ------------------------------------------------------------------------------
# Shift hold at the functional inputs: query sessions
# ------------------------------------------------------------------------------
# An SDC read cannot be taken back within a session, so the two queries of
# eco_edits run in sessions of their own: this file, run as the script
# with ECO_QUERY set to shift or func, reads the routed database, the
# stage's extraction and that mode's SDC as the signoff command reads it
# (no flow branch), writes what it measured to ECO_QUERY_FILE and exits.
if {[info exists ::env(ECO_QUERY)]} {
    source $::env(FLOW_DIR)/common/stage.tcl
    stage_read_libraries
    read_db $::env(STAGE_DIR)/5_2_route.odb
    foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(STAGE_DIR)/5_3_eco_routed.spef }
    set ::clock_tree_built 1
    read_sdc [file dirname $::env(SDC_FILE)]/$::env(ECO_QUERY).sdc
    set out [open $::env(ECO_QUERY_FILE) w]
    if {$::env(ECO_QUERY) eq "shift"} {
        # Hold endpoints at the fast corner below the margin, reached from
        # an input port
        foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $::env(ECO_QUERY_MARGIN) \
                         -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set start [get_property $end startpoint]
            if {![get_property $start is_port] || [get_property [$end pin] is_port]} continue
            puts $out [format "%s %.2f %s" [get_full_name [$end pin]] \
                [sta::time_sta_ui [$end slack]] [get_full_name $start]]
        }
    } else {
        # Setup slack at the slow corner of the pins in ECO_QUERY_PINS
        foreach name [split [string trim $::env(ECO_QUERY_PINS)]] {
            set slack [get_property [get_pins $name] slack_max]
            puts $out [format "%s %s" $name [expr {$slack eq "" ? "-" : [format %.2f $slack]}]]
        }
    }
    close $out
    exit
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# The clock tree stage moves late core_clk port registers with the
# placement's wire estimate (cts_hooks.tcl). Here they are measured with the
# extracted parasitics of the detailed route, and any still more than 30 ps
# from the mean at a corner (the specification allows 41.6 ps) is moved up
# its branch again. Its two nets are then routed again with the repair's.
# It runs with the stage's repair (ECO_REPAIR = 1).
source $::env(FLOW_DIR)/cdf_port/cts_hooks.tcl

proc eco_before_repair {} {
    port_registers_to_mean core_clk 30.0
}

# ------------------------------------------------------------------------------
# Shift hold at the functional inputs
# ------------------------------------------------------------------------------
# Run 21's sign-off read shift hold at the fast corner 2.8 ps short at
# four configuration inputs (cfg_we to u_regs.we_q, cfg_addr[0] to [2]),
# and 20 more inputs within 8 ps. The flow's functional SDC covers shift
# at these inputs only by a margin on their minimum input delay, which
# the capture registers behind u_regs.u_capture_gate, clocked after the
# core mean at the fast corner, outgrew. Each endpoint reached from an
# input port with less than the margin below, in the shift SDC as
# sign-off reads it, gets delay cells at its own pin, as many as its
# functional setup slack at the slow corner allows with 10 ps left.
# The margin keeps the 4 to 6 ps by which flat timing at the top reads
# hold inside a block worse.
#
# The edit is left out (::eco_shift_hold 0). Its one run, 21e, put 27
# delay cells at 23 endpoints, but the router ended its first pass at 893
# violations (348 of them M1 spacing) and took five passes to reach 0, and
# the signoff command then found rx0_clk and rx1_clk open at their ports
# and shift hold at FF short by up to 3.8 ps at 7 other configuration
# inputs (cfg_wdata[8] to u_regs.wdata_q[8]), against 4 endpoints and
# 2.8 ps before (runs/port_signoff.rst, section 10).
set ::eco_shift_hold        0
set ::eco_shift_hold_margin 8.0
# HB1xp67_R at a light load: 11.6 to 16.4 ps in the FF library and 22.5 to
# 33.7 ps in the SS library, before the 5% derates; a stage is counted as
# 10 ps of hold and 36 ps of setup.
set ::eco_shift_hold_cell {HB1xp67_ASAP7_75t_R 10.0 36.0}

proc eco_query {mode file args} {
    set ::env(ECO_QUERY) $mode
    set ::env(ECO_QUERY_FILE) $file
    set ::env(ECO_QUERY_MARGIN) $::eco_shift_hold_margin
    set ::env(ECO_QUERY_PINS) [join $args " "]
    set script $::env(FLOW_DIR)/cdf_port/eco_hooks.tcl
    set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script \
        >@ stdout 2>@ stderr} message]
    foreach name {ECO_QUERY ECO_QUERY_FILE ECO_QUERY_MARGIN ECO_QUERY_PINS} { unset ::env($name) }
    if {$failed || ![file exists $file]} { error "eco_query $mode: no result ($message)" }
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return [lsearch -all -inline -not $lines {}]
}

if {$::eco_shift_hold} {
proc eco_edits {} {
    set reports $::env(STAGE_DIR)/reports
    lassign $::eco_shift_hold_cell cell fast_stage slow_stage
    set short [eco_query shift $reports/5_3_eco_shift_hold.txt]
    utl::report "ECO: [llength $short] shift hold endpoints from input ports below $::eco_shift_hold_margin ps"
    if {![llength $short]} return
    set pins [list]
    foreach line $short { lappend pins [lindex $line 0] }
    set setup [dict create]
    foreach line [eco_query func $reports/5_3_eco_func_setup.txt {*}$pins] {
        dict set setup [lindex $line 0] [lindex $line 1]
    }
    set count 0
    foreach line $short {
        lassign $line pin_name slack start
        set stages [expr {int(ceil(($::eco_shift_hold_margin - $slack) / $fast_stage))}]
        set slack_max [dict get $setup $pin_name]
        if {$slack_max eq "-"} { error "eco_edits: $pin_name has no functional setup check" }
        set allowed [expr {max(0, int(floor(($slack_max - 10.0) / $slow_stage)))}]
        utl::report [format "ECO: %s from %s, shift hold %.1f ps, functional setup %.1f ps: %d of %d stages" \
            $pin_name $start $slack $slack_max [expr {min($stages, $allowed)}] $stages]
        for {set index 0} {$index < min($stages, $allowed)} {incr index} {
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -buffer_name ecoshift
            incr count
        }
    }
    utl::report "ECO: $count delay cells for shift hold"
}
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------
# In the sign-off run on run 35, eight SE pins of lane 0's elastic buffer
# read 321.8 to 323.8 ps at FF against Liberty's 320 ps, on a scan enable
# net of 94 loads that one RVT BUFx24 drives. The driver of each net with a
# pin over its limit takes the LVT flavor of its master, which keeps every
# wire. On run 36 that left seven pins over, by up to 1.9 ps, since the
# net's own wire sets their slew. Splitting the net here, with a new buffer
# among the farther half of its loads, did not route: the router stopped on
# a neighbouring SE pin without access (DRT-1231) and its violations rose
# from 369 to 2,613 over three attempts.
proc eco_slew_violators {} {
    set report $::env(STAGE_DIR)/reports/5_3_eco_slew.txt
    report_check_types -max_slew -violators > $report
    set handle [open $report]
    set pins [list]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    close $handle
    return [lsort -unique $pins]
}

proc eco_slew_nets {pins} {
    set nets [dict create]
    foreach pin $pins {
        dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
    return [dict keys $nets]
}

proc eco_net_driver {net} {
    return [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
}

proc eco_swaps {} {
    set pins [eco_slew_violators]
    utl::report "ECO: [llength $pins] pins over their slew limit"
    foreach net [eco_slew_nets $pins] {
        set inst [sta::sta_to_db_inst [eco_net_driver $net]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+_ASAP7_75t_)R$} $master -> base]} continue
        set target [[ord::get_db] findMaster ${base}L]
        if {$target eq "NULL"} continue
        $inst swapMaster $target
        utl::report "ECO: [$inst getName] from $master to [$target getName] for slew"
    }
    set ::eco_slew_pins [eco_slew_violators]
    utl::report "ECO: [llength $::eco_slew_pins] pins over their slew limit after the swaps"
}

