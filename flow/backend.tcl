# SCAN CHAINS
set scan_chain_count 16
set scan_domain_order {mac cfg dsp}
set clock_muxes {dsp u_clocks.u_dsp_mux.u_cell cfg u_clocks.u_cfg_mux.u_cell mac u_clocks.u_mac_mux.u_cell}
set scan_port_buffer BUFx4_ASAP7_75t_L
set lockup_latch DLLx1_ASAP7_75t_L

# CLOCK TREES
set clock_wire_layer M5              ;# 19 ohm/um against the kit's 51 ohm/um estimate
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_mux_cell AO22x2_ASAP7_75t_SL
set clock_balance_tolerance 15.0     ;# ps between the mean dsp and cfg leaves
set clock_cluster_size 20
set clock_cluster_diameter 30        ;# um
set branch_move_limit 20.0           ;# um between a tree buffer and the middle of its loads
set clock_trim_limit 25.0            ;# ps a leaf may trail its domain's mean
set spare_leaf_reach 20.0            ;# um from a spare flop to a free-running leaf
set port_leaf_limit 15.0             ;# ps between a port register and its target, a third of the 47 ps check
set west_port_lead 20.0              ;# ps at SS, West capture registers ahead of the dsp mean
set west_port_tolerance 5.0          ;# ps a West capture leaf may trail its target
set west_leaf_share 0.75             ;# share of West capture registers on a leaf that moves
set port_leaf_buffer BUFx8_ASAP7_75t_SL
set divider_instance u_clocks.divider
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_lead 70.0             ;# ps at the slow corner, about 40 ps at the fast one
set sram_clock_tolerance 15.0        ;# ps
set sram_buffer_delay 25.0           ;# ps, first guess of the buffer and its wire
set divider_cell DFFHQNx2_ASAP7_75t_SL
set divider_clock_buffer BUFx4_ASAP7_75t_SL
set tap_wire_delay 0.2               ;# ps per um, to move the divider tap
set cfg_scan_buffer BUFx4_ASAP7_75t_SL
set cfg_scan_tolerance 10.0          ;# ps at FF the cfg port registers may lead the scan reference in shift

# TIMING REPAIR
set hold_margin 5.0                  ;# ps, kept for the extracted parasitics
set shift_hold_margin 10.0           ;# ps, since run 007 left 1.5 ps misses on the chains after routing
set route_slew_margin 10             ;# percent, since run 007 left 15 pins over the slew limit

# ROUTING
set layer_adjustment 0.25

# FANOUT TREES
set fanout_leaf_buffer BUFx8_ASAP7_75t_L
set fanout_branch_buffer BUFx12f_ASAP7_75t_L
set fanout_port_buffer BUFx12f_ASAP7_75t_L
set fanout_leaf_size 24              ;# SE pins a leaf buffer drives
set fanout_leaf_diameter 30          ;# um
set fanout_branch_size 8
set fanout_branch_diameter 60        ;# um, doubled where a level would not halve the buffers
set fanout_repeater_spacing 60       ;# um, from the port buffer to the root of the tree
set fanout_slew_target 100           ;# ps at SS with placement parasitics, against the 320 ps limit
set fanout_check_loads 64            ;# other nets above this many loads are checked after routing

# ECO
set eco_slew_buffer BUFx4_ASAP7_75t_L  ;# drives the far loads of a net that repair_design leaves over the slew limit
