source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

# Global routing and its repairs run in one session for each mode and corner, since with several corners
# loaded a divided clock takes the slow corner's latency at the fast one too. The last session routes.
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "design"}]
set steps {design hold_func_FF hold_func_SS hold_shift_FF hold_shift_SS detail}
set index [lsearch -exact $steps $step]
if {$index < 0} {
    error "unknown ROUTE_STEP $step"
}
set input [expr {$index == 0 ? "repaired.odb" : "route_[lindex $steps [expr {$index - 1}]].odb"}]
set output [expr {$step eq "detail" ? "routed.odb" : "route_$step.odb"}]
set mode [expr {[string match hold_shift_* $step] ? "shift" : "func"}]
set corner [expr {[string match *_FF $step] ? "FF" : "SS"}]

set ::clock_tree_built 1
set_thread_count $threads
read_kit_libs $repair_vts $corner
read_db $build_dir/$input
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
set_dont_use $dont_use

proc summary {label} {
    global corner
    set line [format "%-22s %s setup %7.1f  hold %7.1f" $label $corner [sta::worst_slack -max] [sta::worst_slack -min]]
    puts $line
    return $line
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc added_since {before} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    return $added
}

if {$step eq "detail"} {
    # ANTENNAS
    # The kit's technology file has no antenna rules, so this finds nothing to repair. It runs so that a
    # rule set that has them is not skipped silently.
    global_route -congestion_report_file $report_dir/congestion_final.rpt
    repair_antennas
    check_antennas -report_file $report_dir/antenna.txt

    # DETAILED ROUTE
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
    write_db $build_dir/$output
    exit
}

# GLOBAL ROUTE
# The port budgets take the register nearest the mean clock arrival as their reference, chosen when the
# constraints are read, so the parasitics of the global routes come first.
global_route -congestion_report_file $report_dir/congestion_$step.rpt -verbose
estimate_parasitics -global_routing
read_sdc $root_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set log [list [summary "$step $mode start"]]

# REPAIR ON THE GLOBAL ROUTES
# The wires of the global routes shift slews and hold by a few ps from the placement estimate. The first
# session repairs slew and capacitance with a margin, the others hold in their own mode and corner. Only
# the nets that change are routed again.
global_route -start_incremental
set before [instance_names]
if {$step eq "design"} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
    set_case_analysis 0 [get_ports test_mode]
} else {
    set margin [expr {$mode eq "func" ? $hold_margin : $shift_hold_margin}]
    repair_timing -hold -hold_margin $margin -setup_margin 0
}
set added [added_since $before]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_${step}_repaired.rpt
estimate_parasitics -global_routing
lappend log [summary "$step $mode repaired"]
lappend log "$step added [llength $added] cells"

if {$step ne "design"} {
    set file [open $report_dir/hold_route_$step.txt w]
    puts $file [join [lsort $added] "\n"]
    close $file
}
set file [open $report_dir/route_$step.txt w]
puts $file [join $log "\n"]
close $file
write_db $build_dir/$output
