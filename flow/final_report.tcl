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
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 > $report_dir/final_timing_${mode}_$corner.txt
set summary [open $report_dir/final_summary_${mode}_$corner.txt w]
foreach side {max min} {
    puts $summary [format "%-5s %-4s %-5s worst slack %7.1f ps   TNS %10.1f ps" $mode $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
}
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
