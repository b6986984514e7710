source [file join [file dirname [info script]] setup.tcl]

# A known-bad copy of the placed database: one macro moved off its place, one West pin on the north edge
# and one standard cell inside the keep-out.
read_db [expr {[info exists ::env(SPOIL_DB)] ? $::env(SPOIL_DB) : "$build_dir/placed.odb"}]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set macro [lindex [sorted_macros] 3]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + 2 * $units}] $y
$macro setPlacementStatus FIRM

set pin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
$pin setPlacementStatus NONE
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x - 12}] [expr {[$die yMax] - 48}] [expr {$x + 12}] [$die yMax]
$pin setPlacementStatus PLACED

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        set cell $inst
        break
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] == round($keepout_size * $units)} {
        $cell setLocation [expr {[$box xMin] + [$box getDX] / 2}] [expr {[$box yMin] + [$box getDY] / 2}]
    }
}

write_db $build_dir/spoiled.odb
