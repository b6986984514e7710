source [file join [file dirname [info script]] setup.tcl]

set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/placed.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build_dir/floorplan.odb"}]
read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set failures {}
set figures {}

proc fail {message} {
    global failures
    lappend failures $message
}

proc um {dbu} {
    global units
    return [expr {$dbu / double($units)}]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

proc overlaps {box left bottom right top} {
    return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION AT THE FLOORPLAN
# Counted on the floorplan database, before repair and buffering change the cells.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set floorplan_core [$floorplan_block getCoreArea]
set floorplan_utilization [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
# The outline is fixed, so this is a measured figure, reported against the starting target.
lappend figures [format "utilization at the floorplan %.2f %%" $floorplan_utilization]

# ASPECT RATIO
set aspect [expr {[$core dx] / double([$core dy])}]
lappend figures [format "core %.3f x %.3f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
if {![near [um [$core dx]] $core_width 0.001] || ![near [um [$core dy]] $core_height 0.001]} {
    fail [format "core is %.3f x %.3f um, not the fixed outline of %.3f x %.3f um" \
        [um [$core dx]] [um [$core dy]] $core_width $core_height]
}
if {![near $aspect [expr {$core_width / $core_height}] 0.05]} {
    fail [format "core aspect ratio is %.3f, not %.2f +- 0.05" $aspect [expr {$core_width / $core_height}]]
}

# MACROS
set macros [sorted_macros]
if {[llength $macros] != 8} {
    fail "found [llength $macros] $macro_master macros, not 8"
}
set macro_top 0
foreach inst $macros {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
}

# The pin edge is where the signal pins of the placed macro lie.
proc pin_edge {inst} {
    set master [$inst getMaster]
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin_box [$mterm getBBox]
            set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr count
        }
    }
    set west [expr {$sum / $count < [$master getWidth] / 2.0}]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    return [expr {$west != $mirrored ? "west" : "east"}]
}

set track_layer [$tech findLayer M4]
set track_grid [$block findTrackGrid $track_layer]
set track_pitch [expr {[lindex [$track_grid getGridY] 1] - [lindex [$track_grid getGridY] 0]}]
set track_origin [lindex [$track_grid getGridY] 0]
set index 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
        fail "$name is [$inst getOrient], not $wanted"
    }
    if {![$inst isFixed]} {
        fail "$name is not fixed"
    }
    if {[$box yMin] != [$core yMin]} {
        fail "$name is not on the core's south edge"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin_y [expr {$y + ([[$mterm getBBox] yMin] + [[$mterm getBBox] yMax]) / 2}]
            if {($pin_y - $track_origin) % $track_pitch} {
                fail "$name: pin [$mterm getName] is off the M4 tracks"
            }
            break
        }
    }
    set edge [pin_edge $inst]
    set facing [expr {$index % 2 == 0 ? "east" : "west"}]
    if {$edge ne $facing} {
        fail "$name has its pins on the $edge edge, away from its channel"
    }
    incr index
}
for {set pair 0} {$pair < [llength $macros] / 2} {incr pair} {
    set west [[lindex $macros [expr {2 * $pair}]] getBBox]
    set east [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
    set channel [expr {[$east xMin] - [$west xMax]}]
    lappend figures [format "channel %d %.3f um" $pair [um $channel]]
    if {$channel <= 0} {
        fail "pair $pair has no channel between its macros"
    }
    if {$pair > 0} {
        set previous [[lindex $macros [expr {2 * $pair - 1}]] getBBox]
        if {[$previous xMax] != [$west xMin]} {
            fail "pair $pair does not stand back to back with pair [expr {$pair - 1}]"
        }
    }
}
if {[[[lindex $macros 0] getBBox] xMin] != [$core xMin] || [[[lindex $macros end] getBBox] xMax] != [$core xMax]} {
    fail "the end macros are not flush with the core's west and east edges"
}

# KEEP-OUT
set size [expr {round($keepout_size * $units)}]
set left [expr {[$core xMin] + ([$core dx] - $size) / 2}]
set bottom [expr {$macro_top + round($keepout_gap * $units)}]
set right [expr {$left + $size}]
set top [expr {$bottom + $size}]
set tolerance [expr {round(0.01 * $units)}]
set found 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[near [$box xMin] $left $tolerance] && [near [$box yMin] $bottom $tolerance] &&
        [$box getDX] == $size && [$box getDY] == $size} {
        set found 1
    }
}
if {!$found} {
    fail [format "no %g x %g um placement blockage at (%.3f, %.3f)" $keepout_size $keepout_size [um $left] [um $bottom]]
}
foreach layer {M1 M2 M3 M4} {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $left + $tolerance && [$box yMin] <= $bottom + $tolerance &&
            [$box xMax] >= $right - $tolerance && [$box yMax] >= $top - $tolerance} {
            set found 1
        }
    }
    if {!$found} {
        fail "no $layer routing obstruction over the keep-out"
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $left $bottom $right $top]} {
        fail "[$inst getName] overlaps the keep-out"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $left $bottom $right $top]} {
        fail "row [$row getName] runs through the keep-out"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                set layer [$via getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getName] in {M1 M2 M3 M4} && [overlaps $shape $left $bottom $right $top]} {
                fail "[$net getName] has a [$layer getName] shape in the keep-out"
                break
            }
        }
    }
}
lappend figures [format "keep-out %.3f %.3f %.3f %.3f um" [um $left] [um $bottom] [um $right] [um $top]]

# PORT SIDES
proc specified_side {name} {
    global pin_sides
    dict for {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side ""
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    }
    set wanted [specified_side $name]
    if {$side ne $wanted} {
        fail "port $name is on the [expr {$side eq {} ? {no} : $side}] side, not $wanted"
    }
    if {$wanted eq "south"} {
        set inside 0
        for {set pair 0} {$pair < [llength $macros] / 2} {incr pair} {
            set west [[lindex $macros [expr {2 * $pair}]] getBBox]
            set east [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
            if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin]} {
                set inside 1
            }
        }
        if {!$inside} {
            fail "port $name is not at the mouth of a channel"
        }
    }
}

# ROUTING LAYERS
set lowest [lindex $signal_layers 0]
set highest [lindex $signal_layers 1]
set routing_levels {}
foreach layer [list $lowest $highest] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
        fail "signal layer $layer is no routing layer"
    }
    lappend routing_levels [$tech_layer getRoutingLevel]
}
if {[llength $routing_levels] == 2} {
    lassign $routing_levels low high
    if {$low < [[$tech findLayer M1] getRoutingLevel] || $high != [[$tech findLayer M7] getRoutingLevel]} {
        fail "signals route on $lowest to $highest, not within M1 to M7 up to M7"
    }
}
lappend figures "signal layers $lowest to $highest"

# VERDICT
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$report_dir/check_floorplan.txt"}]
set file [open $report w]
foreach line $figures {
    puts $file $line
}
foreach line $failures {
    puts $file "FAIL $line"
}
puts $file [expr {[llength $failures] ? "FLOORPLAN CHECK FAILED" : "FLOORPLAN CHECK PASSED"}]
close $file
puts [exec cat $report]
if {[llength $failures]} {
    exit 1
}
