source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
set_thread_count $threads
read_kit_libs $repair_vts {SS FF}
read_db $build_dir/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/final.spef
}

# TIMING
# The flow's own extraction, one mode a session. Sign-off extracts again and is the judge.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc $root_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set file $report_dir/final_timing_$mode.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 -scenes SS > $file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 -scenes FF >> $file
set summary [open $report_dir/final_summary_$mode.txt w]
foreach corner {SS FF} {
    foreach side {max min} {
        set worst [sta::worst_slack -$side -scene $corner]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
        puts $summary [format "%-5s %-4s %-5s worst slack %7.1f ps   TNS %10.1f ps" $mode $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
}
if {$mode ne "func"} {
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
puts [exec cat $report_dir/final_summary_$mode.txt]

# PICTURE
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/routed.png
