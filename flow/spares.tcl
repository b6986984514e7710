# SPARE CELLS
# Clusters of spare gates and flops on a square grid over the standard-cell area, for a later fix in
# metal alone. Every instance and net made here is named spare_*, so that later stages and the ECO find
# them by name. SPARE_PITCH overrides the grid pitch, in um.
set spare_pitch [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 24.0}]
set spare_reach 20.0                 ;# um from any standard-cell point to the nearest cluster

# Repair sizes this block's short nets with LVT cells of x1 and x2, and these are the masters that the
# final netlist of run 022 uses most. OA21 has no x1 in the kit, and its XOR2x2 is smaller than XOR2x1.
set spare_gates {
    inv_0    INVx1_ASAP7_75t_L
    inv_1    INVx1_ASAP7_75t_L
    buf      BUFx2_ASAP7_75t_L
    nand2_0  NAND2x1_ASAP7_75t_L
    nand2_1  NAND2x1_ASAP7_75t_L
    nor2_0   NOR2x1_ASAP7_75t_L
    nor2_1   NOR2x1_ASAP7_75t_L
    aoi21    AOI21x1_ASAP7_75t_L
    oai21    OAI21x1_ASAP7_75t_L
    ao21     AO21x1_ASAP7_75t_L
    oa21     OA21x2_ASAP7_75t_L
    xor2     XOR2x2_ASAP7_75t_L
}
set spare_cluster_flops 2
set spare_cfg_flops 8                ;# near the register block
set spare_mac_flops 4                ;# near the grant FIFO
set spare_strip_width 4.4            ;# um, the gates and the tie of one cluster side by side

set spare_tie_master [$db findMaster [lindex $tie_low 0]]
set spare_flop_master [$db findMaster $scan_flop]
set spare_row_height [expr {round($row_height * $units)}]
set spare_gate_names {}
set spare_flop_domain {}

# SCAN ENABLE AND CLOCKS
# The spare flops join the net of the scan_en port buffer, and the fanout tree built after the chains
# takes them as sinks. Their clock pins go on the net that each clock mux drives, the net that the tree
# builder balances.
set spare_enable ""
foreach iterm [[[$block findBTerm $scan_enable_port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set spare_enable [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$spare_enable eq ""} {
    error "$scan_enable_port drives no port buffer"
}
set spare_clocks {}
dict for {domain mux} $clock_muxes {
    dict set spare_clocks $domain [[[$block findInst $mux] findITerm Y] getNet]
}

# PLACEMENT HELPERS
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $box
        }
    }
    return ""
}

proc spare_inst {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc spare_tie {name x y} {
    global spare_tie_master tie_low
    set tie [spare_inst $spare_tie_master $name $x $y]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_low]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    lappend ::spare_gate_names $name
    return $net
}

# A spare flop holds D and SI low and leaves QN open. It is not dont_touch, since the tree builder stops
# on a dont_touch sink (ODB-0370).
proc spare_flop {name domain low x y} {
    global spare_flop_master spare_clocks spare_enable
    set flop [spare_inst $spare_flop_master $name $x $y]
    [$flop findITerm CLK] connect [dict get $spare_clocks $domain]
    [$flop findITerm SE] connect $spare_enable
    [$flop findITerm D] connect $low
    [$flop findITerm SI] connect $low
    dict set ::spare_flop_domain $name $domain
    return [expr {$x + [$spare_flop_master getWidth]}]
}

# GRID
# Grid points are centred on the core. A point off the rows moves to the nearest row that holds a
# cluster's strip, and a point deeper than half a pitch inside a macro is dropped, since its neighbours
# in the channels and above the macro row cover that ground.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $units)}]
set strip [expr {round($spare_strip_width * $units)}]
set columns [expr {int(ceil([$core dx] / double($pitch)))}]
set grid_rows [expr {int(ceil([$core dy] / double($pitch)))}]
set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] > $strip} {
        lappend row_boxes [list [expr {[$box xMin] + $strip / 2}] [$box yMin] [expr {[$box xMax] - $strip / 2}]]
    }
}

set spare_clusters {}
set spare_dropped 0
for {set r 0} {$r < $grid_rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
        set x [expr {$origin_x + $c * $pitch}]
        set y [expr {$origin_y + $r * $pitch}]
        set best ""
        foreach box $row_boxes {
            lassign $box left bottom right
            set snap_x [expr {min(max($x, $left), $right)}]
            set distance [expr {hypot($snap_x - $x, $bottom + $spare_row_height / 2 - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $snap_x $bottom]
            }
        }
        if {[lindex $best 0] > $pitch / 2} {
            incr spare_dropped
            continue
        }
        lappend spare_clusters [list spare_r${r}_c$c {*}[lrange $best 1 2]]
    }
}

# CLUSTERS
# The gates and the tie sit on the row of the grid point, the flops on the row above it, or below it
# at the top of a region. Legalization at the end of the stage finds them free sites nearby.
foreach cluster $spare_clusters {
    lassign $cluster prefix x y
    set x [expr {$x - $strip / 2}]
    set low [spare_tie ${prefix}_tie $x $y]
    set x [expr {$x + [$spare_tie_master getWidth]}]
    foreach {suffix master_name} $spare_gates {
        set master [$db findMaster $master_name]
        set gate [spare_inst $master ${prefix}_$suffix $x $y]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend spare_gate_names ${prefix}_$suffix
        set x [expr {$x + [$master getWidth]}]
    }
    lassign $cluster prefix x y
    set flop_y [expr {[row_at $x [expr {$y + $spare_row_height}]] ne "" ? $y + $spare_row_height : $y - $spare_row_height}]
    set x [expr {$x - $spare_cluster_flops * [$spare_flop_master getWidth] / 2}]
    for {set index 0} {$index < $spare_cluster_flops} {incr index} {
        set x [spare_flop ${prefix}_flop_$index dsp $low $x $flop_y]
    }
}

# DOMAIN FLOPS
# The cfg spares go to the middle of the register block, the mac spares to the middle of the grant
# FIFO, four to a row.
foreach {domain count pattern} [list cfg $spare_cfg_flops u_regs.* mac $spare_mac_flops u_grant_fifo.*] {
    set sum_x 0
    set sum_y 0
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr members
        }
    }
    if {$members == 0} {
        error "no cells match $pattern for the $domain spare flops"
    }
    set centre_x [expr {$sum_x / $members - 2 * [$spare_flop_master getWidth]}]
    set centre_y [expr {$sum_y / $members / $spare_row_height * $spare_row_height}]
    set low [spare_tie spare_${domain}_tie $centre_x $centre_y]
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$centre_x + ($index % 4) * [$spare_flop_master getWidth]}]
        set y [expr {$centre_y - ($index / 4 + 1) * $spare_row_height}]
        spare_flop spare_${domain}_flop_$index $domain $low $x $y
    }
}

# DONT_TOUCH
# Global connection skips a dont_touch instance (ODB-0383) and the database refuses to connect its pins
# (ODB-0369), so the supplies are joined first. The tie nets are marked too, so that no repair buffers
# them: an ECO that uses a spare clears both marks first.
global_connect
set_dont_touch [get_cells $spare_gate_names]
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: [llength $spare_clusters] clusters on a $spare_pitch um grid, $spare_dropped grid points dropped,\
    [llength $spare_gate_names] gates and ties, [dict size $spare_flop_domain] flops"

# REPORT
# Called after legalization. The farthest point of the standard-cell area from a cluster centre is
# searched on both edges of every row at a 0.5 um step, and the stage fails beyond spare_reach.
proc spare_report {path} {
    global spare_reach spare_pitch spare_flop_domain units
    set block [ord::get_db_block]
    set problems {}

    # cluster centres
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_r\d+_c\d+)_} [$inst getName] -> prefix]} {
            set box [$inst getBBox]
            dict lappend members $prefix [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    set centres {}
    set bins {}
    set bin [expr {$spare_pitch * $units}]
    dict for {prefix points} $members {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        lappend centres [list $x $y]
        dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] [list $x $y]
    }

    # farthest point
    # Clusters in the eight bins around a point hold every cluster within one pitch of it, and all
    # clusters are searched when none of those lies that close.
    set step [expr {round(0.5 * $units)}]
    set farthest 0.0
    set farthest_at {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set xs {}
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
            lappend xs $x
        }
        lappend xs [$box xMax]
        foreach y [list [$box yMin] [$box yMax]] {
            foreach x $xs {
                set i [expr {int($x / $bin)}]
                set j [expr {int($y / $bin)}]
                set nearest ""
                foreach di {-1 0 1} {
                    foreach dj {-1 0 1} {
                        set key [list [expr {$i + $di}] [expr {$j + $dj}]]
                        if {![dict exists $bins $key]} {
                            continue
                        }
                        foreach centre [dict get $bins $key] {
                            set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
                            if {$nearest eq "" || $distance < $nearest} {
                                set nearest $distance
                            }
                        }
                    }
                }
                if {$nearest eq "" || $nearest > $bin} {
                    foreach centre $centres {
                        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
                        if {$nearest eq "" || $distance < $nearest} {
                            set nearest $distance
                        }
                    }
                }
                if {$nearest > $farthest} {
                    set farthest $nearest
                    set farthest_at [list $x $y]
                }
            }
        }
    }
    set farthest [expr {$farthest / $units}]
    if {$farthest > $spare_reach} {
        lappend problems [format "a standard-cell point lies %.2f um from the nearest cluster, over %.1f um" $farthest $spare_reach]
    }

    # cells and area
    set cell_area 0.0
    set spare_area 0.0
    set spare_count 0
    set by_master {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock] || $type eq "CORE_WELLTAP" || $type eq "CORE_SPACER"
                || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spare_count
            dict incr by_master [$master getName]
        }
    }

    # flop connections
    set domains {}
    dict for {name domain} $spare_flop_domain {
        set flop [$block findInst $name]
        set reached [clock_root [[$flop findITerm CLK] getNet]]
        if {$reached ne $domain} {
            lappend problems "$name reaches the $reached clock mux, not the $domain one"
        }
        set enable [[$flop findITerm SE] getNet]
        if {$enable eq "NULL" || ![string match scan_en_net_* [$enable getName]]} {
            lappend problems "$name has SE off the scan_en tree"
        }
        dict incr domains $domain
    }

    set file [open $path w]
    puts $file [format "clusters    %d on a %.1f um grid" [dict size $members] $spare_pitch]
    puts $file [format "reach       %.2f um from the farthest standard-cell point to a cluster centre, limit %.1f um" $farthest $spare_reach]
    puts $file [format "farthest at %.2f %.2f um" {*}[lmap value $farthest_at {expr {$value / double($units)}}]]
    puts $file ""
    puts $file [format "%-24s %6s %9s" cell count "area um2"]
    foreach master_name [lsort [dict keys $by_master]] {
        set master [[ord::get_db] findMaster $master_name]
        set count [dict get $by_master $master_name]
        puts $file [format "%-24s %6d %9.2f" $master_name $count \
            [expr {$count * [$master getWidth] * [$master getHeight] / double($units * $units)}]]
    }
    puts $file [format "%-24s %6d %9.2f" total $spare_count $spare_area]
    puts $file ""
    puts $file [format "%-24s %6s" "flop domain" count]
    foreach domain [lsort [dict keys $domains]] {
        puts $file [format "%-24s %6d" $domain [dict get $domains $domain]]
    }
    puts $file ""
    puts $file [format "share       %.2f %% of %.1f um2 of standard cells" [expr {100.0 * $spare_area / $cell_area}] $cell_area]
    foreach problem $problems {
        puts $file "FAIL $problem"
    }
    close $file
    puts [exec cat $path]
    if {[llength $problems]} {
        error "spare cells: [lindex $problems 0]"
    }
}
