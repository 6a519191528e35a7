# ==============================================================================
# eco.tcl  Timing repair on the routed database with extracted parasitics
# ==============================================================================
# The last misses after routing are repaired here, on the detailed route, in
# place of another full run. Every cell that the router has wired stays
# where it is: only the cells that repair adds or resizes move, and only the
# nets whose pins change lose their wires and are routed again. With every
# cell free to move, a first version of this stage shifted 18,390 cells by up
# to 2.4 um under their wires, and the router ended its first pass with
# 770,139 violations.
#
# The stage runs in three sessions of its own, each this script run again
# with one variable set: extraction (ECO_EXTRACT), repair (ECO_REPAIRING),
# which writes 5_3_eco_repaired.odb with the global route's guides, and
# detailed route (ECO_ROUTE), which writes 5_3_eco.odb. The repair session
# holds the timing graph and two corners of extracted parasitics, and its
# router, in run 29's first version of this stage, which routed in the same
# session, reached 32 GB at the top; the detailed route alone took 22 GB
# there.
#
# Hook points (flow/<level>/eco_hooks.tcl): eco_before_repair, eco_after_repair.
source $::env(FLOW_DIR)/common/stage.tcl
stage_hooks eco
set stage_dir $::env(STAGE_DIR)
set spef      $stage_dir/5_3_eco_routed.spef
set repaired  $stage_dir/5_3_eco_repaired.odb

# ------------------------------------------------------------------------------
# Detailed route, in a session of its own
# ------------------------------------------------------------------------------
proc eco_detailed_route {block reports} {
    # The router can stop on a pin without an access point (DRT-1231) on a
    # net that repair did not touch, after the first pass over the die: in
    # the first trial, the SE pin of a transmit FIFO row register beside new
    # hold buffers. That net loses its wires too, and the router runs again.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route \
                -output_drc      $reports/5_3_eco_drc.rpt \
                -droute_end_iter 64 \
                -verbose         1} message]} break
        # The error's text names only its number: the pin is read from the
        # stage's log.
        set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_3_eco"}]
        after 2000
        set text ""
        catch {
            set handle [open $::env(LOG_DIR)/$stem.log]
            set text [read $handle]
            close $handle
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {$attempt >= 5 || ![string match *DRT-1231* $message] || ![llength $pins]} {
            error "eco: detailed route stopped: $message"
        }
        # Every pin that the log names so far, since one pass can stop on
        # several
        foreach {match pin_name} $pins {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin_name]] }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net found at $pin_name: $message" }
            set net [$iterm getNet]
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            odb::dbWire_destroy $wire
            utl::report "ECO: [$net getName] loses its wires after DRT-1231 at $pin_name, attempt $attempt"
        }
    }
}

if {[info exists ::env(ECO_ROUTE)]} {
    read_db $repaired
    set_thread_count $::env(NUM_CORES)
    set block   [ord::get_db_block]
    set reports $stage_dir/reports
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    if {[design_is_routed]} {
        utl::report "ECO: every net keeps its wires; no detailed route"
    } else {
        if {![grt::have_routes]} { error "eco: 5_3_eco_repaired.odb holds no global routes" }
        eco_detailed_route $block $reports
        check_antennas -report_file $reports/5_3_eco_antennas.txt
    }
    if {![design_is_routed]} { error "eco: nets are left unrouted" }
    stage_write 5_3_eco
    exit
}

# ------------------------------------------------------------------------------
# Extraction, in a session of its own
# ------------------------------------------------------------------------------
# Extraction rewrites the wires that it reads and drops the router's patches,
# so it runs on its own copy of the database: after it in the same session,
# the router read 301,566 violations in the first third of its first pass.
# The script runs itself again for that, with ECO_EXTRACT set.
if {[info exists ::env(ECO_EXTRACT)]} {
    stage_read_libraries
    read_db $stage_dir/5_2_route.odb
    # The platform's rules hold one RC corner, which both timing corners read.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exit
}
# A level may leave the repair out (ECO_REPAIR = 0): the stage then passes
# the routed database on unchanged, unless the level's hooks name edits of
# their own (proc eco_edits, or eco_swaps for masters of the same
# footprint), which then run alone.
set eco_edits [expr {[llength [info procs ::eco_edits]] + [llength [info procs ::eco_swaps]]}]
if {!$::env(ECO_REPAIR) && !$eco_edits} {
    stage_read_libraries
    read_db $stage_dir/5_2_route.odb
    utl::report "ECO: repair left out at this level (ECO_REPAIR = 0)"
    stage_write 5_3_eco
    exit
}

# ------------------------------------------------------------------------------
# The three sessions
# ------------------------------------------------------------------------------
if {![info exists ::env(ECO_REPAIRING)]} {
    file delete $spef $repaired $stage_dir/5_3_eco.odb
    foreach {step output} [list ECO_EXTRACT $spef ECO_REPAIRING $repaired ECO_ROUTE $stage_dir/5_3_eco.odb] {
        set ::env($step) 1
        exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
        unset ::env($step)
        if {![file exists $output]} { error "eco: the session $step wrote no $output" }
    }
    file delete $repaired
    exit
}

# ------------------------------------------------------------------------------
# Design and extracted parasitics
# ------------------------------------------------------------------------------
stage_load 5_2_route.odb 1
set reports $stage_dir/reports
set block   [ord::get_db_block]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
stage_report 5_3_eco_before

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------
# insert_buffer numbers its buffer and its net from one counter, so a
# buffer and a net given the same stem share a name, which a Verilog
# netlist cannot hold (partition run 37: 26 scan enable buffers, and the
# sign-off command's Yosys read stopped on the first). Such a net takes a
# suffix; its wires stay.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename [$net getName]_net
    incr renamed
}
utl::report "ECO: $renamed nets renamed apart from a cell of the same name"

# ------------------------------------------------------------------------------
# What the router has wired, before repair
# ------------------------------------------------------------------------------
proc eco_net_pins {net} {
    set pins [list]
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

set before_pins    [dict create]
set before_masters [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_pins [$net getName] [eco_net_pins $net]
}
set locked [list]
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Swaps to masters of the same footprint (eco_swaps) come ahead of the
# global router's set-up: inside the incremental global route its callbacks
# took the wires of every net on a cell whose master changed (on run 30, 51
# threshold swaps left 173 nets without wires), and after the routing layers
# were set, but before the incremental route began, a swap stopped the
# session in the router's callback (segmentation fault).
stage_hook eco_swaps

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The margins are the flow's hold and setup margins less the share that
# covered the extraction, which is now read: what is left covers the few ps
# by which flat timing at the top reads hold inside a block worse.
# The layers go in before the incremental global route, whose guides the
# router follows: set after it, as in a first version, clock nets were
# guided onto the lower layers and ended with 838 violations against the
# supply rails.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental
if {$::env(ECO_REPAIR)} {
    stage_hook eco_before_repair
    if {[worst_slack -max] < 0} {
        repair_timing -setup -setup_margin 0 -repair_tns 100
    }
    if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0} message]} {
        utl::report "WARNING hold repair stopped: $message"
    }
}

# repair_timing leaves some endpoints (RSZ-0064): on run 18 it inserted one
# buffer for 47. Each endpoint still short gets a chain of delay cells at its
# own pin, as long as its setup slack at the slow corner covers the chain.
proc eco_hold_chains {margin cell fast_stage slow_stage} {
    set count 0
    # Names and slacks are taken first: a later timing query frees the
    # path objects, and reading one after it crashed the stage.
    set shortfalls [list]
    foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
                     -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[get_property [$end pin] is_port]} continue
        lappend shortfalls [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
    }
    foreach entry $shortfalls {
        lassign $entry pin_name slack
        set pin [get_pins $pin_name]
        set stages [expr {int(ceil(($margin - $slack) / $fast_stage))}]
        set setup [get_property $pin slack_max]
        if {$setup eq ""} continue
        # As many stages as the setup slack covers, with 10 ps left
        set allowed [expr {int(floor(($setup - 10.0) / $slow_stage))}]
        if {$allowed < $stages} {
            utl::report [format "ECO: %s short by %.1f ps in hold, setup slack %.1f covers %d of %d stages" \
                $pin_name [expr {$margin - $slack}] $setup [expr {max($allowed, 0)}] $stages]
            set stages $allowed
        }
        for {set index 0} {$index < $stages} {incr index} {
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ecohold
            incr count
        }
    }
    utl::report "ECO: [llength $shortfalls] hold endpoints below the margin, $count delay cells at their pins"
}
# HB4xp67_R at a light load: 34 to 41 ps in the FF library and 67 to 83 ps
# in the SS library, before the 5% derates.
if {$::env(ECO_REPAIR)} {
    eco_hold_chains $::env(ECO_HOLD_MARGIN) HB4xp67_ASAP7_75t_R 35.0 85.0
}
stage_hook eco_edits
stage_hook eco_after_repair

# A master of the same footprint, the same cell in another threshold
# flavor, keeps the cell's place and its wires: same size, same pin and
# obstruction shapes on the routing and cut layers. The flavors' LEFs
# differ only in their threshold implant obstructions (RVTN against LVTN,
# for instance), which no wire meets.
proc eco_wired_layer {box} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} { return "" }
    if {[$layer getType] ni {ROUTING CUT}} { return "" }
    return [$layer getName]
}

proc eco_master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [eco_wired_layer $box]
                if {$layer eq ""} continue
                lappend shapes [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [eco_wired_layer $box]
        if {$layer eq ""} continue
        lappend shapes [list OBS $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

proc eco_same_footprint {before after} {
    if {$before eq $after} { return 1 }
    set db [ord::get_db]
    set old [$db findMaster $before]
    set new [$db findMaster $after]
    if {$old eq "NULL" || $new eq "NULL"} { return 0 }
    return [expr {[eco_master_shapes $old] eq [eco_master_shapes $new]}]
}

# New and resized cells are the only ones unlocked, so the legalizer moves
# only those.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_masters $name] && ![eco_same_footprint [dict get $before_masters $name] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------
# A net is routed again when its pins changed, or when one of its cells is
# new, resized or moved.
set changed_insts [dict create]
set flavor_swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_masters $name]} {
        dict set changed_insts $name 1
    } elseif {[dict get $before_masters $name] ne [[$inst getMaster] getName]} {
        if {[eco_same_footprint [dict get $before_masters $name] [[$inst getMaster] getName]]} {
            incr flavor_swaps
        } else {
            dict set changed_insts $name 1
        }
    }
}
utl::report "ECO: $flavor_swaps cells took a master of the same footprint and keep their wires"
set touched [list]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [eco_net_pins $net]
    set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} { set changed 1; break }
        }
    }
    if {$changed} {
        lappend touched $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
utl::report "ECO: [dict size $changed_insts] cells new or resized, [llength $touched] nets routed again"


# The incremental global route guides the nets that lost their wires, and
# the database keeps its guides for the detailed route's session.
global_route -end_incremental
write_db $repaired
exit
