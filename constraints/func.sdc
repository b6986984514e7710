# CLOCKS
create_clock -name dsp_clk -period 941.176 [get_ports dsp_clk]

# The divided clock starts at the buffer after the divider, because a clock on the register's own output stops the tree builder.
create_generated_clock -name cfg_clk -source [get_pins u_clocks.u_dsp_mux.u_cell/Y] -divide_by 2 [get_pins u_clocks.u_divider_buffer/Y]

create_clock -name mac_clk -period 2560 [get_ports mac_clk]
create_generated_clock -name cfg_clk_out -source [get_pins u_clocks.u_divider_buffer/Y] -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds test_mode and scan_en low, so the muxes pass the functional clocks and the gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan flops keep their SI checks whatever SE holds, so the chain paths are timed here too, and the
# chains cross from mac_clk to cfg_clk and from cfg_clk to dsp_clk at lockup latches. With scan_en held at 0 the scan flop's function
# (SE ? SI : D) does not depend on SI, so no chain path carries data in this mode. Each path to an SI pin
# is bounded to one dsp cycle, and no path to an SI pin keeps a hold check here. Shift mode times the
# chains in full.
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SI"]
set_max_delay 941.176 -ignore_clock_latency -from [all_registers] -to $scan_inputs
set_false_path -hold -to $scan_inputs

# The scan inputs reach only SI pins, and the first flop of a chain can be in any domain. They are
# asynchronous here, bounded to one dsp cycle like the chain paths.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports scan_in*] -to $scan_inputs

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# DSP_CLK: WEST AND EAST STREAMS
set dsp_outside [at_mean_arrival dsp_clk]
set_input_delay {*}$dsp_outside -max 425 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$dsp_outside -min 0 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_output_delay {*}$dsp_outside -max 425 [get_ports s_axis_tready]
set_output_delay {*}$dsp_outside -min 0 [get_ports s_axis_tready]
set_output_delay {*}$dsp_outside -max 375 [get_ports m_axis_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports m_axis_*]

# DSP_CLK: SCAN OUTPUTS
# In this mode the scan outputs carry the last flop of each chain, a dsp flop. Nothing outside reads
# them, so they take the budget of the East stream.
set_output_delay {*}$dsp_outside -max 375 [get_ports scan_out*]
set_output_delay {*}$dsp_outside -min 0 [get_ports scan_out*]

# MAC_CLK: GRANTS
set mac_outside [at_mean_arrival mac_clk]
set_input_delay {*}$mac_outside -max 1300 [get_ports {mac_grant_data* mac_grant_valid}]
set_input_delay {*}$mac_outside -min 0 [get_ports {mac_grant_data* mac_grant_valid}]
set_output_delay {*}$mac_outside -max 1300 [get_ports mac_grant_ready]
set_output_delay {*}$mac_outside -min 0 [get_ports mac_grant_ready]

# CFG_CLK_OUT: AXI4-LITE
set axil_outside [at_mean_arrival cfg_clk_out]
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil_outside -max 1000 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 1000 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# RESETS
# The resets assert asynchronously and are released through the reset synchronizers and the joint
# release synchronizer, so their wires get a bound of one dsp cycle and no hold check.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports {dsp_rst_n cfg_rst_n mac_rst_n}]
set_false_path -hold -from [get_ports {dsp_rst_n cfg_rst_n mac_rst_n}]

# MAC_CLK AND DSP_CLK CROSSINGS
# The grant FIFO's Gray pointers enter two-flop synchronizers, so each pointer bit is bounded to one
# dsp cycle and keeps no hold check across the asynchronous pair.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_pins u_grant_fifo.u_write_sync.channel*.u_first/D]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_pins u_grant_fifo.u_read_sync.channel*.u_first/D]
set_false_path -hold -from [get_clocks mac_clk] -to [get_pins u_grant_fifo.u_write_sync.channel*.u_first/D]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_pins u_grant_fifo.u_read_sync.channel*.u_first/D]

# The capture unit registers the classes of all four grant entries on every dsp edge and uses a class
# only with the waiting count that the write pointer's second synchronizer stage loads at the same edge.
# An entry therefore has one dsp period from the edge at which the first stage takes the pointer of its
# write, and the grant's own words are read a cycle later. The bound ignores clock latency, so the
# target measurement holds its slack at the class registers above the mac leaf skew from the write
# pointer to the entries plus the dsp leaf skew from the first stage to the class registers
# (entry_margin). A class taken while its entry changes is masked by the waiting count, so there is no
# hold check.
set_max_delay 941.176 -ignore_clock_latency -from [get_cells u_grant_fifo.entries*] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_cells u_grant_fifo.entries*] -to [get_clocks dsp_clk]
