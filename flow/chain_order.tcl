# CHAIN ORDER
# The chains were stitched by location before the trees existed, so their hops cross clock leaves at
# random. In run 019 every hop with a hold buffer joined two leaves, against none of the hops within one
# leaf. Each stretch of a chain between lockup latches keeps its flops, and takes them again leaf by leaf,
# the latest leaf first, so that a hop between leaves never captures later than it launches. The leaf of
# the lockup latch that closes a stretch goes last, so that the hop into the latch stays within its leaf.
# Spare flops hold SI on a tie of their own and are never chain elements.
proc chain_successor {net} {
    global scan_flop
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set name [$inst getName]
        if {[string match spare_* $name]} {
            continue
        }
        if {([[$inst getMaster] getName] eq $scan_flop && $pin eq "SI") \
            || ([string match scan_lockup_* $name] && $pin eq "D") \
            || ([string match scan_out_buffer_* $name] && $pin eq "A")} {
            return $iterm
        }
    }
    error "net [$net getName] feeds no chain element"
}

proc chain_output {inst} {
    foreach pin {QN Q Y} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no chain net"
}

proc leaf_name {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Hop length and hops that capture later than they launch, for the report.
proc chain_figures {elements} {
    set length 0
    set late 0
    set crossings 0
    foreach launch [lrange $elements 0 end-1] capture [lrange $elements 1 end] {
        set length [expr {$length + [distance $launch $capture]}]
        if {[$launch findITerm CLK] eq "NULL" || [$capture findITerm CLK] eq "NULL"} {
            continue
        }
        if {[leaf_name $launch] ne [leaf_name $capture]} {
            incr crossings
            if {[clock_arrival $capture] > [clock_arrival $launch]} {
                incr late
            }
        }
    }
    return [list $length $crossings $late]
}

proc walk_chain {chain} {
    set block [ord::get_db_block]
    set buffer [$block findInst scan_in_buffer_$chain]
    set elements [list $buffer]
    set net [[$buffer findITerm Y] getNet]
    while 1 {
        set inst [[chain_successor $net] getInst]
        lappend elements $inst
        if {[string match scan_out_buffer_* [$inst getName]]} {
            return $elements
        }
        set net [chain_output $inst]
    }
}

set units [[ord::get_db_block] getDbUnitsPerMicron]
set before {0 0 0}
set after {0 0 0}
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set elements [walk_chain $chain]
    set before [lmap total $before figure [chain_figures $elements] {expr {$total + $figure}}]

    # stretches between the ends and the lockup latches
    set order [list [lindex $elements 0]]
    set stretch {}
    foreach inst [lrange $elements 1 end] {
        if {[[$inst getMaster] getName] ne $scan_flop} {
            set closing [expr {[string match scan_lockup_* [$inst getName]] ? [leaf_name $inst] : ""}]
            set leaves {}
            foreach flop $stretch {
                dict lappend leaves [leaf_name $flop] $flop
            }
            set keyed {}
            dict for {leaf flops} $leaves {
                set sum 0.0
                foreach flop $flops {
                    set sum [expr {$sum + [clock_arrival $flop]}]
                }
                lappend keyed [list $leaf [expr {$leaf eq $closing ? -1e9 : $sum / [llength $flops]}]]
            }
            foreach entry [lsort -real -decreasing -index 1 [lsort -index 0 $keyed]] {
                # nearest flop first within the leaf
                set left [dict get $leaves [lindex $entry 0]]
                while {[llength $left]} {
                    set previous [lindex $order end]
                    set best 0
                    set best_distance ""
                    set index 0
                    foreach flop $left {
                        set gap [distance $previous $flop]
                        if {$best_distance eq "" || $gap < $best_distance} {
                            set best $index
                            set best_distance $gap
                        }
                        incr index
                    }
                    lappend order [lindex $left $best]
                    set left [lreplace $left $best $best]
                }
            }
            lappend order $inst
            set stretch {}
        } else {
            lappend stretch $inst
        }
    }

    # stitching again
    set net [[[lindex $order 0] findITerm Y] getNet]
    set position 0
    foreach inst [lrange $order 1 end] {
        set name [$inst getName]
        if {[string match scan_out_buffer_* $name]} {
            set input [$inst findITerm A]
        } elseif {[string match scan_lockup_* $name]} {
            set input [$inst findITerm D]
        } else {
            set input [$inst findITerm SI]
        }
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
        }
        if {[string match scan_out_buffer_* $name]} {
            break
        }
        puts $report "$chain $position $name [[$inst getMaster] getName]"
        incr position
        set net [chain_output $inst]
    }
    if {[llength [walk_chain $chain]] != [llength $elements]} {
        error "chain $chain has [llength [walk_chain $chain]] elements after ordering, [llength $elements] before"
    }
    set after [lmap total $after figure [chain_figures [walk_chain $chain]] {expr {$total + $figure}}]
}
close $report

set file [open $report_dir/chain_order.txt w]
puts $file [format "%-7s %12s %15s %21s" "" "hop length" "leaf crossings" "capturing later"]
foreach label {before after} figures [list $before $after] {
    lassign $figures length crossings late
    puts $file [format "%-7s %9.0f um %15d %21d" $label [expr {$length / double($units)}] $crossings $late]
}
close $file
puts [exec cat $report_dir/chain_order.txt]
