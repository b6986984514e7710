source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 0
read_stage $build_dir/scan.odb $repair_vts SS
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# CLOCK CELLS
# The wrappers hold the smallest clock gate and the LVT mux. Each gate drives the root of a tree of up
# to 2,600 registers, so it is sized up, and the muxes take the fast flavour.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        $inst swapMaster [$db findMaster $clock_gate_cell]
    }
    if {[string match u_clocks.u_*_mux.u_cell [$inst getName]]} {
        $inst swapMaster [$db findMaster $clock_mux_cell]
    }
}

# The cfg leaves hang behind the divider, its inverter and its buffer: those take the fast flavour too.
set divider [$block findInst $divider_instance]
set divider_output [[$divider findITerm QN] getNet]
foreach iterm [$divider_output getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $divider && [$iterm isInputSignal]} {
        $inst swapMaster [$db findMaster [string map {_75t_L _75t_SL} [[$inst getMaster] getName]]]
    }
}
$divider swapMaster [$db findMaster $divider_cell]
set divider_buffer [$block findInst u_clocks.u_divider_buffer]
$divider_buffer swapMaster [$db findMaster [string map {_75t_L _75t_SL} [[$divider_buffer getMaster] getName]]]

# SRAM CLOCK PINS
# They join the dsp tree after it is built, at a point chosen against their bank registers.
foreach inst [sorted_macros] {
    [$inst findITerm clk] disconnect
}

# SPARE FLOP CLOCKS
# The dsp spare flops of the clusters lie on a grid over the whole core, also in the channels between the
# SRAMs and along the edges, where no registers are near. As sinks of the tree builder they formed leaves
# of their own up to 45 ps behind the domain's mean, and the bank registers' branches came out 20 ps later
# with them. They join the built tree on a nearby leaf instead.
set spare_cluster_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_r\d+_c\d+_flop_\d+$} [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        lappend spare_cluster_flops $inst
    }
}

# TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none

# BRANCH BUFFERS
# Branch points that fall on the macro row are legalized into a channel, up to 100 um from the leaves
# they drive, which made those leaves 80 ps late. Each tree buffer moves back to the middle of its loads,
# and legalization then puts it on the nearest free row.
proc load_centre {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [lrange [$iterm getAvgXY] end-1 end] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            incr count
        }
    }
    return [expr {$count ? [list [expr {round($x / $count)}] [expr {round($y / $count)}]] : ""}]
}

set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
        continue
    }
    set centre [load_centre $inst]
    if {$centre eq ""} {
        continue
    }
    lassign $centre centre_x centre_y
    lassign [$inst getLocation] x y
    if {abs($centre_x - $x) + abs($centre_y - $y) > $branch_move_limit * $units} {
        $inst setLocation $centre_x $centre_y
        incr moved
    }
}
puts "tree buffers moved to their loads: $moved"
detailed_placement

# The port budgets take the register nearest the mean clock arrival as their reference, chosen when the
# constraints are read, so the parasitics come first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Flops and latches of a domain, without the divider and the SRAMs.
proc register_clock_pins {clock} {
    global divider_instance macro_master
    set pins {}
    foreach register [all_registers -clock $clock] {
        if {[get_full_name $register] eq $divider_instance || [get_property $register ref_name] eq $macro_master} {
            continue
        }
        foreach pin [get_pins -of_objects $register -filter "is_clock"] {
            lappend pins $pin
        }
    }
    return $pins
}

# Nets of the dsp tree from the trunk down, with the arrival at their drivers and the drivers' places.
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
            lappend found {*}[tree_nets $next]
        }
    }
    return $found
}

# The SRAM and divider taps' own nets are no taps for others.
proc tap_candidates {trunk} {
    set candidates {}
    foreach net [tree_nets $trunk] {
        set driver [$net getFirstOutput]
        set inst [$driver getInst]
        if {[string match *_clock_buffer [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set arrival [pin_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
        lappend candidates [list $net $arrival $x $y]
    }
    return $candidates
}

proc nearest_tap {candidates target x y} {
    global units tap_wire_delay
    set best ""
    set best_cost 1e30
    foreach candidate $candidates {
        lassign $candidate net arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($units)}]
        set cost [expr {abs($arrival + $tap_wire_delay * $distance - $target) + 0.05 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $candidate
        }
    }
    return $best
}

set trunk [[[$block findInst [dict get $clock_muxes dsp]] findITerm Y] getNet]
set dsp_pins [register_clock_pins dsp_clk]

# LATE LEAVES
# A leaf far from the branch that drives it comes out late, and the West port's capture registers sit on
# such leaves. A leaf of the ungated tree whose registers are more than clock_trim_limit behind the
# domain's mean takes its input from a nearby tree net that is earlier by the excess. Leaves behind a
# clock gate stay where they are, since every net that this search offers is ungated.
set candidates [tap_candidates $trunk]
set ungated {}
foreach candidate $candidates {
    dict set ungated [[lindex $candidate 0] getName] 1
}

proc trim_late_leaves {label} {
    global block trunk dsp_pins ungated leaves clock_trim_limit dsp_arrival
    set candidates [tap_candidates $trunk]
    set mean [mean_arrival $dsp_pins]
    set leaves {}
    foreach pin $dsp_pins {
        dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    set moved 0
    dict for {name pins} $leaves {
        set leaf [[[$block findNet $name] getFirstOutput] getInst]
        set input [$leaf findITerm A]
        if {$input eq "NULL" || ![dict exists $ungated [[$input getNet] getName]]} {
            continue
        }
        set excess [expr {[mean_arrival $pins] - $mean}]
        if {$excess <= $clock_trim_limit} {
            continue
        }
        set usable {}
        foreach candidate $candidates {
            if {[[lindex $candidate 0] getName] ne $name} {
                lappend usable $candidate
            }
        }
        lassign [$leaf getLocation] x y
        set tap [nearest_tap $usable [expr {[pin_arrival [get_pins [$leaf getName]/A]] - $excess}] $x $y]
        if {[lindex $tap 0] ne [$input getNet]} {
            $input disconnect
            $input connect [lindex $tap 0]
            incr moved
        }
    }
    estimate_parasitics -placement
    set dsp_arrival [mean_arrival $dsp_pins]
    puts [format "late leaves %s moved: %d, dsp leaves %.1f ps before, %.1f ps after" $label $moved $mean $dsp_arrival]
}

trim_late_leaves "after the tree"

# Each spare flop takes the nearest leaf of the free-running dsp tree within spare_leaf_reach, or else
# the nearest dsp leaf, since a long wire to a free-running leaf delays every register on it. Only leaves
# whose registers lie within clock_trim_limit of the domain's mean take spares.
set dsp_mean [mean_arrival $dsp_pins]
set spare_leaves {}
dict for {name pins} $leaves {
    if {abs([mean_arrival $pins] - $dsp_mean) > $clock_trim_limit} {
        continue
    }
    set net [$block findNet $name]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend spare_leaves [list $net $x $y [dict exists $ungated $name]]
}
set spare_gated 0
set spare_clock_lines {}
foreach flop $spare_cluster_flops {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e30
    set best_free ""
    set best_free_distance 1e30
    foreach leaf $spare_leaves {
        lassign $leaf net leaf_x leaf_y free
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
        if {$free && $distance < $best_free_distance} {
            set best_free_distance $distance
            set best_free $net
        }
    }
    set free 1
    if {$best_free ne "" && $best_free_distance <= $spare_leaf_reach * $units} {
        set best $best_free
    } else {
        incr spare_gated
        set free 0
    }
    [$flop findITerm CLK] connect $best
    lappend spare_clock_lines [format "%-28s %-40s %s" [$flop getName] [$best getName] \
        [expr {$free ? "free-running" : "behind a clock gate"}]]
}
set file [open $report_dir/spare_clocks.txt w]
puts $file [join $spare_clock_lines "\n"]
close $file
estimate_parasitics -placement
set dsp_pins [register_clock_pins dsp_clk]
set dsp_arrival [mean_arrival $dsp_pins]
puts [format "spare flops on leaves: %d, %d of them behind a clock gate, dsp leaves %.1f ps" \
    [llength $spare_cluster_flops] $spare_gated [mean_arrival $dsp_pins]]

# DIVIDER TAP
# The tree builder balanced the divider as a dsp leaf. It moves to the trunk, so that the cfg leaves come
# out level with the dsp leaves, and further down the trunk if they then come out early.
# A buffer of its own gives the divider's clock pin a sharp edge, since the mux drives the trunk with a
# slow one. It sits near the mux, so that the trunk does not grow by the wire to the divider, which
# run 007 showed slowed every dsp leaf by about 25 ps, but a third of the way toward the divider: run 009
# placed the divider 115 um from the mux, and the buffer's whole wire gave its clock pin 65 ps of slew.
set divider [$block findInst $divider_instance]
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
set divider_buffer [odb::dbInst_create $block [$db findMaster $divider_clock_buffer] u_clocks.divider_clock_buffer]
set divider_net [odb::dbNet_create $block u_clocks.divider_clock]
$divider_net setSigType CLOCK
[$divider_buffer findITerm Y] connect $divider_net
$divider_clock connect $divider_net
set tap_input [$divider_buffer findITerm A]
$tap_input connect $trunk
lassign [[$block findInst [dict get $clock_muxes dsp]] getLocation] mux_x mux_y
lassign [$divider getLocation] divider_x divider_y
$divider_buffer setLocation [expr {round($mux_x + ($divider_x - $mux_x) / 3.0)}] \
    [expr {round($mux_y + ($divider_y - $mux_y) / 3.0)}]
$divider_buffer setPlacementStatus PLACED
estimate_parasitics -placement
set cfg_pins [register_clock_pins cfg_clk]
set cfg_arrival [mean_arrival $cfg_pins]
set divider_arrival [pin_arrival [get_pins $divider_instance/CLK]]
set lateness [expr {$dsp_arrival - $cfg_arrival}]
if {$lateness > $clock_balance_tolerance} {
    lassign [$divider_buffer getLocation] divider_x divider_y
    set tap [nearest_tap [tap_candidates $trunk] [expr {$divider_arrival + $lateness}] $divider_x $divider_y]
    $tap_input disconnect
    $tap_input connect [lindex $tap 0]
    estimate_parasitics -placement
    set cfg_arrival [mean_arrival $cfg_pins]
}
set dsp_arrival [mean_arrival $dsp_pins]
puts [format "divider tap %s: dsp leaves %.1f ps, cfg leaves %.1f ps" [[$tap_input getNet] getName] $dsp_arrival $cfg_arrival]

# SRAM CLOCK TAPS
# Each SRAM is clocked ahead of the registers that drive its inputs, by enough to cover the macro's 50 ps
# hold at the fast corner without hold buffers on its 138 inputs. The earlier read launch also helps the
# read networks. A buffer at the SRAM's clock pin hangs on one of the tree nets above those registers.
# The buffer and its wire are estimated first, then measured, and the tap moves up or down the tree
# until the lead falls inside the window.
proc ancestor_nets {pin} {
    set nets {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $nets
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    return [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

set buffer_master [$db findMaster $sram_clock_buffer]
set taps {}
foreach inst [sorted_macros] {
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set clock_pins {}
    foreach register [get_fanin -to $inputs -startpoints_only -only_cells -trace_arcs timing] {
        set pin [get_pins -quiet [get_full_name $register]/CLK]
        if {[llength $pin]} {
            lappend clock_pins $pin
        }
    }
    if {[llength $clock_pins] == 0} {
        error "no registers drive $name"
    }
    set candidates {}
    foreach pin $clock_pins {
        foreach net [ancestor_nets $pin] {
            dict set candidates [$net getName] [list $net [net_arrival $net]]
        }
    }
    set register_arrival [mean_arrival $clock_pins]
    set offset [expr {$sram_buffer_delay}]
    dict set taps $name [list $register_arrival [llength $clock_pins] $candidates $offset]
    dict set bank_clock_pins $name $clock_pins

    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
    set sram_net [odb::dbNet_create $block ${name}_clock]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    set clock_iterm [$inst findITerm clk]
    $clock_iterm connect $sram_net
    lassign [lrange [$clock_iterm getAvgXY] end-1 end] pin_x pin_y
    $buffer setLocation [expr {$pin_x - 2 * $units}] $pin_y
    $buffer setPlacementStatus PLACED
}
detailed_placement

for {set round 0} {$round < 4} {incr round} {
    foreach inst [sorted_macros] {
        set name [$inst getName]
        lassign [dict get $taps $name] register_arrival count candidates offset
        set target [expr {$register_arrival - $sram_clock_lead - $offset}]
        set best ""
        set best_error 1e30
        dict for {net_name candidate} $candidates {
            set error [expr {abs([lindex $candidate 1] - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best [lindex $candidate 0]
            }
        }
        set input [[$block findInst ${name}_clock_buffer] findITerm A]
        $input disconnect
        $input connect $best
    }
    estimate_parasitics -placement
    set settled 1
    foreach inst [sorted_macros] {
        set name [$inst getName]
        lassign [dict get $taps $name] register_arrival count candidates offset
        set tap [[[$block findInst ${name}_clock_buffer] findITerm A] getNet]
        set arrival [pin_arrival [get_pins $name/clk]]
        set offset [expr {$arrival - [net_arrival $tap]}]
        dict set taps $name [list $register_arrival $count $candidates $offset]
        if {abs($register_arrival - $arrival - $sram_clock_lead) > $sram_clock_tolerance} {
            set settled 0
        }
    }
    if {$settled} {
        break
    }
}

# PORT REGISTER LISTS
proc port_register_pins {clock inputs outputs} {
    set pins {}
    set registers {}
    if {$inputs ne ""} {
        lappend registers {*}[get_fanout -from [get_ports -quiet $inputs -filter "direction == input"] \
            -endpoints_only -only_cells -trace_arcs timing]
    }
    if {$outputs ne ""} {
        lappend registers {*}[get_fanin -to [get_ports -quiet $outputs -filter "direction == output"] \
            -startpoints_only -only_cells -trace_arcs timing]
    }
    set clock_registers {}
    foreach register [all_registers -clock $clock] {
        dict set clock_registers [get_full_name $register] 1
    }
    set seen {}
    foreach register $registers {
        set name [get_full_name $register]
        if {![dict exists $clock_registers $name] || [dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $register -filter "is_clock"] {
            lappend pins $pin
        }
    }
    return $pins
}

# WEST CAPTURE LEAVES
# Port budgets count from the register nearest the mean arrival over all of the clock's registers. At
# the fast corner the 5% derates put about 25 ps between that reference's early edge and a port
# register's late one, which is more than the West input paths take from pin to register, and run 022
# buffered them with 509 hold cells. The leaves that clock mostly West capture registers therefore hang
# on a branch buffer of their own, whose input taps the tree early enough to put those registers
# west_port_lead ahead of the domain's mean. A single branch loads the tap net with one pin: each leaf
# tapped on its own loaded the early nets with a dozen, and the bank registers below them came out late.
set west_pins [port_register_pins dsp_clk {s_axis_*} ""]
set west_names {}
foreach pin $west_pins {
    dict set west_names [get_full_name $pin] 1
}
set west_leaves {}
foreach pin $west_pins {
    dict lappend west_leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
set west_branch [odb::dbInst_create $block [$db findMaster $clock_root_buffer] west_branch_buffer]
set west_branch_net [odb::dbNet_create $block west_branch_clock]
$west_branch_net setSigType CLOCK
[$west_branch findITerm Y] connect $west_branch_net
set x 0
set y 0
set count 0
dict for {name pins} $west_leaves {
    set net [$block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {[llength $pins] < $west_leaf_share * $loads || ![dict exists $ungated $name]} {
        continue
    }
    set leaf [[$net getFirstOutput] getInst]
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $west_branch_net
    lassign [$leaf getLocation] leaf_x leaf_y
    incr x $leaf_x
    incr y $leaf_y
    incr count
}
if {$count == 0} {
    error "no leaf clocks mostly West capture registers"
}
set west_x [expr {$x / $count}]
set west_y [expr {$y / $count}]

# A repeater halfway to the leaves splits the long wire, whose delay does not shrink at FF as the cells'
# delays do.
set west_repeater [odb::dbInst_create $block [$db findMaster $clock_root_buffer] west_branch_repeater]
set west_repeater_net [odb::dbNet_create $block west_branch_repeat]
$west_repeater_net setSigType CLOCK
[$west_branch findITerm Y] disconnect
[$west_branch findITerm Y] connect $west_repeater_net
[$west_repeater findITerm A] connect $west_repeater_net
[$west_repeater findITerm Y] connect $west_branch_net

# The branch buffer sits beside the driver of its tap net and drives the long wire to the leaves itself,
# so that the tap net, often the trunk, grows by a short stub only.
set candidates [tap_candidates $trunk]
set west_input [$west_branch findITerm A]
set offset [expr {2 * $sram_buffer_delay}]
for {set round 0} {$round < 4} {incr round} {
    set target [expr {[mean_arrival $dsp_pins] - $west_port_lead}]
    set best [nearest_tap $candidates [expr {$target - $offset}] $west_x $west_y]
    if {[$west_input getNet] ne "NULL"} {
        $west_input disconnect
    }
    $west_input connect [lindex $best 0]
    $west_branch setLocation [lindex $best 2] [lindex $best 3]
    $west_branch setPlacementStatus PLACED
    $west_repeater setLocation [expr {([lindex $best 2] + $west_x) / 2}] [expr {([lindex $best 3] + $west_y) / 2}]
    $west_repeater setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    set west_arrival [mean_arrival $west_pins]
    set offset [expr {$west_arrival - [pin_arrival [get_pins west_branch_buffer/A]]}]
    set error [expr {$west_arrival - [mean_arrival $dsp_pins] + $west_port_lead}]
    puts [format "West branch on %s: %d leaves, West registers %.1f ps, %+.1f ps from their target" \
        [[lindex $best 0] getName] $count $west_arrival $error]
    if {$round == 0 || abs($error) < abs($best_error)} {
        set best_error $error
        set best_net [lindex $best 0]
    }
}
$west_input disconnect
$west_input connect $best_net
lassign [[[$best_net getFirstOutput] getInst] getLocation] tap_x tap_y
$west_branch setLocation $tap_x $tap_y
$west_repeater setLocation [expr {($tap_x + $west_x) / 2}] [expr {($tap_y + $west_y) / 2}]
detailed_placement
estimate_parasitics -placement
set dsp_arrival [mean_arrival $dsp_pins]
puts [format "West branch on %s: West registers %.1f ps, dsp leaves %.1f ps" [$best_net getName] \
    [mean_arrival $west_pins] $dsp_arrival]

# PORT REGISTERS
# Port budgets count from the mean arrival at the registers on port paths, and each of those registers
# must lie near that mean. A few port registers hang on branch nets. The port registers more than
# port_leaf_limit from the mean of the port registers other than the West capture registers are taken
# off their leaves.
set port_pins {}
set port_names {}
foreach pin [port_register_pins dsp_clk {s_axis_* s_axil_* mac_grant_*} {m_axis_* s_axil_* mac_grant_*}] {
    if {![dict exists $west_names [get_full_name $pin]]} {
        lappend port_pins $pin
        lappend port_names [get_full_name $pin]
    }
}
set port_mean [mean_arrival $port_pins]
set port_groups {}
foreach pin $port_pins {
    set name [[[sta::sta_to_db_pin $pin] getNet] getName]
    if {abs([pin_arrival $pin] - $port_mean) > $port_leaf_limit && [dict exists $ungated $name]} {
        dict lappend port_groups $name [get_full_name $pin]
    }
}

# Each group of far port registers on one leaf gets a leaf buffer of its own at their centre. Its input
# hangs on the ungated tree net that brings the group to the mean, estimated first and then measured,
# as for the SRAM taps below.
set port_buffer_master [$db findMaster $port_leaf_buffer]
set candidates [tap_candidates $trunk]
set index 0
set port_taps {}
dict for {name pin_names} $port_groups {
    set buffer [odb::dbInst_create $block $port_buffer_master port_leaf_buffer_$index]
    set net [odb::dbNet_create $block port_leaf_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach pin_name $pin_names {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        $iterm disconnect
        $iterm connect $net
        lassign [lrange [$iterm getAvgXY] end-1 end] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pin_names]}]
    set y [expr {$y / [llength $pin_names]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set port_taps port_leaf_buffer_$index [list $pin_names $x $y $sram_buffer_delay]
    incr index
}
detailed_placement

for {set round 0} {$round < 3} {incr round} {
    dict for {buffer_name tap} $port_taps {
        lassign $tap pin_names x y offset
        set buffer [$block findInst $buffer_name]
        lassign [$buffer getLocation] x y
        set input [$buffer findITerm A]
        set best [nearest_tap $candidates [expr {$port_mean - $offset}] $x $y]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [lindex $best 0]
    }
    estimate_parasitics -placement
    dict for {buffer_name tap} $port_taps {
        lassign $tap pin_names x y offset
        set input_arrival [pin_arrival [get_pins $buffer_name/A]]
        set offset [expr {[mean_arrival [get_pins $pin_names]] - $input_arrival}]
        dict set port_taps $buffer_name [list $pin_names $x $y $offset]
    }
    set port_pins [get_pins $port_names]
    set spread 0.0
    foreach pin $port_pins {
        set spread [expr {max($spread, abs([pin_arrival $pin] - $port_mean))}]
    }
    puts [format "port leaves: %d buffers for %d of %d registers, mean %.1f ps, farthest %.1f ps from it" \
        [dict size $port_taps] [llength [concat {*}[dict values $port_groups]]] [llength $port_pins] \
        [mean_arrival $port_pins] $spread]
    set port_mean [mean_arrival $port_pins]
    if {$round == 0 || $spread < $best_spread} {
        set best_spread $spread
        set best_taps {}
        foreach buffer_name [dict keys $port_taps] {
            dict set best_taps $buffer_name [[[$block findInst $buffer_name] findITerm A] getNet]
        }
    }
}

# The taps of the round with the smallest spread stay.
dict for {buffer_name net} $best_taps {
    set input [[$block findInst $buffer_name] findITerm A]
    $input disconnect
    $input connect $net
}
estimate_parasitics -placement
set dsp_arrival [mean_arrival $dsp_pins]

# LEGALIZATION
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] chain_order.tcl]

# REPORT
set file [open $report_dir/clock_tree.txt w]
puts $file [format "dsp leaves  %4d  mean %6.1f ps" [llength $dsp_pins] [mean_arrival $dsp_pins]]
puts $file [format "cfg leaves  %4d  mean %6.1f ps  divider on %s" [llength $cfg_pins] [mean_arrival $cfg_pins] \
    [[$tap_input getNet] getName]]
set mac_pins [register_clock_pins mac_clk]
puts $file [format "mac leaves  %4d  mean %6.1f ps" [llength $mac_pins] [mean_arrival $mac_pins]]
puts $file [format "West capture registers %d  mean %6.1f ps, %+.1f ps from the dsp mean" [llength $west_pins] \
    [mean_arrival $west_pins] [expr {[mean_arrival $west_pins] - [mean_arrival $dsp_pins]}]]
puts $file [format "other port registers %d  mean %6.1f ps, %+.1f ps from the dsp mean" [llength $port_pins] \
    [mean_arrival [get_pins $port_names]] [expr {[mean_arrival [get_pins $port_names]] - [mean_arrival $dsp_pins]}]]
foreach inst [sorted_macros] {
    set name [$inst getName]
    set count [llength [dict get $bank_clock_pins $name]]
    set register_arrival [mean_arrival [dict get $bank_clock_pins $name]]
    set arrival [pin_arrival [get_pins $name/clk]]
    puts $file [format "%-24s clock %6.1f ps, %3d registers at %6.1f ps, lead %5.1f ps, tap %s" $name $arrival \
        $count $register_arrival [expr {$register_arrival - $arrival}] \
        [[[[$block findInst ${name}_clock_buffer] findITerm A] getNet] getName]]
}
close $file
puts [exec cat $report_dir/clock_tree.txt]
report_clock_skew > $report_dir/cts_skew.txt

# Arrival at the registers of each domain, in 10 ps bins.
set file [open $report_dir/clock_arrival.txt w]
foreach clock {dsp_clk cfg_clk mac_clk} {
    set bins {}
    foreach pin [register_clock_pins $clock] {
        dict incr bins [expr {int([pin_arrival $pin] / 10) * 10}]
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        puts $file [format "%-8s %4d ps %5d" $clock $bin [dict get $bins $bin]]
    }
}
foreach pin [get_pins $port_names] {
    dict incr port_bins [expr {int([pin_arrival $pin] / 10) * 10}]
}
foreach bin [lsort -integer [dict keys $port_bins]] {
    puts $file [format "%-8s %4d ps %5d" dsp_port $bin [dict get $port_bins $bin]]
}
close $file

write_db $build_dir/cts.odb
