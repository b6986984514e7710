source [file join [file dirname [info script]] setup.tcl]

# NETLIST
set_thread_count $threads
read_kit_lefs
read_kit_libs [list $main_vt] SS
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

source $flow_dir/scan.tcl
read_sdc $root_dir/constraints/func.sdc

# OUTLINE
# The outline is fixed by chip integration. Utilization is measured against it and reported.
proc instance_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return $area
}

set macros [sorted_macros]
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        lappend cells $inst
    }
}
set cell_area [expr {[instance_area $cells] / double($units * $units)}]
set macro_area [expr {[instance_area $macros] / double($units * $units)}]
set macro_master_object [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master_object getWidth] / double($units)}]
set macro_height [expr {[$macro_master_object getHeight] / double($units)}]

proc to_dbu {microns} {
    global units
    return [expr {round($microns * $units)}]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# One row along the south edge, four pairs whose pin edges face a shared channel. The pins are on the
# west edge in R0, so the west macro of a pair is mirrored. The end macros touch the core's side edges.
set core_x $core_margin
set core_y $core_margin
set channel [expr {floor(($core_width - 8 * $macro_width) / 4 * $units) / $units}]
set x $core_x
set index 0
foreach inst $macros {
    if {$index == 7} {
        set x [expr {$core_x + $core_width - $macro_width}]
    }
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $core_y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $macro_width + ($index % 2 == 0 ? $channel : 0)}]
    incr index
}

# KEEP-OUT
# Room for the chip's thermal and process monitor: no cells and no routing on M1 to M4.
set keepout_x [expr {$core_x + ($core_width - $keepout_size) / 2}]
set keepout_y [expr {$core_y + $macro_height + $keepout_gap}]
set keepout [list [to_dbu $keepout_x] [to_dbu $keepout_y] \
    [to_dbu [expr {$keepout_x + $keepout_size}]] [to_dbu [expr {$keepout_y + $keepout_size}]]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$keepout
}

# Rows stop at the keep-out, so that neither cells nor the followpin rails enter it.
lassign $keepout left bottom right top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
        continue
    }
    set row_site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $origin_x) / $pitch}]
    set east_start [expr {$origin_x + (($right - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {$sites - ($east_start - $origin_x) / $pitch}]
    odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $west_sites $pitch
    odb::dbRow_create $block ${name}_east $row_site $east_start $origin_y $orient HORIZONTAL $east_sites $pitch
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        lappend taps $inst
    }
}
set tap_area [expr {[instance_area $taps] / double($units * $units)}]

# PINS
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ROUTING LAYERS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# REPORT
set file [open $report_dir/floorplan.txt w]
puts $file [format "core          %.3f x %.3f um (aspect %.3f)" $core_width $core_height [expr {$core_width / $core_height}]]
puts $file [format "die           %.3f x %.3f um" $die_width $die_height]
puts $file [format "cells         %.1f um2 after scan replacement" $cell_area]
puts $file [format "taps          %.1f um2 (%d)" $tap_area [llength $taps]]
puts $file [format "macros        %.1f um2" $macro_area]
puts $file [format "utilization   %.2f %% (start target %.0f %%)" [expr {100 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $utilization}]]
puts $file [format "channel       %.3f um" $channel]
puts $file [format "keep-out      %.3f %.3f %.3f %.3f um" $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
close $file
puts [exec cat $report_dir/floorplan.txt]

write_db $build_dir/floorplan.odb
