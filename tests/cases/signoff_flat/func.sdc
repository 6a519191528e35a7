# ==============================================================================
# func.sdc  Functional constraints of the flat check's bad case
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk   -period  831.7 [get_ports core_clk]
create_clock -name p0_rx0_clk -period 6399.3 [get_ports p0_rx0_clk]
create_clock -name p0_rx1_clk -period 6399.3 [get_ports p0_rx1_clk]
create_clock -name p0_tx_clk  -period 3200.0 [get_ports p0_tx_clk]
set_propagated_clock [all_clocks]

# A limit that no clock pin meets
set_max_transition 5.0 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_input_delay  -clock core_clk 100.0 [get_ports data_in]
set_output_delay -clock core_clk 100.0 [get_ports data_out]
