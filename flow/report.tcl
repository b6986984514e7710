source [file join [file dirname [info script]] setup.tcl]

# The typical corner serves only the power behind the drop analysis.
read_stage $build_dir/placed.odb $repair_vts {SS FF TT}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
estimate_parasitics -placement

# TIMING
set summary [open $report_dir/summary.txt w]
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set file $report_dir/timing_[string tolower $corner].txt
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 > $file
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 >> $file
    foreach side {max min} {
        set worst [sta::worst_slack -$side -scene $corner]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        puts $summary [format "%-4s %-5s worst slack %7.1f ps   WNS %7.1f ps   TNS %9.1f ps" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] $worst [expr {min($worst, 0)}] $total]
    }
}
report_checks -scenes SS -path_delay max -group_path_count 200 -format end > $report_dir/endpoints_ss.txt
check_setup -verbose > $report_dir/check_setup.txt

# CELLS
set counts [dict create cells 0 taps 0 macros 0 slvt 0 buffers 0 flops 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {$name eq $tap_cell} {
        dict incr counts taps
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL $name]} {
            dict incr counts slvt
        }
        if {[string match BUF* $name]} {
            dict incr counts buffers
        }
        if {[string match SDF* $name] || [string match DFF* $name]} {
            dict incr counts flops
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
puts $summary [format "placed cells  %d (%.1f um2), %d buffers, %d flops, %d SLVT (%.1f %%)" [dict get $counts cells] \
    $cell_area [dict get $counts buffers] [dict get $counts flops] [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "taps          %d (%.1f um2)" [dict get $counts taps] $tap_area]
puts $summary [format "macros        %d (%.1f um2)" [dict get $counts macros] $macro_area]
puts $summary [format "core          %.3f x %.3f um" [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]
puts $summary [format "utilization   %.2f %% (cells, taps and macros over the core)" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
report_cell_usage -verbose -file $report_dir/cell_usage.txt

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt

# IR DROP
# Each SRAM draws 3.5 mW on top of the cells. OpenROAD feeds a net at its block pins where it has any
# and then ignores the bump settings, so with the M9 supply pins this drop is fed at every M9 strap.
# The kit gives M8 and M9 no resistance, so they take the extraction rules' values. Power needs
# up-to-date timing at its corner, or OpenSTA reports infinite switching power.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
sta::worst_slack -max -scene TT
set_power_activity -input -activity 0.1
foreach macro [sorted_macros] {
    set_pdnsim_inst_power -inst [$macro getName] -power 3.5e-3 -corner TT
}
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 10
report_power -scene TT > $report_dir/power_tt.txt
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply -corner TT
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner TT
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner TT -source_type BUMPS -voltage_file $report_dir/ir_$net.csv
    set stream [open $report_dir/ir_$net.csv]
    gets $stream
    set worst 0.0
    while {[gets $stream line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set worst [expr {max($worst, $net eq "VDD" ? $supply - $voltage : $voltage)}]
    }
    close $stream
    puts $summary [format "IR drop %s  %.1f mV (%.2f %% of %.2f V)" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply]
}
close $summary
puts [exec cat $report_dir/summary.txt]

# PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/placed.png
