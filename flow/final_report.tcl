source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

# One mode and one corner a session, as sign-off times them. With both corners loaded, the divided and
# generated clocks took the slow corner's latency at the fast one, and hold read -111 ps at FF where
# sign-off read +4 ps (run 013).
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set ::clock_tree_built 1
set_thread_count $threads
read_kit_libs $repair_vts $corner
read_db $build_dir/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
read_spef $build_dir/final.spef

# TIMING
# The flow's own extraction. Sign-off extracts again and is the judge.
read_sdc $root_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set side [expr {$corner eq "SS" ? "max" : "min"}]

# Late arrival of the rising edge at a clock pin, from the ideal edge, in ps.
proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "[get_full_name $pin] has no clock arrival"
    }
    set clock [lindex [get_property $pin clocks] 0]
    return [expr {1e12 * ([$path arrival] - [$clock time [[$path start_path] edge]])}]
}
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 > $report_dir/final_timing_${mode}_$corner.txt
set summary [open $report_dir/final_summary_${mode}_$corner.txt w]
foreach side {max min} {
    puts $summary [format "%-5s %-4s %-5s worst slack %7.1f ps   TNS %10.1f ps" $mode $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
}

# SRAM PINS
# The macro has a typical view only, with a flat 50 ps setup and hold at every input that no derate
# scales, so these figures are estimates. The lead is how much earlier each SRAM's clock arrives than
# the mean of the registers that launch its inputs.
set sram_inputs {}
set sram_outputs {}
set leads {}
foreach inst [sorted_macros] {
    set clock_pin [get_pins [$inst getName]/clk]
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
    lappend sram_inputs {*}$inputs
    lappend sram_outputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set sum 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![$start is_top_level_port] && [llength [get_property $start clocks]]} {
            set sum [expr {$sum + [clock_arrival $start]}]
            incr count
        }
    }
    if {!$count} {
        error "no register launches the inputs of [$inst getName]"
    }
    lappend leads [expr {$sum / $count - [clock_arrival $clock_pin]}]
}
if {[llength $leads] != 8} {
    error "found [llength $leads] SRAMs, not 8"
}
foreach {side kind} {max setup min hold} {
    set ends [find_timing_paths -to $sram_inputs -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "no $kind path ends at an SRAM input"
    }
    puts $summary [format "%-5s %-4s %-5s worst slack %7.1f ps at the SRAM inputs (estimate)" $mode $corner $kind \
        [expr {1e12 * [[lindex $ends 0] slack]}]]
}
set ends [find_timing_paths -from $sram_outputs -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {[llength $ends]} {
    puts $summary [format "%-5s %-4s setup worst slack %7.1f ps from the SRAM outputs (estimate)" $mode $corner \
        [expr {1e12 * [[lindex $ends 0] slack]}]]
}
puts $summary [format "%-5s %-4s SRAM clock ahead of its input registers by %.1f to %.1f ps" $mode $corner \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

if {$mode ne "func" || $corner ne "SS"} {
    close $summary
    exit
}

# CELLS
set counts [dict create cells 0 slvt 0 fill 0 taps 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        continue
    } elseif {$type eq "CORE_WELLTAP"} {
        dict incr counts taps
    } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        dict incr counts fill
    } else {
        dict incr counts cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
        if {[string match *_SL [$master getName]]} {
            dict incr counts slvt
        }
    }
}
puts $summary [format "cells %d (%.1f um2), %d SLVT, %d taps, %d fill and decap" [dict get $counts cells] $cell_area \
    [dict get $counts slvt] [dict get $counts taps] [dict get $counts fill]]
close $summary
puts [exec cat $report_dir/final_summary_${mode}_$corner.txt]

# PICTURE
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/routed.png
