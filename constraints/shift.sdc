# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The cfg mux passes scan_clk in this mode, so the forwarded clock port carries scan_clk.
create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -divide_by 1 [get_ports cfg_clk_out]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode holds test_mode and scan_en high, so scan_clk reaches all three trees and every scan flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# SCAN FLOP DATA PINS
# With scan_en held at 1 every scan flop stores SI whatever D holds: tests/prove_scan_select.sh --pin D
# proves it from the kit's Liberty function of each scan flop, and fails with scan_en at 0. Every scan
# flop's SE is driven from the scan_en port, so no path to a scan flop's D pin carries data in this
# mode, and those paths keep neither a setup nor a hold check here; the functional constraints time them.
# Shift keeps its checks at the SI pins (the chain hops), the lockup latches, the clock gates' enables,
# the plain flops (reset synchronizers, clock divider), the SRAM pins and the ports.
set scan_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == D"]
set_false_path -to $scan_data

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# SCAN_CLK: SCAN PORTS
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# SCAN_CLK: FUNCTIONAL PORTS
set stream_inputs [get_ports -filter "direction == input" {s_axis_* mac_grant_* s_axil_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* mac_grant_* s_axil_*}]
set_input_delay {*}$scan_outside -max 2000 $stream_inputs
set_input_delay {*}$scan_outside -min 0 $stream_inputs
set_output_delay {*}$scan_outside -max 2000 $stream_outputs
set_output_delay {*}$scan_outside -min 0 $stream_outputs

# RESETS
# The resets assert asynchronously and are released through the reset synchronizers, which shift
# does not touch, so their wires get a bound of one dsp cycle and no hold check.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports {dsp_rst_n cfg_rst_n mac_rst_n}]
set_false_path -hold -from [get_ports {dsp_rst_n cfg_rst_n mac_rst_n}]
