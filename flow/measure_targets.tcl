source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set database [expr {[info exists ::env(MEASURE_DB)] ? [file normalize $::env(MEASURE_DB)] : "$build_dir/final.odb"}]
set report [expr {[info exists ::env(MEASURE_REPORT)] ? [file normalize $::env(MEASURE_REPORT)] : "$report_dir/targets.txt"}]
file mkdir [file dirname $report]
file delete $report
set figures {}
set reasons {}

proc figure {name value unit limit verdict} {
    global figures
    lappend figures [format "%-28s %10s %-3s %8s %s" $name $value $unit $limit $verdict]
}

# A figure that cannot be measured fails with no value.
proc unmeasured {name unit limit reason} {
    global reasons
    figure $name - $unit $limit FAIL
    lappend reasons "$name: $reason"
}

# Failures of the floorplan check are charged to the figures they name.
proc floorplan_verdict {pattern} {
    global messages
    return [expr {[llength [lsearch -all -regexp $messages $pattern]] ? "FAIL" : "PASS"}]
}

if {![file exists $database]} {
    puts "no database $database"
    exit 1
}

# FLOORPLAN
# The floorplan check runs in its own session on the same database, and its report is copied here.
set floorplan_report [file rootname $report]_floorplan.txt
file delete $floorplan_report
set ::env(CHECK_DB) $database
set ::env(CHECK_REPORT) $floorplan_report
set floorplan_status [catch {exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit $flow_dir/check_floorplan.tcl 2>@1} floorplan_output]
set floorplan_error [lindex [lsearch -all -inline -regexp [split $floorplan_output "\n"] {Error|error}] end]
if {![file exists $floorplan_report]} {
    unmeasured floorplan_check - 0 "the floorplan check wrote no report: $floorplan_error"
} else {
    set stream [open $floorplan_report]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    set messages {}
    set verdict ""
    foreach line $lines {
        if {[regexp {^FAIL (.*)$} $line -> message]} {
            lappend messages $message
        }
        regexp {^FLOORPLAN CHECK (PASSED|FAILED)$} $line -> verdict
    }

    set unparsed {}
    set found {}
    foreach line $lines {
        if {[regexp {^utilization at the floorplan ([0-9.]+) %$} $line -> value]} {
            figure floorplan_utilization $value % [format "start%g" [expr {100 * $utilization}]] measured
            lappend found utilization
        } elseif {[regexp {^core ([0-9.]+) x ([0-9.]+) um, aspect ([0-9.]+)$} $line -> width height aspect]} {
            figure core_width $width um [format %.3f $core_width] [floorplan_verdict {^core is}]
            figure core_height $height um [format %.3f $core_height] [floorplan_verdict {^core is}]
            figure core_aspect $aspect - [format "%.3f+-0.05" [expr {$core_width / $core_height}]] [floorplan_verdict {^core aspect ratio}]
            lappend found core
        } elseif {[regexp {^channel (\d+) ([0-9.]+) um$} $line -> pair width]} {
            figure channel_$pair $width um >0 [floorplan_verdict "^pair $pair "]
            lappend found channel
        } elseif {[regexp {^keep-out ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) um$} $line -> left bottom right top]} {
            figure keepout_left $left um - [floorplan_verdict {keep-out|placement blockage}]
            figure keepout_bottom $bottom um - [floorplan_verdict {keep-out|placement blockage}]
            lappend found keep-out
        } elseif {[regexp {^signal layers (\S+) to (\S+)$} $line -> lowest highest]} {
            figure floorplan_signal_layers $lowest-$highest - M1-M7 [floorplan_verdict {^signal layer|^signals route}]
            lappend found layers
        } elseif {![regexp {^FAIL |^FLOORPLAN CHECK (PASSED|FAILED)$} $line]} {
            lappend unparsed $line
        }
    }

    foreach line $unparsed {
        lappend messages "unparsed report line: $line"
    }
    foreach kind {utilization core channel keep-out layers} {
        if {$kind ni $found} {
            lappend messages "the report has no $kind figure"
        }
    }
    if {$verdict eq ""} {
        lappend messages "the report has no verdict"
    }
    if {$verdict eq "FAILED" && ![llength $messages]} {
        lappend messages "the check failed without a message"
    }
    if {$floorplan_status && $verdict ne "FAILED"} {
        lappend messages "the check exited with an error: $floorplan_error"
    }
    figure floorplan_check [llength $messages] - 0 [expr {[llength $messages] ? "FAIL" : "PASS"}]
    foreach message $messages {
        lappend reasons "floorplan_check: $message"
    }
}

# SESSION
read_kit_libs $repair_vts SS
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# STANDARD CELLS
# Taps, fill, decaps and macros are no standard cells here.
proc is_standard_cell {master} {
    set type [$master getType]
    return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}]
}

# Spare cells count as ordinary cells in both shares, and are reported apart.
set cell_area 0.0
set cell_count 0
set slvt_count 0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_standard_cell $master]} {
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match *_SL [$master getName]]} {
            incr slvt_count
        }
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spare_count
        }
    }
}
puts [format "standard cells %d, %.1f um2" $cell_count [expr {$cell_area / $units / $units}]]

# HOLD-FIX SHARE
set hold_list $report_dir/hold_cells.txt
if {![file exists $hold_list]} {
    unmeasured hold_fix_share % 10 "no list of hold cells at $hold_list"
} elseif {$cell_area == 0} {
    unmeasured hold_fix_share % 10 "no standard cells"
} else {
    set stream [open $hold_list]
    set names [split [read $stream] "\n"]
    close $stream
    set hold_area 0.0
    set hold_count 0
    set unknown {}
    set spares {}
    foreach name $names {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        if {[string match spare_* $name]} {
            lappend spares $name
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![is_standard_cell [$inst getMaster]]} {
            lappend unknown $name
            continue
        }
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + [$master getWidth] * double([$master getHeight])}]
        incr hold_count
    }
    if {[llength $unknown]} {
        unmeasured hold_fix_share % 10 "[llength $unknown] listed names are no standard cells of the database, first [lindex $unknown 0]"
    } elseif {[llength $spares]} {
        unmeasured hold_fix_share % 10 "[llength $spares] listed names are spare cells, first [lindex $spares 0]"
    } else {
        set share [expr {100 * $hold_area / $cell_area}]
        puts [format "hold cells %d, %.1f um2" $hold_count [expr {$hold_area / $units / $units}]]
        figure hold_fix_share [format %.2f $share] % 10 [expr {$share <= 10 ? "PASS" : "FAIL"}]
    }
}

# SPARE CELLS
if {$cell_area > 0} {
    figure spare_cells $spare_count - - measured
    figure spare_area [format %.1f [expr {$spare_area / $units / $units}]] um2 - measured
    figure spare_share [format %.2f [expr {100 * $spare_area / $cell_area}]] % - measured
}

# SLVT SHARE
if {$cell_count == 0} {
    unmeasured slvt_share % 25 "no standard cells"
} else {
    set share [expr {100.0 * $slvt_count / $cell_count}]
    figure slvt_share [format %.2f $share] % 25 [expr {$share <= 25 ? "PASS" : "FAIL"}]
}

# SIGNAL LAYERS
# Sign-off's routing check holds every signal and clock net to M7 ([routing] top_layer), so no figure here.

# CLOCKS
# Arrivals are taken at the slow corner with the constraints' derates, on the late side for every
# register, so skew and insertion compare like with like.
set insertion_limits {dsp_clk 350 cfg_clk 420 mac_clk 350}
set skew_limit 80
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "$root_dir/constraints/func.sdc"}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set timing_error ""
set spef_read 0
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    if {![file exists $::env(MEASURE_SPEF)]} {
        set timing_error "no parasitics at $::env(MEASURE_SPEF)"
    } elseif {[catch {read_spef $::env(MEASURE_SPEF)} message]} {
        set timing_error "$::env(MEASURE_SPEF) does not read: $message"
    } else {
        set spef_read 1
        puts "parasitics from $::env(MEASURE_SPEF)"
    }
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "parasitics estimated from placement, clock wires on $clock_wire_layer"
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set timing_error "[get_name $clock] is ideal"
    }
}

# The launching edge of each register cell, from its clock-to-output arc.
proc active_edge {cell} {
    global active_edges
    set name [$cell name]
    if {![info exists active_edges($name)]} {
        set active_edges($name) ""
        foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
                set active_edges($name) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
                break
            }
        }
    }
    return $active_edges($name)
}

# Late arrival of the launching edge at a clock pin, counted from the ideal edge at the master clock's
# port, in ps. A generated clock's start carries its source latency, so cfg_clk counts through the divider.
proc latency {pin clock} {
    set edge [active_edge [[$pin instance] liberty_cell]]
    if {$edge eq ""} {
        error "[get_full_name $pin] has no launching edge"
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL"} {
        error "[get_full_name $pin] has no clock arrival"
    }
    set start [$path start_path]
    return [expr {1e12 * ([$path arrival] - [$clock time [$start edge]])}]
}

# A net that drives more register clock pins than this was never split by a clock tree builder.
set tree_fanout 64
if {$timing_error eq "" && [catch {
    sta::find_timing 1

    # SPEF COVERAGE
    # A clock net that the SPEF leaves out would time with no wire at all.
    if {$spef_read} {
        set annotation [file rootname $report]_annotation.txt
        report_parasitic_annotation -report_unannotated > $annotation
        set stream [open $annotation]
        set lines [split [string trim [read $stream]] "\n"]
        close $stream
        set bare {}
        set counted 0
        foreach line $lines {
            if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
                incr counted
            } elseif {[regexp {^ (\S+)$} $line -> name]} {
                set pin [sta::find_pin $name]
                if {$pin eq "NULL"} {
                    lappend bare $name
                } elseif {[sta::is_clock $pin]} {
                    # The tree builder's dummy loads drive nothing, so there is nothing to annotate.
                    set net [[sta::sta_to_db_pin $pin] getNet]
                    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        lappend bare $name
                    }
                }
            } elseif {![regexp {^  \S+$} $line]} {
                error "unparsed parasitic annotation line: $line"
            }
        }
        if {$counted != 2} {
            error "the parasitic annotation report has no driver counts"
        }
        if {[llength $bare]} {
            error "[llength $bare] clock drivers lack parasitics in the SPEF, first [lindex $bare 0]"
        }
    }

    # REGISTERS
    array set latencies {}
    set domains {}
    set net_loads {}
    set srams {}
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        set cell [[$pin instance] liberty_cell]
        set clocks [get_property $pin clocks]
        if {[$cell name] eq $macro_master} {
            lappend srams $pin
            continue
        }
        if {[string match ICG* [$cell name]] || [get_full_name [$pin instance]] eq $divider_instance} {
            continue
        }
        if {[llength $clocks] == 0} {
            incr unclocked
            continue
        }
        if {[llength $clocks] > 1} {
            error "[get_full_name $pin] carries [llength $clocks] clocks"
        }
        set name [get_name [lindex $clocks 0]]
        set latencies([get_full_name $pin]) [latency $pin [lindex $clocks 0]]
        dict lappend domains $name [get_full_name $pin]
        dict incr net_loads [list $name [get_full_name [$pin net]]]
    }
    if {$unclocked} {
        puts "$unclocked register clock pins carry no clock"
    }

    set untimed {}
    foreach clock {dsp_clk cfg_clk mac_clk} {
        set insertion_limit [dict get $insertion_limits $clock]
        if {![dict exists $domains $clock]} {
            unmeasured skew_$clock ps $skew_limit "no register carries $clock"
            unmeasured insertion_$clock ps $insertion_limit "no register carries $clock"
            continue
        }
        set widest 0
        dict for {key loads} $net_loads {
            if {[lindex $key 0] eq $clock} {
                set widest [expr {max($widest, $loads)}]
            }
        }
        set pins [dict get $domains $clock]
        set latest [lindex $pins 0]
        set earliest $latest
        foreach pin $pins {
            if {$latencies($pin) > $latencies($latest)} {
                set latest $pin
            }
            if {$latencies($pin) < $latencies($earliest)} {
                set earliest $pin
            }
        }
        set insertion $latencies($latest)
        set skew [expr {$insertion - $latencies($earliest)}]
        puts [format "%s: %d registers, latest %.1f ps at %s, earliest %.1f ps at %s, widest clock net %d registers" \
            $clock [llength $pins] $insertion $latest $latencies($earliest) $earliest $widest]
        if {$widest > $tree_fanout} {
            dict set untimed $clock "no clock tree, one net drives $widest registers"
        } elseif {$insertion == 0 && $skew == 0} {
            dict set untimed $clock "every arrival is zero"
        }
        if {[dict exists $untimed $clock]} {
            unmeasured skew_$clock ps $skew_limit [dict get $untimed $clock]
            unmeasured insertion_$clock ps $insertion_limit [dict get $untimed $clock]
        } else {
            figure skew_$clock [format %.1f $skew] ps $skew_limit [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
            figure insertion_$clock [format %.1f $insertion] ps $insertion_limit \
                [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
        }
    }

    # SRAM CLOCK OFFSETS
    # Each SRAM's clock against the mean of the registers that launch its inputs, reported only.
    if {[llength $srams] != 8} {
        error "found [llength $srams] SRAM clock pins, not 8"
    }
    set by_name {}
    foreach sram $srams {
        dict set by_name [get_full_name [$sram instance]] $sram
    }
    foreach instance [lsort -dictionary [dict keys $by_name]] {
        set sram [dict get $by_name $instance]
        regexp {u_bank(\d+)} $instance -> bank
        set name offset_bank$bank
        set clocks [get_property $sram clocks]
        if {[llength $clocks] != 1} {
            unmeasured $name ps - "the SRAM carries [llength $clocks] clocks"
            continue
        }
        set clock [lindex $clocks 0]
        if {[dict exists $untimed [get_name $clock]]} {
            unmeasured $name ps - [dict get $untimed [get_name $clock]]
            continue
        }
        set inputs {}
        foreach pin [get_pins -of_objects [$sram instance] -filter "direction == input"] {
            if {[get_full_name $pin] ne [get_full_name $sram]} {
                lappend inputs $pin
            }
        }
        set sum 0.0
        set count 0
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            if {[info exists latencies([get_full_name $start])]} {
                set sum [expr {$sum + $latencies([get_full_name $start])}]
                incr count
            }
        }
        if {!$count} {
            unmeasured $name ps - "no register launches its inputs"
            continue
        }
        set offset [expr {[latency $sram $clock] - $sum / $count}]
        figure $name [format %.1f $offset] ps - PASS
    }

    # GRANT ENTRY MARGIN
    # The entry bound ignores clock latency. Its slack at the class registers must cover the mac skew
    # from the write pointer to the entries and the dsp skew from the pointer's first stage to the
    # class registers (functional constraints, grant entries).
    set groups [dict create \
        entries {^u_grant_fifo\.entries\[} pointer {^u_grant_fifo\.write_gray\[} \
        first_stage {^u_grant_fifo\.u_write_sync\.channel\[\d+\]\.u_first/} classes {^u_capture\.slot_}]
    set spread {}
    dict for {group pattern} $groups {
        set values {}
        foreach pin [array names latencies] {
            if {[regexp $pattern $pin]} {
                lappend values $latencies($pin)
            }
        }
        if {![llength $values]} {
            error "no register with a clock arrival matches $pattern"
        }
        dict set spread $group [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set ends [find_timing_paths -from [get_cells u_grant_fifo.entries*] -to [get_cells u_capture.slot_*] \
        -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "no timed path from the grant entries to the class registers"
    }
    set entry_slack [expr {1e12 * [[lindex $ends 0] slack]}]
    if {$entry_slack > 1e6} {
        error "the grant entry paths are unconstrained"
    }
    set mac_skew [expr {[lindex [dict get $spread entries] 1] - [lindex [dict get $spread pointer] 0]}]
    set dsp_skew [expr {[lindex [dict get $spread first_stage] 1] - [lindex [dict get $spread classes] 0]}]
    set entry_margin [expr {$entry_slack - $mac_skew - $dsp_skew}]
    puts [format "grant entries: bound slack %.1f ps, mac skew %.1f ps, dsp skew %.1f ps" $entry_slack $mac_skew $dsp_skew]
    if {[dict exists $untimed mac_clk] || [dict exists $untimed dsp_clk]} {
        unmeasured entry_margin ps >=0 "a clock of the crossing is not built"
    } else {
        figure entry_margin [format %.1f $entry_margin] ps >=0 [expr {$entry_margin >= 0 ? "PASS" : "FAIL"}]
    }
} message]} {
    set timing_error $message
}
if {$timing_error ne ""} {
    dict for {clock insertion_limit} $insertion_limits {
        if {[lsearch -glob $figures "skew_$clock *"] < 0} {
            unmeasured skew_$clock ps $skew_limit $timing_error
            unmeasured insertion_$clock ps $insertion_limit $timing_error
        }
    }
    if {[lsearch -glob $figures "offset_*"] < 0} {
        unmeasured offset_sram ps - $timing_error
    }
    if {[lsearch -glob $figures "entry_margin *"] < 0} {
        unmeasured entry_margin ps >=0 $timing_error
    }
}

# VERDICT
set file [open $report w]
foreach line $figures {
    puts $file $line
}
close $file
puts [exec cat $report]
foreach line $reasons {
    puts "FAIL $line"
}
if {[llength [lsearch -all -glob $figures "* FAIL"]]} {
    puts "TARGETS NOT MET"
    exit 1
}
puts "TARGETS MET"
