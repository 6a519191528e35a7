# ==============================================================================
# global_route_hooks.tcl  Partition abstract, taps, RAM straps, tie cells,
#                         chain and input hold
# ==============================================================================
# Before the route: the partitions take the abstract of the current views,
# the taps take the partition's master, the RAMs get further supply straps
# where the grid was built without them, every constant load gets a tie
# cell of its own, and the chain links that shift mode reads short of hold
# get delay cells. After the repair: delay at registers that capture input
# ports.

# ------------------------------------------------------------------------------
# Partition abstract
# ------------------------------------------------------------------------------
# The database carries the partition's abstract as the floorplan read it.
# Its obstructions around the pins were cut back further after top run 28
# (scripts/flow/abstract_pins.py: the end-of-line keep-out on M5), and the
# router reads the current views' abstract here without a new placement: a
# copy of the LEF, under a library name of its own, and every partition
# instance moved to its master. Pins, size and Liberty cell are the same.
proc top_refresh_port_abstract {} {
    set lef $::env(STAGE_DIR)/cdf_port_abstract_grt.lef
    file copy -force $::env(PORT_VIEWS)/cdf_port.lef $lef
    read_lef $lef
    set master [[[ord::get_db] findLib cdf_port_abstract_grt] findMaster cdf_port]
    if {$master eq "NULL" || $master eq ""} { error "global route: no cdf_port in $lef" }
    set moved 0
    set old [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "cdf_port" || [$inst getMaster] eq $master} continue
        dict set old [$inst getMaster] 1
        if {![$inst swapMaster $master]} { error "global route: [$inst getName] kept its old abstract" }
        incr moved
    }
    if {$moved != 8} { error "global route: $moved partitions took the current abstract, not 8" }
    # The old abstract goes, so that the database holds one cdf_port: with
    # both in run 29a, sign-off's macros check compared the views' LEF with
    # the old one and read different obstructions on M5.
    foreach stale [dict keys $old] { odb::dbMaster_destroy $stale }
    utl::report "Global route: 8 partitions on the abstract of $::env(PORT_VIEWS)/cdf_port.lef ([llength [$master getObstructions]] obstructions)"
}

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------
# Synthesis leaves one TIEHI and one TIELO for the whole top. In the sign-off
# run on top run 28, their nets (24 and 82 pins across the die, RAM write
# data, the reset synchronizers and buffered constant buses of each tower)
# reached 1.2 ns of slew against the 320 ps limit at 44 pins. Each load gets
# its own tie cell beside it, as the stock floorplan does.
# The tie masters are read from the database: synthesis picked the LVT
# ones, and run 29's first version of this step, which named the RVT cells,
# changed nothing. A tie net with one load is left as it is, so that the
# repair on the routed database (eco_hooks.tcl), which runs this again,
# touches only nets that this stage left shared.
proc top_tie_fanout {} {
    set shared [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 2} {
                dict set shared $master/[[$iterm getMTerm] getName] 1
            }
        }
    }
    foreach port [dict keys $shared] {
        lassign [split $port /] master pin
        set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
        repair_tie_fanout -separation 1 $library/$master/$pin
    }
    set ties 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match TIE* [[$inst getMaster] getName]]} { incr ties }
    }
    utl::report "Tie cells: [dict size $shared] shared tie outputs given one cell a load, $ties tie cells"
}

# ------------------------------------------------------------------------------
# Shift mode: tree legs and chain links
# ------------------------------------------------------------------------------
# The flow times the functional constraints, where the chain ports carry no
# path and each root mux passes its own clock, so nothing balances the trees
# for shift. There every tree starts at scan_clk, and ports count from the
# mean arrival at the top's registers (623 ps at FF, 1,007 ps at SS in the
# sign-off run on top run 28), which is the core tree's, since it waits for
# the partitions. The register tree reached its registers about 500 ps
# earlier, and the transmit trees the partitions' transmit registers early
# too. That run read shift hold at FF short by up to 402 ps at the register
# port's outputs and 268 ps at the transmit outputs, by 396 ps at the
# register chain's scan_out[43], by 69 to 100 ps from scan_in to the first
# register of each of the top's 11 core chains, by 23 to 114 ps from four
# partition lane and transmit chains to their scan_out, and by up to 3.7 ps
# at three SI pins inside the chains.
#
# Sessions of their own read the database with the shift constraints and
# the placement's wire estimate, since an SDC read cannot be taken back.
# The first, on the tree database, measures the hold of the outputs and
# inputs that each transmit mux and the register mux clocks. Each of those
# gets HB4xp67 cells on its scan_clk leg, which carries a clock only in
# shift: as many as its outputs need at the worse corner, but no more than
# its inputs' hold allows at either corner. The core tree's latency grows
# 1.6 times from FF to SS and a delay cell's 2 times, so the register port,
# with inputs and outputs, may be left short at FF. The second session, on
# the database with those cells, lists every chain head (an SI pin that a
# scan_in port reaches) and every output still short of the margin, and
# every other SI pin that misses hold, and each gets HB4xp67 cells at it;
# it also lists the registers' data pins that an input port reaches short of
# their margin, which get smaller cells (below).
# Links between two registers that only fall short of the margin are left
# to the functional repair, which times them too: in run 29's first global
# route, which took them in, 14,400 of them read 6 to 20 ps. At a port they go in ahead of it, on a net of their own, so that other
# loads of the last register are not delayed.
set ::shift_hold_cell    HB4xp67_ASAP7_75t_R
# HB4xp67_R at a light load, 34 ps in the FF library and 67 ps in the SS
# library, with the early derate where a cell adds hold. Where a cell takes
# hold away, the chain on a leg counts as measured: in run 29 ten cells on
# the register leg took its inputs' hold at SS from +742 ps (the query) to
# -168 ps (sign-off on the routed database), 91 ps a cell.
set ::shift_hold_early   {fast 32.0 slow 63.0}
set ::shift_hold_late    {fast 40.0 slow 92.0}
set ::shift_hold_margin  20.0

# A transmit leg delays the partition's transmit registers against its core
# registers too, and the partition's own paths between them (the transmit
# FIFO's rows into the transmit lanes' data registers) are timed in shift,
# which the partition's view does not show. Flat timing of top run 30a read
# them at -58.7 ps at slow in partition 7, whose leg had 10 cells, and met
# them in every partition with 8 cells or fewer. With its tx_clk pin
# arriving late and its core_clk pin early, a partition's worst such path
# met hold where the pins stood at most 380.7 ps apart at slow and 190.1 ps
# at fast (the least of partitions 3, 5, 6 and 7 at slow, partition 7 at
# fast, whose paths were the binding ones). A transmit leg takes no more
# cells than keep the two pins that far apart, less the margin. On run
# 30's tree the query reads partition 7's tx_clk pin 515.7 ps ahead of its
# core_clk pin at slow (placement estimate), which allows 9 of the 10 cells
# that its outputs asked for; the second session then puts cells at those
# outputs that are still short.
set ::shift_tx_pin_offset {fast 190.1 slow 380.7}

# Paths from the input ports. The query reads them on the placement's wire
# estimate, and the sign-off run on top run 37t read them worse. The chain
# head u_reg_bridge.host_addr_q[0]/SI had been given no cell, so the query
# read it 20 ps or more above hold at both corners, and it missed hold at
# SS by 7.5 ps. The broadcast registers' D pins (bcast_data into
# u_reg_bridge.bcast_event), which the query did not list, missed by 2.6 ps
# at TT and 6.9 ps at FF: in shift the core tree reaches them up to 70 ps
# after the mean arrival that the port budgets count from. Chain heads and
# data pins that an input port reaches are therefore held to 40 ps here,
# the 27.5 ps that the sign-off run read below the query at host_addr_q[0]
# and 12.5 ps to spare. A chain head takes HB4xp67 cells as before. A data
# pin also times a functional path, so it takes HB1xp67 cells, about 8.5 ps
# at FF and 28.5 ps at SS each with the early derate (9.5 and 31.5 ps
# late), as many as bring it to the margin and as its functional setup
# slack allows with 20 ps left.
set ::shift_input_margin    40.0
set ::shift_data_cell       HB1xp67_ASAP7_75t_R
set ::shift_data_early      {fast 8.5 slow 28.5}
set ::shift_data_late       {fast 9.5 slow 31.5}
set ::shift_data_setup_left 20.0
# At most this many at one pin (51 ps at FF, 171 ps at SS)
set ::shift_data_most       6

# The latest (max) or earliest (min) rising arrival of any clock at PIN at
# SCENE, in ps; "" where none arrives
proc shift_pin_arrival {pin scene side} {
    set found ""
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} continue
        if {$corner ne $scene} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# The legs, and the outputs and inputs whose hold each one moves
proc shift_legs {} {
    set legs [dict create u_reg_clock_mux.u_mux/B1 \
        {{reg_rdata* reg_ack scan_out[43]} {reg_req reg_we reg_addr* reg_wdata*}}]
    foreach port {0 1 2 3 4 5 6 7} {
        dict set legs u_p${port}_tx_clock_mux.u_mux/B1 [list [list p${port}_tx*_data*] {}]
    }
    return $legs
}

# Worst hold slack at SCENE of the paths to (side to) or from (side from)
# PORTS, in ps; "" where there is none
proc shift_worst {scene side ports} {
    set worst ""
    foreach port [get_ports $ports] {
        foreach path [find_timing_paths -path_delay min -scenes $scene -$side $port -group_path_count 1] {
            set slack [sta::time_sta_ui [$path slack]]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# The query sessions. legs: one line for each leg, its pin and the worst
# hold slack of its outputs and of its inputs at fast and slow ("-" where it
# has none). ends: one line for each SI pin, output or data pin short of its
# margin at either corner, as a list of its kind (end, or data for a data
# pin that an input port reaches), name, slack at fast and slow, and margin.
proc shift_hold_query {mode database list} {
    source $::env(FLOW_DIR)/common/stage.tcl
    stage_read_libraries
    read_db $database
    set ::clock_tree_built 1
    read_sdc [file dirname $::env(SDC_FILE)]/shift.sdc
    source $::env(SET_RC_TCL)
    stage_wire_rc
    estimate_parasitics -placement
    set handle [open $list w]
    if {$mode eq "legs"} {
        dict for {pin sides} [shift_legs] {
            lassign $sides outputs inputs
            set slacks {}
            foreach scene {fast slow} {
                set worst [shift_worst $scene to $outputs]
                if {$worst eq ""} { error "shift query: no hold path to $outputs at $scene" }
                lappend slacks $worst
            }
            foreach scene {fast slow} {
                set worst [expr {[llength $inputs] ? [shift_worst $scene from $inputs] : ""}]
                lappend slacks [expr {$worst eq "" ? "-" : $worst}]
            }
            # A transmit leg's partition: how far its tx_clk pin trails its
            # core_clk pin at fast and slow
            set offsets -
            if {[regexp {^u_p([0-7])_tx_clock_mux} $pin -> port]} {
                set offsets {}
                foreach scene {fast slow} {
                    set late  [shift_pin_arrival u_port$port/tx_clk $scene max]
                    set early [shift_pin_arrival u_port$port/core_clk $scene min]
                    if {$late eq "" || $early eq ""} { error "shift query: no scan_clk arrival at u_port$port at $scene" }
                    lappend offsets [expr {$late - $early}]
                }
            }
            puts $handle "leg $pin $slacks $offsets"
        }
    } else {
        # Each end keeps the margin of its kind: a chain head or a data pin
        # that an input port reaches, or an output or a missed link.
        set short [dict create]
        foreach scene {fast slow} {
            foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::shift_input_margin \
                              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set pin   [$path pin]
                set name  [get_full_name $pin]
                set slack [sta::time_sta_ui [$path slack]]
                set start [get_property $path startpoint]
                set from_input [expr {[get_property $start is_port] && [get_property $start direction] eq "input"}]
                if {[get_property $pin is_port]} {
                    if {[get_property $pin direction] ne "output"} continue
                    set kind end
                    set margin $::shift_hold_margin
                } elseif {[string match */SI $name]} {
                    # A link between two registers is left to the functional
                    # repair, which times it too, unless it misses here.
                    if {$from_input} {
                        set margin $::shift_input_margin
                    } elseif {$slack < 0.0} {
                        set margin $::shift_hold_margin
                    } else {
                        continue
                    }
                    set kind end
                } elseif {$from_input && [string match */D $name]} {
                    # A register's data pin; the partitions' and the RAMs'
                    # pins keep the budgets of their own views.
                    set kind data
                    set margin $::shift_input_margin
                } else {
                    continue
                }
                if {$slack >= $margin} continue
                if {![dict exists $short $name]} {
                    dict set short $name [dict create kind $kind margin $margin fast $margin slow $margin]
                }
                dict set short $name $scene $slack
            }
        }
        dict for {name fields} $short {
            puts $handle [list [dict get $fields kind] $name [dict get $fields fast] [dict get $fields slow] \
                              [dict get $fields margin]]
        }
    }
    puts $handle end
    close $handle
}

proc shift_hold_lines {mode database} {
    set list $::env(STAGE_DIR)/reports/5_1_shift_$mode.txt
    file delete $list
    set ::env(SHIFT_HOLD_QUERY) [list $mode $database $list]
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
        $::env(FLOW_DIR)/cdf_top/global_route_hooks.tcl >@ stdout 2>@ stderr
    unset ::env(SHIFT_HOLD_QUERY)
    if {![file exists $list]} { error "global route: the shift query wrote no $list" }
    set handle [open $list]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines end] ne "end"} { error "global route: $list is incomplete" }
    return [lrange $lines 0 end-1]
}

# Cells of EARLY delay {fast ps slow ps} that bring the hold slacks SLACKS
# {fast slow} up to MARGIN
proc shift_cells_needed {slacks {margin ""} {early ""}} {
    if {$margin eq ""} { set margin $::shift_hold_margin }
    if {$early eq ""} { set early $::shift_hold_early }
    set count 0
    foreach scene {fast slow} slack $slacks {
        set stage [dict get $early $scene]
        set count [expr {max($count, int(ceil(($margin - $slack) / $stage)))}]
    }
    return $count
}

# Cells that the hold slacks SLACKS {fast slow} of the other side allow
proc shift_cells_allowed {slacks} {
    set count 1000
    foreach scene {fast slow} slack $slacks {
        if {$slack eq "-"} continue
        set stage [dict get $::shift_hold_late $scene]
        set count [expr {min($count, int(floor(($slack - $::shift_hold_margin) / $stage)))}]
    }
    return [expr {max($count, 0)}]
}

proc shift_hold {} {
    set block [ord::get_db_block]
    # Legs
    set inserted 0
    foreach line [shift_hold_lines legs $::env(STAGE_DIR)/4_cts.odb] {
        lassign $line kind pin out_fast out_slow in_fast in_slow offset_fast offset_slow
        set needed  [shift_cells_needed [list $out_fast $out_slow]]
        set allowed [shift_cells_allowed [list $in_fast $in_slow]]
        set within  ""
        if {$offset_fast ne "-"} {
            foreach scene {fast slow} offset [list $offset_fast $offset_slow] {
                set room [expr {[dict get $::shift_tx_pin_offset $scene] - $::shift_hold_margin - $offset}]
                set allowed [expr {min($allowed, max(int(floor($room / [dict get $::shift_hold_late $scene])), 0))}]
            }
            set within [format ", tx_clk %.1f / %.1f ps after core_clk" $offset_fast $offset_slow]
        }
        set count   [expr {max(min($needed, $allowed), 0)}]
        utl::report [format "Shift hold: leg %s, outputs %.1f / %.1f ps, inputs %s / %s ps (fast / slow)%s: %d cells of %d needed" \
            $pin $out_fast $out_slow $in_fast $in_slow $within $count $needed]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $::shift_hold_cell -load_pins [get_pins $pin] -buffer_name shift_leg
            incr inserted
        }
    }
    utl::report "Shift hold: $inserted cells on the legs"

    # Chain links and outputs, measured again with the legs' cells
    set database $::env(STAGE_DIR)/5_1_shift_query.odb
    write_db $database
    set lines [shift_hold_lines ends $database]
    file delete $database
    set inserted 0
    set data_lines 0
    foreach line $lines {
        lassign $line kind name slack_fast slack_slow margin
        if {$kind eq "data"} {
            incr data_lines
            continue
        }
        set count [shift_cells_needed [list $slack_fast $slack_slow] $margin]
        utl::report [format "Shift hold: %s at %.1f ps fast, %.1f ps slow (margin %.0f ps): %d cells" \
            $name $slack_fast $slack_slow $margin $count]
        if {$count <= 0} continue
        if {[string match */* $name]} {
            set load [get_pins $name]
        } else {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "global route: no port $name" }
            set load [shift_port_cell $bterm]
            incr inserted
            incr count -1
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $::shift_hold_cell -load_pins $load -buffer_name shift_hold
            incr inserted
        }
    }
    utl::report "Shift hold: [expr {[llength $lines] - $data_lines}] chain links and outputs short of their margin, $inserted cells"

    shift_data_hold $lines
}

# Data pins that an input port reaches, from the query's LINES: small cells,
# as many as the functional setup slack allows
proc shift_data_hold {lines} {
    set data_lines 0
    foreach line $lines {
        if {[lindex $line 0] eq "data"} { incr data_lines }
    }
    if {$data_lines} {
        estimate_parasitics -placement
    }
    set inserted 0
    foreach line $lines {
        lassign $line kind name slack_fast slack_slow margin
        if {$kind ne "data"} continue
        set pin    [get_pins $name]
        set setup  [get_property $pin slack_max]
        set needed [shift_cells_needed [list $slack_fast $slack_slow] $margin $::shift_data_early]
        if {![string is double -strict $setup] || $setup > 1e6} {
            set allowed $needed
            set setup_text "no functional setup path"
        } else {
            set allowed [expr {int(floor(($setup - $::shift_data_setup_left) / [dict get $::shift_data_late slow]))}]
            set setup_text [format "functional setup %.1f ps" $setup]
        }
        set count [expr {max(min($needed, $allowed, $::shift_data_most), 0)}]
        utl::report [format "Shift hold: data pin %s at %.1f ps fast, %.1f ps slow (margin %.0f ps), %s: %d cells of %d needed" \
            $name $slack_fast $slack_slow $margin $setup_text $count $needed]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $::shift_data_cell -load_pins [get_pins $name] -buffer_name shift_data \
                -net_name shift_data_net
            incr inserted
        }
    }
    utl::report "Shift hold: $data_lines data pins that an input port reaches short of $::shift_input_margin ps, $inserted cells"
}

# A delay cell (CELL, by default the shift hold cell) that drives only the
# output port BTERM, at the port's pin, with the port's old net on its
# input; its instance and its net are named STEM_PORT. Returns its input pin.
proc shift_port_cell {bterm {cell ""} {stem shift_hold_port}} {
    if {$cell eq ""} { set cell $::shift_hold_cell }
    set block  [ord::get_db_block]
    set old    [$bterm getNet]
    set name   [$bterm getName]
    set master [[ord::get_db] findMaster $cell]
    set tag    [string map {[ _ ] _} $name]
    set inst   [odb::dbInst_create $block $master ${stem}_$tag]
    set net    [odb::dbNet_create $block ${stem}_$tag]
    if {$inst eq "NULL" || $net eq "NULL"} { error "shift hold: ${stem}_$tag exists already" }
    $bterm disconnect
    $bterm connect $net
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $old
    # Moved inside the core; the legalizer then takes it to a free site.
    set box  [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [get_pins [$inst getName]/A]
}

# ------------------------------------------------------------------------------
# Tap cells
# ------------------------------------------------------------------------------
# The partition's rows carry RVT tap cells and the top's carried LVT ones,
# the platform's default for the top's first threshold. Sign-off's wells
# check knows a tap by the masters that the top's database holds, so in the
# sign-off run on top run 29a every one of the partitions' 184 n-well rows,
# 1,472 in all, read as reaching no tap, where the partition's own run
# passes. The top's taps take the partition's master: the two differ only
# in the threshold implant and neither holds a transistor. The floorplan
# now places that master (TAP_CELL_NAME in config.mk); this swap serves
# databases from before.
proc top_tap_flavor {} {
    set want $::env(TAP_CELL_NAME)
    set master [[ord::get_db] findMaster $want]
    if {$master eq "NULL" || $master eq ""} { error "global route: no tap master $want" }
    set swapped 0
    set taps 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match TAPCELL_ASAP7_75t_* $name]} continue
        incr taps
        if {$name eq $want} continue
        if {![$inst swapMaster $master]} { error "global route: [$inst getName] kept $name" }
        incr swapped
    }
    if {$taps == 0} { error "global route: no tap cells" }
    utl::report "Global route: $swapped of $taps tap cells moved to $want"
}

# ------------------------------------------------------------------------------
# Buffers that drive nothing
# ------------------------------------------------------------------------------
# Until the chains are stitched, every flop's SI hangs on the first scan
# input of its clock's chains, and placement's repair buffers those nets.
# Stitching moves the SI pins to their chain neighbours and leaves the
# buffer trees with no load: on top run 30a's final database 110 buffers
# below scan_in[32] and scan_in[43] drove nothing, among 956 nets with one
# pin. On run 30's tree database, 427 buffers drove nothing, or only such
# buffers: 323 of placement's repair, 25 of its wire and slew repair, two
# input buffers whose ports' chain heads have their own, and 77 of
# synthesis on terms that the RTL keeps as mapping boundaries and that
# nothing reads. They are removed, repeatedly, until every buffer drives a
# load.
proc top_dead_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set dead [list]
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
        }
    }
    utl::report "Dead buffers: $removed buffers that drove nothing removed"
}

# ------------------------------------------------------------------------------
# RAM straps
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/cdf_top/ram_straps.tcl

# ------------------------------------------------------------------------------
# RAM input branches
# ------------------------------------------------------------------------------
# Every RAM input needs about 50 ps of hold at each corner, and where its
# net also feeds other loads the hold repair put its delay on the shared
# trunk: in run 32b hold24949, hold24986 and hold19747 on the register port
# nets (cfg_wdata[0], cfg_wdata[1], table_address[3]) cost the partitions'
# cfg_ inputs 140 to 150 ps of setup at slow. Each RAM's pins on such a net
# get a buffer of their own beside the RAM, so that the repair delays that
# branch alone.
set ::ram_branch_cell BUFx2_ASAP7_75t_R

proc top_ram_branches {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inserted 0
    foreach ram [get_cells -filter "ref_name =~ fake*" *] {
        set branches [dict create]
        foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "clk"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            set shared [llength [get_ports -quiet -of_objects $net]]
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                if {![string match fake* [get_property [get_cells -of_objects $load] ref_name]]} { incr shared }
            }
            if {$shared} { dict lappend branches [get_full_name $net] $pin }
        }
        dict for {net pins} $branches {
            lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
            insert_buffer -buffer_cell $::ram_branch_cell -load_pins $pins -buffer_name ram_branch \
                -net_name ram_branch_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr inserted
        }
    }
    utl::report "RAM branches: $inserted shared RAM input nets given a buffer of their own at each RAM"
}

proc global_route_before {} {
    top_refresh_port_abstract
    top_tap_flavor
    top_dead_buffers
    top_ram_straps
    top_tie_fanout
    top_ram_branches
    shift_hold
    detailed_placement
}

# ------------------------------------------------------------------------------
# Input ports, after the repair
# ------------------------------------------------------------------------------
# Inputs are held against the mean core_clk arrival, and the registers that
# capture the broadcast are clocked after it at the fast corner. In run 28
# the hold repair after global route stopped (RSZ-0064) with four of them,
# u_reg_bridge.bcast_event bits 11, 7, 8 and 9, at -17.6 to -0.8 ps, each
# behind one HB4xp67 and with 51 to 98 ps of setup at slow. Each register
# that an input port reaches with less than the hold margin gets HB1xp67
# cells at its D pin, about 9 ps each at FF and 29 ps at SS there, as many
# as cover the shortfall and as its setup slack allows with 10 ps left.
# Run on run 28's global route database in a query session, it put 5 cells
# at those four registers, whose hold then read +0.9 to +12.5 ps and setup
# +17.7 to +40.5 ps with the global route's parasitics.
set ::input_hold_cell     HB1xp67_ASAP7_75t_R
set ::input_hold_cell_ff  9.0
set ::input_hold_cell_ss  30.0

proc top_input_hold {} {
    set margin $::env(HOLD_SLACK_MARGIN)
    # Names and slacks first: a later timing query frees the path objects.
    set short [list]
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [$path pin]
        if {[get_property $pin is_port]} continue
        if {![get_property [get_property $path startpoint] is_port]} continue
        lappend short [get_full_name $pin]
    }
    set inserted 0
    foreach name $short {
        set pin   [get_pins $name]
        set hold  [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "" || $setup eq "" || $hold >= $margin} continue
        set wanted  [expr {int(ceil(($margin - $hold) / $::input_hold_cell_ff))}]
        set allowed [expr {int(floor(($setup - 10.0) / $::input_hold_cell_ss))}]
        set count   [expr {max(min($wanted, $allowed), 0)}]
        utl::report [format "Input hold: %s hold %.1f ps, setup %.1f ps, %d cells" $name $hold $setup $count]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $::input_hold_cell -load_pins [get_pins $name] -buffer_name input_hold
            incr inserted
        }
    }
    utl::report "Input hold: [llength $short] endpoints below the margin, $inserted delay cells"
}

# ------------------------------------------------------------------------------
# Setup swaps, after the repair
# ------------------------------------------------------------------------------
# The hold repair can leave a delay cell that holds far more than its
# endpoint needs on a path that setup needs. In run 32b, hold26655
# (HB4xp67, RVT) beside u_crossbar.write_source[5] kept +81.2 ps of hold at
# FF against the 10 ps margin and added 220.7 ps at slow to four merge
# buffer setup paths, which missed by 38.5 ps. Threshold swaps, which hold
# each cell's hold margin, then took the routed database from -14.4 to
# +2.6 ps. The global route now makes them too.
source $::env(FLOW_DIR)/cdf_top/vt_swaps.tcl

proc top_setup_swaps {} {
    set before [eco_worst_setup]
    if {$before >= 0} {
        utl::report [format "Setup swaps: setup %.1f ps, none needed" $before]
        return
    }
    eco_vt_setup $::env(HOLD_SLACK_MARGIN)
    utl::report [format "Setup swaps: setup %.1f ps before, %.1f ps after" $before [eco_worst_setup]]
}

proc global_route_after_repair {} {
    top_input_hold
    top_setup_swaps
}

# Run alone, the file is the shift query's session.
if {[info exists ::env(SHIFT_HOLD_QUERY)] && ![info exists ::shift_hold_query_done]} {
    set ::shift_hold_query_done 1
    shift_hold_query {*}$::env(SHIFT_HOLD_QUERY)
    exit
}
