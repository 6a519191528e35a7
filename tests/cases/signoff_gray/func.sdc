# ==============================================================================
# func.sdc  Functional constraints of the Gray bus cases
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 831.7 [get_ports core_clk]
foreach port {0 1 2 3 4 5 6 7} {
    create_clock -name p${port}_rx0_clk -period 6399.3 [get_ports p${port}_rx0_clk]
    create_clock -name p${port}_rx1_clk -period 6399.3 [get_ports p${port}_rx1_clk]
    create_clock -name p${port}_tx_clk  -period 3200.0 [get_ports p${port}_tx_clk]
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_input_delay  -clock core_clk 100.0 [get_ports data_in]
set_output_delay -clock core_clk 100.0 [get_ports data_out]
