# ==============================================================================
# shift.sdc  Top level constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
# The clock muxes at every functional clock root pass scan_clk in this mode.
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold   10.0 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode holds scan_mode high, so every clock mux selects scan_clk and
# the reset synchronizers stay released.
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

# The RAMs have a typical view only, so they take twice the derate.
set ram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $ram_cells
set_timing_derate -late  1.10 -cell_delay $ram_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The tester takes 3 ns of the 10 ns shift cycle on each side.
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
# budget, now against scan_clk, so that no port is left unclocked. The
# register port's 12 ns do not fit the shift cycle, so it takes the tester's
# 3 ns like the chain ports.
#
# The trees differ in this mode: the core tree waits for the partitions, and
# the register and transmit trees reach their registers earlier. The flow
# delays the scan_clk leg of the register and transmit root muxes, which
# carries a clock only in this mode, so that their outputs change after the
# mean arrival (flow/cdf_top/global_route_hooks.tcl).
set_input_delay  {*}$outside -max 2600.0 [get_ports p*_rx*_data*]
set_input_delay  {*}$outside -min    0.0 [get_ports p*_rx*_data*]
set_output_delay {*}$outside -max 1300.0 [get_ports p*_tx*_data*]
set_output_delay {*}$outside -min    0.0 [get_ports p*_tx*_data*]

set_input_delay  {*}$outside -max  420.0 [get_ports bcast_data*]
set_input_delay  {*}$outside -min    0.0 [get_ports bcast_data*]
set_output_delay {*}$outside -max  450.0 [get_ports mon_data*]
set_output_delay {*}$outside -min    0.0 [get_ports mon_data*]

set_input_delay  {*}$outside -max 3000.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$outside -min    0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 3000.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min    0.0 [get_ports {reg_ack reg_rdata*}]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------
# Resets still reach the synchronizers' asynchronous pins in this mode,
# so the raw port only needs a bounded delay.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports *_rst_n]
# The bound above replaces the removal check, which a synchronizer absorbs.
set_false_path -hold -from [get_ports *_rst_n]
# Each partition releases its resets through its own synchronizers, which
# its timing view leaves out, so the route to its reset pins is bounded.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports *_rst_n] -to [get_pins u_port*/*_rst_n]

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------
# As in the partition: a synchronizer's first stage is the only flop left out
# of the chains, and it feeds nothing but its second stage, which scan_en
# holds on SI in this mode (the sign-off crossings check holds that
# structure). What it captures during shift is never read, so its hold check
# from another tree (the register clock's, about 670 ps ahead of the core
# tree at the slow corner in run 17) is void.
set_false_path -hold -to [get_cells *meta_q*]

# ------------------------------------------------------------------------------
# Register port crossing
# ------------------------------------------------------------------------------
# The register bridge's access registers take the host registers across from
# the register tree to the core tree, and its read data register takes the
# answer back (qualified crossings in functional mode). In this mode all of
# them are scan flops that scan_en holds on SI, so what their D pins see
# during shift is never captured; the shift simulation of every chain, with
# every functional input changing at each edge, is the bench assertion
# behind it. The two trees are matched in this mode only as closely as whole
# delay cells on the register tree's leg allow at both corners (the core
# tree's latency grows 1.6 times from FF to SS, a delay cell's 2 times).
# Before that leg was delayed, these paths read hold misses of up to 774 ps
# at SS in the sign-off run on top run 28.
set_false_path -hold -from [get_cells u_reg_bridge.host_*_q*] -to [get_cells u_reg_bridge.access_*_q*]
set_false_path -hold -from [get_cells u_reg_bridge.answer_q*] -to [get_cells u_reg_bridge.reg_rdata*]
