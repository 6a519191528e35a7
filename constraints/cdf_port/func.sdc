# ==============================================================================
# func.sdc  Port partition constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period  831.7 [get_ports core_clk]
create_clock -name rx0_clk  -period 6399.3 [get_ports rx0_clk]
create_clock -name rx1_clk  -period 6399.3 [get_ports rx1_clk]
create_clock -name tx_clk   -period 3200.0 [get_ports tx_clk]

set_clock_uncertainty -setup  25.0 [get_clocks core_clk]
set_clock_uncertainty -setup 192.0 [get_clocks {rx0_clk rx1_clk}]
set_clock_uncertainty -setup  96.0 [get_clocks tx_clk]
set_clock_uncertainty -hold   10.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode holds scan_mode low, so every clock comes from its own port.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds scan_en low, so every scan flop captures D. The flow
# leaves it free instead, so that its net is buffered and the chain links get
# hold repair at the functional clocks, which share the scan clock's tree.
if {[info exists ::flow_constraints] && $::flow_constraints} {
    # scan_en is static in functional mode, and the shift constraints time it.
    set_false_path -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# The views for the top are written without the driver, because
# write_timing_model would count it into every arc of the block.
if {![info exists ::block_views] || !$::block_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# SerDes receive, one lane a clock
# ------------------------------------------------------------------------------
# 2.6 ns at the chip's pin and 0.1 ns on the top's route to the outer edge.
foreach lane {0 1} {
    set outside [at_mean_arrival rx${lane}_clk]
    set_input_delay {*}$outside -max 2700.0 [get_ports rx${lane}_data*]
    set_input_delay {*}$outside -min    0.0 [get_ports rx${lane}_data*]
}

# The top has no register on a receive clock, so its own timing counts these
# inputs from the clock pin. The flow therefore holds them from the pin too,
# 30 ps early for the top's input buffer, and the delay that this tree adds
# is matched inside the partition.
if {[info exists ::flow_constraints] && $::flow_constraints} {
    foreach lane {0 1} {
        set_input_delay -clock rx${lane}_clk -min -30.0 -add_delay [get_ports rx${lane}_data*]
    }
}

# ------------------------------------------------------------------------------
# SerDes transmit
# ------------------------------------------------------------------------------
# 1.3 ns at the chip's pin and 0.1 ns on the top's route from the outer edge.
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 1400.0 [get_ports {tx0_data* tx1_data*}]
set_output_delay {*}$outside -min    0.0 [get_ports {tx0_data* tx1_data*}]

# In shift mode these outputs count from the mean of all four trees, which
# lies after the transmit tree's, and on run 19's layout, routed without a
# margin here, shift output hold missed by up to 44.2 ps (SS) and 37.8 ps
# (FF) at 107 to 132 of them. The flow has only this mode, so it holds them
# 130 ps after the transmit mean instead.
if {[info exists ::flow_constraints] && $::flow_constraints} {
    set_output_delay {*}$outside -min -130.0 [get_ports {tx0_data* tx1_data*}]
}

# ------------------------------------------------------------------------------
# Core clock interfaces toward the top
# ------------------------------------------------------------------------------
# A path between a partition register and a top register has 806.7 ps, the
# period less the setup uncertainty. Registered outputs keep 256.7 ps for
# clock to output and the route to the inner edge, and give the top 550 ps.
# Configuration inputs come from the register bridge up to half the die away,
# so the top takes 400 ps and the partition keeps 406.7 ps. Egress inputs
# come from the tower's output register in the band beside the inner edge, so
# the top takes 250 ps and the partition keeps 556.7 ps, which the gather
# branch's gate enable needs from its early clock.
set outside [at_mean_arrival core_clk]
set core_outputs   [get_ports {ing_valid ing_kind* ing_data* egr_ready cfg_ack cfg_rdata*}]
set config_inputs  [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set egress_inputs  [get_ports {egr_valid egr_kind* egr_data*}]
set_output_delay {*}$outside -max 550.0 $core_outputs
set_output_delay {*}$outside -min   0.0 $core_outputs
set_input_delay  {*}$outside -max 400.0 $config_inputs
set_input_delay  {*}$outside -min   0.0 $config_inputs
set_input_delay  {*}$outside -max 250.0 $egress_inputs
set_input_delay  {*}$outside -min   0.0 $egress_inputs

# In shift mode these inputs count from the mean of all four trees, which
# lies before the core tree's. On run 19's layout, routed without a margin
# here, shift hold missed by up to 18.9 ps (FF) at 23 to 56 of them. The flow
# holds them 30 ps before the core mean instead.
#
# The configuration inputs are held 50 ps before it. On run 21's layout,
# with 30 ps here, shift hold at FF still missed by up to 2.8 ps at four of
# them (cfg_we, cfg_addr[0] to [2]): their capture registers stand behind
# u_regs.u_capture_gate, and in shift they read about 38 ps less hold than
# in the functional mode without this margin, while the routed extraction
# read about 10 ps less hold than the global route's estimate, which the
# flow's last hold repair sees. 50 ps leaves about 10 ps at sign-off and
# the 4 to 6 ps by which flat timing at the top reads hold inside a block
# worse. Their functional setup slack at SS was 64 to 87 ps on that layout.
if {[info exists ::flow_constraints] && $::flow_constraints} {
    set_input_delay {*}$outside -min -50.0 $config_inputs
    set_input_delay {*}$outside -min -30.0 $egress_inputs
}

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Each chain port keeps its shift budget, against the clock of its own chain.
foreach chain {0 1 2 3} clock {core_clk rx0_clk rx1_clk tx_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max 3000.0 [get_ports scan_in[$chain]]
    set_input_delay  {*}$outside -min    0.0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 3000.0 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min    0.0 [get_ports scan_out[$chain]]
}
# The views for the top keep the scan arcs, which its shift mode times. The
# flow times them here against the pins instead, 30 ps early at the inputs
# and 320 ps late at the outputs, so that hold repair covers the shift
# budgets, which count from the mean of all four trees.
if {[info exists ::flow_constraints] && $::flow_constraints} {
    foreach chain {0 1 2 3} clock {core_clk rx0_clk rx1_clk tx_clk} {
        set_input_delay  -clock $clock -min  -30.0 -add_delay [get_ports scan_in[$chain]]
        set_output_delay -clock $clock -min -320.0 -add_delay [get_ports scan_out[$chain]]
    }
    # The 3 ns shift budgets exceed this mode's periods, and shift times them.
    set_false_path -setup -from [get_ports scan_in*]
    # The 3 ns shift budgets exceed this mode's periods, and shift times them.
    set_false_path -setup -to [get_ports scan_out*]
} elseif {![info exists ::block_views] || !$::block_views} {
    # Scan inputs only carry chain data in shift mode, whose constraints time
    # them, and scan_en holds every flop on D here.
    set_false_path -from [get_ports scan_in*]
    # Scan outputs only carry chain data in shift mode, whose constraints time them.
    set_false_path -to [get_ports scan_out*]
}

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------
# Resets are asserted asynchronously and released through a reset
# synchronizer, so the raw port only needs a bounded delay.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports *_rst_n]
# The bound above replaces the removal check, which a synchronizer absorbs.
set_false_path -hold -from [get_ports *_rst_n]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Gray pointers change one bit an edge and are sampled by a synchronizer,
# so only their datapath is bounded. The bound is set on the pointer
# synchronizers' first stages, which only the pointer bits feed, because
# synthesis keeps a pointer's top bit under its binary register's name.
set pointer_stages [get_cells {g_lane*.u_buffer.u_*_pointer_sync.meta_q* u_tx_fifo.u_*_pointer_sync.meta_q*}]
set_max_delay 800.0 -ignore_clock_latency -to $pointer_stages
# Hold across a Gray pointer crossing is meaningless between unrelated clocks.
set_false_path -hold -to $pointer_stages

# The remaining crossings are synchronized status and resets, FIFO words read
# behind a synchronized pointer and quasi-static configuration, so each
# direction between two clocks gets the same bound without a hold check.
foreach {launch capture} {
    rx0_clk  core_clk
    core_clk rx0_clk
    rx1_clk  core_clk
    core_clk rx1_clk
    tx_clk   core_clk
    core_clk tx_clk
} {
    # Bounded crossing between unrelated clocks
    set_max_delay 800.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # No hold check between unrelated clocks
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
