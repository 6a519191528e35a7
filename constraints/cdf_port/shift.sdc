# ==============================================================================
# shift.sdc  Port partition constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
# The top's clock muxes send scan_clk to all four clock pins in this mode,
# so one clock is created on the four ports together.
create_clock -name scan_clk -period 10000.0 [get_ports {core_clk rx0_clk rx1_clk tx_clk}]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold   10.0 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode holds scan_mode high, which keeps the reset synchronizers released.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan_en high, so every scan flop captures SI.
set_case_analysis 1 [get_ports scan_en]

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
# Scan chains
# ------------------------------------------------------------------------------
# The chains run from and to other partitions' chains and the top's scan
# pins, which take up to 3 ns of the 10 ns shift cycle on each side.
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 3000.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min    0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000.0 [get_ports scan_out*]
set_output_delay {*}$outside -min    0.0 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------
# Functional inputs reach only D pins, which shift does not capture, and
# functional outputs change with every shift. Each keeps its functional
# budget, now against scan_clk, so that no port is left unclocked.
set_input_delay  {*}$outside -max 2700.0 [get_ports {rx0_data* rx1_data*}]
set_input_delay  {*}$outside -min    0.0 [get_ports {rx0_data* rx1_data*}]
set_output_delay {*}$outside -max 1400.0 [get_ports {tx0_data* tx1_data*}]
set_output_delay {*}$outside -min    0.0 [get_ports {tx0_data* tx1_data*}]

set core_inputs  [get_ports {egr_valid egr_kind* egr_data* cfg_req cfg_we cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {ing_valid ing_kind* ing_data* egr_ready cfg_ack cfg_rdata*}]
set_input_delay  {*}$outside -max  400.0 $core_inputs
set_input_delay  {*}$outside -min    0.0 $core_inputs
set_output_delay {*}$outside -max  550.0 $core_outputs
set_output_delay {*}$outside -min    0.0 $core_outputs

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------
# Resets still reach the synchronizers' asynchronous pins in this mode,
# so the raw port only needs a bounded delay.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports *_rst_n]
# The bound above replaces the removal check, which a synchronizer absorbs.
set_false_path -hold -from [get_ports *_rst_n]

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------
# A synchronizer's first stage is the only flop left out of the chains, and
# it feeds nothing but its second stage, which scan_en holds on SI in this
# mode (the sign-off crossings check holds that structure). What it captures
# during shift is never read, so its hold check from another tree is void.
set_false_path -hold -to [get_cells *meta_q*]

# The core tree reads the elastic buffer entries into head_data, whose scan
# flops scan_en holds on SI in this mode, so their D pins capture nothing
# that is read.
set_false_path -hold -from [get_cells *u_buffer.g_entry*entry_q*] -to [get_cells *u_buffer.head_data*]
