# ==============================================================================
# func.sdc  Top level constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period   831.7 [get_ports core_clk]
create_clock -name reg_clk  -period 25000.0 [get_ports reg_clk]
foreach port {0 1 2 3 4 5 6 7} {
    create_clock -name p${port}_rx0_clk -period 6399.3 [get_ports p${port}_rx0_clk]
    create_clock -name p${port}_rx1_clk -period 6399.3 [get_ports p${port}_rx1_clk]
    create_clock -name p${port}_tx_clk  -period 3200.0 [get_ports p${port}_tx_clk]
}

set_clock_uncertainty -setup  25.0 [get_clocks core_clk]
set_clock_uncertainty -setup 750.0 [get_clocks reg_clk]
set_clock_uncertainty -setup 192.0 [get_clocks p*_rx*_clk]
set_clock_uncertainty -setup  96.0 [get_clocks p*_tx_clk]
set_clock_uncertainty -hold   10.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode holds scan_mode low, so every clock mux passes its port,
# and scan_en low, so every scan flop captures D. The flow leaves both free
# instead, so that their nets are buffered (with scan_mode held constant, the
# tree database of run 18a still had its unbuffered net at 1.4 to 2.9 ns of
# slew at the 26 clock muxes and the reset synchronizers) and the chain
# links get hold repair at the functional clocks. scan_clk is not a clock in
# this mode, so the muxes still pass only the functional clocks.
if {[info exists ::flow_constraints] && $::flow_constraints} {
    # scan_mode is static in functional mode; the muxes' select and the
    # reset synchronizers' hold terms carry no timed path.
    set_false_path -from [get_ports scan_mode]
    # scan_en is static in functional mode, and the shift constraints time it.
    set_false_path -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The RAMs have a typical view only, so they take twice the derate.
set ram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $ram_cells
set_timing_derate -late  1.10 -cell_delay $ram_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# The hand-off views are written without the driver, because
# write_timing_model would count it into every arc of the block.
if {![info exists ::block_views] || !$::block_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# SerDes receive and transmit
# ------------------------------------------------------------------------------
foreach port {0 1 2 3 4 5 6 7} {
    foreach lane {0 1} {
        set outside [at_mean_arrival p${port}_rx${lane}_clk]
        set_input_delay {*}$outside -max 2600.0 [get_ports p${port}_rx${lane}_data*]
        set_input_delay {*}$outside -min    0.0 [get_ports p${port}_rx${lane}_data*]
    }
    set outside [at_mean_arrival p${port}_tx_clk]
    set_output_delay {*}$outside -max 1300.0 [get_ports "p${port}_tx0_data* p${port}_tx1_data*"]
    set_output_delay {*}$outside -min    0.0 [get_ports "p${port}_tx0_data* p${port}_tx1_data*"]
}

# ------------------------------------------------------------------------------
# Broadcast and monitoring
# ------------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 420.0 [get_ports bcast_data*]
set_input_delay  {*}$outside -min   0.0 [get_ports bcast_data*]
set_output_delay {*}$outside -max 450.0 [get_ports mon_data*]
set_output_delay {*}$outside -min   0.0 [get_ports mon_data*]

# ------------------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------------------
set outside [at_mean_arrival reg_clk]
set_input_delay  {*}$outside -max 12000.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$outside -min     0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 12000.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min     0.0 [get_ports {reg_ack reg_rdata*}]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Each chain port keeps its shift budget, against the clock of its own chain.
# Partition N carries chains 4N to 4N + 3 on its core, lane and transmit
# clocks, and the top's own registers chains 32 to 43.
set chain_clocks [dict create]
foreach port {0 1 2 3 4 5 6 7} {
    foreach offset {0 1 2 3} clock [list core_clk p${port}_rx0_clk p${port}_rx1_clk p${port}_tx_clk] {
        dict set chain_clocks [expr {4 * $port + $offset}] $clock
    }
}
for {set chain 32} {$chain < 43} {incr chain} {
    dict set chain_clocks $chain core_clk
}
dict set chain_clocks 43 reg_clk

dict for {chain clock} $chain_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max 3000.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min    0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 3000.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min    0.0 [get_ports "scan_out\[$chain\]"]
}

# Scan inputs only carry chain data in shift mode, whose constraints time
# them, and scan_en holds every flop on D here.
set_false_path -from [get_ports scan_in*]
# Scan outputs only carry chain data in shift mode, whose constraints time them.
set_false_path -to [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------
# Resets are asserted asynchronously and released through a reset
# synchronizer, so the raw port only needs a bounded delay.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports *_rst_n]
# The bound above replaces the removal check, which a synchronizer absorbs.
set_false_path -hold -from [get_ports *_rst_n]
# Each partition releases its resets through its own synchronizers, which
# its timing view leaves out, so the route to its reset pins is bounded.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports *_rst_n] -to [get_pins u_port*/*_rst_n]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# The register bridge crosses by toggles through synchronizers, with address
# and data held static around them, so each direction gets a bound only.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The answer returns by a toggle through a synchronizer, with the data held.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
