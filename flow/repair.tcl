source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

# One session for each mode and corner, as sign-off times them: with both corners loaded, the divided
# clock takes the slow corner's latency at the fast one too, and hold repair then buffers the AXI4-Lite
# inputs against misses that do not exist (run 009 lost 167 ps of setup on them). The first session
# repairs slew, capacitance and setup in func at SS, and the others hold.
set step [expr {[info exists ::env(REPAIR_STEP)] ? $::env(REPAIR_STEP) : "func_SS"}]
set steps {func_SS func_FF shift_FF shift_SS}
set index [lsearch -exact $steps $step]
if {$index < 0} {
    error "unknown REPAIR_STEP $step"
}
set input [expr {$index == 0 ? "cts.odb" : "repair_[lindex $steps [expr {$index - 1}]].odb"}]
set output [expr {$index == [llength $steps] - 1 ? "repaired.odb" : "repair_$step.odb"}]
lassign [split $step _] mode corner

set ::clock_tree_built 1
set_thread_count $threads
read_kit_libs $repair_vts $corner
read_db $build_dir/$input
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# The port budgets take the register nearest the mean clock arrival as their reference, chosen when the
# constraints are read, so the parasitics come first.
estimate_parasitics -placement
read_sdc $root_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc summary {label} {
    global corner
    set line [format "%-22s %s setup %7.1f  hold %7.1f" $label $corner [sta::worst_slack -max] [sta::worst_slack -min]]
    puts $line
    return $line
}

set log [list [summary "$step start"]]
set before [instance_names]

if {$step eq "func_SS"} {
    # DESIGN REPAIR
    # test_mode is freed while the resizer works, because it leaves nets under case analysis alone. The
    # scan_en tree is built at the stitch stage and its nets are dont_touch.
    unset_case_analysis [get_ports test_mode]
    repair_design
    set_case_analysis 0 [get_ports test_mode]
    global_connect
    detailed_placement
    estimate_parasitics -placement
    lappend log [summary "$step design"]

    # SETUP
    repair_timing -setup -setup_margin $setup_margin
    global_connect
    detailed_placement
    estimate_parasitics -placement
    lappend log [summary "$step setup"]
}

# HOLD
set hold_before [instance_names]
set margin [expr {$mode eq "func" ? $hold_margin : $shift_hold_margin}]
repair_timing -hold -hold_margin $margin -setup_margin [expr {$corner eq "SS" ? $setup_margin / 2 : 0}] \
    -max_buffer_percent 20
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
lappend log [summary "$step hold"]

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $hold_before [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set file [open $report_dir/hold_repair_$step.txt w]
puts $file [join [lsort $added] "\n"]
close $file
lappend log "$step hold repair added [llength $added] cells"
puts [lindex $log end]

set file [open $report_dir/repair_$step.txt w]
puts $file [join $log "\n"]
close $file

write_db $build_dir/$output
