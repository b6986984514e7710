source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

# Functional mode, both corners, with the trees in place. A second session repairs hold in shift mode.
set mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "func"}]
set input [expr {$mode eq "func" ? "cts.odb" : "repaired_func.odb"}]
set output [expr {$mode eq "func" ? "repaired_func.odb" : "repaired.odb"}]

set ::clock_tree_built 1
set_thread_count $threads
read_kit_libs $repair_vts {SS FF}
read_db $build_dir/$input
read_sdc $root_dir/constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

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

estimate_parasitics -placement
set log [list [summary "$mode start"]]

if {$mode eq "func"} {
    # DESIGN REPAIR
    # test_mode is freed while the resizer works, because it leaves nets under case analysis alone. The
    # scan_en tree is built at the stitch stage and its nets are dont_touch.
    unset_case_analysis [get_ports test_mode]
    repair_design
    set_case_analysis 0 [get_ports test_mode]
    global_connect
    detailed_placement
    estimate_parasitics -placement
    lappend log [summary "$mode design"]

    # SETUP
    repair_timing -setup -setup_margin $setup_margin
    global_connect
    detailed_placement
    estimate_parasitics -placement
    lappend log [summary "$mode setup"]
} else {
    # Clock gates with SE held at 1 pass no edge in the timer, so scan_en is left free: both the D and
    # the SI paths of every scan flop are then timed on scan_clk.
    unset_case_analysis [get_ports scan_en]
}

# HOLD
set before [instance_names]
set margin [expr {$mode eq "func" ? $hold_margin : $shift_hold_margin}]
repair_timing -hold -hold_margin $margin -setup_margin 0 -max_buffer_percent 20
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
lappend log [summary "$mode hold"]

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set file [open $report_dir/hold_cells_$mode.txt w]
puts $file [join [lsort $added] "\n"]
close $file
puts "$mode hold repair added [llength $added] cells"

set file [open $report_dir/repair_$mode.txt w]
puts $file [join $log "\n"]
puts $file "hold cells added [llength $added]"
close $file

write_db $build_dir/$output
