# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {mac_grant_* s_axil_* cfg_clk_out}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a single typical view, so its own delays (clock to read data) carry twice the margin.
# -cell_delay scales only its delay arcs, not its setup and hold checks: every input is judged against
# the typical 50 ps at every corner, so timing at its pins is an estimate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
