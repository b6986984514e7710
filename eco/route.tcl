source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

# A scratch session on the DEF whose held nets are special and whose held wiring is blockages. The
# routers take those as fixed shapes and route only the regular nets, which are the changed ones. Read
# from the database instead of the DEF, the detailed router crashes.
set eco_dir [file normalize $::env(ECO_DIR)]
set_thread_count $threads
read_kit_lefs
read_def $eco_dir/scratch.def

# The variant holds M5 and above, so the changed nets stay on M2 to M4, or a router's via up to M5
# breaks the frozen masks.
set_routing_layers -signal M2-M4 -clock M2-M4
set_global_routing_layer_adjustment M2-M4 $layer_adjustment
global_route -verbose
detailed_route -output_drc $eco_dir/reports/route_drc.rpt -verbose 1
write_def $eco_dir/routed_scratch.def

# ROUTER CHECK
if {[file size $eco_dir/reports/route_drc.rpt] > 0} {
    error "ECO route left violations, see $eco_dir/reports/route_drc.rpt"
}
