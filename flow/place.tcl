source [file join [file dirname [info script]] setup.tcl]

read_stage $build_dir/pdn.odb $repair_vts SS
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# SLVT is held back for setup repair.
set_dont_use $dont_use
set_dont_use *_ASAP7_75t_SL

# PORT BUFFERS
# ABC's buffers are sized for a guessed load. Placement-aware repair replaces them.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# buffer_ports skips inputs under case analysis, and the mode pins switch between modes.
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name input_$port -net_name ${port}_buffered
}

# GLOBAL PLACEMENT
# A first pass without the pins lets the pins follow their logic within their sides.
global_placement -skip_io -density $place_density
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_placement -timing_driven -routability_driven -density $place_density
global_connect

# KEEP-OUT
# The placer honours a placement blockage only on average and leaves a few cells over the keep-out's
# edge, up to 4 um deep. Each is moved out across its nearest edge.
set keepout_box ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] == [expr {round($keepout_size * [$block getDbUnitsPerMicron])}] && [$box getDX] == [$box getDY]} {
        set keepout_box $box
    }
}
if {$keepout_box eq ""} {
    error "no placement blockage of the keep-out's size"
}
set moved 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] || ![$inst isPlaced] || [$box xMax] <= [$keepout_box xMin] || [$box xMin] >= [$keepout_box xMax] ||
            [$box yMax] <= [$keepout_box yMin] || [$box yMin] >= [$keepout_box yMax]} {
        continue
    }
    lassign [$inst getLocation] x y
    set moves [list \
        [list [expr {[$box xMax] - [$keepout_box xMin]}] [expr {$x - ([$box xMax] - [$keepout_box xMin])}] $y] \
        [list [expr {[$keepout_box xMax] - [$box xMin]}] [expr {$x + [$keepout_box xMax] - [$box xMin]}] $y] \
        [list [expr {[$box yMax] - [$keepout_box yMin]}] $x [expr {$y - ([$box yMax] - [$keepout_box yMin])}]] \
        [list [expr {[$keepout_box yMax] - [$box yMin]}] $x [expr {$y + [$keepout_box yMax] - [$box yMin]}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    $inst setLocation $x $y
    incr moved
}
puts "moved $moved cells out of the keep-out"

# CI stops here, with a database for its checks.
if {[info exists ::env(GLOBAL_ONLY)]} {
    write_db $build_dir/global.odb
    exit
}

# DESIGN REPAIR
# The resizer leaves nets under case analysis alone, so the mode pins are freed while it buffers
# scan_en, which reaches every scan flop.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
detailed_placement
check_placement

# SETUP REPAIR
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
global_connect

# METAL REVISION
# Each ID revision bit has a tie-high and a tie-low cell, of which only one drives the bit. The pair is
# placed side by side on the row nearest the driving cell and fixed there, so that a later revision moves
# the bit's pin wire from one cell to the other in metal. The legalizer then places the rest around it.
set revision_pairs {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.u_revision\.bit_cell\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
        dict set revision_pairs $bit $side $inst
    }
}
if {[dict size $revision_pairs] != 8} {
    error "found [dict size $revision_pairs] revision bits, expected 8"
}

# Spans {x_min x_max y} already taken on the rows: fixed cells and the pairs placed so far.
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box xMax] [$box yMin]]
    }
}

proc span_free {x_min x_max y} {
    foreach span $::taken {
        lassign $span left right row_y
        if {$row_y == $y && $x_min < $right && $x_max > $left} {
            return 0
        }
    }
    return 1
}

dict for {bit pair} $revision_pairs {
    set high [dict get $pair high]
    set low [dict get $pair low]
    set used $high
    if {[llength [[[$low findITerm L] getNet] getITerms]] > 1} {
        set used $low
    }
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    lassign [$used getLocation] x y
    set best {}
    set best_cost 1e30
    foreach row [$block getRows] {
        set site_width [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        set row_end [expr {$row_x + [$row getSiteCount] * $site_width - $width}]
        if {$row_end < $row_x} {
            continue
        }
        set start [expr {min(max($row_x + round(double($x - $row_x) / $site_width) * $site_width, $row_x), $row_end)}]
        for {set step 0} {$step < 200} {incr step} {
            set candidate [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_width}]
            if {$candidate < $row_x || $candidate > $row_end} {
                continue
            }
            if {[span_free $candidate [expr {$candidate + $width}] $row_y]} {
                set cost [expr {abs($candidate - $x) + abs($row_y - $y)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $candidate $row_y [$row getOrient]]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        error "revision bit $bit: no free place for its tie cells"
    }
    lassign $best left row_y orient
    set right [expr {$left + [[$high getMaster] getWidth]}]
    foreach inst [list $high $low] x_at [list $left $right] {
        $inst setOrient $orient
        $inst setLocation $x_at $row_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    lappend taken [list $left [expr {$left + $width}] $row_y]
}

detailed_placement
check_placement

set file [open $report_dir/revision.txt w]
dict for {bit pair} $revision_pairs {
    set high [dict get $pair high]
    set low [dict get $pair low]
    lassign [$high getLocation] x y
    puts $file [format "bit %d  %s at (%.3f, %.3f), %s beside it" $bit [$high getName] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] [$low getName]]
    if {[lindex [$low getLocation] 0] != [[$high getBBox] xMax] || [lindex [$low getLocation] 1] != $y} {
        error "revision bit $bit: tie cells not side by side"
    }
}
close $file

write_db $build_dir/placed.odb
