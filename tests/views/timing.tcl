source [file join [file dirname [info script]] .. .. flow setup.tcl]

set view_dir $::env(VIEW_DIR)
set out_dir $::env(CHECK_OUT)
set step $::env(CHECK_STEP)
set_thread_count $threads

set groups {
    west_inputs  {in  {s_axis_tdata* s_axis_tuser* s_axis_tvalid}}
    west_ready   {out s_axis_tready}
    east_outputs {out m_axis_*}
    grant_inputs {in  {mac_grant_data* mac_grant_valid}}
    grant_ready  {out mac_grant_ready}
    axil_inputs  {in  s_axil_*}
    axil_outputs {out s_axil_*}
    scan_outputs {out scan_out*}
}

proc write_lines {path lines} {
    set stream [open $path w]
    puts $stream [join $lines \n]
    close $stream
}

# LIBERTY
# Every model must read without a message, and its cell's pins go to a list for the port check.
if {$step eq "liberty"} {
    set lines {}
    foreach corner {SS TT FF} {
        foreach view [list $corner ${corner}_early] {
            set library [read_liberty $view_dir/${design}_$view.lib]
            set cell [get_lib_cells ${design}_$view/$design]
            if {[llength $cell] != 1} {
                error "${design}_$view.lib holds no cell $design"
            }
            foreach pin [get_lib_pins -of_objects $cell] {
                lappend lines "$view [get_property $pin name] [get_property $pin direction]"
            }
        }
    }
    write_lines $out_dir/liberty_pins.txt $lines
    exit
}

lassign [split $step _] side corner
if {$side in {flat shift}} {
    read_kit_lefs
    read_kit_libs $repair_vts $corner
    read_verilog $view_dir/$design.v
    link_design $design
    read_spef $view_dir/${design}_$corner.spef
    read_sdc $view_dir/${design}_[expr {$side eq "flat" ? "func" : "shift"}].sdc
} else {
    read_kit_lefs
    read_lef $view_dir/$design.lef
    read_kit_libs $repair_vts $corner
    read_liberty -max $view_dir/${design}_$corner.lib
    read_liberty -min $view_dir/${design}_${corner}_early.lib
    read_verilog $root_dir/tests/views/top.v
    link_design masbate_top
    set stream [open $out_dir/flat_$corner.txt]
    foreach line [split [read $stream] \n] {
        if {[regexp {^arrival (\S+) (max|min) (\S+)$} $line -> clock edge value]} {
            set ::block_arrival($clock,$edge) $value
        }
    }
    close $stream
    read_sdc $root_dir/tests/views/top.sdc
}

# The shift constraints are only read back, with the worst slacks for the record.
if {$side eq "shift"} {
    write_lines $out_dir/shift_$corner.txt [list \
        [format "readback shift setup %.2f" [sta::worst_slack -max]] \
        [format "readback shift hold %.2f" [sta::worst_slack -min]]]
    exit
}

# BOUNDARY SLACKS
# Setup and hold at each corner, for each group and each of its ports.
set lines {}
set reports {}
foreach path_side {max min} {
    dict for {group spec} $groups {
        lassign $spec direction patterns
        set ports [get_ports -filter "direction == ${direction}put" $patterns]
        if {![llength $ports]} {
            error "no ports in group $group"
        }
        set option [expr {$direction eq "in" ? "-from" : "-to"}]
        set worst ""
        foreach path [find_timing_paths $option $ports -path_delay $path_side -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            error "group $group has no constrained $path_side path at $corner"
        }
        lappend lines [format "slack %s %s %.2f" $group $path_side $worst]
        foreach port $ports {
            lappend lines [format "port %s %s %s %.2f" $group $path_side [get_full_name $port] \
                [get_property $port slack_$path_side]]
        }
        sta::redirect_string_begin
        report_checks $option $ports -path_delay $path_side -format full_clock_expanded -digits 2
        append reports "=== $group $path_side\n" [sta::redirect_string_end]
    }
}

# The clock arrival at each clock's reference register, which the block's budgets count from
if {$side eq "flat"} {
    set stream [open $view_dir/${design}_func.sdc]
    set text [read $stream]
    close $stream
    set references {}
    foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $clock $pin 1
    }
    foreach clock {dsp_clk mac_clk} {
        if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
            error "the constraints name no single reference register for $clock"
        }
        set pin [get_pins [lindex [dict keys [dict get $references $clock]] 0]]
        foreach edge {max min} {
            lappend lines [format "arrival %s %s %.4f" $clock $edge [get_property $pin arrival_${edge}_rise]]
        }
    }
}

write_lines $out_dir/${side}_$corner.txt $lines
set stream [open $out_dir/${side}_${corner}_paths.txt w]
puts $stream $reports
close $stream
