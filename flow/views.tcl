source [file join [file dirname [info script]] setup.tcl]

# One session a view: the abstract, the SDC of each mode, and the timing model of each corner. With
# several corners loaded, the fast model gets the slow clock-to-output and hides hold at the top.
set steps {lef sdc_func sdc_shift lib_SS lib_TT lib_FF}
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
# The model is read from the final netlist and parasitics at one corner, under the functional
# constraints with three changes. The clock ports carry no driving cell, since its delay would enter
# every arc. The port budgets go, since the model has none. The forwarded clock is no clock here, since
# the writer would give its port arcs from itself.
set corner [string range $step 4 end]
read_kit_libs $repair_vts $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

set clock_ports {dsp_clk mac_clk scan_clk}
set text {}
foreach line [split [read_text $view_dir/${design}_func.sdc] "\n"] {
    if {[regexp {^set_(input|output)_delay } $line] || [regexp {(-name |get_clocks \{|^set_clock_uncertainty .* )cfg_clk_out\M} $line]} {
        continue
    }
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        continue
    }
    lappend text $line
}
set model_sdc $build_dir/views_model_$corner.sdc
write_text $model_sdc [join $text \n]
read_sdc $model_sdc

set library $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library

# AXI4-LITE ARCS
# The registers behind the AXI4-Lite ports run on cfg_clk, which the divider makes inside the block,
# and the model writer gives arcs only to clocks that start at a port. Those ports therefore get arcs
# to dsp_clk from here: setup and hold on the inputs, and clock-to-output on the outputs and on
# cfg_clk_out, each counted from the dsp_clk edge that raises cfg_clk. A top must time them with a
# multicycle of two dsp cycles for setup and one for hold. The writer's own arcs carry no derate and no
# uncertainty, so both are taken off here, and the West and East ports are measured the same way to
# show that these arcs follow the writer's.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$macro_master]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$macro_master]
set_clock_uncertainty 0 [all_clocks]
set dsp_period [get_property [get_clocks dsp_clk] period]

set axil_inputs [port_names [get_ports -filter "direction == input" s_axil_*]]
set axil_outputs [concat [port_names [get_ports -filter "direction == output" s_axil_*]] cfg_clk_out]
set west_probe {s_axis_tdata[0]}
set east_probe {m_axis_tdata[0]}
set_input_delay 0 -clock dsp_clk [get_ports [concat $axil_inputs [list $west_probe]]]
set_output_delay 0 -clock dsp_clk [get_ports [concat $axil_outputs [list $east_probe]]]

# A launch at one dsp edge is captured by cfg_clk one dsp cycle later, and a cfg_clk launch by dsp_clk
# one dsp cycle later, so each figure is the dsp period less the slack. Hold is checked at the same
# edge. A fall of cfg_clk_out is counted from the edge after the one that raised it.
proc input_margins {port} {
    global dsp_period
    if {![llength [find_timing_paths -from [get_ports $port] -path_delay min_max]]} {
        return {}
    }
    set margins {}
    foreach edge {rise fall} {
        set setup [get_property [get_ports $port] slack_max_$edge]
        set hold [get_property [get_ports $port] slack_min_$edge]
        dict set margins setup $edge [expr {$dsp_period - $setup}]
        dict set margins hold $edge [expr {-$hold}]
    }
    return $margins
}

proc output_delay {port edge} {
    global dsp_period
    return [expr {$dsp_period - [get_property [get_ports $port] slack_max_$edge]}]
}

set model [read_text $library]
if {![regexp {lu_table_template\(template_1\)\s*\{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} \
        $model -> index]} {
    error "no load template in $library"
}
set loads [lmap value [split $index ,] {string trim $value}]

# Outputs tied off in the block (bit 0 of each response) have no path and get no arc.
set constant_outputs {}
foreach port $axil_outputs {
    if {![llength [find_timing_paths -to [get_ports $port] -path_delay max]]} {
        lappend constant_outputs $port
    }
}
if {"cfg_clk_out" in $constant_outputs} {
    error "cfg_clk_out has no path from dsp_clk"
}
set axil_outputs [lmap port $axil_outputs {expr {$port in $constant_outputs ? [continue] : $port}}]
set tables {}
foreach load $loads {
    set_load -pin_load $load [get_ports [concat $axil_outputs [list $east_probe]]]
    foreach port [concat $axil_outputs [list $east_probe]] {
        foreach edge {rise fall} {
            dict lappend tables $port/cell_$edge [output_delay $port $edge]
            dict lappend tables $port/${edge}_transition [get_property [get_ports $port] slew_max_$edge]
        }
    }
}

proc values {numbers} {
    return [join [lmap value $numbers {format %.5f $value}] ,]
}

proc check_groups {margins} {
    set groups {}
    foreach {side type} {setup setup_rising hold hold_rising} {
        append groups "      timing() {\n        related_pin : \"dsp_clk\";\n        timing_type : $type;\n"
        foreach edge {rise fall} {
            append groups "        ${edge}_constraint(scalar) {\n          values(\"[values [dict get $margins $side $edge]]\");\n        }\n"
        }
        append groups "      }\n"
    }
    return $groups
}

proc delay_groups {tables port} {
    global index
    set groups "      timing() {\n        related_pin : \"dsp_clk\";\n        timing_type : rising_edge;\n"
    foreach edge {rise fall} {
        foreach kind [list cell_$edge ${edge}_transition] {
            append groups "        $kind\(template_1) {\n          index_1(\"$index\");\n"
            append groups "          values(\"[values [dict get $tables $port/$kind]]\");\n        }\n"
        }
    }
    append groups "      }\n"
    return $groups
}

proc pin_body {model port} {
    set start [string first "pin(\"$port\") \{" $model]
    if {$start < 0} {
        error "no pin $port in the model"
    }
    set end [string first "\n    \}" $model $start]
    return [list $start $end]
}

# The writer's figures for the probes, against the same figures measured here
proc writer_figures {model port kind} {
    lassign [pin_body $model $port] start end
    set body [string range $model $start $end]
    if {![regexp "timing_type : $kind;(.*?)\n      \}" $body -> group]} {
        error "no $kind arc on $port in the model"
    }
    return [lmap {name numbers} [regexp -all -inline {values\("([^"]+)"\)} $group] {set numbers}]
}

set probe_margins [input_margins $west_probe]
foreach {side kind} {setup setup_rising hold hold_rising} {
    lassign [writer_figures $model $west_probe $kind] rise fall
    foreach {edge figure} [list rise $rise fall $fall] {
        if {abs($figure - [dict get $probe_margins $side $edge]) > 0.5} {
            error "$west_probe $side $edge: the writer gives $figure ps, measured [dict get $probe_margins $side $edge] ps"
        }
    }
}
lassign [writer_figures $model $east_probe rising_edge] rise rise_slew fall fall_slew
foreach {edge figures} [list rise $rise fall $fall] {
    foreach figure [split $figures ,] measured [dict get $tables $east_probe/cell_$edge] {
        if {abs($figure - $measured) > 0.5} {
            error "$east_probe $edge: the writer gives $figure ps, measured $measured ps"
        }
    }
}

set added 0
set unread_inputs {}
foreach port [concat $axil_inputs $axil_outputs] {
    lassign [pin_body $model $port] start end
    if {[string first "timing()" [string range $model $start $end]] >= 0} {
        error "$port already has arcs in the model"
    }
    if {$port in $axil_inputs} {
        set margins [input_margins $port]
        if {$margins eq ""} {
            lappend unread_inputs $port
            continue
        }
        set groups [check_groups $margins]
    } else {
        set groups [delay_groups $tables $port]
    }
    set model "[string range $model 0 $end]$groups[string range $model [expr {$end + 1}] end]"
    incr added
}
puts "$added AXI4-Lite and forwarded clock pins given arcs to dsp_clk, none on [join [concat $constant_outputs $unread_inputs] {, }]"

# HOLD VIEW
# A clock-to-output arc holds one figure, and the writer takes the longest path. The fast model is the
# top's hold view, so its arcs take the shortest path instead. With the longest, the top read 44 ps more
# hold slack on mac_grant_ready than the block has.
if {$corner eq "FF"} {
    set related {}
    foreach port [port_names [all_outputs]] {
        lassign [pin_body $model $port] start end
        set found [regexp -all -inline {related_pin : "(\w+)";\s*timing_type : rising_edge;} \
            [string range $model $start $end]]
        if {[llength $found] > 2} {
            error "$port has clock-to-output arcs from more than one clock"
        } elseif {[llength $found]} {
            dict set related $port [lindex $found 1]
            set_output_delay 0 -clock [lindex $found 1] [get_ports $port]
        }
    }
    set shortest {}
    foreach load $loads {
        set_load -pin_load $load [get_ports [dict keys $related]]
        foreach port [dict keys $related] {
            foreach edge {rise fall} {
                dict lappend shortest $port/cell_$edge [get_property [get_ports $port] slack_min_$edge]
            }
        }
    }

    # Where the figure falls with a larger load or passes the longest path, the hold check that
    # bounds the port is not a plain launch at the same edge (the chains' last flops show it), so the
    # port keeps the writer's longest path.
    set kept {}
    foreach port [dict keys $related] {
        foreach edge {rise fall} {
            set previous -1e9
            set longest [split [lindex [writer_figures $model $port rising_edge] [expr {$edge eq "rise" ? 0 : 2}]] ,]
            foreach figure [dict get $shortest $port/cell_$edge] limit $longest {
                if {$figure < $previous || $figure > $limit + 0.5} {
                    dict set kept $port 1
                }
                set previous $figure
            }
        }
    }
    foreach port [dict keys $kept] {
        dict unset related $port
    }

    foreach port [dict keys $related] {
        foreach edge {rise fall} {
            lassign [pin_body $model $port] start end
            set table [string first "cell_$edge\(template_1)" $model $start]
            set first [expr {[string first {values("} $model $table] + 8}]
            set last [expr {[string first {")} $model $first] - 1}]
            if {$table < 0 || $table > $end || $last > $end} {
                error "no cell_$edge table on $port"
            }
            set model [string replace $model $first $last [values [dict get $shortest $port/cell_$edge]]]
        }
    }
    puts "[dict size $related] clock-to-output arcs set to the shortest path, the longest kept on [join [dict keys $kept] {, }]"
}

write_text $library "/* $generator */\n$model"
