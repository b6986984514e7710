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

if {$step eq "shift_FF"} {
    # CFG SCAN CLOCK
    # In shift the cfg mux takes scan_clk straight from the port, without the divider's path that levels
    # the cfg leaves with the dsp leaves in func. The cfg leaves then come out ahead of the scan reference
    # register, and every AXI4-Lite output would need hold buffers against it. Clock buffers on the mux's
    # scan input bring the port registers of the cfg tree level with the reference.
    set reference ""
    foreach key [array names ::clock_arrival::chosen scan_clk,*] {
        set reference [string range $key [string length scan_clk,] end]
    }
    if {$reference eq ""} {
        error "the constraints chose no reference register for scan_clk"
    }
    set axil_pins {}
    foreach register [get_fanin -to [get_ports -filter "direction == output" s_axil_*] -startpoints_only \
            -only_cells -trace_arcs timing] {
        set pin [get_pins -quiet [get_full_name $register]/CLK]
        if {[llength $pin]} {
            lappend axil_pins [get_full_name $pin]
        }
    }
    proc axil_lag {} {
        global reference axil_pins
        set sum 0.0
        foreach pin $axil_pins {
            set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
        }
        return [expr {[get_property [get_pins $reference] arrival_max_rise] - $sum / [llength $axil_pins]}]
    }
    set scan_input [get_pins [dict get $clock_muxes cfg]/B1]
    set lag [axil_lag]
    set count 0
    while {$lag > $cfg_scan_tolerance && $count < 8} {
        set net [get_full_name [get_nets -of_objects $scan_input]]
        insert_buffer -buffer_cell $cfg_scan_buffer -net $net -load_pins $scan_input \
            -buffer_name cfg_scan_clock_buffer_$count -net_name cfg_scan_clock_$count
        # Supplies first, since global_connect skips a dont_touch instance.
        global_connect
        set buffer [[[[sta::sta_to_db_pin $scan_input] getNet] getFirstOutput] getInst]
        $buffer setDoNotTouch 1
        detailed_placement
        estimate_parasitics -placement
        set lag [axil_lag]
        incr count
    }
    lappend log [format "%-22s %s %d cfg scan clock buffers, AXI4-Lite registers %.1f ps behind the reference" \
        "$step cfg scan clock" $corner $count [expr {-$lag}]]
    puts [lindex $log end]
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
