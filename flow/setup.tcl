# BLOCK
set design masbate_cfo
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? [file normalize $::env(BUILD_DIR)] : "$root_dir/build/$design"}]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $report_dir

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeram_256x128
set main_vt LVT
set repair_vts {LVT SLVT}            ;# SLVT only where repair needs it

# ABC crashes in stime when the merged library starts with the inverter file: keep this order.
proc kit_libs {vt corner} {
    global lib_dir
    return [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        [clock_gate_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]]
}

# The kit's clock gate passes no rising edge in the timer while SE or ENA is held at 1, since the condition
# on its falling arc disables the default arc. Shift mode holds SE at 1, so the registers behind every gate
# would go untimed. The flow reads a copy of the sequential view without that condition, made at run time.
proc clock_gate_view {lib} {
    global build_dir
    set copy $build_dir/liberty/[file tail $lib]
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
        error "no clock gate arc condition found in $lib"
    }
    file mkdir [file dirname $copy]
    set stream [open $copy.[pid] w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $copy.[pid] $copy
    return $copy
}

proc kit_lefs {vts} {
    global platform_dir macro_master
    set lefs {}
    foreach vt $vts {
        lappend lefs $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
    }
    lappend lefs $platform_dir/lef/$macro_master.lef
    return $lefs
}

# The macro has a single timing view, read at every corner and derated in the constraints.
set macro_lib $lib_dir/$macro_master.lib

# SYNTHESIS
set synth_period 941.176             ;# ps, dsp_clk
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set async_flop_patterns {*.release_meta *.release_sync}  ;# asynchronous clears stay inside the reset synchronizers

# SCAN
set plain_flop DFFHQNx1_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L
set scan_enable_port scan_en
set scan_exclude {u_clocks.divider *.u_first *.u_second}  ;# the divider and the synchronizers stay off the chains

# FLOORPLAN
set core_width 240.030               ;# fixed outline, sized for 54% at the RTL freeze
set core_height 184.680
set utilization 0.54                 ;# starting target, reported against the measured figure
set core_margin 2.16                 ;# common multiple of the row height and the M4 pitch
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set macro_row_halo 2.0
set keepout_size 24.0
set keepout_gap 20.0                 ;# above the top of the macro row
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_clearance 4.0                ;# between the macro row and the lowest side pin
set pin_sides {
    west  {s_axis_*}
    east  {m_axis_*}
    north {dsp_clk mac_clk cfg_clk_out dsp_rst_n cfg_rst_n mac_rst_n mac_grant_* s_axil_*}
    south {scan_clk scan_en test_mode scan_in* scan_out*}
}

# ROUTING
set signal_layers {M2 M7}            ;# M1 carries the cell pins and rails
set clock_layers {M4 M7}

# PLACEMENT
set place_density 0.62
set setup_margin 30.0                ;# ps, kept for routing: run 009 lost up to 13 ps after the tree repair

# SESSIONS
proc read_kit_lefs {} {
    global tech_lef repair_vts
    read_lef $tech_lef
    foreach lef [kit_lefs $repair_vts] {
        read_lef $lef
    }
}

proc read_kit_libs {vts corners} {
    global macro_lib
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set which [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt $vts {
            foreach lib [kit_libs $vt $corner] {
                read_liberty {*}$which $lib
            }
        }
        read_liberty {*}$which $macro_lib
    }
}

proc read_stage {db vts corners} {
    global platform_dir root_dir threads
    set_thread_count $threads
    read_kit_libs $vts $corners
    read_db $db
    read_sdc $root_dir/constraints/func.sdc
    source $platform_dir/setRC.tcl
}

# Side pins stay above the macro row, and the scan pins sit at the mouths of the four channels.
proc constrain_pins {} {
    global pin_sides pin_clearance
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set macros [sorted_macros]
    set die [$block getDieArea]
    set top [expr {[$die yMax] / double($units)}]
    set pin_bottom [expr {[[[lindex $macros 0] getBBox] yMax] / double($units) + $pin_clearance}]
    set_io_pin_constraint -pin_names [port_names [dict get $pin_sides west]] -region left:[format %.3f $pin_bottom]-[format %.3f $top]
    set_io_pin_constraint -pin_names [port_names [dict get $pin_sides east]] -region right:[format %.3f $pin_bottom]-[format %.3f $top]
    set_io_pin_constraint -pin_names [port_names [dict get $pin_sides north]] -region top:*
    for {set pair 0} {$pair < 4} {incr pair} {
        set from [expr {[[[lindex $macros [expr {2 * $pair}]] getBBox] xMax] / double($units) + 1.0}]
        set to [expr {[[[lindex $macros [expr {2 * $pair + 1}]] getBBox] xMin] / double($units) - 1.0}]
        set names {}
        for {set bit [expr {4 * $pair}]} {$bit < 4 * $pair + 4} {incr bit} {
            lappend names scan_in\[$bit\] scan_out\[$bit\]
        }
        if {$pair == 1} {
            lappend names scan_en test_mode
        }
        if {$pair == 2} {
            lappend names scan_clk
        }
        set_io_pin_constraint -pin_names $names -region bottom:[format %.3f $from]-[format %.3f $to]
    }
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc sorted_macros {} {
    global macro_master
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} {
            lappend macros [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $macros] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}
