source [file join [file dirname [info script]] setup.tcl]

read_stage $build_dir/pdn.odb $repair_vts SS
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# SLVT is held back for setup repair.
set_dont_use $dont_use
set_dont_use *_ASAP7_75t_SL

# PORT BUFFERS
# ABC's buffers are sized for a guessed load. Placement-aware repair replaces them.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# buffer_ports skips inputs under case analysis, and the mode pins switch between modes.
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name input_$port -net_name ${port}_buffered
}

# GLOBAL PLACEMENT
# A first pass without the pins lets the pins follow their logic within their sides.
global_placement -skip_io -density $place_density
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_placement -timing_driven -routability_driven -density $place_density
global_connect

# CI stops here, with a database for its checks.
if {[info exists ::env(GLOBAL_ONLY)]} {
    write_db $build_dir/global.odb
    exit
}

# DESIGN REPAIR
# The resizer leaves nets under case analysis alone, so the mode pins are freed while it buffers
# scan_en, which reaches every scan flop.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
detailed_placement
check_placement

# SETUP REPAIR
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
global_connect
detailed_placement
check_placement

write_db $build_dir/placed.odb
