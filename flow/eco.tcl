source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

# Sign-off times one corner at a time, so each mode and corner is repaired in a session of its own. With
# both corners loaded, the divided and generated clocks mix their latencies and hold repair chases misses
# that sign-off does not see. A last session routes the block again.
set steps {func_SS func_FF shift_SS shift_FF route}
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$step ni $steps} {
    error "ECO_STEP must be one of $steps"
}
set index [lsearch $steps $step]
set input [expr {$index == 0 ? "routed.odb" : "eco_[lindex $steps [expr {$index - 1}]].odb"}]

set ::clock_tree_built 1
set_thread_count $threads

proc summary {label} {
    set line [format "%-22s setup %7.1f  hold %7.1f" $label [sta::worst_slack -max] [sta::worst_slack -min]]
    puts $line
    return $line
}

proc instance_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [instance_state $inst]
    }
    return $states
}

proc added_since {states} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $states [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    return [lsort $added]
}

# On extracted high-fanout nets repair_design can leave slew misses at a few far loads, and the full
# route at the end can add a third to a net's slew (one net's far loads went from 286 to 377 ps in
# run 013). The loads above the limit less the ECO margin on each net get a buffer of their own. Nets
# marked dont_touch, such as the designed scan enable tree, are only reported.
set eco_slew_margin 25               ;# percent below the limit, since the full route added 32% to one net
set slew_limit 320                   ;# ps, the library's and the specification's limit
# Hold margins of the ECO sessions, from what the route within the kept guides moved in run 019 (last
# session's view against the extracted route): single endpoints' hold by at most -5.1 ps (func, SS),
# -10.0 ps (func, FF), -6.4 ps (shift, SS) and -5.4 ps (shift, FF), with 99% of them inside -2.6 ps.
# Release 1.0's full route from a new global route moved them by up to -32.0 ps and needed 15 and 20 ps.
set eco_hold_margin 10.0             ;# ps, func FF moved -10.0 ps in run 019
set eco_shift_hold_margin 10.0       ;# ps, shift SS moved -6.4 ps in run 019

proc mend_slews {} {
    global eco_slew_buffer eco_slew_margin slew_limit
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set_max_transition [expr {$slew_limit * (100 - $eco_slew_margin) / 100.0}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition $slew_limit [current_design]
    set groups {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] && [get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
                set net [get_nets -of_objects $pin]
                if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
                    puts "slew miss left on dont_touch net [get_full_name $net] at $name"
                } else {
                    dict lappend groups [get_full_name $net] $pin
                }
            }
        }
    }
    set count 0
    dict for {net pins} $groups {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
            set x [expr {$x + $px / double($units * [llength $pins])}]
            set y [expr {$y + $py / double($units * [llength $pins])}]
        }
        insert_buffer -buffer_cell $eco_slew_buffer -net $net -load_pins $pins -location [list $x $y] \
            -buffer_name eco_slew_$count -net_name eco_slew_net_$count
        incr count
    }
    puts "mended slews of [llength [dict keys $groups]] nets"
}

proc write_list {path names} {
    set file [open $path w]
    if {[llength $names]} {
        puts $file [join $names "\n"]
    }
    close $file
}

if {$step ne "route"} {
    lassign [split $step _] mode corner
    read_kit_libs $repair_vts $corner
    read_db $build_dir/$input
    set block [ord::get_db_block]
    set_dont_use $dont_use
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer

    # PARASITICS
    # Routed nets take the extracted parasitics. Nets that an earlier session changed have no wires yet
    # and keep the placement estimate, which the resizer also uses for the nets that it changes. The
    # global router is kept out of these sessions: on a routed database its routes miss pins
    # (RSZ-0074), and restoring them from the guides with global_route -start_incremental takes minutes.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco_$step.spef
    estimate_parasitics -placement
    read_spef $build_dir/eco_$step.spef
    file delete $build_dir/eco_$step.spef
    report_parasitic_annotation

    # The constraints come after the parasitics, since the port budgets are measured on the clock trees
    # when they are read.
    read_sdc $root_dir/constraints/$mode.sdc
    set_propagated_clock [all_clocks]

    set log [list "$step [llength [$block getInsts]] instances"]
    lappend log [summary "$step start"]
    report_check_types -max_slew -max_capacitance -violators
    set states [instance_states]

    # HOLD BUFFERS ON SETUP-CRITICAL PATHS
    # A hold session at FF cannot see setup at SS. Repair before routing buffered the West port's burst
    # number into the capture register until the path missed setup at SS by 27.7 ps at sign-off, with 30 ps
    # of hold left at FF (run 011). The hold buffers on paths with less than the setup margin go, since the
    # full route below moved such a path by up to 30 ps (run 012 removed them below half the margin and
    # missed by 20.5 ps on a path that lay above that). The FF session, on extracted parasitics, puts back
    # only what hold needs. The design repair below then mends the slew of any net that a removed buffer
    # drove (run 012 left 20 pins at 378 ps with the removal after it).
    if {$step eq "func_SS"} {
        set hold_buffers {}
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $setup_margin] {
            foreach point [get_property $path points] {
                set inst [get_cells -quiet -of_objects [get_property $point pin]]
                if {[llength $inst] && [string match hold* [get_full_name $inst]]} {
                    dict set hold_buffers [get_full_name $inst] 1
                }
            }
        }
        set unbuffered [dict keys $hold_buffers]
        if {[llength $unbuffered] > 0} {
            remove_buffers {*}$unbuffered
        }
        lappend log "$step hold buffers removed from setup misses: [llength $unbuffered]"
        lappend log [summary "$step unbuffered"]
    }

    # DESIGN
    # The design repair comes before the SLVT swaps below: the resizer has to be set up before the
    # database swaps cells under it, or its next command stops with EST-0104 (inconsistent parasitics
    # state), as the func_SS session of run 019 did with no hold buffer to remove ahead of the swaps.
    # test_mode is freed while the resizer works, because it leaves nets under case analysis alone. The
    # resizer does not repair setup here. Without a global route in the session, every resizer move that
    # swaps a cell crashes in the global router's callback (signal 11 in addDirtyNet), and a global route
    # on the routed block misses pins (RSZ-0074).
    set added_design {}
    if {$corner eq "SS"} {
        if {$mode eq "func"} {
            unset_case_analysis [get_ports test_mode]
        }
        repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
        mend_slews
        if {$mode eq "func"} {
            set_case_analysis 0 [get_ports test_mode]
        }
        set added_design [added_since $states]
        lappend log [summary "$step design"]
    }

    # SETUP
    # The resizer cannot swap cells in these sessions (see DESIGN), so the cells of every path inside the
    # setup margin go from LVT to SLVT through the database, which keeps their footprints. The route at
    # the end moves paths: the full route of run 013 took the worst path from +5.5 ps here to -17.3 ps at
    # sign-off, and the route within the kept guides moved setup at SS by up to -20.0 ps (run 019). The
    # hold sessions that follow see the faster paths.
    if {$step eq "func_SS"} {
        set db [ord::get_db]
        set swapped 0
        for {set round 0} {$round < 3} {incr round} {
            set before $swapped
            foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $setup_margin] {
                foreach point [get_property $path points] {
                    set cell [get_cells -quiet -of_objects [get_property $point pin]]
                    if {![llength $cell]} {
                        continue
                    }
                    set inst [sta::sta_to_db_inst $cell]
                    set master [$inst getMaster]
                    if {[$master isSequential] || [$master isBlock] || ![string match *_75t_L [$master getName]]} {
                        continue
                    }
                    set faster [$db findMaster [string range [$master getName] 0 end-1]SL]
                    if {$faster ne "NULL"} {
                        $inst swapMaster $faster
                        incr swapped
                    }
                }
            }
            if {$swapped == $before} {
                break
            }
        }
        lappend log "$step cells swapped to SLVT on setup paths: $swapped"
        lappend log [summary "$step swapped"]
    }

    # SETUP-CRITICAL NETS
    # A hold session at FF cannot see setup at SS. In run 011 the FF session put a hold buffer on the
    # West port's burst number ahead of the slot compare, which then missed setup at SS by 27.7 ps. The
    # nets of every path within twice the setup margin at SS, a hold buffer's delay there and the route's
    # drift, are written out here, and the later hold sessions keep them dont_touch. Hold is then
    # repaired on the branches that only the short paths use.
    if {$step eq "func_SS"} {
        set critical {}
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 10 \
                -slack_max [expr {2 * $setup_margin}]] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[catch {get_nets -quiet -of_objects $pin} net] || ![llength $net]} {
                    continue
                }
                set net [sta::sta_to_db_net $net]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set critical [$net getName] 1
                }
            }
        }
        write_list $build_dir/eco_setup_nets.txt [lsort [dict keys $critical]]
        lappend log "$step nets on setup paths kept from hold repair: [dict size $critical]"
    }
    set protected {}
    if {$step ne "func_SS"} {
        set file [open $build_dir/eco_setup_nets.txt]
        foreach name [split [read $file] "\n"] {
            set net [expr {$name eq "" ? "NULL" : [$block findNet $name]}]
            if {$net ne "NULL" && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend protected $net
            }
        }
        close $file
        lappend log "$step nets kept from hold repair: [llength $protected]"
    }

    # HOLD
    # The route at the end moves hold on paths whose wires it replaces: the margins above stand for it.
    set before_hold [dict create]
    foreach inst [$block getInsts] {
        dict set before_hold [$inst getName] 1
    }
    set margin [expr {$mode eq "func" ? $eco_hold_margin : $eco_shift_hold_margin}]
    repair_timing -hold -hold_margin $margin -setup_margin 0
    set added_hold [added_since $before_hold]
    foreach net $protected {
        $net setDoNotTouch 0
    }

    # PLACEMENT
    # Cells that the repairs left alone are locked, so only new and resized cells move.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $states $name] || [lindex [dict get $states $name] 0] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # CHANGED NETS
    # A net loses its wires when a cell on it was added, resized, moved or removed, or when one of its
    # pins was moved to another net, so that the next session estimates it instead of extracting stale
    # wires. The other nets of a cell that only changed nets keep theirs.
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [instance_state $inst]
        set was [expr {[dict exists $states $name] ? [dict get $states $name] : {}}]
        set moved [expr {[lrange $was 0 2] ne [lrange $now 0 2]}]
        foreach old_net [lindex $was 3] new_net [lindex $now 3] {
            if {$moved || $old_net ne $new_net} {
                lappend names($name) $old_net $new_net
            }
        }
    }
    dict for {name state} $states {
        if {[$block findInst $name] eq "NULL"} {
            lappend names($name) {*}[lindex $state 3]
        }
    }
    foreach name [array names names] {
        foreach net_name $names($name) {
            set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $net_name $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    lappend log [summary "$step repaired"]
    report_check_types -max_slew -max_capacitance -violators

    lappend log "$step cells added [llength $added_design] design, [llength $added_hold] hold"
    lappend log "$step nets to route [dict size $nets]"
    write_list $report_dir/eco_$step.txt $log
    write_list $report_dir/hold_eco_$step.txt $added_hold
    puts [join $log "\n"]
    write_db $build_dir/eco_$step.odb
    exit
}

# ROUTE
# The sessions above destroyed the wires of each net whose pins they added, moved or swapped. The global
# router loads the guides of the routed block and routes the changed nets alone: it routes a net again
# only when its pins moved after it loaded the guides, so each changed net lets go of one pin while the
# guides are read and takes it back after. Every other net keeps its guides.
#   ECO_ROUTE=guides (the default): every signal wire goes, and the detailed router routes the block
#     again within the kept guides, so an unchanged net takes the path it had.
#   ECO_ROUTE=changed: only the changed nets are routed, and every other net keeps its wires. The
#     detailed router then routes every net again on top of the kept wires, ends with 2.3 million
#     violations and stops with signal 11 in its connectivity check, with or without guides on the
#     unchanged nets (both tried on release 1.0's database; closure runs, ECO route trials). Kept as
#     the case that shows it.
#   ECO_ROUTE=full: every signal wire goes and the block is routed again from a new global route, as in
#     release 1.0.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "guides"}]
if {$eco_route ni {guides changed full}} {
    error "ECO_ROUTE must be guides, changed or full"
}
read_db $build_dir/$input
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
set_thread_count $threads

proc routable {net} {
    return [expr {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

proc destroy_wires {} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

if {$eco_route eq "full"} {
    destroy_wires
    global_route -congestion_report_file $report_dir/congestion_eco.rpt -verbose
    set routed_nets [llength [$block getNets]]
} else {
    set changed {}
    foreach net [$block getNets] {
        if {[routable $net] && [$net getWire] eq "NULL"} {
            lappend changed $net
        }
    }
    set held {}
    foreach net $changed {
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            lappend held $iterm $net
        }
    }
    write_guides $build_dir/eco_routed.guide
    read_guides $build_dir/eco_routed.guide
    global_route -start_incremental
    foreach {iterm net} $held {
        $iterm connect $net
    }
    global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt -verbose
    file delete $build_dir/eco_routed.guide
    set routed_nets [llength $changed]
    if {$eco_route eq "guides"} {
        destroy_wires
    }
}
puts "ECO route ($eco_route): global routes of $routed_nets nets"
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

# CHECKS
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set file [open $report_dir/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}

# REPORTS
set log {}
set hold_cells {}
foreach session [lrange $steps 0 end-1] {
    set file [open $report_dir/eco_$session.txt]
    lappend log [string trimright [read $file]]
    close $file
    set file [open $report_dir/hold_eco_$session.txt]
    foreach name [split [read $file] "\n"] {
        if {$name ne "" && [$block findInst $name] ne "NULL"} {
            lappend hold_cells $name
        }
    }
    close $file
}
lappend log "route ($eco_route), global routes of $routed_nets nets: violations $violations, unrouted nets [llength $unrouted]"
write_list $report_dir/eco.txt $log
write_list $report_dir/hold_cells_eco.txt [lsort -unique $hold_cells]

# The hold cells of every stage that are still in the block, for the hold-fix share.
set all_hold_cells {}
foreach stage {repair route eco} {
    set file [open $report_dir/hold_cells_$stage.txt]
    foreach name [split [read $file] "\n"] {
        if {$name ne "" && [$block findInst $name] ne "NULL"} {
            lappend all_hold_cells $name
        }
    }
    close $file
}
write_list $report_dir/hold_cells.txt [lsort -unique $all_hold_cells]
puts [join $log "\n"]
if {$violations > 0 || [llength $unrouted] > 0} {
    error "ECO route left $violations violations and [llength $unrouted] unrouted nets"
}

write_db $build_dir/eco.odb
