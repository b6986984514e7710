# CLOCKS
create_clock -name dsp_clk -period 941.176 [get_ports dsp_clk]
create_clock -name mac_clk -period 2560 [get_ports mac_clk]

# The block forwards cfg_clk, its own divide by 2 of dsp_clk, and the model carries the divider as an
# arc from dsp_clk to cfg_clk_out.
create_generated_clock -name cfg_clk_out -source [get_ports dsp_clk] -divide_by 2 [get_pins u_block/cfg_clk_out]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The clock ports keep their driving cell here, as in the block's constraints, since the model
# was written without it.
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {mac_grant_* s_axil_* cfg_clk_out}]

# ON-CHIP VARIATION
# The models' clock-to-output arcs are nominal and take the block's own derate here. Their setup and
# hold arcs carry it already, and a timer derates no check arc.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT BUDGETS
# The block's budgets count from its register nearest the mean clock arrival. The top cannot see that
# register, so each budget is moved by its clock arrival at the same corner, which the session sets in
# block_arrival(CLOCK,max) and block_arrival(CLOCK,min).
set west_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_input_delay -clock dsp_clk -max [expr {425 + $::block_arrival(dsp_clk,max)}] $west_inputs
set_input_delay -clock dsp_clk -min [expr {0 + $::block_arrival(dsp_clk,min)}] $west_inputs
set_output_delay -clock dsp_clk -max [expr {425 - $::block_arrival(dsp_clk,max)}] [get_ports s_axis_tready]
set_output_delay -clock dsp_clk -min [expr {0 - $::block_arrival(dsp_clk,min)}] [get_ports s_axis_tready]
set_output_delay -clock dsp_clk -max [expr {375 - $::block_arrival(dsp_clk,max)}] [get_ports {m_axis_* scan_out*}]
set_output_delay -clock dsp_clk -min [expr {0 - $::block_arrival(dsp_clk,min)}] [get_ports {m_axis_* scan_out*}]

set grant_inputs [get_ports {mac_grant_data* mac_grant_valid}]
set_input_delay -clock mac_clk -max [expr {1300 + $::block_arrival(mac_clk,max)}] $grant_inputs
set_input_delay -clock mac_clk -min [expr {0 + $::block_arrival(mac_clk,min)}] $grant_inputs
set_output_delay -clock mac_clk -max [expr {1300 - $::block_arrival(mac_clk,max)}] [get_ports mac_grant_ready]
set_output_delay -clock mac_clk -min [expr {0 - $::block_arrival(mac_clk,min)}] [get_ports mac_grant_ready]

# The AXI4-Lite budgets count from cfg_clk_out itself, as in the block.
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay -clock cfg_clk_out -max 1000 $axil_inputs
set_input_delay -clock cfg_clk_out -min 0 $axil_inputs
set_output_delay -clock cfg_clk_out -max 1000 $axil_outputs
set_output_delay -clock cfg_clk_out -min 0 $axil_outputs

# AXI4-LITE
# The model relates the AXI4-Lite ports to the dsp_clk edge that raises cfg_clk. Their registers see
# only every second dsp edge, so setup spans two dsp cycles and hold stays at the launch edge.
set_multicycle_path -setup -end 2 -from [get_clocks cfg_clk_out] -to [get_clocks dsp_clk]
set_multicycle_path -hold -end 1 -from [get_clocks cfg_clk_out] -to [get_clocks dsp_clk]
set_multicycle_path -setup -start 2 -from [get_clocks dsp_clk] -to [get_clocks cfg_clk_out]
set_multicycle_path -hold -start 1 -from [get_clocks dsp_clk] -to [get_clocks cfg_clk_out]
