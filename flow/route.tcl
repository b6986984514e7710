source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
set_thread_count $threads
read_kit_libs $repair_vts {SS FF}
read_db $build_dir/repaired.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc summary {label} {
    set line [format "%-14s" $label]
    foreach corner {SS FF} {
        foreach side {max min} {
            append line [format "  %s %s %7.1f" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
                [sta::worst_slack -$side -scene $corner]]
        }
    }
    puts $line
    return $line
}

# GLOBAL ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
set log [list [summary "global route"]]

# REPAIR ON THE GLOBAL ROUTES
# The wires of the global routes shift slews and hold by a few ps from the placement estimate. Slew,
# capacitance and hold are repaired once more, and only the nets that change are routed again.
proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

set_dont_use $dont_use
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
    }
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
lappend log [summary "repaired"]
set file [open $report_dir/hold_cells_route.txt w]
puts $file [join [lsort $added] "\n"]
close $file
write_db $build_dir/global_route.odb

# ANTENNAS
# The kit's technology file has no antenna rules, so this finds nothing to repair. It runs so that a
# rule set that has them is not skipped silently.
repair_antennas
check_antennas -report_file $report_dir/antenna.txt

# DETAILED ROUTE
set_thread_count $threads
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
estimate_parasitics -placement
set file [open $report_dir/route.txt w]
puts $file [join $log "\n"]
close $file

write_db $build_dir/routed.odb
