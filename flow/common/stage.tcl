# ==============================================================================
# stage.tcl  Shared loading, hooks and reports of the late stages
# ==============================================================================
# A level adds its own steps in flow/<level>/<stage>_hooks.tcl, which defines
# procs named after the points that a stage passes to stage_hook.

# ------------------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------------------
# Every stage after placement times slow and fast together, from the lists
# named by CORNERS (SLOW_LIB_FILES and FAST_LIB_FILES). The SEQ libraries get
# the same ICG edit as in libraries.tcl, in their own copy for each corner.
proc stage_read_libraries {} {
    source $::env(PLATFORM_TCL)
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }

    # The FF and SS libraries differ in a few XOR and half adder arcs.
    suppress_message STA 1111

    set copies $::env(STAGE_DIR)/liberty
    file mkdir $copies
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            if {[file extension $lib] eq ".lib" && [string match "*_SEQ_*" [file tail $lib]]} {
                set handle [open $lib]
                set text [read $handle]
                close $handle
                set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
                if {[regsub -all $pattern $text {\1} text]} {
                    set lib $copies/[file tail $lib]
                    set handle [open $lib w]
                    puts -nonewline $handle $text
                    close $handle
                }
            }
            read_liberty -corner $corner $lib
        }
    }

    # The top reads the partition's views, one Liberty file a corner.
    if {$::env(DESIGN_NAME) eq "cdf_top"} {
        read_lef $::env(PORT_VIEWS)/cdf_port.lef
        foreach corner $::env(CORNERS) {
            read_liberty -corner $corner $::env(PORT_VIEWS)/cdf_port_$corner.lib
        }
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Reads a stage database and the level's constraints. Once the tree is built
# the SDC propagates the clocks and counts port budgets from the registers'
# mean arrival.
proc stage_load {database tree_built} {
    stage_read_libraries
    read_db $::env(STAGE_DIR)/$database
    set ::clock_tree_built $tree_built
    set ::flow_constraints 1
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    stage_wire_rc
    set_dont_use $::env(DONT_USE_CELLS)
    # The platform's xp pattern also bars the HB delay cells, which hold
    # repair needs on the receive inputs.
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    set_thread_count $::env(NUM_CORES)
}

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's 51 ohm/um.
proc stage_wire_rc {} {
    set_wire_rc -clock -layer M5
}

proc stage_hooks {stage} {
    set file $::env(FLOW_DIR)/$::env(DESIGN_NAME)/${stage}_hooks.tcl
    if {[file exists $file]} {
        utl::report "Hooks from $file"
        uplevel #0 [list source $file]
    }
}

proc stage_hook {point} {
    if {[llength [info procs ::$point]]} {
        utl::report "Hook $point"
        ::$point
    }
}

# Hold repair that reaches its buffer limit (RSZ-0060) ends in an error that
# would stop the stage without a database, so the stage keeps what was
# inserted and its report shows the rest.
# A level may let hold repair take setup below the setup repair's margin
# (HOLD_REPAIR_SETUP_MARGIN), down to what the routed repair can win back.
proc stage_repair_hold {} {
    set setup_margin [expr {[info exists ::env(HOLD_REPAIR_SETUP_MARGIN)] ? \
        $::env(HOLD_REPAIR_SETUP_MARGIN) : $::env(SETUP_SLACK_MARGIN)}]
    if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
            -setup_margin $setup_margin} message]} {
        utl::report "WARNING hold repair stopped: $message"
    }
}

proc stage_write {name} {
    write_db $::env(STAGE_DIR)/$name.odb
    file copy -force $::env(SDC_FILE) $::env(STAGE_DIR)/$name.sdc
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Worst and total slack for each capture clock, at one corner.
proc stage_slack {corner min_max} {
    set worst [dict create]
    foreach clock [all_clocks] { dict set worst [get_name $clock] [list "" 0.0 0] }
    set ends [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $ends {
        set clock [$path_end target_clk]
        if {$clock eq "NULL" || $clock eq ""} continue
        set name [get_name $clock]
        set slack [sta::time_sta_ui [$path_end slack]]
        lassign [dict get $worst $name] low total count
        if {$low eq "" || $slack < $low} { set low $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
        dict set worst $name [list $low $total $count]
    }
    return $worst
}

proc stage_report {stage} {
    set file $::env(STAGE_DIR)/reports/${stage}_timing.txt
    file mkdir [file dirname $file]
    set out [open $file w]
    puts $out "$::env(DESIGN_NAME) after $stage: setup at slow, hold at fast. Times in ps."
    puts $out ""
    set setup [stage_slack slow max]
    set hold  [stage_slack fast min]
    puts $out [format "%-12s %9s %10s %7s %9s %10s %7s" Clock "Setup WNS" TNS Failing "Hold WNS" TNS Failing]
    dict for {name figures} $setup {
        lassign $figures setup_worst setup_total setup_count
        lassign [dict get $hold $name] hold_worst hold_total hold_count
        foreach var {setup_worst hold_worst} {
            set $var [expr {[set $var] eq "" ? "-" : [format %.1f [set $var]]}]
        }
        puts $out [format "%-12s %9s %10.1f %7d %9s %10.1f %7d" $name \
            $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
    }
    puts $out ""
    puts $out [format "Cell area %.1f um2, utilization %.1f%%" [stage_cell_area] [expr {100.0 * [stage_utilization]}]]
    close $out

    # Clock arrivals at the registers
    if {$::clock_tree_built} {
        foreach corner $::env(CORNERS) {
            stage_append $file "Clock latency at $corner" report_clock_latency -scenes $corner
        }
    }
    stage_append $file "Worst setup path of each group at slow" \
        report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
    stage_append $file "Worst hold path of each group at fast" \
        report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
    utl::report "Timing summary in $file"
}

proc stage_append {file title args} {
    set handle [open $file a]
    puts $handle "\n$title\n[string repeat - [string length $title]]"
    close $handle
    sta::redirect_file_append_begin $file
    {*}$args
    sta::redirect_file_end
}

# Standard cells without fill, taps included, over the core
proc stage_cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

proc stage_utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    return [expr {[stage_cell_area] / ([$core dx] * [$core dy] / double($dbu * $dbu))}]
}
