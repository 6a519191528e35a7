# ==============================================================================
# shift.sdc  Shift constraints of the flat check's bad case
# ==============================================================================
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
