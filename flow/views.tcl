source [file join [file dirname [info script]] setup.tcl]

# One session a view: the abstract, the SDC of each mode, and the timing model of each corner. With
# several corners loaded, the fast model gets the slow clock-to-output and hides hold at the top.
set steps {lef sdc_func sdc_shift model_SS model_TT model_FF lib_SS lib_TT lib_FF}
set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : ""}]
if {$step ni $steps} {
    error "VIEWS_STEP must be one of $steps"
}

set ::clock_tree_built 1
set_thread_count $threads
set view_dir $build_dir/views
file mkdir $view_dir
set generator "Written by make views (flow/views.tcl) from the final database of $design."

proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

proc write_text {path text} {
    set stream [open $path.[pid] w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $path.[pid] $path
}

# ABSTRACT
# A top router reads every gap in a detailed abstract as a free track, and would route through the
# block's own wiring without its spacing and coupling in view. So every layer that the block uses is
# covered in full (-bloat_occupied_layers), which is also what the stock hierarchical flow hands over.
# Only the keep-out is cut out again, on each layer that the block leaves empty there (M1 to M4 and the
# implants), so that the top can place its monitor in it. Without the option the abstract is 1.2 MB of
# shapes and still shows M1 to M4 closed over the keep-out, since the block's own routing obstructions
# are written with them.
if {$step eq "lef"} {
    read_db $build_dir/final.odb
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M1"} {
            set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$keepout eq ""} {
        error "no M1 obstruction marks the keep-out"
    }
    lassign $keepout left bottom right top
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            error "[$inst getName] lies in the keep-out"
        }
    }

    # Layers with a shape in the keep-out, read from a detailed abstract written without the
    # keep-out's own obstructions. The database is not written again.
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef $view_dir/detailed.lef
    set used {}
    set layer ""
    set in_obstructions 0
    foreach line [split [read_text $view_dir/detailed.lef] "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$in_obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            if {round($x0 * $units) < $right && round($x1 * $units) > $left &&
                    round($y0 * $units) < $top && round($y1 * $units) > $bottom} {
                dict set used $layer 1
            }
        }
    }
    file delete $view_dir/detailed.lef
    foreach layer {M1 M2 M3 M4} {
        if {[dict exists $used $layer]} {
            error "$layer has a shape in the keep-out"
        }
    }

    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($units)}]
    set height [expr {[$die yMax] / double($units)}]
    lassign [lmap value $keepout {expr {$value / double($units)}}] left bottom right top
    set whole [format {RECT  0 0 %g %g ;} $width $height]
    set text {}
    set layer ""
    set in_obstructions 0
    set holes {}
    foreach line [split [read_text $view_dir/$design.lef] "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$in_obstructions && [string trim $line] eq $whole && ![dict exists $used $layer]} {
            regexp {^\s*} $line indent
            foreach box [list [list 0 0 $left $height] [list $right 0 $width $height] \
                    [list $left 0 $right $bottom] [list $left $top $right $height]] {
                lappend text [format "%sRECT  %g %g %g %g ;" $indent {*}$box]
            }
            lappend holes $layer
            continue
        }
        lappend text $line
    }
    foreach layer {M1 M2 M3 M4} {
        if {$layer ni $holes} {
            error "no whole-die $layer obstruction to cut the keep-out from"
        }
    }
    write_text $view_dir/$design.lef "# $generator\n[join $text \n]"
    puts "keep-out open on [join $holes {, }]"
    exit
}

# CONSTRAINTS
# Each mode's constraints are read on the final database and written out in full, so that the copy
# needs neither the sign-off tool's helper nor the committed files. The port budgets count from the
# register nearest the mean clock arrival, picked here over all three corners.
if {[string match sdc_* $step]} {
    set mode [string range $step 4 end]
    set corners {SS TT FF}
    read_kit_libs $repair_vts $corners
    read_db $build_dir/final.odb
    foreach corner $corners {
        read_spef -corner $corner $build_dir/final.spef
    }
    read_sdc $root_dir/constraints/$mode.sdc
    set sdc $view_dir/${design}_$mode.sdc
    write_sdc -no_timestamp $sdc

    set line_number 0
    foreach line [split [read_text $sdc] "\n"] {
        incr line_number
        if {[regexp {^\s*source\M} $line] || [regexp {(^|[\s\{\["])(/|~|\$)} $line]} {
            error "$sdc line $line_number refers to a file: $line"
        }
    }
    exit
}

# TIMING MODELS
# The writer gives each model its pins, capacitances and clock-tree arcs. It reads the block with the
# functional constraints less the port budgets, less the forwarded clock (the writer would relate that
# port's arcs to itself), and less the clock ports' driving cell, whose delay would enter every arc.
set corner [lindex [split $step _] end]
read_kit_libs $repair_vts $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

set clock_ports {dsp_clk mac_clk scan_clk}
set text {}
set forwarded {}
set clock_drives {}
set derates {}
foreach line [split [read_text $view_dir/${design}_func.sdc] "\n"] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        continue
    }
    if {[regexp {^create_generated_clock .*-name cfg_clk_out\M} $line]} {
        lappend forwarded $line
        continue
    }
    if {[regexp {(-name |get_clocks \{|^set_clock_uncertainty .* )cfg_clk_out\M} $line]} {
        continue
    }
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        lappend clock_drives $line
        continue
    }
    if {[regexp {^set_timing_derate } $line]} {
        lappend derates $line
    }
    lappend text $line
}
if {[llength $forwarded] != 1 || [llength $clock_drives] != [llength $clock_ports] || [llength $derates] < 2} {
    error "the functional constraints give [llength $forwarded] forwarded clocks, [llength $clock_drives] clock drives, [llength $derates] derates"
}
set model_sdc $build_dir/views_model_$corner.sdc
write_text $model_sdc [join $text \n]
read_sdc $model_sdc

# The writer runs in a session of its own, since the timing it leaves behind is not the block's: an
# output's arrival read after it came out 9.6 ps early at SS on run 017 (m_axis_tuser[13]).
set writer_model $build_dir/views_writer_$corner.lib
if {$step eq "model_$corner"} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $writer_model
    exit
}
set model [read_text $writer_model]

# MEASURED ARCS
# The writer leaves out the on-chip derate, which a top then applies to delay arcs but never to
# setup and hold arcs, and it relates nothing to the forwarded clock. So every port arc of the
# timed groups is measured here on the block itself, with the clock ports driven as in sign-off:
# - Setup and hold arcs carry the block's derate, its common path pessimism removal and the data
#   port's drive, each counted from the clock pin, so that a top with the block's own budgets,
#   derate and uncertainty reads the block's flat slack.
# - Clock-to-output arcs are nominal, since the top derates them. The late model takes the longest
#   path and the early model the shortest, so a top reads both (read_liberty -max and -min).
# The uncertainty stays out of every arc, since the top applies its own.
foreach line $clock_drives {
    eval $line
}
set_clock_uncertainty 0 [all_clocks]
set dsp_period [get_property [get_clocks dsp_clk] period]

set west_inputs [port_names [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]]
set grant_inputs [port_names [get_ports {mac_grant_data* mac_grant_valid}]]
set axil_inputs [port_names [get_ports -filter "direction == input" s_axil_*]]
set dsp_outputs [port_names [get_ports {s_axis_tready m_axis_* scan_out*}]]
set mac_outputs {mac_grant_ready}
set axil_outputs [concat [port_names [get_ports -filter "direction == output" s_axil_*]] cfg_clk_out]

# One row of a path report: the delay and the time of the point whose name and edge match
proc report_row {text name edge} {
    set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
    if {![regexp "\n\\s+(\[-0-9.\]+)\\s+(\[-0-9.\]+) $mark [string map {[ \\[ ] \\]} $name] \\(in\\)" $text -> delay time]} {
        return {}
    }
    return [list $delay $time]
}

# The delay of a clock port's driving cell at the launch of a path to an output: late on the longest
# path and early on the shortest
proc clock_drive {clock port side} {
    sta::redirect_string_begin
    report_checks -to [get_ports $port] -path_delay $side -format full_clock_expanded -digits 4
    set text [sta::redirect_string_end]
    set row [report_row $text $clock rise]
    if {$row eq ""} {
        error "no $side path to $port shows the drive of $clock"
    }
    return [lindex $row 0]
}

# The drive delay and the arrival at an input port (launch clock, budget and drive) on its worst path
# of one edge
proc port_row {port edge side} {
    sta::redirect_string_begin
    report_checks -${edge}_from [get_ports $port] -path_delay $side -format full_clock_expanded -digits 4
    set text [sta::redirect_string_end]
    set row [report_row $text $port $edge]
    if {$row eq ""} {
        error "no $side path from $port at a $edge edge"
    }
    return $row
}

proc values {numbers} {
    return [join [lmap value $numbers {format %.5f $value}] ,]
}

proc check_groups {clock margins} {
    set groups {}
    foreach {side type} {setup setup_rising hold hold_rising} {
        if {![dict exists $margins $side]} {
            continue
        }
        append groups "      timing() {\n        related_pin : \"$clock\";\n        timing_type : $type;\n"
        foreach edge {rise fall} {
            append groups "        ${edge}_constraint(scalar) {\n          values(\"[values [dict get $margins $side $edge]]\");\n        }\n"
        }
        append groups "      }\n"
    }
    return $groups
}

proc delay_groups {clock tables port index} {
    set groups "      timing() {\n        related_pin : \"$clock\";\n        timing_type : rising_edge;\n"
    foreach edge {rise fall} {
        foreach kind [list cell_$edge ${edge}_transition] {
            append groups "        $kind\(template_1) {\n          index_1(\"$index\");\n"
            append groups "          values(\"[values [dict get $tables $port/$kind]]\");\n        }\n"
        }
    }
    append groups "      }\n"
    return $groups
}

# A pin's text, without its timing groups
proc pin_range {model port} {
    set start [string first "pin(\"$port\") \{" $model]
    if {$start < 0} {
        error "no pin $port in the model"
    }
    set end [string first "\n    \}" $model $start]
    return [list $start $end]
}

proc bare_pin {model port} {
    lassign [pin_range $model $port] start end
    set lines {}
    set inside 0
    foreach line [split [string range $model $start [expr {$end - 1}]] "\n"] {
        if {[regexp {^      timing\(\) \{} $line]} {
            set inside 1
        } elseif {$inside && $line eq "      \}"} {
            set inside 0
            continue
        }
        if {!$inside} {
            lappend lines $line
        }
    }
    return [join $lines "\n"]
}

if {![regexp {lu_table_template\(template_1\)\s*\{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} \
        $model -> index]} {
    error "no load template in the model"
}
set loads [lmap value [split $index ,] {string trim $value}]

# CLOCK-TO-OUTPUT
# Under the block's derate, at the loads of the block's constraints, the longest and the shortest
# arrival at each output and edge. The AXI4-Lite outputs and cfg_clk_out are related to the dsp_clk
# edge that raises cfg_clk, and a dsp edge captures them one period later (a top times them with a
# multicycle, see the integration notes).
set_output_delay 0 -clock dsp_clk [get_ports [concat $dsp_outputs $axil_outputs]]
set_output_delay 0 -clock mac_clk [get_ports $mac_outputs]
set_input_delay 0 -clock dsp_clk [get_ports $west_inputs]
set_input_delay 0 -clock mac_clk [get_ports $grant_inputs]

set derate {}
foreach line $derates {
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
        dict set derate $side $value
    }
}
if {[dict size $derate] != 2} {
    error "no plain early and late derate in the functional constraints"
}
set sign_off_loads {}
foreach line $text {
    if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
        dict set sign_off_loads $port $load
    }
}

set related {}
foreach port [concat $dsp_outputs $axil_outputs] {
    dict set related $port dsp_clk
}
foreach port $mac_outputs {
    dict set related $port mac_clk
}
set constant_outputs {}
foreach port [dict keys $related] {
    if {![llength [find_timing_paths -to [get_ports $port] -path_delay max]]} {
        lappend constant_outputs $port
        dict unset related $port
    } elseif {![dict exists $sign_off_loads $port]} {
        error "the functional constraints give $port no load"
    }
}
if {"cfg_clk_out" in $constant_outputs} {
    error "cfg_clk_out has no path from dsp_clk"
}

set arrivals {}
dict for {port clock} $related {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        dict set arrivals $port max $edge [expr {$period - [get_property [get_ports $port] slack_max_$edge]}]
        dict set arrivals $port min $edge [get_property [get_ports $port] slack_min_$edge]
    }
}

# The writer gives no table to the AXI4-Lite outputs and cfg_clk_out. Theirs are swept here over the
# template's loads for their shape and transitions only, since a load set on a port with parasitics
# replaces the port net's own capacitance here, while the block's figures above keep it.
set swept {}
foreach load $loads {
    set_load -pin_load $load [get_ports $axil_outputs]
    foreach port $axil_outputs {
        if {![dict exists $related $port]} {
            continue
        }
        foreach edge {rise fall} {
            dict lappend swept $port/cell_$edge [expr {$dsp_period - [get_property [get_ports $port] slack_max_$edge]}]
            dict lappend swept $port/${edge}_transition [get_property [get_ports $port] slew_max_$edge]
        }
    }
}
foreach port $axil_outputs {
    if {[dict exists $related $port]} {
        set_load -pin_load [dict get $sign_off_loads $port] [get_ports $port]
    }
}

# SETUP AND HOLD
# Under the block's derate, the slack and the worst arrival at each port and edge. The AXI4-Lite inputs
# are launched by cfg_clk_out as in the block, which keeps the removal of the pessimism on the
# divider's path that they share with their registers, and they are captured two dsp periods later.
foreach line $derates {
    eval $line
}
eval [lindex $forwarded 0]
set_propagated_clock [get_clocks cfg_clk_out]
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock cfg_clk_out [get_ports $axil_inputs]

set measured {}
set unread_inputs {}
foreach {ports clock capture} [list $west_inputs dsp_clk $dsp_period $grant_inputs mac_clk \
        [get_property [get_clocks mac_clk] period] $axil_inputs dsp_clk [expr {2 * $dsp_period}]] {
    foreach port $ports {
        if {![llength [find_timing_paths -from [get_ports $port] -path_delay min_max]]} {
            lappend unread_inputs $port
            continue
        }
        dict set measured $port clock $clock
        dict set measured $port capture $capture
        foreach edge {rise fall} {
            foreach side {max min} {
                dict set measured $port $side $edge slack [get_property [get_ports $port] slack_${side}_$edge]
                dict set measured $port $side $edge row [port_row $port $edge $side]
            }
        }
    }
}

# LUMPED PINS
# A top sees each pin as the model's lumped capacitance, while the block's port net has the resistance
# of its wire, and the driving cell is slower into the net than into the lump (dsp_clk 27.1 against
# 17.6 ps, s_axis_tuser[3] 60.7 against 25.0 ps at SS on run 017's routed database). Every port net of a timed
# pin is therefore made a lump of the model's capacitance last, and its drive read again, so that each
# arc counts from the pin as a top sees it and carries the difference, which lies in the block's own
# wire.
proc pin_capacitance {model port} {
    lassign [pin_range $model $port] start end
    if {![regexp {capacitance : ([0-9.]+);} [string range $model $start $end] -> capacitance]} {
        error "no capacitance on $port in the model"
    }
    return $capacitance
}
foreach port [concat [dict keys $measured] dsp_clk mac_clk] {
    sta::set_pi_model $port [pin_capacitance $model $port] 0 0
}

# The clock pins' drive is read in a small timer session of its own, a port driven as in sign-off into
# the model pin's capacitance under the block's derate, since a lump set here on a clock net already
# timed kept its slower late drive.
set probe_dir $build_dir/views_drive_$corner
file mkdir $probe_dir
write_text $probe_dir/probe.v "module probe (input clock_in, output clock_out);\n  assign clock_out = clock_in;\nendmodule\n"
set script "source $flow_dir/setup.tcl\nread_kit_libs \{$repair_vts\} $corner\nread_verilog $probe_dir/probe.v\nlink_design probe\n"
append script "create_clock -name probe -period 1000 \[get_ports clock_in\]\n"
append script "[lindex $clock_drives 0]\n"
append script "[join $derates \n]\n"
append script "set_input_delay 0 -clock probe \[get_ports clock_in\]\nset_output_delay 0 -clock probe \[get_ports clock_out\]\n"
foreach clock {dsp_clk mac_clk} {
    append script "set_load -pin_load [pin_capacitance $model $clock] \[get_ports clock_out\]\n"
    append script "foreach side {min max} {\n"
    append script "puts \"drive $clock \$side \[get_property \[get_ports clock_out\] slack_\${side}_rise\]\"}\n"
}
regsub {\[get_ports \{[a-z_]+\}\]$} [lindex $clock_drives 0] {[get_ports clock_in]} drive_line
set script [string map [list [lindex $clock_drives 0] $drive_line] $script]
write_text $probe_dir/probe.tcl $script
set output [exec sta -no_init -no_splash -exit $probe_dir/probe.tcl 2>@1]
set drives {}
foreach {match clock side slack} [regexp -all -inline {drive (\w+) (min|max) ([-0-9.e]+)} $output] {
    # The path is the drive alone: the hold slack is its early delay, and the setup slack the
    # period less its late delay.
    dict set drives $clock [expr {$side eq "min" ? "early" : "late"}] \
        [expr {$side eq "min" ? $slack : 1000.0 - $slack}]
}
if {[dict size $drives] != 2} {
    error "the drive session gave no figures: [string range $output end-400 end]"
}
puts "clock pin drives $drives"

# Each arc is the capture edge less the port's arrival at the lump and the block's slack, with the
# clock's drive into its lump added back, so that a top with the block's budgets, derate and
# uncertainty reads the block's flat slack.
# The AXI4-Lite inputs' launch (cfg_clk_out) and capture share the dsp_clk pin, so a top removes the
# pessimism of its drive (late less early) once more, on top of the block's own removal that the
# slacks above carry. Their arcs give it back.
set margins {}
dict for {port figures} $measured {
    set clock [dict get $figures clock]
    dict set figures shared [expr {$port in $axil_inputs ? [dict get $drives dsp_clk late] - [dict get $drives dsp_clk early] : 0.0}]
    foreach edge {rise fall} {
        foreach side {max min} {
            lassign [dict get $figures $side $edge row] delay time
            lassign [port_row $port $edge $side] lumped
            dict set arrival $side [expr {$time - $delay + $lumped}]
        }
        dict set margins $port setup $edge [expr {[dict get $figures capture] - [dict get $arrival max] \
            - [dict get $figures max $edge slack] + [dict get $drives $clock early] + [dict get $figures shared]}]
        dict set margins $port hold $edge [expr {[dict get $arrival min] \
            - [dict get $figures min $edge slack] - [dict get $drives $clock late] + [dict get $figures shared]}]
    }
    dict set margins $port clock $clock
}

# A clock-to-output arc is the block's arrival less the clock's drive into its lump, divided by the
# derate that the top applies. Its table over load is the writer's, or the sweep above, moved to meet
# that figure at the block's own load. A top looks the table up at that load plus the model pin's
# own capacitance (the port net's wire), so that sum is where the two meet. Where the shortest arrival passes the longest, the hold check
# that bounds the port is not a plain launch at the same edge, and the early model keeps the longest.
proc table_at {index figures load} {
    set loads [lmap value [split $index ,] {string trim $value}]
    set figures [lmap value $figures {string trim $value}]
    for {set i 0} {$i < [llength $loads] - 2 && $load > [lindex $loads [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $loads $i [expr {$i + 1}]] x0 x1
    lassign [lrange $figures $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc writer_tables {model port} {
    lassign [pin_range $model $port] start end
    set body [string range $model $start $end]
    set tables {}
    foreach kind {cell_rise rise_transition cell_fall fall_transition} {
        if {![regexp "$kind\\(template_1\\) \\x7b\\s*index_1\\(\"\[^\"\]+\"\\);\\s*values\\(\"(\[^\"\]+)\"\\)" $body -> values]} {
            return {}
        }
        dict set tables $kind [split $values ,]
    }
    return $tables
}

set late {}
set early {}
set kept {}
dict for {port clock} $related {
    set shape [writer_tables $model $port]
    if {$shape eq ""} {
        foreach kind {cell_rise rise_transition cell_fall fall_transition} {
            dict set shape $kind [dict get $swept $port/$kind]
        }
    }
    set load [expr {[dict get $sign_off_loads $port] + [pin_capacitance $model $port]}]
    foreach edge {rise fall} {
        set longest [expr {([dict get $arrivals $port max $edge] - [dict get $drives $clock late]) / [dict get $derate late]}]
        set shortest [expr {([dict get $arrivals $port min $edge] - [dict get $drives $clock early]) / [dict get $derate early]}]
        if {[dict get $arrivals $port min $edge] > [dict get $arrivals $port max $edge] + 0.5} {
            set shortest $longest
            dict set kept $port 1
        }
        set anchor [table_at $index [dict get $shape cell_$edge] $load]
        dict set late $port/cell_$edge [lmap value [dict get $shape cell_$edge] {expr {$value - $anchor + $longest}}]
        dict set early $port/cell_$edge [lmap value [dict get $shape cell_$edge] {expr {$value - $anchor + $shortest}}]
        dict set late $port/${edge}_transition [dict get $shape ${edge}_transition]
        dict set early $port/${edge}_transition [dict get $shape ${edge}_transition]
    }
}

# BOTH MODELS
# The pins of the timed groups get the arcs above, and every other pin keeps the writer's.
foreach kind {late early} {
    set text $model
    foreach port [concat [dict keys $margins] [dict keys $related] $constant_outputs $unread_inputs] {
        set body [bare_pin $text $port]
        if {[dict exists $margins $port]} {
            append body "\n[string trimright [check_groups [dict get $margins $port clock] [dict get $margins $port]] \n]"
        } elseif {[dict exists $related $port]} {
            append body "\n[string trimright [delay_groups [dict get $related $port] [set $kind] $port $index] \n]"
        }
        lassign [pin_range $text $port] start end
        set text [string replace $text $start [expr {$end - 1}] $body]
    }
    set name [expr {$kind eq "late" ? "${design}_$corner" : "${design}_${corner}_early"}]
    regsub {library\s*\(\s*\S+\s*\)} $text "library ($name)" text
    set use [expr {$kind eq "late" ? "setup (read as the maximum library)" : "hold (read as the minimum library)"}]
    write_text $view_dir/$name.lib "/* $generator */\n/* $kind view at $corner, for $use */\n$text"
}
puts "[dict size $margins] inputs and [dict size $related] outputs measured, [dict size $kept] outputs keep the longest path in the early model; no arcs on [join [concat $constant_outputs $unread_inputs] {, }]"
