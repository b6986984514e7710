# SCAN ENABLE TREE
# Placement's repair leaves scan_en as a chain of large buffers that each drive 50 to 90 SE pins, and
# the last stages of that chain went over the slew limit once routed. The chain is replaced here by a tree
# built from the flop locations: leaf buffers drive small clusters, and each level above drives a
# handful of the buffers below it, up to the port buffer.
proc tree_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
        error "buffer $name is not in the kit's libraries"
    }
    return $master
}

proc box_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Members are {x y item}. A set is halved along its longer side until it is small enough and narrow
# enough.
proc split_members {members size diameter} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $size && hypot($width, $height) <= $diameter || [llength $members] == 1} {
        return [list $members]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_members [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
        [split_members [lrange $sorted $half end] $size $diameter]]
}

# A centre that falls on a macro moves to the member nearest to it, so that legalization finds a row
# close to the loads.
set macro_boxes [lmap macro [sorted_macros] {$macro getBBox}]

proc cluster_centre {members} {
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
    }
    set x [expr {round($x / [llength $members])}]
    set y [expr {round($y / [llength $members])}]
    foreach box $::macro_boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set nearest ""
            foreach member $members {
                set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    lassign $member new_x new_y
                }
            }
            return [list $new_x $new_y]
        }
    }
    return [list $x $y]
}

set tree_port [$block findBTerm $scan_enable_port]
set tree_port_net [$tree_port getNet]
set port_buffer ""
foreach iterm [$tree_port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
    }
}
if {$port_buffer eq "" || [llength [$tree_port_net getITerms]] != 1} {
    error "$scan_enable_port does not drive a single port buffer"
}

# OLD TREE
set old_buffers {}
set old_nets {}
set sinks {}
set pending [list [[$port_buffer findITerm Y] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend old_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lappend sinks [list {*}[box_centre $inst] $iterm]
        }
    }
}
foreach member $sinks {
    [lindex $member 2] disconnect
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}

# LEVELS
# Leaf clusters are kept small and tight for the SE pins. The levels above take fewer loads, and their
# reach doubles whenever a level would not at least halve the number of buffers.
set levels {}
set nodes $sinks
set size $fanout_leaf_size
set diameter [expr {$fanout_leaf_diameter * $units}]
while {1} {
    set clusters [split_members $nodes $size $diameter]
    if {[llength $levels] > 0 && [llength $clusters] * 2 > [llength $nodes] && [llength $nodes] > 1} {
        set diameter [expr {$diameter * 2}]
        continue
    }
    lappend levels $clusters
    set nodes {}
    foreach cluster $clusters {
        lappend nodes [list {*}[cluster_centre $cluster] [llength $nodes]]
    }
    if {[llength $nodes] == 1} {
        break
    }
    set size $fanout_branch_size
    set diameter [expr {max($diameter, $fanout_branch_diameter * $units)}]
}

# BUFFERS
# Levels are numbered from the port, with level 0 the net of the port buffer. A net never takes the name
# of an instance, since SPEF writes the inner nodes of a net as net:number and a reader then looks for a
# pin of the instance of that name.
set depth [llength $levels]
set leaf_master [tree_master $fanout_leaf_buffer]
set branch_master [tree_master $fanout_branch_buffer]
set tree_nets {}
set below {}
for {set index 0} {$index < $depth} {incr index} {
    set level [expr {$depth - $index}]
    set built {}
    set number 0
    foreach cluster [lindex $levels $index] {
        set buffer [odb::dbInst_create $block [expr {$index == 0 ? $leaf_master : $branch_master}] \
            scan_en_tree_${level}_$number]
        set net [odb::dbNet_create $block scan_en_net_${level}_$number]
        [$buffer findITerm Y] connect $net
        foreach member $cluster {
            set load [lindex $member 2]
            if {$index == 0} {
                $load connect $net
            } else {
                [[lindex $below $load] findITerm A] connect $net
            }
        }
        lassign [cluster_centre $cluster] x y
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        lappend built $buffer
        lappend tree_nets $net
        incr number
    }
    set below $built
}

# LONG BRANCHES
# A branch buffer of the upper levels can reach across half the core, and such a wire alone went over the
# slew target on a globally placed database. A load farther than the repeater spacing from its driver
# gets a repeater half way. The delay of this net does not matter, since it is static in both modes.
set long_branches 0
foreach net $tree_nets {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || $load eq $driver || ![string match scan_en_tree_* [$load getName]]} {
            continue
        }
        lassign [$load getLocation] load_x load_y
        if {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($units) <= $fanout_repeater_spacing} {
            continue
        }
        set repeater [odb::dbInst_create $block $branch_master scan_en_tree_repeater_$long_branches]
        set repeater_net [odb::dbNet_create $block scan_en_net_repeater_$long_branches]
        $iterm disconnect
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeater_net
        $iterm connect $repeater_net
        $repeater setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
        $repeater setPlacementStatus PLACED
        lappend repeater_nets $repeater_net
        incr long_branches
    }
}
if {$long_branches > 0} {
    lappend tree_nets {*}$repeater_nets
}

# PORT BUFFER
# It stays at the port, on the first row inside the core. The wire from there to the root buffer is
# cut by repeaters, because 160 um of it alone gave 200 ps of slew.
$port_buffer swapMaster [tree_master $fanout_port_buffer]
set port_box [$tree_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [[$block getCoreArea] yMin]
$port_buffer setLocation $port_x $port_y
$port_buffer setPlacementStatus PLACED
lassign [[lindex $below 0] getLocation] root_x root_y
set distance [expr {(abs($root_x - $port_x) + abs($root_y - $port_y)) / double($units)}]
set repeaters [expr {max(0, int(ceil($distance / $fanout_repeater_spacing)) - 1)}]
set driver $port_buffer
for {set number 0} {$number <= $repeaters} {incr number} {
    set net [odb::dbNet_create $block scan_en_net_0_$number]
    [$driver findITerm Y] connect $net
    lappend tree_nets $net
    if {$number == $repeaters} {
        [[lindex $below 0] findITerm A] connect $net
        break
    }
    set driver [odb::dbInst_create $block $branch_master scan_en_tree_0_[expr {$number + 1}]]
    [$driver findITerm A] connect $net
    set share [expr {($number + 1) / double($repeaters + 1)}]
    $driver setLocation [expr {round($port_x + ($root_x - $port_x) * $share)}] \
        [expr {round($port_y + ($root_y - $port_y) * $share)}]
    $driver setPlacementStatus PLACED
}

# The tree nets are marked dont_touch so that the later repair runs leave them alone even with scan_en
# free of case analysis. The buffers are not marked, because global connection skips such an instance
# and would leave it without supplies. The database refuses to disconnect a pin of a marked net, so an
# ECO that must reconnect a tree net clears its mark first.
foreach net $tree_nets {
    $net setDoNotTouch 1
}

# SLEW AT PLACEMENT
source $platform_dir/setRC.tcl
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [get_ports $scan_enable_port]
estimate_parasitics -placement
set report [open $report_dir/fanout_trees.txt w]
puts $report [format "%-8s %8s %8s %12s" level buffers loads "worst slew"]
set worst_sink 0.0
set over 0
for {set level 0} {$level <= $depth} {incr level} {
    set buffers 0
    set loads 0
    set worst 0.0
    foreach net $tree_nets {
        if {![string match scan_en_net_${level}_* [$net getName]]} {
            continue
        }
        incr buffers
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            incr loads
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $fanout_slew_target} {
                incr over
            }
            if {$level == $depth} {
                set worst_sink [expr {max($worst_sink, $slew)}]
            }
        }
    }
    puts $report [format "%-8d %8d %8d %9.1f ps" $level $buffers $loads $worst]
}
set worst 0.0
set loads 0
foreach net $tree_nets {
    if {![string match scan_en_net_repeater_* [$net getName]]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input"} {
            incr loads
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $fanout_slew_target} {
                incr over
            }
        }
    }
}
puts $report [format "%-8s %8d %8d %9.1f ps" repeater $long_branches $loads $worst]
puts $report [format "sinks %d, worst %.1f ps, %d tree loads over the %.0f ps target (SS, placement parasitics, before legalization)" \
    [llength $sinks] $worst_sink $over $fanout_slew_target]
close $report
puts "scan_en tree: [llength $sinks] sinks, $depth levels of buffers, worst sink slew [format %.1f $worst_sink] ps"
if {$over > 0} {
    error "$over scan_en tree loads over the $fanout_slew_target ps target at placement"
}
